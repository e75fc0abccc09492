Run 036: release 1.8, the derivative's gated registers held together
====================================================================

Commands: in a clean clone of commit ``80e78d9`` beside the locked limits,
with a bare environment (``env -i PATH=/usr/local/bin:/usr/bin:/bin
HOME=...``), ``make signoff SIGNOFF_ARGS=--record``, which built and signed
off the strip, the 1.1 GHz grade and the 2:1 derivative with their own
checks in 96 min 13 s and ended with ``signoff: failed: clock-report 1g1
2to1``; and in a second clean clone of the same commit, started beside the
first, ``make signoff-2to1 SIGNOFF_ARGS=--record`` (23 min 44 s), which
built and signed off the derivative with its own checks once more. Both
clones wrote the same ``runs/signoff.csv``, committed after the run. Its
strip and grade rows are unchanged.

The derivative's first placement read 17.1% of the gated registers astray
and was made again with the clock gates' nets weighted, as in working run
035. The strip and the grade placed once. The picture of the derivative is
under run 035, whose final DEF this run rebuilt byte for byte.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS schedar_hje: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS schedar_hje_1g1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS schedar_hje_2to1: 29 passed; not applicable: frozen, antenna, levels, faults, record

The strip's final DEF (``f3452b8f...``) and the grade's (``cbd4aa85...``)
equal run 034's, and the derivative's (``b577b6fe...``) equals working run
035's, in both clones. Each configuration's rebuilt check passed 12 of 12 against the
committed views.

Figures
-------

The strip's and the grade's figures are run 034's, since their layouts are
the same. The derivative's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 034
     - run 036
   * - setup, func, SS
     - +96.5 ps
     - +50.3 ps
   * - worst setup path
     - ``s_axis_tkeep[27]`` to ``u_ingress.beat_malformed``
     - ``g_tag_bank[3].u_bank_sequencer.u_write_back.read_pointer[0]`` to
       ``g_tag_bank[3].u_bank_sequencer.stage_request[36]``
   * - hold, FF, func / shift
     - +8.6 / +8.6 ps
     - +9.1 / +9.1 ps
   * - worst data transition, SS
     - 75.0 ps
     - 72.9 ps
   * - worst clock pin, SS / FF (clock report)
     - 54.3 / 44.6 ps
     - 56.5 / 50.3 ps
   * - skew across every sink (sign-off's own measure), latest sink
     - 33.8 ps (23.8 ps), 241.3 ps
     - 49.4 ps (43.0 ps), 264.2 ps
   * - trunk wire below M6
     - 66.8 um on 366 nets
     - 32.9 um on 184 nets
   * - static drop, VDD / VSS
     - 0.87% / 1.56%
     - 0.77% / 0.83%
   * - power at the bench workload
     - 97.5 mW
     - 97.3 mW
   * - cell area (sign-off), wire length
     - 8,328 um2, 468,601 um
     - 8,254 um2, 488,982 um
   * - cells in the routed netlist, SLVT share
     - 53,743, 3.9%
     - 54,281, 3.0%
   * - spares
     - 805 in 35 groups, farthest 20.9 um
     - 805 in 35 groups, farthest 20.9 um
   * - compare points on random cycles (rtl check)
     - 448 of 35,636
     - 473 of 35,636
   * - flat harness gap, model check
     - 0.0015 ps; 52 of 52 (largest +5.17 ps)
     - 0.0044 ps; 52 of 52 (largest -5.73 ps)

.. code-block:: text

   trunk wire below M6: 32.9 um on 184 nets
   trunk pieces below M6: 2535, longest 0.140 um (M5, clknet_leaf_13_core_clk)
   largest difference -5.73 ps: func_SS s_axis_tvalid/tlast/tkeep hold
   model-check: PASS, 52 group slacks within 8 ps

Own checks
----------

The derivative's own checks ended with ``signoff-2to1: failed:
clock-report``, on the trunk wire below M6 alone, which ``signoff/pending``
lists. The strip's own checks failed on the same item alone
(``FAIL 48.4 um of trunk wire below M6``), and so did the grade's
(``signoff-1g1: failed: clock-report``). Every other own check passed in all
three, the model check of each with 52 of 52 groups.

Moved figures
-------------

The derivative's setup fell from +96.5 ps to +50.3 ps, its skew rose from
33.8 ps to 49.4 ps and its latest sink from 241.3 ps to 264.2 ps, within
every limit and goal. Run 035 gives the causes. No tolerance, goal or limit
was changed.

Not checked
-----------

Nothing beyond the release's own scope: the strip's and the grade's views
were not written again, since their layouts did not change.
