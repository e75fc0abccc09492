Run 032: release 1.6, revision 4
================================

Command: in a clean clone of commit ``074fa06`` beside the locked limits,
with a bare environment (``env -i PATH=/usr/local/bin:/usr/bin:/bin
HOME=...``), ``make signoff SIGNOFF_ARGS=--record`` (104 min 32 s). It built the
strip, the 1.1 GHz grade and the 2:1 derivative from synthesis to GDS and
views, signed off each configuration, ran each one's own checks and wrote
the three configurations' rows of ``runs/signoff.csv``, committed after the
run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS schedar_hje: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS schedar_hje_1g1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS schedar_hje_2to1: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every layout and view equals working run 031's: the strip's final DEF
(``67905c26...``), the grade's (``e60f73d3...``) and the derivative's
(``fd0ba646...``) have the same MD5 in both runs, and each configuration's
rebuilt check passed 12 of 12 against the views committed from run 031.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - strip
     - 1.1 GHz grade
     - 2:1 derivative
   * - setup, func, SS
     - +46.1 ps
     - +14.5 ps at 909 ps
     - +63.6 ps
   * - hold, FF, func / shift
     - +8.8 / +8.8 ps
     - +9.1 / +9.1 ps
     - +8.4 / +8.4 ps
   * - worst data transition, SS
     - 81.0 ps
     - 82.4 ps
     - 72.9 ps
   * - worst clock pin, SS / FF (clock report)
     - 53.8 / 47.5 ps
     - 59.1 / 51.2 ps
     - 52.7 / 44.5 ps
   * - skew across every sink, latest sink
     - 51.5 ps, 278.9 ps
     - 52.6 ps, 301.1 ps
     - 21.1 ps, 225.4 ps
   * - trunk wire below M6
     - 48.7 um on 276 nets
     - 52.4 um on 284 nets
     - 46.2 um on 289 nets
   * - static drop, VDD / VSS
     - 0.87% / 1.13%
     - 1.19% / 1.19%
     - 0.95% / 1.08%
   * - power at the bench workload
     - 98.1 mW
     - 107.9 mW
     - 96.9 mW
   * - cell area (sign-off), wire length
     - 8,284 um2, 499,172 um
     - 8,333 um2, 506,478 um
     - 8,119 um2, 436,316 um
   * - cells in the routed netlist, SLVT share
     - 54,760, 4.7%
     - 55,906, 15.5%
     - 52,311, 2.7%
   * - spares
     - 851 in 37 groups, farthest 21.3 um
     - 851 in 37 groups, farthest 21.5 um
     - 805 in 35 groups, farthest 20.9 um
   * - compare points on random cycles (rtl check)
     - 459 of 35,636
     - 478 of 35,636
     - 461 of 35,636
   * - flat harness gap, model check
     - 0.0010 ps; 51 of 52 groups (s_axis_tdata setup -11.89 ps)
     - 0.0023 ps; 52 of 52 (largest -7.17 ps)
     - 0.0013 ps; 52 of 52 (largest -6.40 ps)

Own checks
----------

The strip's own checks: floorplan and scan targets, SLVT share, routed
equivalence (EQUIVALENT), scan shift, reset X, crossing bench (500 of 500
changes discarded), flat harness and the model check's bad case passed. The
clock report failed on the trunk wire below M6 alone, and the model check
failed one group of 52, both listed in ``signoff/pending``:

.. code-block:: text

   FAIL 48.7 um of trunk wire below M6
   FAIL func_SS s_axis_tdata setup model -12.14 ps, flat -0.26 ps, differs by -11.89 ps (tolerance 8 ps)

The grade's own checks (``signoff-1g1: failed: clock-report``) and the
derivative's (``signoff-2to1: failed: clock-report``) failed on the trunk wire alone; the grade's model
check read its largest difference at -7.17 ps and the derivative's at
-6.40 ps. ``make signoff`` ended with ``signoff: failed: clock-report model-check 1g1 2to1`` and exit 2, every failure an item that ``signoff/pending`` lists.

Not checked
-----------

The grade and the derivative have no ``[[fault]]`` entries, since their RTL
is the strip's, whose configuration plants the faults. Sign-off's DRC
samples 76 of each die's windows. The rtl check rests a few hundred compare
points on random cycles in each configuration, as the README says.
