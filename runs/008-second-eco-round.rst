Run 008: second ECO round, the current layout
==============================================

Commands: ``make final gds`` from the first ECO round of run 007, then ``make
signoff SIGNOFF_ARGS=--record``, with the flow of commit ``4334c6b`` (two ECO
rounds), RTL of commit ``4fab407``, on 8 threads. This is the layout that the
README and the sign-off record (``runs/signoff.csv``) describe.

.. image:: 008-layout.png
   :alt: Layout of run 008, with M5 to M9 drawn

The second round starts from the first one's routes, so it sees the nets
that the first round routed again.

.. code-block:: text

   before: setup 10.3 ps, hold 0.8 ps
   port buffers added: 0, hold buffers: 3, nets routed again: 24
   after: setup -4.6 ps, hold 5.0 ps

The flow's own setup figure after a round has run 11 to 14 ps below
sign-off's in runs 006 and 007, so the -4.6 ps was taken to sign-off.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 274 s
         fail slew/func/SS: 7 pins over; worst rebuffer9353/A 0.1296 ns (at most 0.09), input26/A 0.1126 ns
         fail slew/func/FF: 2 pins over; worst rebuffer9353/A 0.09444 ns, clkbuf_2_1__f__12430_/A 0.09202 ns
   PASS  slack        36 of 36 items passed
   PASS  lock, coverage, placement, size, structure, design, bench, grid, macros, crossings, equiv,
         parasitics, corners, lvs, rtl, routing, gatesim, power, mutants, drc, ir, exceptions, clocks,
         constrained, sdc, goals
   SIGNOFF FAIL schedar_hje (not signed off): 27 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func``, SS
     - +19.0 ps
   * - hold, worst of both modes and every corner
     - 0.0 ps (FF)
   * - hold into the SRAMs, FF and SS
     - +3.3 ps and +71.8 ps, over 1,144 inputs
   * - clock latency and skew, sign-off's figures
     - 260.6 ps and 63.5 ps
   * - registers at ports, farthest from the mean arrival
     - 38.4 ps
   * - static drop
     - 0.90% of 0.63 V
   * - power on the workload
     - 97.5 mW, 79.4 mW of it in the SRAMs
   * - instances without fill
     - 56,501 (52,127 core cells, 4,333 taps, 29 ties, 12 macros)
   * - hold buffers
     - 4,044 after the tree, 1,359 at global route, 5 in the two ECO rounds
   * - router and DRC violations
     - 0 and 0

The project's own checks:

.. code-block:: text

   clock       sinks  earliest    latest    skew   limit
   core_clk    11263     235.9     330.6    94.7    80.0
   hclk          129      64.4      65.8     1.4    80.0
   SRAM clock pins: 235.9 to 286.3 ps
   trunk wire below M6: 1516.0 um on 288 nets
   FAIL core_clk skew 94.7 ps over 80 ps
   FAIL 1516.0 um of trunk wire below M6
   check_floorplan: passed
   PASS SLVT share 11.0% (limit 25%)
   equivalence of the routed netlist with the RTL: proved, scan_en held at 0
   scan-sim: 16 chains, 11,380 stages, walk and random patterns, passed
   XCHECK PASS on the RTL and on the routed netlist

Diagnosis
---------

The seven slew misses sit on two data nets and three clock nets near the top
of ``g_tag_bank[3]``, where M6 over the bank is full. ``net30260`` spans
14 um by 7 um and is routed over 145 um, down the bank on M7 and back, and
``net30257`` spans 23 um and is routed over 101 um. Both were buffered by an
ECO round and then routed again.

A third round at a 20% slew margin found 34 nets, added 31 buffers, took the
router 30 passes to clear, and left the flow's setup at -28.8 ps and hold at
-9.3 ps. It was not taken. A third round that sized up the drivers of data
nets within 20% of the limit, and added no buffer, sized up 29 drivers and
brought the flow's setup to +29.0 ps, but routed 208 nets again and left hold
at -12.5 ps at FF, from ``s_axis_tdata[277]`` into
``u_ingress.g_rest.rest_tuple[85]``. Those registers hang on a clock gate
whose subtree clocks them 85 ps after the port budget's reference pin at FF,
so a faster input path misses hold. It was not taken either, and the flow
keeps two rounds.

Not checked
-----------

Hold and setup into the SRAMs rest on their typical-only timing views,
derated 10%, so those figures are estimates.
