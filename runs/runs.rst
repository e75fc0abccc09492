Runs
====

Each row is a run that decided something, with its record beside this
table. Slacks are sign-off's where the stage is ``sign-off``, and the layout
tool's own estimates otherwise. Setup is at SS in the ``func`` mode, hold the
worst of both modes at any corner. Area is the standard-cell area; the 12
macros add 11,236 um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - instances
   * - 001 cycle model
     - ``c8a7fd6``
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 002 pin access
     - ``cecdde3``
     - one bank routed
     - 
     - 
     - 
     - 
     - 615 turned, 0 upright
     - 
     - 43,030
   * - 003 clock tree
     - ``54698ea``
     - clock tree
     - +32.6
     - 0
     - -5.2
     - 
     - 
     - 
     - 60,097
   * - 004 scan reorder
     - ``b053de8``
     - clock tree
     - +39.9
     - 0
     - +10.0
     - 
     - 
     - 
     - 53,713
   * - 005 first full pass
     - ``a00d140``
     - sign-off
     - -35.6
     - -61.3
     - -62.8
     - 0
     - 0
     - 8,960
     - 62,133
   * - 006 channels, chains, extraction
     - ``71f9b32``
     - sign-off
     - +45.4
     - 0
     - -2.8
     - 0
     - 0
     - 8,356
     - 56,477
   * - 007 ECO
     - ``4661f68``
     - sign-off
     - +24.5
     - 0
     - -0.3
     - 0
     - 0
     - 8,358
     - 56,492
   * - 008 second ECO round
     - ``4334c6b``
     - sign-off
     - +19.0
     - 0
     - 0.0
     - 0
     - 0
     - 8,358
     - 56,501
   * - 009 clean rebuild
     - ``893ef0d``
     - sign-off
     - +23.1
     - 0
     - -2.4
     - 0
     - 0
     - 8,362
     - 56,519
   * - 010 outline
     - ``2aa442a``
     - global route
     - +3.2
     - 0
     - +10.0
     - 0
     - 
     - 
     - 
   * - 011 clock trials
     - ``2aa442a``
     - global route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 012 outline layout
     - ``2aa442a``
     - sign-off
     - +46.9
     - 0
     - +1.5
     - 0
     - 0
     - 8,412
     - 56,651
   * - 013 release 1.0
     - ``1151d3c``
     - sign-off
     - +46.9
     - 0
     - +2.2
     - 0
     - 0
     - 8,412
     - 56,655
   * - 014 clock gate copies
     - ``1f006c6``
     - sign-off
     - +49.4
     - 0
     - +3.9
     - 0
     - 0
     - 8,209
     - 53,966
   * - 015 release 1.1
     - ``1f006c6``
     - sign-off
     - +49.4
     - 0
     - +3.9
     - 0
     - 0
     - 8,209
     - 53,966
   * - 016 M8 straps
     - ``237868a`` with straps
     - routed, grid sign-off
     - +33.7 (flow)
     - 0
     - +5.1 (flow)
     - 0
     - 0
     - 
     - 
   * - 017 hold margin
     - ``70bd9d2``
     - slack and electrical sign-off
     - +32.3
     - 0
     - +9.0
     - 0
     - 0
     - 
     - 
   * - 018 M8, third attempt
     - ``7186cdd`` with M8 pieces
     - routed, grid sign-off
     - +38.3 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 0
     - 
     - 
   * - 019 flat harness
     - ``7186cdd``
     - flat timing
     - +25.3
     - 0
     - +5.1
     - 
     - 
     - 
     - 
   * - 020 spare groups
     - ``155e299``
     - routed, logic sign-off
     - +45.7 (flow)
     - 0
     - +5.3 (flow)
     - 0
     - 0
     - 8,448
     - 
   * - 021 release 1.2, working checkout
     - ``128d6e8``
     - sign-off
     - +45.7
     - 0
     - +9.0
     - 0
     - 0
     - 8,334
     - 54,550
   * - 022 release 1.2
     - ``2a29ff3``
     - sign-off
     - +45.7
     - 0
     - +9.0
     - 0
     - 0
     - 8,334
     - 54,550
   * - 023 revision 3 ECO, working checkout
     - ``2c3aa50``
     - sign-off of revision 3
     - +45.7
     - 0
     - +9.0
     - 0
     - 0
     - 8,334
     - 54,550
   * - 024 release 1.3
     - ``cde3171``
     - sign-off, both configurations
     - +45.7
     - 0
     - +9.0
     - 0
     - 0
     - 8,334
     - 54,550
   * - 025 1.1 GHz grade, first placed run
     - ``8b1e614``
     - routed and repaired, the flow's own timing
     - +19.5
     - 0
     - +9.1
     - 0
     - 0
     - 8,411
     - 55,144
   * - 026 1.1 GHz grade, working run
     - ``5504179``
     - sign-off of the grade
     - +20.7
     - 0
     - +9.1
     - 0
     - 0
     - 8,287
     - 55,137
   * - 027 release 1.4
     - ``7cb6d87``
     - sign-off, all three configurations (grade figures)
     - +20.7
     - 0
     - +9.1
     - 0
     - 0
     - 8,287
     - 55,137
   * - 028 2:1 derivative, first placed run
     - ``6b98b0c``
     - sign-off of the first layout, release 1.2's channel share
     - +26.9
     - 0
     - +9.0
     - 0
     - 0
     - 8,212
     - 53,269
   * - 029 2:1 derivative, working run
     - ``af33913``
     - sign-off of the derivative, channels from their cells
     - +72.1
     - 0
     - +9.2
     - 0
     - 0
     - 8,192
     - 53,361
   * - 030 release 1.5
     - ``8e48b9f``
     - sign-off, all four configurations (derivative figures)
     - +72.1
     - 0
     - +9.2
     - 0
     - 0
     - 8,192
     - 53,361
   * - 031 revision 4 working
     - ``e813dd9`` to ``074fa06``
     - sign-off of the strip (slack and electrical), the grade and the derivative (strip figures)
     - +46.1
     - 0
     - +8.8
     - 0
     - 0
     - 8,284
     - 54,760
   * - 032 release 1.6
     - ``074fa06``
     - sign-off, the strip, the grade and the derivative (strip figures)
     - +46.1
     - 0
     - +8.8
     - 0
     - 0
     - 8,284
     - 54,760
   * - 033 port buffers working
     - ``d4ea336`` to ``807f873``
     - sign-off of each configuration (slack and electrical) and the model checks (strip figures)
     - +40.2
     - 0
     - +8.6
     - 0
     - 0
     - 8,339
     - 54,541
   * - 034 release 1.7
     - ``50e7025``
     - sign-off, the strip, the grade and the derivative (strip figures)
     - +40.2
     - 0
     - +8.6
     - 0
     - 0
     - 8,339
     - 54,541
   * - 035 gate scatter working
     - ``331c20e`` to ``907e3c8``
     - sign-off of the derivative (slack and electrical) and its model check (derivative figures)
     - +50.3
     - 0
     - +9.1
     - 0
     - 0
     - 8,254
     - 54,281
   * - 036 release 1.8
     - ``80e78d9``
     - sign-off, the strip, the grade and the derivative (derivative figures)
     - +50.3
     - 0
     - +9.1
     - 0
     - 0
     - 8,254
     - 54,281

Instance counts leave out filler and decap cells. The count that set
``LANES`` is the first synthesis at each value (32,221 instances at
``LANES = 2``, 35,393 at 3 and 38,368 at 4, in the tools notes), and
``LANES = 2`` was taken because only two lanes meet the throughput target in
the cycle model (run 001).

The layout of run 008 came from the synthesized netlist's 32,700 cells. It
held 54,778 instances after the clock tree and its repair, with 4,044 hold
buffers, and 56,501 at the end, with 5,408 hold buffers in all. Hold into
the SRAMs' 1,144 inputs is +3.3 ps at FF and +71.8 ps at SS, on their
typical-only views.

RTL freeze
----------

The RTL is frozen at commit ``4fab407``, whose RTL runs 005 to 008 were
built from. Its last change came from a failing reset run of the bench: a
control change that an overlapping ``hresetn`` withdraws was still taken.
The runs since then called for no RTL change. The constant match bits and
unread AHB inputs are listed in the sign-off configuration, and the misses
that remain are layout ones. Every later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Release
1.2 changed the RTL once, to add the ``REVISION`` field of ``CONFIG`` (bits
11:8) from pairs of tie cells, so that a fix in the metal layers alone can
be told apart by software.
