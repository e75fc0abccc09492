Run 012: the 52% outline, routed and signed off
===============================================

Commands: ``make final`` and ``make signoff`` at commit ``2aa442a`` (flow of
run 010's trial g, two ECO rounds), RTL of commit ``4fab407``, on 8 threads,
in about 75 minutes. A third ECO round was then tried on the result by hand
(``flow/eco.tcl`` with ``ECO_START=5_eco2``).

.. image:: 012-layout.png
   :alt: Routed layout of run 012, with the banks labelled, the stream nets at the north and south edges and the clock trunks drawn

Layout
------

.. code-block:: text

   global route, repaired: setup 3.2 ps, TNS 0.0 ps, hold 10.0 ps
   detailed route, extracted: setup 33.8 ps, TNS 0.0 ps, hold -18.7 ps
   ECO round 1: hold buffers 240, nets routed again 505, after: setup 34.4 ps, hold -7.4 ps
   ECO round 2: hold buffers 30, nets routed again 83, after: setup 34.3 ps, hold 3.6 ps
   instances 56,651 without fill (52,368 core cells, 4,242 taps, 29 ties, 12 macros)

Sign-off
--------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 6 pins over; worst load_slew28753/A 0.1311 ns (at most 0.09), rebuffer14827/Y 0.1164 ns
         fail slew/func/FF: 1 pins over; worst load_slew31053/A 0.09089 ns (at most 0.09)
   FAIL  slack        36 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row schedar_hje:slack:hold/*: remove the row
   FAIL  record       18 of 22 items passed (the areas and setup of run 009)
   PASS  goals, drc, lvs, ir, clocks, equiv, gatesim, bench, mutants, coverage and the other checks
   SIGNOFF FAIL schedar_hje (not signed off): 26 passed; failed: slack, record; open: electrical

   clock report: core_clk skew 90.7 ps (limit 80), latest sink 369.8 ps (limit 350)
   trunk wire below M6: 2622.5 um on 338 nets
   clock transitions: 97.4 ps at SS on 58 pins, 89.9 ps at FF on 42 pins (limit 60)
   SLVT 6.2%; floorplan check, routed equivalence, scan shift and reset X passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 012
   * - die area
     - 36,159 um2
     - 35,058 um2
   * - setup, ``func``, SS
     - +23.1 ps
     - +46.9 ps
   * - hold, worst
     - -2.4 ps (FF)
     - +1.5 ps
   * - data pins over 90 ps, SS
     - 10 (7 of them clock)
     - 6 (3 of them clock)
   * - clock skew, every sink
     - 95.5 ps
     - 90.7 ps
   * - latest clock sink
     - 331.8 ps
     - 369.8 ps
   * - trunk wire below M6
     - 1,407 um
     - 2,622 um
   * - static drop
     - 0.92%
     - 0.98%

Hold now passes: the layout sessions age the clock wires at FF as sign-off
does, and the flow's +3.6 ps became sign-off's +1.5 ps, where run 009's
+3.6 ps had become -2.4 ps. Setup gained 24 ps from the shorter stream
wires. The hold row of the pending list was left over and is removed.

The slew pins that remain were put in or routed again by the ECO rounds
(after detailed routing only three data pins were over, at 100 to 115 ps).
They lie in the north channel over the wall that the key banks of slice 1
and tag bank 3 form, where the stream's nets come down from the gathered
pins (the picture shows them converging there) and M6 is the only layer
that crosses the wall. A third ECO round on this layout routed 18 nets again,
left setup at +34.3 ps, raised hold to +4.9 ps and took the flow's worst
slew from 137 ps to 116 ps, but new buffers' nets took two of the old
pins' places. The third round is now part of the flow.

The latest clock sink moved from 331.8 ps to 369.8 ps, behind the gate of
``g_tag_bank[3].u_continuation``: on the narrower core the gated trunks
cross the walls with the stream's nets, and run 011's trials found no
change that shortens them.
