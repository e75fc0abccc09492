diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -243,6 +243,8 @@
 * At ``t`` no match of an earlier probe is owed for an entry that can sit in
   tag bank ``h mod 4``. An entry can sit in any bucket from its home bucket
   up to the first bucket that is not full.
+* At ``t`` no match of an earlier probe is owed for a row in a key bank that
+  holds a row of ``P``'s key.
 * No other probe ``Q`` that reads ``n`` buckets and ``k`` keys and is
   accepted at edges ``t - 8 - 2(n - 1) - 2(k - 1)`` to ``t`` (``k`` counts
   as 1 when ``Q`` reads no key) reads a bucket of the same tag bank. ``Q``
@@ -253,11 +255,14 @@
   reads a key for every entry in the buckets it reads whose tag equals its
   own tag.
 
+When any match is owed at ``t``, every window above is 16 cycles longer, and
+probes accepted at edges ``t + 1`` to ``t + 3`` count as well.
+
 It checks the second match of such a probe as well when, in addition, no
 probe accepted at edges ``t + 1`` to ``t + 3`` reads a bucket of tag bank
 ``h mod 4`` or can read a key from a key bank that holds a row of ``P``'s
 key, because a probe's first key read goes ahead of the later key reads of
-older probes.
+older probes of its own tag bank.
 
 Throughput
 ~~~~~~~~~~
@@ -269,11 +274,15 @@
 tuples, four present tuples a beat. The figure is the number of probes
 divided by ``LANES`` times the cycles of the probe phase, from the first
 probe beat offered to the last match taken. It must be at least 0.6. The
+figure holds for the delivered design (``LANES = 2`` with the default
+depths). The design plan's sizing table gives the depths that three or four
+lanes would need. The
 same workload with keys that are not stored gives the all-miss figure. The
 cycle model's and the bench's figures are given in the plan.
 
-The build stores at most one tuple a cycle, and about 0.93 a cycle on
-uniform keys (the bench's build run gives the figure).
+The build stores at most one tuple a cycle, and at least 0.89 a cycle on
+2,048 distinct uniform keys offered at full rate, from the first beat
+offered to the last beat accepted (the bench's build run gives the figure).
 
 Registers
 ---------
@@ -318,11 +327,11 @@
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
@@ -330,22 +339,42 @@
 ``ACTIVE_PHASE`` is the phase in which the core runs. ``BUSY`` is 1 while
 the core holds a tuple or a match, runs a clear, or has a control change
 to apply. ``CTRL_PENDING`` is 1 from a ``CTRL`` write until the core has
-applied it. ``CORE_RESET`` is 1 while the core is in reset. The error bits
-are set by the core and stay set until they are written with 1. Writing 0
-to them has no effect.
+applied it. ``ACTIVE_PHASE`` can show the old phase for up to 12 ``hclk``
+cycles after ``CTRL_PENDING`` reads 0. ``CORE_RESET`` is 1 while the core is
+in reset.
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
 most 12 ``hclk`` cycles before the read. An event that sets an error bit
-is never lost.
+is never lost. An event happens within 20 ``core_clk`` cycles of the edge
+that accepts its beat, and the 12 ``hclk`` cycles of a read run from then.
 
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
@@ -377,9 +406,9 @@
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
@@ -397,15 +426,24 @@
 and zeroes ``BUILD_COUNT``, ``PROBE_COUNT`` and ``MATCH_COUNT``. It leaves
 ``ERROR`` as it is. ``s_axis_tready`` is low while a clear runs.
 
+The core takes a change within 20 ``hclk`` cycles of the write, of the end
+of a core reset, or of the end of an earlier change that it is still
+applying. Tuples accepted before it takes the change are handled in the old
+phase, so offer tuples of the new phase once ``CTRL_PENDING`` reads 0.
+
 Only one change is in flight at a time, so a second ``CTRL`` write before
 the first is applied gets an ``ERROR`` response. Poll ``STATUS.CTRL_PENDING``
-before a write.
+before a write. ``ERROR.REJECTED`` shows whether a write was refused this way
+since the bit was last cleared.
 
 Resets
 ------
 
 Both resets are active low and must be released synchronously to their own
-clock. Each clock must run while its reset is asserted. The minimum lengths
+clock. Each clock must run while its reset is asserted. Outside reset either
+clock may stop. The 12 ``hclk`` cycles of a read count ``hclk`` edges, and
+while ``core_clk`` is stopped the copies are not taken, so a read returns the
+last copy taken before the stop. The minimum lengths
 are 4 ``core_clk`` cycles for ``core_rst_n`` and 8 ``hclk`` cycles for
 ``hresetn``. The domain enters reset at the first rising edge of its clock
 at which the reset input is low, so a beat or an AHB transfer taken at that
@@ -433,13 +471,17 @@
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
+Until then ``ACTIVE_PHASE``, ``BUSY`` and the three counters read 0, and an
+error event from before the reset can still set its bit. The core keeps
+running. A control change that the core has already taken is
+still applied, and one that it has not taken is lost. A transfer whose
+address phase is in the first cycle after ``hresetn`` rises is taken as
+usual: the register file's address phase follows the ``hresetn`` pin itself.
+``REJECTED`` is cleared by ``hresetn`` alone, so a core reset leaves it as it
+is.
 
 Both resets
 ~~~~~~~~~~~
