Run 029: the 2:1 derivative, working run
========================================

Commands: in the working checkout at commit ``af33913`` (the derivative's
make files and settings, with the north channel 34.8 um tall), ``make
signoff-2to1`` on 8 layout threads (26 min 43 s), which rebuilt the layout
from synthesis, wrote the views naming release run 030 and signed them off;
then ``make grade-2to1-handoff-update``, committed as ``23451a9``, and
``signoff run signoff/schedar_hje_2to1.toml --record``, which wrote the
derivative's rows of ``runs/signoff.csv``; ``make GRADE=2to1 path-groups
PATH_STAGE=S`` for ``S`` = ``2_place``, ``3_cts`` and ``final``, and ``make
GRADE=2to1 region-cells PATH_STAGE=2_place``.

.. image:: 029-layout.png
   :alt: Routed layout of the derivative in its 2:1 core: four slices of 57 um with a tag bank and a stack of two key banks each and a 23.6 um channel between, the west column of 32.7 um, the north channel of 34.8 um under the probe stream pins with the core_clk trunk in green, the south channel of 11.1 um over the match pins, and the 35 spare groups

Cause and change
----------------

Run 028 closed with release 1.2's channel share, but its routed slack
(+26.2 ps) sat in ``g_tag_bank[2]``'s request stage and in the address tag
group, whose cells lie mostly in the north channel. That channel held
3,598 um2 of cells in 31.7 um (43% of its rows), while the south channel
held 1,149 um2 in 14.2 um (31%). The north channel's height is now a setting
of the derivative, 34.8 um, in the ratio of those two areas, and the south
channel takes the remaining 11.1 um. Nothing else changed.

The placer did not even out the density: it took 3,998 um2 into the north
channel (44%) and left 879 um2 in the south (30%), moving about 220 um2 of
the key verify units' cells north as that channel grew. Setup rose in every
group.

.. list-table::
   :header-rows: 1

   * - stage, setup / hold (ps)
     - run 028, north 31.7 um
     - run 029, north 34.8 um
   * - placement, before / after repair
     - -238.7 / +85.9
     - -229.4 / +88.7
   * - clock tree, before / after repair
     - -24.0 / +47.6
     - +33.2 / +63.8
   * - global route, repaired
     - +28.3 / +10.0
     - +46.7 / +10.0
   * - detailed route, extracted
     - +36.4 / +0.2
     - +68.4 / -1.5
   * - after the three ECO rounds
     - +26.0 / +9.1
     - +68.4 / +9.1
   * - sign-off, SS / FF
     - +26.9 / +9.0
     - +72.1 / +9.2

Routed setup by group (``final.odb``, extracted):

.. code-block:: text

   worst setup slack: 70.0 ps, total negative slack: 0.0 ps
   group                  failing  near  worst_ps     tns_ps  worst path
   port                         0     2      70.0        0.0  s_axis_tdata[199] -> u_ingress.g_rest.rest_bank[0]
   address tag (cycle 2)        0     1      99.9        0.0  g_tag_bank[3]...u_write_back.count[2] -> g_tag_bank[3]...wd_in[38]
   address key (cycle 4)        0     3      91.1        0.0  g_tag_bank[2].u_key_verify.entry_remaining[9] -> g_key_bank[2]...addr_in[6]
   read tag (cycle 3)           0     0         -        0.0
   read key (cycle 5)           0     0         -        0.0
   enable                       0     0         -        0.0
   counter                      0     0         -        0.0
   other                        0     8      90.1        0.0  g_tag_bank[2]...u_write_back.read_pointer[1] -> ...stage_request[83]

The near endpoints fell from 69 to 1 in the address tag group and from 142
to 8 among the other paths. Which part of the gain is the channel's height
and which is the placer's different draw was not separated: a change of
seed alone moves slack by 1 to 2% of the period, and the gain is about 4%.
No group is near its limit in either run, so the derivative keeps the
setting that follows the cells.

Global route ended with no overflow on any layer (14.24% of the resources
used); its tightest gcell, at (180.1, 17.1) to (182.4, 19.4) um in the south
channel, stood at 113% of what detailed routing can fill, and 0.2% of the
die lay above 100%. Detailed routing left no violation.

Sign-off
--------

``make signoff-2to1`` failed only the two checks that need the release's
files (``rebuilt``, before the views were committed, and ``record``). After
the views were committed, the recording run (10 min 15 s) gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      12 of 12 items passed, 3 s
   PASS  bench        14 of 14 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 151 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 209 s
   PASS  rtl          7 of 7 items passed, 283 s
   PASS  mutants      2 of 2 items passed, 444 s
   PASS  ir           2 of 2 items passed, 472 s
   PASS  drc          3 of 3 items passed, 484 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS schedar_hje_2to1: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +72.1 ps at SS (``s_axis_tdata[199]`` to
``u_ingress.g_rest.rest_bank[0]``), hold +9.2 ps at FF in both modes (the
goal is 6 ps), worst data slew 71.3 ps, drop 0.65% VDD and 0.92% VSS, and
97.1 mW at the bench workload.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - skew 32.1 ps, latest sink 238.6 ps, clock pins 51.5 ps at SS and
       42.5 ps at FF, every SRAM at least +91.0 ps on its address side and
       +103.5 ps on its read side; fails on 52.3 um of trunk wire below M6
       on 309 nets (4,073 pieces, the longest 0.188 um), the pending item
   * - floorplan and scan
     - passed: core 260.820 um by 130.410 um at 2.0000:1, floorplan
       utilization 51.99%, 16 chains; the bad case caught both the core too
       narrow for the slices and the die off 2:1
   * - SLVT share
     - 2.7% (limit 25%)
   * - routed equivalence, copies merged
     - EQUIVALENT
   * - scan shift, reset X
     - passed
   * - spare list
     - 805 cells in 35 groups, farthest placed cell 20.9 um from a group
   * - flat harness of two engines
     - passed after the recording run: paths inside each engine within
       0.0003 ps of the block alone in both modes at SS and FF (hold +9.19 ps
       at FF flat and alone)
   * - model check
     - 52 group slacks within 8 ps, largest -6.29 ps; the bad case caught
       the moved hold arc

The flat harness failed in ``make signoff-2to1`` only because
``runs/signoff.csv`` had no row of the derivative yet; ``make GRADE=2to1
flat-harness`` ran again after the recording run (5 min 27 s) and passed, as
above. The harness places two engines; a harness of the eight engines that
the derivative's part places was not built.

Clock transition tool fault, tried again
----------------------------------------

With sign-off 1.6d, ``signoff run --only electrical`` on a scratch copy of
the derivative's configuration whose two SDCs add ``set_max_transition
-clock_path 40 [all_clocks]``, on this run's layout: the effective SDC at
SS, TT and FF carried 0.040 ns on ``core_clk`` and ``hclk``, and the check
passed 13 of 13 (2 min 16 s), while the clock report reads clock pins up to
51.5 ps at SS. The pending row stands; the scratch copy was removed.
