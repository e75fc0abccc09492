Run 024: release 1.3
====================

Commands: ``git clone`` of commit ``cde3171`` into a new folder beside the
locked limits, then ``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty
folder> make signoff SIGNOFF_ARGS=--record``, which took 65 min 39 s. It built
release 1.2's layout and views, the revision-3 copy, its synthesis, the
metal-only ECO and its views, signed off both configurations and ran both
sets of the project's own checks. The working run before it was run 023;
between the two, the ECO's load stage came to recreate the supply pins and
to trace the chains with the flow's scan stage search, and revision 3's
views were committed in ``handoff/eco/``.

.. image:: 023-eco.png
   :alt: The ECO's region at the west edge: spare groups 2 (top) and 1 (bottom) with the 18 used spares in red and the free ones in blue, the nets routed whole in yellow and the extended ones in cyan

The picture is run 023's; this run drew the same file, byte for byte.

Base and repeatability
----------------------

Release 1.2's ``final.def`` of this run has SHA-256
``8dea61e373533ad0...``, equal to the working checkout's and to a build of
``2a29ff3``. The ECO's ``final.def`` (``579c38befa669ca8...``) and
``final.gds`` (``360be0e29d097062...``) equal those of the working checkout
byte for byte.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS schedar_hje: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      12 of 12 items passed   (release 1.2's views, the spare list naming run 022)

   SIGNOFF PASS schedar_hje_eco: 31 passed; not applicable: antenna, levels, record
   PASS  frozen       15 of 15 items passed
         base_layers, placement, ports, pins, pin_order, outline: 0 changes
         layer/V5 to layer/V9, layer/M6 to layer/M9: 0 changes
         figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42
   PASS  goals        6 of 6 items passed      cells_added, cells_removed, cells_moved, cells_resized: 0 (at most 0)
   PASS  rebuilt      12 of 12 items passed   (handoff/eco)
   PASS  faults       6 of 6 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.045721 ns, m_axis_tready to u_egress.count[5]$_DFF_P_/D
         hold/func/FF: 0.00904 ns; hold/shift/FF: 0.00904 ns
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_ingress.g_rest.rest_tuple[177]$_DFF_P_/D 0.08486 ns (at most 0.09)
   PASS  ir           2 of 2 items passed      drop/VDD 1.0201 %, drop/VSS 0.86514 %
   PASS  equiv, rtl (463 of 35624 points on random cycles), gatesim, bench, coverage, mutants, structure,
         crossings, drc, lvs, routing, grid, placement, macros, power, clocks, sdc, constrained, exceptions
   N/A   record       20 figures were written to runs/signoff.csv, not compared

Both configurations' rows of ``runs/signoff.csv`` come from this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 022 (release 1.2)
     - run 024 (revision 3)
   * - setup, ``func`` at SS
     - +45.733 ps
     - +45.721 ps
   * - hold at FF, both modes
     - +9.04 ps
     - +9.04 ps
   * - worst data transition at SS
     - 84.9 ps
     - 84.9 ps
   * - ``hclk`` skew and latest sink at SS
     - 2.1 ps, 65.5 ps (129 sinks)
     - 2.1 ps, 65.5 ps (130 sinks)
   * - ``hclk`` clock pin transition at SS, FF
     - 28.4 ps, 17.2 ps
     - 28.4 ps, 17.3 ps
   * - drop, VDD and VSS
     - 1.02%, 0.87%
     - 1.02%, 0.87%
   * - cells, and spares used
     - 54,550, none
     - 54,550, 18
   * - chain 15
     - 129 stages, inverting
     - 130 stages, not inverting
   * - GDS layers that differ
     -
     - M2 to M5 and V1 to V4 (1,453 polygons)
   * - nets rerouted
     -
     - 42: 27 whole, 15 extended with their wires kept

Own checks
----------

.. code-block:: text

   FAIL 53.4 um of trunk wire below M6        (clock report, both layouts; pending)
   PASS schedar_hje.lef: equal to release 1.2's but for the run in the header
   PASS schedar_hje_pins.tsv: equal to release 1.2's but for the run in the header
   PASS hwdata[2]: gained hold_rising to hclk -17.5, setup_rising to hclk 50.2   (SS)
   scan: chain 15  hclk  length  130  non-inverting  walk ok  random ok  report hclk 130  pass
   eco-scan-sim-bad: the report with 129 stages in chain 15 failed, as it must
   Verdict: EQUIVALENT (exit 0)                 (revision 3's routed netlist against its RTL)
   PASS SLVT share 5.0% (limit 25%)
   func  FF  hold   9.0397   9.0398   9.0398  +0.0001    (flat harness on revision 3's views)
   model-check: PASS, 52 group slacks within 8 ps (largest -6.01 ps, func_SS scan_out setup)
   model-check-bad: the moved hold arc of m_axis_tready was caught

``make signoff`` ended with ``failed: clock-report eco-clock-report``, both
on the trunk wire below M6 that ``signoff/pending`` lists. The floorplan
check, the routed equivalence, the scan shift simulation, the reset X check,
the spare lists, the standalone SDC checks and the bad cases passed for
both layouts.

Not checked: the DRC windows that hold the changed wiring beyond those that
run 023's draws covered (13 of 23); the flat harness of sixteen engines and
at TT, as for release 1.2.
