Run 027: release 1.4
====================

Commands: ``git clone`` of commit ``7cb6d87`` into a new folder beside the
locked limits, on a new machine with an empty build folder, then ``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> make signoff
SIGNOFF_ARGS=--record``, which took 82 min 23 s. It built release 1.2's
layout and views, revision 3's copy, synthesis, metal-only ECO and views,
and the 1.1 GHz grade's synthesis at 909 ps, layout and views; it signed off
all three configurations and ran the three sets of the project's own
checks. In the same clone afterwards, ``make GRADE=1g1 path-groups
PATH_STAGE=final`` gave the paths by group and ``make GRADE=1g1
build/1g1/layout/final.png`` the picture. The working run before it was
run 026.

.. image:: 026-layout.png
   :alt: Routed layout of the 1.1 GHz grade in release 1.2's outline: the tag and key banks in four slices, the 37 spare groups, the probe stream nets along the north edge, the match stream nets along the south edge and the core_clk trunks in green

The picture is run 026's; this run drew the same file, byte for byte
(SHA-256 ``3829fce3d71098e4...``).

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 in this run
     - against
   * - release 1.2's ``final.def``
     - ``8dea61e373533ad0...``
     - equal to runs 022 and 024
   * - revision 3's ``final.def``
     - ``579c38befa669ca8...``
     - equal to run 024
   * - revision 3's ``final.gds``
     - ``360be0e29d097062...``
     - equal to run 024
   * - the grade's ``final.def``
     - ``0c3511cc2fa84fbd...``
     - first record of the hash; run 026 kept none
   * - the grade's ``final.gds``
     - ``189a340617b91064...``
     - first record of the hash

The grade's views rebuilt here equal those that run 026 wrote into
``handoff/1g1/`` (sign-off's rebuilt check, 12 of 12, 0 Liberty entries
differing), and its sign-off figures, paths by group and picture equal run
026's to the last digit printed. ``--record`` left ``runs/signoff.csv`` as it
was committed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS schedar_hje: 29 passed; not applicable: frozen, antenna, levels, faults, record
         setup/func/SS: 0.045733 ns, m_axis_tready to u_egress.count[5]; hold/func/FF, hold/shift/FF: 0.00904 ns

   SIGNOFF PASS schedar_hje_eco: 31 passed; not applicable: antenna, levels, record
         frozen 15 of 15, goals 6 of 6, faults 6 of 6, rebuilt 12 of 12 (handoff/eco)
         setup/func/SS: 0.045721 ns; hold/func/FF, hold/shift/FF: 0.00904 ns

   SIGNOFF PASS schedar_hje_1g1: 30 passed; not applicable: antenna, levels, faults, record
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      12 of 12 items passed    (handoff/1g1)
   PASS  frozen       4 of 4 items passed      ports, pins, pin_order, outline: 0 changes
   PASS  bench        14 of 14 items passed    (the locked bench, unchanged)
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.0207 ns, s_axis_tdata[155] to u_ingress.lane_bank[2]$_DFF_P_/D
         hold/func/FF: 0.009092 ns, s_axis_tdata[182] to u_ingress.lane_tuple[182]$_DFF_P_/D
         hold/shift/FF: 0.009098 ns
   PASS  goals        3 of 3 items passed      hold_slack_ns 0.009092 (at least 0.006), die 35063 (at most 35100),
                                               probes a lane and cycle 0.7508 (at least 0.6)
   PASS  electrical   13 of 13 items passed    slew/func/SS: 0 pins over; worst rebuffer8487/A 0.08495 ns
   PASS  ir           2 of 2 items passed      drop/VDD 1.2646 %, drop/VSS 1.0046 %
   PASS  rtl          7 of 7 items passed      449 of 35624 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed      survivors 90 and 107 (control)
   PASS  drc          3 of 3 items passed      on 76 of the die's 380 windows
   figures: period_ns=0.909 setup_slack_ns=0.0207 hold_slack_ns=0.009092 power_mw=107.9
            cell_area_um2=8286.9 synth_cells=32759 wire_length_um=5.1184e+05

Paths by group
--------------

Func at SS on the grade's routed layout, extracted as sign-off extracts it
(the flow reads +21.1 ps where sign-off reads +20.7 ps):

.. code-block:: text

   group                  failing  near  worst_ps  worst path
   port                         0    15      21.1  s_axis_tdata[155] -> u_ingress.lane_bank[2]
   address tag (cycle 2)        0    59      48.0  g_tag_bank[3]...u_sub_queue.head_fast[2] -> g_tag_bank[3].u_tag_ram...addr_in[1]
   address key (cycle 4)        0    58      60.0  g_tag_bank[1].u_key_verify.entry_remaining[9] -> g_key_bank[7]...addr_in[3]
   read tag (cycle 3)           0    11      60.0  g_tag_bank[3]...rd_out[20] -> g_tag_bank[3].u_bank_sequencer.hit_credits[1]
   read key (cycle 5)           0     7      68.0  g_key_bank[1]...rd_out[52] -> g_tag_bank[1].u_key_verify.egress_credits[1]
   enable                       0     0         -
   counter                      0     6      74.1  u_regs.stored_registered -> u_regs.build_count[31]
   other                        0   250      53.3  g_tag_bank[3]...head_fast[2] -> ...stage_request[50]

Own checks
----------

.. code-block:: text

   FAIL 53.4 um of trunk wire below M6        (clock report, release 1.2 and revision 3; pending)
   FAIL 50.0 um of trunk wire below M6        (clock report, the grade, 266 trunk nets; pending)
   core_clk    11263 sinks  earliest 237.8  latest 291.1  skew 53.3  limit 80.0   (the grade, SS)
   SS core_clk 12898 pins worst 55.6 over 0; FF core_clk worst 48.2 over 0       (the grade, limit 60)
   worst address side +48.0 ps, worst read side +60.0 ps                          (the grade's SRAMs)
   PASS outline of the abstract: die 0.000 0.000 371.034 94.500, handoff/schedar_hje.lef gives 371.034 by 94.500
   PASS listed pins: 845 in handoff/schedar_hje_pins.tsv, 0 differ
   floorplan utilization 51.91% in the given outline (not held to 52%); placed utilization 55.8%
   check-floorplan-outline-bad: the wider die and the moved pin caught
   PASS SLVT share 14.8% (limit 25%)
   Verdict: EQUIVALENT (exit 0)                 (the grade's routed netlist against its RTL, scan_en=0)
   scan: 16 chains hold 11381 stages; the netlist has 11381 scan flip-flops   SCAN PASS
   XCHECK PASS (RTL and routed netlist)
   PASS reach: 50032 cells, farthest 21.3 um from a group, limit 25 um
   PASS schedar_hje.lef: equal to release 1.2's but for the run in the header
   PASS schedar_hje_pins.tsv: equal to release 1.2's but for the run in the header
   grade-views-check-bad: the moved pin in the abstract and the pin list, and the missing arcs caught
   standalone-check: func_SS setup 20.7064, project 20.7064; func_FF hold 9.0866, project 9.0866
   func  FF  hold   9.1423   9.1424   9.1424  +0.0001    (flat harness, two grade engines)
   model-check: PASS, 52 group slacks within 8 ps (largest -6.89 ps, func_SS scan_out core_clk setup)
   model-check-bad: the moved hold arc of m_axis_tready was caught

``make signoff`` ended with ``failed: clock-report eco-clock-report 1g1``
and exit 2; the grade's own checks ended with ``failed: clock-report``. All
three failures are the trunk wire below M6 that ``signoff/pending`` lists.
Every other own check of the three layouts passed, with its bad case where
it has one. In the flat harness the worst gap between an engine and the
block alone was 0.0003 ps (shift setup at SS).

Clock transition limit, tried again
-----------------------------------

With sign-off 1.6d, ``signoff run --only electrical`` on a scratch copy of
the grade's configuration whose two SDCs add ``set_max_transition
-clock_path 40 [all_clocks]``, on this run's grade layout: the effective SDC
at every corner carried 0.040 ns on ``core_clk`` and ``hclk``, and the check
passed 13 of 13, while the clock report reads clock pins up to 55.6 ps at
SS. The pending row stands; the scratch copy was removed.

The grade beside release 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz grade (run 027)
     - release 1.2 and revision 3 (run 024, again in run 027)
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
   * - trunk wire below M6
     - 50.0 um on 266 nets
     - 53.4 um on 322 nets
   * - SLVT share
     - 14.8%
     - 5.0%
   * - cell area (sign-off)
     - 8,286.9 um2
     - 8,334.1 um2
   * - cells after synthesis (sign-off)
     - 32,759
     - 32,712 (release 1.2), 32,769 (revision 3)
   * - power at the bench workload
     - 107.9 mW
     - 98.3 mW
   * - static drop, VDD / VSS
     - 1.26% / 1.00%
     - 1.02% / 0.87%
   * - die, outline and pins
     - 35,063 um2, release 1.2's (frozen check)
     - 35,063 um2
   * - probes a lane and cycle, all-hit / all-miss
     - 0.751 / 0.839
     - 0.751 / 0.839
   * - first-match latency
     - 8 cycles at most
     - 8 cycles at most

Not checked: the DRC windows beyond the 76 of 380 that the deck drew; the
flat harness at TT and with more than two engines; a grade engine beside a
release 1.2 engine in one flat harness.
