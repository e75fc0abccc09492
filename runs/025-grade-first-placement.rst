Run 025: the 1.1 GHz grade, first placed run
=============================================

Commands: in the working checkout at commit ``8b1e614``, ``make
grade-1g1-place`` (revision 3's copy synthesized at 909 ps, then the
floorplan and placement on 8 threads), ``make grade-1g1-path-groups
PATH_STAGE=S`` for ``S`` = ``2_place_unrepaired``, ``2_place`` and
``3_cts``, and ``make grade-1g1-final``, whose stage summaries are quoted
below. Every layout setting is release 1.2's; the grade's own settings only
take the die from release 1.2's abstract and the pins from its pin list.

.. image:: 025-place.png
   :alt: Placement of the grade in release 1.2's outline: the four tag banks and eight key banks in the same slices as release 1.2, probe stream pins on the north edge and match pins on the south edge, the 37 spare groups numbered

What was built
--------------

Synthesis of revision 3's RTL with ``core_clk`` at 909 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - at 909 ps (this run)
     - revision 3 at 1.0 GHz (same day)
   * - instances
     - 32,771
     - 32,781
   * - registers
     - 11,381
     - 11,381
   * - SLVT share
     - 3.66%
     - 3.44%
   * - area (um2)
     - 16,625.0
     - 16,625.3
   * - synthesis slack, ideal clocks (ps)
     - -1.7
     - +16.0
   * - worst path in synthesis
     - ``u_regs.match_registered[0]`` to ``u_regs.match_count[31]``
     - ``flight_valid`` to a key bank's ``addr_in[1]``

The floorplan read the die, 371.034 um by 94.500 um, from release 1.2's
abstract, and placed all 845 signal pins from its pin list; the core is
368.874 um by 92.340 um as in release 1.2. Utilization: 51.9% at the
floorplan, 56.1% placed (55.9% without the spares); release 1.2 placed
56.2%. ``make grade-1g1-check-floorplan`` passed: outline of the abstract,
845 listed pins with 0 differing, macros, chains.

Setup by group
--------------

Func at SS, with the grade's derates, the 30 ps uncertainty, the scan flops
and the 58 clock gates; ``near`` counts the endpoints that pass by less than
100 ps. Before the tree
the clocks are ideal; from the tree on they are propagated, and the stream
budgets count from the mean register arrival.

Placed, before the flow's setup repair (``2_place_unrepaired.odb``):

.. code-block:: text

   worst setup slack: -441.5 ps, total negative slack: -46094.7 ps
   group                  failing  near  worst_ps     tns_ps  worst path
   port                         1    13      -6.5       -6.5  s_axis_tdata[159] -> u_ingress.lane_bank[2]
   address tag (cycle 2)       16    24     -73.6     -445.7  ...u_continuation.head_fast[1] -> g_tag_bank[2]...addr_in[4]
   address key (cycle 4)      141   150    -441.5   -22403.2  g_tag_bank[2].u_key_verify.flight_valid -> g_key_bank[4]...addr_in[1]
   read tag (cycle 3)          23    59     -32.1     -400.2  g_tag_bank[1]...rd_out[20] -> g_tag_bank[1].u_key_verify.older[7]
   read key (cycle 5)           0     0         -        0.0
   enable                       0     0         -        0.0
   counter                      2    16      -2.1       -2.3  u_regs.stored_registered -> u_regs.build_count[31]
   other                      342   274    -258.1   -22836.7  g_tag_bank[2].u_key_verify.entry_valid[0] -> u_ingress.s_axis_tready

Placed, after repair (``2_place.odb``, flow summary: +44.5 ps from -441.5 ps):

.. code-block:: text

   group                  failing  near  worst_ps  worst path
   port                         0     7      51.0  s_axis_tdata[116] -> u_ingress.lane_bank[3]
   address tag (cycle 2)        0    12      53.7  ...stage_request[101] -> g_tag_bank[2]...addr_in[1]
   address key (cycle 4)        0    66      45.2  g_tag_bank[2].u_key_verify.flight_valid -> g_key_bank[2]...addr_in[4]
   read tag (cycle 3)           0     5      48.7  g_tag_bank[3]...rd_out[25] -> ...hit_credits[1]
   read key (cycle 5)           0     8      44.5  g_key_bank[5]...rd_out[44] -> g_tag_bank[3].u_key_verify.egress_credits[1]
   enable                       0     0         -
   counter                      0     7      63.2  u_regs.stored_registered -> u_regs.build_count[31]
   other                        0   179      56.4  ...u_write_back.read_pointer[0] -> ...stage_request[89]

Clock tree built and repaired (``3_cts.odb``; flow summary over both corners:
+22.6 ps, -62.0 ps before its repair, hold +9.9 ps with 3,058 hold buffers):

.. code-block:: text

   group                  failing  near  worst_ps  worst path
   port                         0    17      23.8  s_axis_tdata[226] -> u_ingress.g_rest.rest_bank[0]
   address tag (cycle 2)        0    56      55.6  ...u_write_back.read_pointer[0] -> g_tag_bank[3]...wd_in[15]
   address key (cycle 4)        0    71      30.8  g_tag_bank[2].u_key_verify.flight_valid -> g_key_bank[4]...addr_in[5]
   read tag (cycle 3)           0    31      52.3  g_tag_bank[3]...rd_out[20] -> ...hit_credits[1]
   read key (cycle 5)           0     7      47.2  g_key_bank[0]...rd_out[29] -> g_tag_bank[1].u_key_verify.egress_credits[1]
   enable                       0     4      93.0  ...head_fast[3] -> ...u_stage_clock_gate.u_cell_copy4/ENA
   counter                      0     8      54.9  u_regs.stored_registered -> u_regs.build_count[31]
   other                        0   295      51.8  u_ingress.lane_tuple[11] -> ...u_sub_queue.head_fast[4]

The ``m_axis_tready`` cone's worst endpoint at the tree stage is
``u_egress.count[1]`` at +32.8 ps. The egress sits at the south pins without
a placement setting of its own: its 543 cells have a mean height of 9.5 um in
a 94.5 um die.

Later stages, from the flow's summaries of ``make grade-1g1-final``:

.. list-table::
   :header-rows: 1

   * - stage
     - grade, 909 ps
     - release 1.2, 1 ns (run 024's build)
   * - placement, setup before / after repair
     - -441.5 / +44.5
     - -433.7 / +72.8
   * - clock tree, setup before / after repair
     - -62.0 / +22.6
     - -50.8 / +31.7
   * - global route, setup before / after repair
     - -57.3 / +14.4
     - +11.2 / +29.5
   * - detailed route, extracted setup / hold
     - +27.6 / -0.3
     - +53.3 / +1.1
   * - after the three ECO rounds, setup / hold
     - +19.5 / +9.1
     - +42.6 / +9.1
   * - SLVT share placed
     - 19.0%
     - 7.5%

No global-route overflow; no router violation after detailed routing.

Reading
-------

Before repair, the deficits are wires, not logic: the key banks' address
cycle (141 endpoints, -441.5 ps at worst) and the ingress ready (-258.1 ps)
come from unbuffered long nets from a tag bank's key verify to the key banks
of the next slice and back to the ingress, which the placement's repair
buffers as it did at 1 ns (-433.7 ps before repair there). The groups that
the plan feared are small at 909 ps once synthesis has the period: the
32-bit counters miss by 2.1 ps before repair and keep +54.9 ps after the
tree, because synthesis at 909 ps built their carry for the period; the
stream port cone misses by 6.5 ps before repair and keeps +23.8 ps after the
tree (+32.8 ps on ``m_axis_tready``).

So no group needs an RTL change, a macro skew or a placement setting of its
own at this stage: synthesis at 909 ps and the flow's own repair, in
release 1.2's settings, close every group, and the run goes on to routing.
The price is SLVT: 19.0% of the cells at placement against 7.5% at 1 ns,
under the 25% cap.
