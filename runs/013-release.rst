Run 013: release 1.0
====================

Command: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``1151d3c`` with a bare environment (``env -i`` with ``PATH`` and an empty
``HOME``), on 8 threads, in 47 minutes 33 seconds from synthesis to the last
own check. The RTL is that of commit ``4fab407``. This run is release 1.0,
and ``runs/signoff.csv`` holds its figures.

.. image:: 013-layout.png
   :alt: Routed layout of run 013, with the twelve banks labelled, the stream nets at the north and south edges and the clock trunks drawn

The layout repeats run 012 up to the second ECO round, since the flow only
added the third round. That round routed 18 nets again and added one hold
buffer, and the flow read setup +34.3 ps and hold +4.9 ps after it.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 7 pins over; worst load_slew31087/A 0.1118 ns (at most 0.09), rebuffer22971/A 0.102 ns
         fail slew/func/FF: 1 pins over; worst load_slew31053/A 0.09087 ns (at most 0.09)
   PASS  slack        36 of 36 items passed
   PASS  goals, clocks, drc, lvs, ir, equiv, gatesim, bench, mutants, coverage, crossings, sdc and the rest
   SIGNOFF OPEN schedar_hje (not signed off): 26 passed; open: electrical

The lock and record checks do not apply to a run that renews the record.

Own checks
----------

.. code-block:: text

   FAIL core_clk skew 90.7 ps over 80 ps
   FAIL core_clk insertion delay 369.8 ps over 350 ps at g_tag_bank[3].u_bank_sequencer.u_continuation.g_entry[1].data[100]$_DFF_P_/CLK
   FAIL 2622.5 um of trunk wire below M6
   FAIL core_clk transition 97.4 ps over 60 ps at SS on 58 pins, worst clkbuf_leaf_8__12422_/A
   FAIL core_clk transition 89.9 ps over 60 ps at FF on 42 pins, worst clkbuf_2_0_0__12455_/A
   PASS floorplan check (die 35,058 um2, utilization 51.92%, 3.99:1)
   PASS SLVT share 6.2% (limit 25%)
   PASS routed netlist EQUIVALENT to the RTL with scan_en at 0
   PASS scan shift through 16 chains, 11,380 scan flip-flops
   PASS reset X check on the routed netlist

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - setup, ``func``, SS
     - +46.9 ps
     - +46.9 ps
   * - hold, worst of both modes
     - +1.5 ps (FF)
     - +2.2 ps (FF)
   * - slew pins over 90 ps at SS, worst
     - 6, 131.1 ps
     - 7, 111.8 ps
   * - slew pins over 90 ps at FF
     - 1
     - 1
   * - clock skew, latest sink
     - 90.7 ps, 369.8 ps
     - 90.7 ps, 369.8 ps
   * - static drop
     - 0.98%
     - 0.98% (6.8 mV)
   * - power on the workload
     - 97.5 mW
     - 97.5 mW
   * - instances without fill
     - 56,651
     - 56,655

Of the seven pins at SS, four are data pins that the ECO rounds put in or
routed again in the north channel over the wall of slice 1's key banks and
tag bank 3 (worst 111.8 ps), and three are inputs of clock buffers at the
far end of gated trunks (91 to 96 ps), which sign-off judges against 90 ps
though the clock limit is 60 ps.

Hand-off
--------

``build/handoff`` held the GDS with fill (77 MB), the abstract with its pin
list (845 signal pins), the routed netlist, Liberty and SPEF at SS, TT and FF,
standalone SDCs of both modes at each corner, and sign-off's aged setup,
hold and slew reports of both modes at SS and FF with the clock report under
``timing/``. The abstract check passed, and each standalone SDC gave the
project's worst setup and hold within 0.001 ps (``func`` at SS: setup
+35.9 ps and hold +28.7 ps on the hand-off parasitics).
