Run 004: scan chains reordered by leaf clock net
================================================

Command: ``make cts`` on a copy of the main layout's floorplan and placement
(48,582 instances before the tree, 11,380 scan flops in 16 chains), on 4
threads, in under a minute. The chains are stitched by location after global
placement, before any clock tree exists, so neighbours in a chain often hang on
different leaf clock nets. The reference is the main layout's own ``make cts``
on the same placement.

Cause
-----

At the fast corner, SDFHx1 asks for 6.6 to 7.3 ps of hold at SI for a falling
input and -1.8 to -3.1 ps for a rising one. With the 8 ps hold uncertainty and
the 10 ps margin that hold repair works to, a shift path must be about 25 ps
long. Clock to QN alone is 31 to 42 ps at that corner with the early derate.

Whether that is enough depends on where the two clock paths part. Within one
leaf net they share everything up to the leaf buffer, so reconvergence
pessimism removal gives back nearly all of the 5% derates, and the step clears
the margin by about 15 ps. Leaves that part higher in the tree keep the derates
on every buffer below the split, and the branches' own skew adds to that. The
falling-SI checks of three steps, before hold repair, show it:

.. code-block:: text

   clock paths part      clock to QN   pessimism removed   library hold   slack
   at the leaf buffer        40.3            24.5               6.7        25.7
   one level above           36.4            21.5               6.6        16.4
   below clkbuf_2_0_0        30.9             8.2               7.3        -5.9

As stitched, 3,740 of the 11,364 steps stay on one leaf and none of them took a
hold buffer. Of the 7,624 that change leaf, 6,388 took at least one, and 7,944
hold buffers stood on the paths into SI pins.

Fix
---

After the tree and the SRAM clock hookup, ``scan_reorder_by_leaf`` in
``flow/scan.tcl`` traces each chain from its scan input and keeps its first and
last flop. The scan ports' nets and buffers then stay as placed, and each chain
still ends on the flop that the stitching chose, which is never a
synchronizer's first stage. The flops between are ordered as follows:

* A leaf's flops in the chain form one cluster, split where they lie more than
  10 um apart.
* The clusters are visited in a short path (nearest neighbour, then 2-opt), in
  which a change of leaf costs 20 um of wire extra, or 2 um to a leaf on the
  same parent net. Of the steps to such a sibling leaf, 55 of 716 missed the
  margin before hold repair, against 1,535 of 1,645 to other leaves.
* Each cluster is walked in a short path from the previous flop towards the next
  cluster.

Every SI but the first is then taken off its net and connected to its new
predecessor's QN net. Placement repair had put 125 buffers and inverters on SI
branches that carried nothing else, and these are removed. The new SI loads
take QN nets over the slew limit, so ``flow/cts.tcl`` now runs
``repair_design`` after ``repair_clock_nets``. It finds 181 nets over the limit
(80 without the reorder) and adds 211 buffers. The scan report keeps its
format, so the scan shift bench reads it unchanged.

Result
------

.. code-block:: text

   worst setup slack, func, both corners: 39.9 ps (13.7 ps before setup repair)
   worst hold slack, both corners: func 10.0 ps, shift 10.0 ps (-73.8 ps before hold repair)
   instances: 48582 before the tree, 49687 after it, 53713 after repair
   hold buffers: 4093
   scan chains: 2375 leaf changes (7624 as stitched), 125 placement buffers removed, 211 buffers from slew and load repair

The middle column is the flow as stitched with ``repair_design`` added alone.

=======================================  ===========  ===========  ===========
                                         as stitched  slew repair  reordered
                                                      alone
=======================================  ===========  ===========  ===========
leaf changes along the chains            7,624        7,624        2,375
scan wire, flop to flop (mm)             21.2         21.2         30.4
hold buffers                             9,989        9,990        4,093
hold buffers on SI paths                 7,944        7,948        2,065
instances after repair                   59,548       59,589       53,713
worst setup slack, func (ps)             64.8         53.8         39.9
func endpoints under 100 ps of slack     215          304          313
worst hold slack, func and shift (ps)    10.0, 10.0   10.0, 10.0   10.0, 10.0
pins over a slew or load limit           31           13           13
=======================================  ===========  ===========  ===========

The reorder takes out 5,900 hold buffers, about 10% of the instances. It costs 14 ps
of worst setup slack against slew repair alone, with nearly the same count of
endpoints under 100 ps, because the extra 9 mm of scan wire loads QN nets that
also start functional paths. The 13 pins left over a limit are on the clock net
that clkbuf_6_8__f_core_clk drives, as in the flow without the reorder.

A penalty of 40 um for a change of leaf gave 3,960 hold buffers but 288 slew
repair buffers, so the same instance count, for 2.6 mm more scan wire.

The floorplan and scan check passes on ``3_cts.def`` (16 chains, lengths 750
and 751 on core_clk and 129 on hclk, 11,380 of 11,380 flops), and the scan
shift bench passes on a netlist written from ``3_cts.odb``.

Commands
--------

.. code-block:: text

   cp build/layout/1_floorplan.odb build/layout/1_floorplan.def build/layout/2_place.odb \
      build/layout/2_place.def build/layout/2_place.v build/layout_reorder/
   make -o build/layout_reorder/2_place.odb -o build/constraints/grade.sdc -o build/constraints/clock_layers.tcl \
      cts LAYOUT_DIR=build/layout_reorder LAYOUT_THREADS=4 THREADS=4
   python3 scripts/check_floorplan.py --def build/layout_reorder/3_cts.def \
      --floorplan-def build/layout_reorder/1_floorplan.def --settings flow/settings.tcl
   make scan-sim SCAN_NETLIST=build/layout_reorder/3_cts.v \
      SCAN_REPORT=build/layout_reorder/reports/scan_chains.rpt GATES_DIR=build/layout_reorder/gates THREADS=4

The netlist ``3_cts.v`` was written from ``3_cts.odb`` in a separate layout
session. The middle column, the step counts and the endpoint counts came from
scratch sessions on the same placement.

Not checked
-----------

The layout was not routed with the reorder, so routed hold buffers, timing
after extraction and sign-off are unknown. All figures here are estimates from
placement. The gap and penalty were chosen on this one placement.
