Run 026: the 1.1 GHz grade, working run
=========================================

Commands: in the working checkout, ``make grade-1g1-final`` on 8 layout
threads at commit ``5504179`` (the clock split of the first ECO round in
place), ``make grade-1g1-gds grade-1g1-handoff``, ``make
grade-1g1-handoff-update``, then ``make signoff-1g1 SIGNOFF_ARGS=--record``
(20 min 5 s), which rebuilt the views, signed off
``signoff/schedar_hje_1g1.toml`` and ran the grade's own checks, each into
``build/1g1/checks``. ``make grade-1g1-path-groups PATH_STAGE=final`` gave
the paths by group. An earlier pass of the same run without the clock split
is described under Clock transitions.

.. image:: 026-layout.png
   :alt: Routed layout of the grade in release 1.2's outline: the tag and key banks in four slices, the 37 spare groups, the probe stream nets along the north edge, the match stream nets along the south edge and the core_clk trunks in green

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS schedar_hje_1g1: 30 passed; not applicable: antenna, levels, faults, record
   PASS  rebuilt      12 of 12 items passed
   PASS  frozen       4 of 4 items passed      ports, pins, pin_order, outline: 0 changes
   PASS  bench        14 of 14 items passed    (the locked bench, unchanged)
   PASS  slack        36 of 36 items passed
         setup/func/SS  0.0207 ns, s_axis_tdata[155] to u_ingress.lane_bank[2]
         hold/func/FF   0.009092 ns, s_axis_tdata[182] to u_ingress.lane_tuple[182]
         hold/shift/FF  0.009098 ns
   PASS  goals        3 of 3 items passed      hold_slack_ns 0.009092 (at least 0.006), die 35063 um2
   PASS  electrical   13 of 13 items passed    slew 0 pins over, worst 84.95 ps at SS
   PASS  ir           2 of 2 items passed      1.2646 % VDD, 1.0046 % VSS
   figures: period_ns=0.909 setup_slack_ns=0.0207 hold_slack_ns=0.009092 power_mw=107.9
            cell_area_um2=8286.9 synth_cells=32759 bench_probes_per_lane_cycle=0.7508

The frozen check counted 12,609 cells added, 12,022 removed, 20,191
resized and 38,043 moved against release 1.2's layout; the grade keeps
only the outline and the pins, which changed in nothing.

Paths by group
--------------

Func at SS on the routed layout, extracted as sign-off extracts it
(``make grade-1g1-path-groups PATH_STAGE=final``; the flow reads +21.1 ps
where sign-off reads +20.7 ps):

.. code-block:: text

   group                  failing  near  worst_ps  worst path
   port                         0    15      21.1  s_axis_tdata[155] -> u_ingress.lane_bank[2]
   address tag (cycle 2)        0    59      48.0  g_tag_bank[3]...u_sub_queue.head_fast[2] -> g_tag_bank[3]...addr_in[1]
   address key (cycle 4)        0    58      60.0  g_tag_bank[1].u_key_verify.entry_remaining[9] -> g_key_bank[7]...addr_in[3]
   read tag (cycle 3)           0    11      60.0  g_tag_bank[3]...rd_out[20] -> ...hit_credits[1]
   read key (cycle 5)           0     7      68.0  g_key_bank[1]...rd_out[52] -> g_tag_bank[1].u_key_verify.egress_credits[1]
   enable                       0     0         -
   counter                      0     6      74.1  u_regs.stored_registered -> u_regs.build_count[31]
   other                        0   250      53.3  g_tag_bank[3]...head_fast[2] -> ...stage_request[50]

The clock report's SRAM table gives every SRAM's address side at +48.0 ps
or better and its read side at +60.0 ps or better, with SRAM clocks from
26.4 ps before to 0.9 ps after the registers' mean arrival; no SRAM was
skewed on purpose.

Clock transitions
-----------------

In the first pass of this run, with release 1.2's ECO rounds, sign-off read
setup +21.7 ps and hold +9.1 ps and failed only its rebuilt check (the
views were not yet committed), but the clock report found three clock
gates of ``g_tag_bank[2]``'s continuation at 60.2 to 60.4 ps at SS: they lie
at x = 89 um, 50 um from their leaf buffer ``clkbuf_leaf_4_core_clk``,
which drives 12 pins over 72 um. The first ECO round now splits a clock net
whose far pins pass 58 ps (a setting of the grade alone): one
``BUFx12f`` at the middle of the three gates drives them. The worst clock
pin fell to 55.6 ps at SS and 48.2 ps at FF; the latest register clock rose
from 283.5 to 291.1 ps and the skew from 45.7 to 53.3 ps, both within their
limits; setup went from +21.7 ps to +20.7 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - fails on 50.0 um of trunk wire below M6 on 266 nets, pin access as in
       release 1.2 (pending); skew 53.3 ps, latest sink 291.1 ps, clock
       transitions 55.6 ps SS and 48.2 ps FF, every SRAM side positive
   * - floorplan and scan
     - passed; die equal to release 1.2's abstract, 845 pins as listed,
       utilization 51.91% at the floorplan and 55.8% placed, 16 chains
       (chain 15 of 130); its bad case caught the wider die and the moved
       pin
   * - SLVT share
     - 14.8% (limit 25%)
   * - routed equivalence, gate copies merged
     - EQUIVALENT
   * - scan shift simulation, reset X check
     - passed
   * - spare list
     - 37 groups, farthest cell 21.3 um
   * - abstract and pin list against release 1.2's
     - equal but for the header; timing models keep every arc of release
       1.2 and gain ``hwdata[2]``'s; bad case caught
   * - flat harness of two engines
     - paths inside the engines equal to the block alone within 0.0004 ps,
       both modes, SS and FF
   * - model check
     - 52 port group slacks within 8 ps (largest -6.89 ps, ``scan_out`` on
       ``core_clk`` setup at SS); bad case caught

The grade beside release 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz grade (run 026)
     - release 1.2 and revision 3 (run 024)
   * - ``core_clk`` period
     - 909 ps
     - 1,000 ps
   * - setup, ``func`` at SS
     - +20.7 ps
     - +45.7 ps
   * - hold at FF, ``func`` / ``shift``
     - +9.1 / +9.1 ps
     - +9.0 / +9.0 ps
   * - worst data transition at SS
     - 84.9 ps
     - 84.9 ps
   * - worst clock transition, SS / FF
     - 55.6 / 48.2 ps
     - 54.6 / 45.3 ps
   * - clock skew and latest sink at SS
     - 53.3 ps, 291.1 ps
     - 26.2 ps, 270.2 ps
   * - SLVT share
     - 14.8%
     - 5.0%
   * - cell area (sign-off)
     - 8,286.9 um2
     - 8,334 um2
   * - instances without fill
     - 55,137
     - 54,550
   * - power at the bench workload
     - 107.9 mW
     - 98.3 mW
   * - static drop, VDD / VSS
     - 1.26% / 1.00%
     - 1.02% / 0.87%
   * - die
     - 35,063 um2, the same outline and pins
     - 35,063 um2
   * - probes a lane and cycle
     - 0.751
     - 0.751
