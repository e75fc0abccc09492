diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -318,11 +318,11 @@
      - ``ERROR``
      - read, write 1 to clear
      - 0
-     - bit 0 ``OVERFLOW``, bit 1 ``KEEP``
+     - bit 0 ``OVERFLOW``, bit 1 ``KEEP``, bit 2 ``REJECTED``
    * - ``0x18``
      - ``CONFIG``
      - read
-     - ``0x200 + LANES``
+     - ``0x300 + LANES``
      - bits 3:0 ``LANES``, bits 11:8 ``REVISION``
 
 Unused bits read 0. The counters are 32 bits wide and wrap.
@@ -330,9 +330,25 @@
 ``ACTIVE_PHASE`` is the phase in which the core runs. ``BUSY`` is 1 while
 the core holds a tuple or a match, runs a clear, or has a control change
 to apply. ``CTRL_PENDING`` is 1 from a ``CTRL`` write until the core has
-applied it. ``CORE_RESET`` is 1 while the core is in reset. The error bits
-are set by the core and stay set until they are written with 1. Writing 0
-to them has no effect.
+applied it. ``CORE_RESET`` is 1 while the core is in reset.
+
+``OVERFLOW`` and ``KEEP`` are set by the core. ``REJECTED`` is set by the
+register file when it refuses a word write (``hsize = 2``) to ``CTRL`` at
+``0x00`` because ``CTRL_PENDING`` is 1. It is set at the rising edge of
+``hclk`` that ends the first cycle of the ``ERROR`` response, the cycle in
+which ``hreadyout`` is low. It therefore reads 1 from the second cycle of
+that response on, and a read whose data phase follows the response returns
+it as 1. A refused ``CTRL`` write that also has a cause of its own (an
+``hsize`` other than word, or ``haddr[1:0]`` not zero) is refused for that
+cause and leaves ``REJECTED`` as it is. A refused write to any other address
+never sets it.
+
+Every error bit stays set until it is written with 1, and writing 0 to it
+has no effect. An accepted word write to ``ERROR`` with ``hwdata[2]`` high
+clears ``REJECTED`` at the end of the write's data phase. A set and a clear
+of ``REJECTED`` never fall in the same cycle, because the set comes from the
+data phase of a ``CTRL`` write and the clear from the data phase of an
+``ERROR`` write.
 
 The status registers and counters are copies that the register file takes
 from the core continuously. A read returns the core's state as it was at
@@ -341,11 +357,12 @@
 
 ``CONFIG`` holds no state and never changes, so neither reset affects it,
 and a write to it is ignored. ``LANES`` is the parameter of that name.
-``REVISION`` is the revision number of the design and reads 2 in this
-release. A later revision of the design gives it a new value, which can be
-set by a change to the metal layers alone. You can read it to tell which
-revision of the engine your software runs on. In the delivered design
-(``LANES = 2``) ``CONFIG`` reads ``0x00000202``.
+``REVISION`` is the revision number of the design and reads 3 in this
+release. Release 1.2 read 2 and has no ``ERROR.REJECTED``. Each revision of
+the design gives it a new value, which can be set by a change to the metal
+layers alone. You can read it to tell which revision of the engine your
+software runs on. In the delivered design (``LANES = 2``) ``CONFIG`` reads
+``0x00000302``.
 
 Transfers
 ~~~~~~~~~
@@ -377,9 +394,9 @@
    * - ``haddr[1:0]`` not zero
      - ``ERROR``
      - none
-   * - write to ``CTRL`` while ``CTRL_PENDING`` is 1
+   * - word write to ``CTRL`` at ``0x00`` while ``CTRL_PENDING`` is 1
      - ``ERROR``
-     - none
+     - sets ``ERROR.REJECTED``
 
 Control changes
 ~~~~~~~~~~~~~~~
@@ -399,7 +416,8 @@
 
 Only one change is in flight at a time, so a second ``CTRL`` write before
 the first is applied gets an ``ERROR`` response. Poll ``STATUS.CTRL_PENDING``
-before a write.
+before a write. ``ERROR.REJECTED`` shows whether a write was refused this way
+since the bit was last cleared.
 
 Resets
 ------
@@ -433,13 +451,15 @@
 Register reset alone
 ~~~~~~~~~~~~~~~~~~~~
 
-``hresetn`` resets the register file: ``CTRL`` and ``ERROR`` become 0,
-``CTRL_PENDING`` falls, and the copies of the status are taken again from the
-core within 12 ``hclk`` cycles after the reset ends. The core keeps running.
-A control change that the core has already taken is still applied, and one
-that it has not taken is lost. A transfer whose address phase is in the
-first cycle after ``hresetn`` rises is taken as usual: the register file's
-address phase follows the ``hresetn`` pin itself.
+``hresetn`` resets the register file: ``CTRL`` and ``ERROR`` become 0
+(``REJECTED`` included), ``CTRL_PENDING`` falls, and the copies of the status
+are taken again from the core within 12 ``hclk`` cycles after the reset ends.
+The core keeps running. A control change that the core has already taken is
+still applied, and one that it has not taken is lost. A transfer whose
+address phase is in the first cycle after ``hresetn`` rises is taken as
+usual: the register file's address phase follows the ``hresetn`` pin itself.
+``REJECTED`` is cleared by ``hresetn`` alone, so a core reset leaves it as it
+is.
 
 Both resets
 ~~~~~~~~~~~
