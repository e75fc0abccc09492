diff -ru a/model/hje_model.py b/model/hje_model.py
--- a/model/hje_model.py
+++ b/model/hje_model.py
@@ -38,8 +38,10 @@
 
 ERROR_OVERFLOW = 1
 ERROR_KEEP = 2
+ERROR_REJECTED = 4
+ERROR_BITS = ERROR_OVERFLOW | ERROR_KEEP | ERROR_REJECTED
 
-REVISION = 2
+REVISION = 3
 REVISION_SHIFT = 8
 
 OKAY = "OKAY"
@@ -259,11 +261,12 @@
             return ERROR_RESPONSE
         if address == CTRL:
             if self.pending is not None:
+                self.error |= ERROR_REJECTED
                 return ERROR_RESPONSE
             self.ctrl = data & 1
             self.pending = (data & 1, (data >> 1) & 1)
         elif address == ERROR:
-            self.error &= ~data & 3
+            self.error &= ~data & ERROR_BITS
         return OKAY
 
 
@@ -378,9 +381,10 @@
 
     # register file rules
     engine = Engine()
-    check("CONFIG reads LANES in bits 3:0 and REVISION 2 in bits 11:8", engine.read(CONFIG) == (OKAY, 0x204))
+    check("CONFIG reads LANES in bits 3:0 and REVISION 3 in bits 11:8", engine.read(CONFIG) == (OKAY, 0x304))
+    check("CONFIG reads 0x302 with two lanes", Engine(lanes=2).read(CONFIG) == (OKAY, 0x302))
     engine.write(CONFIG, WORD)
-    check("a write to CONFIG is ignored", engine.read(CONFIG) == (OKAY, 0x204))
+    check("a write to CONFIG is ignored", engine.read(CONFIG) == (OKAY, 0x304))
     check("unmapped and unaligned addresses give ERROR",
           all(engine.read(address)[0] == ERROR_RESPONSE for address in list(range(0x1C, 0x100, 4)) + [0x01, 0x02, 0x03, 0x05]))
     check("a write other than a word gives ERROR and changes nothing",
@@ -389,10 +393,26 @@
     check("a write to a read-only register is ignored",
           engine.write(BUILD_COUNT, 5) == OKAY and engine.read(BUILD_COUNT) == (OKAY, 0))
     engine.write(CTRL, 1)
-    check("a second CTRL write before the first is applied gives ERROR",
-          engine.write(CTRL, 0) == ERROR_RESPONSE and engine.read(STATUS) == (OKAY, 0b110))
+    check("a CTRL write while one is pending with a cause of its own leaves REJECTED clear",
+          engine.write(CTRL, 0, size=1) == ERROR_RESPONSE and engine.write(CTRL + 2, 0) == ERROR_RESPONSE
+          and engine.read(ERROR) == (OKAY, 0))
+    check("a refused write to another address leaves REJECTED clear",
+          engine.write(0x1C, 0) == ERROR_RESPONSE and engine.write(ERROR, 0, size=0) == ERROR_RESPONSE
+          and engine.read(ERROR) == (OKAY, 0))
+    check("a second CTRL write before the first is applied gives ERROR and sets REJECTED",
+          engine.write(CTRL, 0) == ERROR_RESPONSE and engine.read(STATUS) == (OKAY, 0b110)
+          and engine.read(ERROR) == (OKAY, ERROR_REJECTED))
     engine.apply_control()
     check("STATUS shows the applied phase", engine.read(STATUS) == (OKAY, 1))
+    engine.write(ERROR, 0)
+    first = engine.error
+    engine.write(ERROR, ERROR_OVERFLOW | ERROR_KEEP)
+    second = engine.error
+    engine.write(ERROR, ERROR_REJECTED, size=1)
+    third = engine.error
+    engine.write(ERROR, ERROR_REJECTED)
+    check("REJECTED stays through writes of 0, of bits 0 and 1 and a refused write, and clears on a write of bit 2",
+          first == second == third == ERROR_REJECTED and engine.error == 0)
     engine.error = ERROR_KEEP | ERROR_OVERFLOW
     engine.write(ERROR, 0)
     first = engine.error
@@ -403,12 +423,14 @@
     # resets
     engine.beat([Tuple(5, row_id=1)] + [Tuple(0, keep=0)] * 3)
     engine.write(CTRL, 0)
+    engine.write(CTRL, 1)
     engine.core_reset(change_taken=True)
-    check("a core reset zeroes the counters, enters build and drops a change it had taken",
-          engine.phase == BUILD and engine.probe_count == 0 and engine.pending is None and engine.error == ERROR_KEEP)
+    check("a core reset zeroes the counters, enters build and drops a change it had taken, and keeps ERROR",
+          engine.phase == BUILD and engine.probe_count == 0 and engine.pending is None
+          and engine.error == ERROR_KEEP | ERROR_REJECTED)
     engine.write(CTRL, 1)
     engine.register_reset(change_taken=True)
-    check("a register reset zeroes CTRL and ERROR and still applies a change the core had taken",
+    check("a register reset zeroes CTRL and ERROR, REJECTED included, and still applies a change the core had taken",
           engine.phase == PROBE and engine.ctrl == 0 and engine.error == 0 and engine.pending is None)
     engine.write(CTRL, 0)
     engine.register_reset(change_taken=False)
