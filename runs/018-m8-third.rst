Run 018: M8 straps tied to the rails
====================================

Commands: on commit ``7186cdd`` with ``LAYOUT_THREADS=4 THREADS=4``, ``make
gds`` and ``make ir-estimate`` once with the committed grid and once with M8
straps added by a script after the grid builder (described below, and not
committed), then ``signoff run
signoff/schedar_hje.toml --only grid,ir,routing,drc,lvs`` on each layout
(``build/signoff/m8_0`` for the committed grid, ``m8_1`` and ``m8_2`` for
two strap layouts). The testbench of this commit fails its CONFIG check on
the new REVISION field, and the ir check runs the workload on the final
netlist. The ir check therefore ran in a copy of the checkout whose
testbench expects REVISION 2, with the same stimulus: the whole runs of the
strap layouts, and the committed grid's ir check alone in
``build/signoff/m8_0_ir``.

Cause of the unchanged drop in run 016
--------------------------------------

The estimate and sign-off both feed each net over its M9 straps, which are
the block's supply pins (sign-off notes "VDD over its 38 pin shapes on
M9"). A strap that meets only M9 joins points that are already at the
supply, so the straps of run 016 carried no current.

The drop lies on the M1 and M2 rails. A rail reaches M9 only through the
stacks under its own net's straps, 9.6 um apart, and a cell between two
stacks draws its current along up to 4.8 um of 0.018 um rail. The worst
points are clusters of clock gates and clock buffers on one rail. In the
estimate of the committed grid, the worst VDD point is a pair of clock
gates at (63.50, 62.37) um with 8.64 mV, where the same rail reads 2.4 mV
beside its stacks at 57.88 and 67.48 um, so about two thirds of the drop
there is along the rail.

An M8 strap can lower the drop only if it carries current from M9 to the
rail between the stacks, and only on the rails that it covers. M8 runs
along the rails, so each strap serves one rail. The deck asks 1 um from an
M8 edge over 1 um long to any other M8 shape (M8.S.8), and every rail
carries an M8 pad under each M9 strap of its net, 0.27 um from the next
rail. No strap can therefore run under an M9 strap, and pieces 1 um apart
leave room on one rail in four at most (one in five at 0.24 um).

Trial
-----

After the grid builder, a script laid M8 pieces 0.24 um wide over every
fifth rail (1.35 um apart, the nets in turn, from the bottom rail of the
core). Each piece lies between two M9 straps and stops 0.52 um from their
centres, so the two pieces of a rail are 1.04 um apart across each strap.
It is tied to its own net's strap by two V8 cuts at the strap's edge, beside
the rail's own stack, and drops two stacks to the rail, 1.6 and 3.2 um from
the strap. The stacks copy one of the grid builder's, with its vias at its
cut pitch and its M5 and M6 fills. A covered rail then reaches M9 every
1.6 um. The builder lays nothing new and drops no stack: 2,985 pieces and
5,970 new stacks joined its 8,246.

Three layouts came before the one in the table:

* In the first, the tie's M9 was as wide as the piece and stuck out past
  the bottom end of the M9 straps (76 minimum step faults at y = 1.04 um).
* In the first two, stacks at 2.3 and 4.5 um from the strap left two shorts
  at x = 206.5 um, beside the other net's stacks, where the north channel
  is most crowded.
* The third (``m8_1``), whose pieces stopped 0.22 um from the strap's
  centre, routed clean but broke M8.S.8 842 times, in the 0.44 um gap
  between the two pieces of a rail.

.. list-table::
   :header-rows: 1

   * - figure
     - committed grid
     - with M8 pieces (``m8_2``)
   * - drop estimate at placement, VDD and VSS
     - 1.37%, 1.47%
     - 1.88%, 1.28%
   * - sign-off drop, VDD and VSS
     - 1.0444%, 0.89257%
     - 0.96229%, 1.4436%
   * - sign-off worst drop on the covered rails, VDD and VSS
     - 6.51 mV, 5.11 mV
     - 4.34 mV, 4.23 mV
   * - sign-off mean drop on the covered rails, VDD and VSS
     - 0.55 mV, 0.52 mV
     - 0.13 mV, 0.12 mV
   * - sign-off mean drop on the other rails, VDD and VSS
     - 0.53 mV, 0.53 mV
     - 0.53 mV, 0.53 mV
   * - deck markers of M8.S rules (76 sampled windows)
     - 0
     - 0
   * - deck markers of M8.W.2
     - 4,884
     - 4,929
   * - deck markers of V2.M3.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2
     - 4,554, 9,270, 5,358
     - 8,181, 11,741, 8,737
   * - deck markers of V4.M5.AUX.2 and V6.M7.AUX.2, each
     - 402
     - 278
   * - overflow at global route, first routes and final
     - 6,577 tracks, 0
     - 6,740 tracks, 0
   * - routing resources at global route
     - 5,681,453
     - 5,517,711
   * - router violations
     - 0
     - 0
   * - flow setup and hold after the last ECO round
     - +20.7 ps, +5.1 ps
     - +38.3 ps, +5.2 ps

Grid, ir, routing, DRC and LVS passed on both layouts. The covered rails'
mean drop fell by three quarters in sign-off and in the estimate, and their
worst by 17% to 59% (in the estimate on VSS, mean 1.10 to 0.26 mV and worst
9.27 to 3.81 mV). The other four rails in five kept their mean, and every
worst point lay on one of them:

.. code-block:: text

   committed grid  drop/VDD: 1.0444 %, 7.31 mV at rebuffer21818 (267.732, 67.77)
                   drop/VSS: 0.89257 %, 6.25 mV at clkbuf_4_0__f_core_clk (99.144, 65.34)
   M8 pieces       drop/VDD: 0.96229 %, 6.74 mV at clkbuf_leaf_5_core_clk (266.166, 79.11)
                   drop/VSS: 1.4436 %, 10.1 mV at clkbuf_leaf_35_core_clk (304.398, 35.64)

The new stacks block tracks on M3 to M7 as the builder's do, and placement
and the clock tree came out differently (44,410 cells after placement
against 44,304). That moved the worst points: the estimate's VDD figure
rose to 1.88% at a new cluster of clock gates at (82.73, 92.61) um, and
sign-off's VSS figure rose to 1.44%. The M8 spacing rules found
nothing. Each new stack carries the same stock via markers as the builder's
stacks (the stacks rose by 72%, V2.M3.AUX.2 by 80% and V7.M8.AUX.2 by 63%).
The deck draws its windows by signal wire density, so the two layouts were
checked on partly different windows, and the counts compare only roughly.

Decision
--------

The pieces were not taken. They work where they lie, but M8 cannot cover
more than one rail in four, and the block's drop is set at clock clusters
on the rails between. VDD read lower and VSS higher than on the committed
grid, both at points that the pieces do not reach, so neither change is the
pieces' doing. They also take 2.9% of the routing resources and add
5,970 stacks with their stock via markers. The item stays in the pending
list with these figures.

A lower drop needs every rail to reach M9 more often or through less
resistance, as with a tighter M9 pitch or a second V5 cut in each stack, or
clock cells spread along their rails. None of these was tried.

Not checked
-----------

* Sign-off timing on either layout. Setup and hold in the table are the
  flow's own.
* The 304 windows that the deck did not draw, and a second placement seed.
* Current density in the pieces and the new stacks.
* A picture of the trial, since the flow's picture draws only M1.
