Run 028: the 2:1 derivative, first placed run
=============================================

Commands: in the working checkout at commit ``6b98b0c`` with the
derivative's make files (committed in ``af33913``), ``make
grade-2to1-final`` on 8 threads, ``make GRADE=2to1 path-groups
PATH_STAGE=S`` for ``S`` = ``2_place_unrepaired``, ``2_place``, ``3_cts``
and ``final``, and ``make signoff-2to1``. The derivative's settings gave
only the 2:1 aspect ratio, held, and the 57.024 um slice width; every other
setting was release 1.2's, the channel heights included (69% of the height
over the bank columns to the north channel). The run was rebuilt later in
``build/2to1/layout028`` from ``af33913`` with ``north_channel_height`` unset,
on 4 threads, and gave the same slacks at every stage.

.. image:: 028-place.png
   :alt: Placement of the derivative in a 2:1 core: four slices of 57 um, each with a tag bank column at its west side, a stack of two key banks at its east side and a 23.6 um channel between them; a west column of 32.7 um; a north channel of 31.7 um under the probe stream pins and a south channel of 14.2 um over the match pins

Floorplan
---------

The floorplan summed 6,447.5 um2 of cells (scan flip-flops in) and
11,235.8 um2 of macros, so 52% asks for a core of 34,006 um2. At 2:1 that is
260.820 um by 130.410 um, and the die 262.980 um by 132.570 um
(34,863 um2, against the 35,100 um2 goal). Utilization 51.99% at the
floorplan and 55.4% placed. ``make GRADE=2to1 check-floorplan`` passed:
outline 2.0000:1 (width +0.000 um off twice the height, 0.594 um allowed),
macros upright with pins facing their channel, ring order 0, 1, 3, 2, the
longest step from bank b to b + 1 114.0 um (168 um in the strip), 16
chains, every pin on its edge and layer.

.. list-table::
   :header-rows: 1

   * - part
     - width or height (um)
   * - west column
     - 32.72
   * - slice, each of four
     - 57.024
   * - channel inside a slice
     - 23.58
   * - bank band (columns and stacks)
     - 84.48
   * - north channel
     - 31.69
   * - south channel
     - 14.24

The north edge holds the 435 probe stream pins over the middle half of the
bank span, from 91 um to 205 um, 0.26 um apart (0.52 um on each of M5 and
M7). The south edge holds the 291 match pins over the whole bank span.

Setup by group
--------------

Func at SS, with the derates, the 30 ps uncertainty, the scan flops and the
58 clock gates; ``near`` counts the endpoints that pass by less than 100 ps.

Placed, before the flow's setup repair (``2_place_unrepaired.odb``):

.. code-block:: text

   worst setup slack: -238.7 ps, total negative slack: -13923.2 ps
   group                  failing  near  worst_ps     tns_ps  worst path
   port                         0     1      77.0        0.0  s_axis_tkeep[39] -> u_ingress.beat_malformed
   address tag (cycle 2)        0    52       1.8        0.0  ...g_lane[1].u_sub_queue.head_fast[5] -> g_tag_bank[2]...addr_in[2]
   address key (cycle 4)       67    17    -238.7    -8493.2  g_tag_bank[2].u_key_verify.flight_valid -> g_key_bank[0]...addr_in[3]
   read tag (cycle 3)           3     3     -61.7      -70.5  g_tag_bank[3]...rd_out[28] -> ...hit_credits[2]
   read key (cycle 5)           0     0         -        0.0
   enable                       0     0         -        0.0
   counter                     15    11    -117.5     -815.5  u_regs.probe_registered[0] -> u_regs.probe_count[31]
   other                       80   390    -143.8    -4544.0  ...stage_request[115] -> g_tag_bank[2].u_key_verify.older[14]

Clock tree built and repaired (``3_cts.odb``):

.. code-block:: text

   worst setup slack: 47.3 ps, total negative slack: 0.0 ps
   group                  failing  near  worst_ps     tns_ps  worst path
   port                         0    15      65.1        0.0  s_axis_tkeep[36] -> u_ingress.beat_malformed
   address tag (cycle 2)        0    62      51.2        0.0  ...u_continuation.head_fast[0] -> g_tag_bank[2]...addr_in[2]
   address key (cycle 4)        0    65      60.9        0.0  g_tag_bank[1].u_key_verify.entry_valid[0] -> g_key_bank[2]...addr_in[6]
   read tag (cycle 3)           0     7      70.7        0.0  g_tag_bank[0]...rd_out[28] -> ...hit_credits[1]
   read key (cycle 5)           0     2      73.6        0.0  g_key_bank[1]...rd_out[59] -> g_tag_bank[0].u_key_verify.egress_credits[1]
   enable                       0     0         -        0.0
   counter                      0     1      95.3        0.0  u_regs.build_count[0] -> u_regs.build_count[31]
   other                        0   145      47.3        0.0  g_tag_bank[1].u_key_verify.flight_entry[3] -> ...egress_credits[1]

Routed, after the three ECO rounds (``final.odb``, extracted):

.. code-block:: text

   worst setup slack: 26.2 ps, total negative slack: 0.0 ps
   group                  failing  near  worst_ps     tns_ps  worst path
   port                         0    29      26.2        0.0  s_axis_tkeep[36] -> u_ingress.beat_malformed
   address tag (cycle 2)        0    69      38.4        0.0  ...u_continuation.head_fast[0] -> g_tag_bank[2]...addr_in[4]
   address key (cycle 4)        0    58      65.0        0.0  g_tag_bank[3].u_key_verify.entry_valid[0] -> g_key_bank[7]...addr_in[5]
   read tag (cycle 3)           0     2      83.5        0.0  g_tag_bank[0]...rd_out[28] -> ...hit_credits[1]
   read key (cycle 5)           0     1      88.4        0.0  g_key_bank[1]...rd_out[59] -> g_tag_bank[0].u_key_verify.egress_credits[1]
   enable                       0     0         -        0.0
   counter                      0     0         -        0.0
   other                        0   142      37.5        0.0  ...u_continuation.head_fast[0] -> ...stage_request[49]

The stages, beside release 1.2's strip (run 024's build, as run 025 quotes
it):

.. list-table::
   :header-rows: 1

   * - stage
     - derivative, 2:1
     - release 1.2, 4:1
   * - placement, setup before / after repair
     - -238.7 / +85.9
     - -433.7 / +72.8
   * - clock tree, setup before / after repair
     - -24.0 / +47.6
     - -50.8 / +31.7
   * - global route, setup before / after repair
     - +23.0 / +28.3
     - +11.2 / +29.5
   * - detailed route, extracted setup / hold
     - +36.4 / +0.2
     - +53.3 / +1.1
   * - after the three ECO rounds, setup / hold
     - +26.0 / +9.1
     - +42.6 / +9.1

Global route
------------

The router ended with no overflow on any layer, so no region of the die
overflows. Its usage by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              775732         77998           10.05%             0 /  0 /  0
   M3             1094066        163074           14.91%             0 /  0 /  0
   M4              827199        171637           20.75%             0 /  0 /  0
   M5             1183846        114426            9.67%             0 /  0 /  0
   M6              890972        188528           21.16%             0 /  0 /  0
   M7              881017         82495            9.36%             0 /  0 /  0
   Total          5652832        798158           14.12%             0 /  0 /  0

Its tightest area is the gcell at (135.7, 130.0) to (137.9, 132.6) um, on
the north edge among the probe stream pins, at 114% of what detailed
routing can fill, and 0.2% of the die lies above 100%. Detailed routing
left no violation there or elsewhere.

Where the cells went
--------------------

``make GRADE=2to1 region-cells PATH_STAGE=2_place`` sums the placed cell
area (um2) by region. Synthesis flattens the design, so most logic cells
carry no unit name and count as other.

.. code-block:: text

   region         bank seq  egress  ingress  key xbar  key verify   other  registers  spares   total
   north channel    1725.3     0.0    151.1       0.0       156.4  1425.2      108.2    25.8  3598.3
   west column         0.8     0.0      0.0       0.0         0.0    22.0       19.0     7.7    49.5
   channel 0         254.7     7.3      0.0       0.0       141.8   307.0        1.1     7.7   722.5
   channel 1         262.3     0.0      0.0       6.2       133.1   367.2        0.0     7.7   776.5
   channel 2         274.6     0.0      0.0       3.7       104.2   457.2        0.0     7.7   847.5
   channel 3         183.5     0.0      0.0       0.0        78.8   209.0        0.0     7.7   479.1
   south channel       0.0   190.6      0.0       7.9       345.2   579.5        0.0    25.8  1149.0

The north channel holds the ingress, the register file and most of the
bank sequencers' request stages, 43% of its rows; the south channel holds
the egress, the key crossbar and the key verify units' return side, 31% of
its rows.

Sign-off and own checks
-----------------------

``make signoff-2to1`` (19 min 51 s): 28 checks passed, and two failed only
for want of the release's files, ``rebuilt`` (no views in ``handoff/2to1``
yet) and ``record`` (no row of ``schedar_hje_2to1`` in
``runs/signoff.csv``). Sign-off read setup +26.9 ps at SS
(``s_axis_tkeep[36]`` to ``u_ingress.beat_malformed``), hold +9.0 ps at FF in
both modes, worst data slew 72.3 ps, drop 0.73% VDD and 0.84% VSS, and
97.4 mW. The own checks passed but the clock report's trunk item (52.9 um
of trunk wire below M6 on 325 nets, 4,042 pieces, the longest 0.172 um) and
the flat harness, which found no figure of the derivative in
``runs/signoff.csv``. The clock report read skew 25.4 ps, latest sink
244.7 ps, worst clock pin 54.1 ps at SS and 42.3 ps at FF, and every SRAM
with at least +38.4 ps on its address side and +83.5 ps on its read side.
The routed equivalence was EQUIVALENT, SLVT 3.1%, spares at most 20.2 um
from a group, scan shift and the reset X check passed, and the model check
put 52 group slacks within 8 ps (largest -6.97 ps).

Reading
-------

The 2:1 outline closes at 1.0 GHz with release 1.2's settings, and every
group keeps slack from the tree on. The key address cycle (cycle 4), the
worst group before repair, misses by less than in the strip (-238.7 ps
against -433.7 ps), since the four slices span 228 um instead of 336 um.
The key return (cycle 5) keeps
+88.4 ps routed, so the compare stays where it is and does not move next to
the return mux. The clock's latest sink arrives earlier than in the strip,
244.7 ps against 270.2 ps (run 024), at about the same skew (25.4 ps against
26.2 ps).

The routed slack is 16 ps below the strip's (+42.6 ps), and the near endpoints gather
in the address tag group (69) and the bank sequencers' own paths (142), in
``g_tag_bank[2]``'s request stage. Those cells lie mostly in the north
channel, which is 43% full while the south channel is 31% full, because
release 1.2's share gave the north 69% of a height that the strip sized for
its own cells. The next run sizes the channels from the cells that each
holds.
