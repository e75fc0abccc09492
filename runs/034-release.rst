Run 034: release 1.7, port buffers beside their pins
====================================================

Commands: in a clean clone of commit ``50e7025`` beside the locked limits,
with a bare environment (``env -i PATH=/usr/local/bin:/usr/bin:/bin
HOME=...``), ``make signoff SIGNOFF_ARGS=--record``, which built and signed
off the strip and the 1.1 GHz grade with their own checks in 89 min 41 s
and was then stopped at its derivative step, which the second clone had
already run; and in a second clean clone of the same commit, started 73
minutes after the first beside it, ``make signoff-2to1
SIGNOFF_ARGS=--record`` (31 min 21 s), which built and signed off the 2:1
derivative with its own checks. Each clone wrote its configurations' rows
of ``runs/signoff.csv``, committed after the run.

The first start of the release, from commit ``807f873``, failed the strip's
rebuilt check on one line:

.. code-block:: text

   fail handoff/schedar_hje_spares.tsv: differs from build/handoff/schedar_hje_spares.tsv

The committed spare list had been written by the working build before the
run number changed, so its header named run 032. That start was stopped,
the list was taken from its build (commit ``50e7025``), and the release ran
again. Its strip layout was the same as the second start's. The picture
below is of working run 033's derivative, whose final DEF the release
rebuilt byte for byte.

.. image:: 034-derivative.png
   :alt: Routed layout of the 2:1 derivative in release 1.5's outline: four slices of 57 um with a tag bank and a stack of two key banks each, the west column, the north and south channels, the 35 spare groups and the core_clk trunk

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS schedar_hje: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS schedar_hje_1g1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS schedar_hje_2to1: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every layout equals working run 033's: the strip's final DEF
(``f3452b8f...``), the grade's (``cbd4aa85...``) and the derivative's
(``9166cb87...``) have the same MD5 in both runs, and each configuration's rebuilt
check passed 12 of 12 against the views committed from run 033.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - strip
     - 1.1 GHz grade
     - 2:1 derivative
   * - setup, func, SS
     - +40.2 ps
     - +9.0 ps at 909 ps
     - +96.5 ps
   * - worst setup path
     - ``s_axis_tdata[100]`` to ``u_ingress.lane_bank[2]``
     - ``s_axis_tdata[159]`` to ``u_ingress.lane_bank[3]``
     - ``s_axis_tkeep[27]`` to ``u_ingress.beat_malformed``
   * - hold, FF, func / shift
     - +8.6 / +8.6 ps
     - +9.1 / +9.1 ps
     - +8.6 / +8.6 ps
   * - worst data transition, SS
     - 73.9 ps
     - 80.5 ps
     - 75.0 ps
   * - worst clock pin, SS / FF (clock report)
     - 52.1 / 45.9 ps
     - 55.4 / 47.8 ps
     - 54.3 / 44.6 ps
   * - skew across every sink, latest sink
     - 30.8 ps, 272.9 ps
     - 47.0 ps, 289.8 ps
     - 33.8 ps, 241.3 ps
   * - trunk wire below M6
     - 48.4 um on 256 nets
     - 44.9 um on 246 nets
     - 66.8 um on 366 nets
   * - static drop, VDD / VSS
     - 1.05% / 1.14%
     - 1.03% / 1.13%
     - 0.87% / 1.56%
   * - power at the bench workload
     - 97.9 mW
     - 108.0 mW
     - 97.5 mW
   * - cell area (sign-off), wire length
     - 8,339 um2, 502,979 um
     - 8,350 um2, 510,639 um
     - 8,328 um2, 468,601 um
   * - cells in the routed netlist, SLVT share
     - 54,541, 3.6%
     - 55,406, 13.8%
     - 53,743, 3.9%
   * - spares
     - 851 in 37 groups, farthest 21.4 um
     - 851 in 37 groups, farthest 21.4 um
     - 805 in 35 groups, farthest 20.9 um
   * - compare points on random cycles (rtl check)
     - 443 of 35,636
     - 455 of 35,636
     - 448 of 35,636
   * - flat harness gap, model check
     - 0.0012 ps; 52 of 52 (largest +6.19 ps)
     - 0.0038 ps; 52 of 52 (largest +6.04 ps)
     - 0.0015 ps; 52 of 52 (largest +5.17 ps)

The model check of the strip, on the group that run 032 failed:

.. code-block:: text

   func_SS  s_axis_tdata                         setup     73.43     73.32      -0.11
   largest difference +6.19 ps: func_FF scan_out core_clk setup
   model-check: PASS, 52 group slacks within 8 ps

Own checks
----------

The strip's own checks: floorplan and scan targets, SLVT share, routed
equivalence (EQUIVALENT), scan shift, reset X, crossing bench (500 of 500
changes discarded), flat harness, model check and the model check's bad
case passed. The clock report failed on the trunk wire below M6 alone,
which ``signoff/pending`` lists:

.. code-block:: text

   FAIL 48.4 um of trunk wire below M6

The grade's own checks ended with ``signoff-1g1: failed: clock-report``, on
the trunk wire alone, and the derivative's with ``signoff-2to1: failed: clock-report``, on the trunk wire alone as well. Since the first
``make signoff`` was stopped before its last step, it printed no summary of
the strip's own checks, and the lines above are read from its log.

Not checked
-----------

The grade and the derivative have no ``[[fault]]`` entries, since their RTL
is the strip's, whose configuration plants the faults. Sign-off's DRC
samples 76 of each die's windows. The rtl check rests a few hundred compare
points on random cycles in each configuration, as the README says.
