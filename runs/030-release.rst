Run 030: release 1.5
====================

Commands: ``git clone`` of commit ``8e48b9f`` into a new folder beside the
locked limits, with an empty build folder, then ``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> make signoff
SIGNOFF_ARGS=--record``, which took 111 min 21 s. It built release 1.2's
layout and views, revision 3's copy, synthesis, metal-only ECO and views,
the 1.1 GHz grade at 909 ps and the 2:1 derivative at 1.0 GHz with their
layouts and views; it signed off all four configurations and ran the four
sets of the project's own checks. In the same clone afterwards, ``make
GRADE=2to1 path-groups PATH_STAGE=final`` gave the derivative's paths by
group and ``make GRADE=2to1 build/2to1/layout/final.png`` its picture. The
working run before it was run 029.

.. image:: 029-layout.png
   :alt: Routed layout of the 2:1 derivative: four slices of 57 um with a tag bank, a stack of two key banks and a 23.6 um channel each, the west column, the north channel of 34.8 um under the probe stream pins with the core_clk trunk, the south channel of 11.1 um over the match pins, and the 35 spare groups

The picture is run 029's; this run drew the same file, byte for byte
(SHA-256 ``474940372c5830d7...``).

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 in this run
     - against
   * - release 1.2's ``final.def``
     - ``8dea61e373533ad0...``
     - equal to runs 022, 024 and 027
   * - revision 3's ``final.def``
     - ``579c38befa669ca8...``
     - equal to runs 024 and 027
   * - revision 3's ``final.gds``
     - ``360be0e29d097062...``
     - equal to runs 024 and 027
   * - the grade's ``final.def``
     - ``0c3511cc2fa84fbd...``
     - equal to run 027
   * - the grade's ``final.gds``
     - ``189a340617b91064...``
     - equal to run 027
   * - the derivative's ``final.def``
     - ``cc8af0dc2ff361ec...``
     - equal to run 029
   * - the derivative's ``final.gds``
     - ``f836d82228fab952...``
     - equal to run 029

The derivative's views rebuilt here equal those that run 029 wrote into
``handoff/2to1/`` (sign-off's rebuilt check, 12 of 12), and its sign-off
figures and paths by group equal run 029's to the last digit printed.
``--record`` left ``runs/signoff.csv`` as it was committed. The clone stood
beside the locked limits, so each configuration's lock check compared them
(3 of 3 for the derivative, 0 of 14 locked files missing or changed).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS schedar_hje: 29 passed; not applicable: frozen, antenna, levels, faults, record
         setup/func/SS: 0.045733 ns, m_axis_tready to u_egress.count[5]; hold/func/FF, hold/shift/FF: 0.00904 ns
   SIGNOFF PASS schedar_hje_eco: 31 passed; not applicable: antenna, levels, record
         setup/func/SS: 0.045721 ns; hold/func/FF, hold/shift/FF: 0.00904 ns
   SIGNOFF PASS schedar_hje_1g1: 30 passed; not applicable: antenna, levels, faults, record
         setup/func/SS: 0.0207 ns at 909 ps; hold/func/FF: 0.009092 ns, hold/shift/FF: 0.009098 ns

   SIGNOFF PASS schedar_hje_2to1: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      12 of 12 items passed    (handoff/2to1)
   PASS  bench        14 of 14 items passed    (the locked bench, unchanged)
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.07205 ns, s_axis_tdata[199] to u_ingress.g_rest.rest_bank[0]$_DFF_P_/D
         hold/func/FF, hold/shift/FF: 0.009186 ns
   PASS  goals        3 of 3 items passed      probes a lane and cycle 0.7508 (at least 0.6), die 34863 (at most 35100),
                                               hold_slack_ns 0.009186 (at least 0.006)
   PASS  electrical   13 of 13 items passed    slew/func/SS: 0 pins over; worst rebuffer7853/A 0.07134 ns
   PASS  ir           2 of 2 items passed      drop/VDD 0.64686 %, drop/VSS 0.92086 %
   PASS  rtl          7 of 7 items passed      475 of 35624 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed      30 of 30; 18 of 20 control (survivors 90 and 107)
   PASS  drc          3 of 3 items passed      on 76 of the die's 378 windows

Paths by group
--------------

Func at SS on the derivative's routed layout, extracted as sign-off extracts
it (the flow reads +70.0 ps where sign-off reads +72.1 ps):

.. code-block:: text

   group                  failing  near  worst_ps  worst path
   port                         0     2      70.0  s_axis_tdata[199] -> u_ingress.g_rest.rest_bank[0]
   address tag (cycle 2)        0     1      99.9  g_tag_bank[3]...u_write_back.count[2] -> g_tag_bank[3].u_tag_ram...wd_in[38]
   address key (cycle 4)        0     3      91.1  g_tag_bank[2].u_key_verify.entry_remaining[9] -> g_key_bank[2]...addr_in[6]
   read tag (cycle 3)           0     0         -
   read key (cycle 5)           0     0         -
   enable                       0     0         -
   counter                      0     0         -
   other                        0     8      90.1  g_tag_bank[2]...u_write_back.read_pointer[1] -> ...stage_request[83]

The derivative beside release 1.2
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure (this run)
     - 2:1 derivative
     - release 1.2
   * - core, die
     - 260.820 by 130.410 um, 34,863 um2
     - 368.874 by 92.340 um, 35,063 um2
   * - setup, ``func`` at SS
     - +72.1 ps
     - +45.7 ps
   * - hold at FF, ``func`` / ``shift``
     - +9.2 / +9.2 ps
     - +9.0 / +9.0 ps
   * - worst data transition at SS
     - 71.3 ps
     - 84.9 ps
   * - clock skew, latest sink (clock report, SS)
     - 32.1 ps, 238.6 ps
     - 26.2 ps, 270.2 ps
   * - worst clock pin, SS / FF
     - 51.5 / 42.5 ps
     - 54.6 / 45.3 ps
   * - SRAMs, worst address side / read side
     - +91.0 / +103.5 ps
     - +67.6 / +78.3 ps
   * - trunk wire below M6
     - 52.3 um on 309 nets, 4,073 pieces, longest 0.188 um
     - 53.4 um on 322 nets, 4,081 pieces, longest 0.162 um
   * - static drop, VDD / VSS
     - 0.65% / 0.92%
     - 1.02% / 0.87%
   * - power at the bench workload
     - 97.1 mW
     - 98.3 mW
   * - cell area (sign-off), wire length
     - 8,192 um2, 449,610 um
     - 8,334 um2, 512,989 um
   * - instances without fill, spares
     - 53,361, 805 in 35 groups
     - 54,550, 851 in 37 groups
   * - compare points on random cycles (rtl check)
     - 475 of 35,624
     - 463 of 35,621

Own checks
----------

``make signoff`` ended with ``failed: clock-report eco-clock-report 1g1
2to1`` and exit 2; the grade's and the derivative's own checks each ended
with ``failed: clock-report``. All four failures are the trunk wire below
M6 that ``signoff/pending`` lists. Every other own check of the four
layouts passed, with its bad case where it has one. For the derivative:

.. code-block:: text

   FAIL 52.3 um of trunk wire below M6        (clock report, 309 trunk nets; pending)
   trunk pieces below M6: 4073, longest 0.188 um (M5, clknet_leaf_4_core_clk)
   core_clk    11263 sinks  earliest 206.5  latest 238.6  skew 32.1  limit 80.0
   SS core_clk 12922 pins worst 51.5 over 0; FF core_clk worst 42.5 over 0        (limit 60)
   PASS outline: core 260.820 um by 130.410 um, 2.0000:1, width +0.000 um from 2 times the height
   PASS floorplan utilization: 51.99%, target 52% within 0.25 points
   check-floorplan-aspect-bad: the core too narrow for the slices stopped the floorplan, and the die off 2:1 failed the check
   PASS SLVT share 2.7% (limit 25%)
   Verdict: EQUIVALENT (exit 0)                 (routed netlist with the gate copies merged, scan_en=0)
   scan-sim, xcheck-rtl, xcheck-netlist: passed
   PASS reach: 48013 cells, farthest 20.9 um from a group, limit 25 um
   shift SS     setup   782.5569  782.5566  782.5566 -0.0003     (flat harness, two derivative engines)
   model-check: PASS, 52 group slacks within 8 ps (largest -6.29 ps, func_SS scan_out core_clk setup)
   model-check-bad: the moved hold arc of m_axis_tready was caught

Not checked here: a harness of the eight engines that the derivative's part
places; the drop along the derivative's 130 um M9 straps, which sign-off
feeds as ideal sources; design rules outside the 76 windows drawn.
