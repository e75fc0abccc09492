Schedar-HJE integration notes
=============================

These notes are for the chip team that places ``schedar_hje`` sixteen
times, once for each partition stream. The block is a 4:1 strip with its
probe stream on the north edge, its match stream on the south edge and
everything else on the west edge. The ports and registers are specified in
the interface specification, and the structure and budgets in the design
plan. Measured figures name the run that made them, and most of them stand
in the table under Figures.

Views
-----

``make handoff`` builds the views below from the routed layout into
``build/handoff/``, and checks the abstract and the constraints on the way.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``schedar_hje.gds``
     - cells and macros merged, with the kit's layer map
   * - abstract
     - ``schedar_hje.lef``
     - signal pins on M4 to M7, supply pins on the M9 straps, M1 to M9 obstructed
   * - pin list
     - ``schedar_hje_pins.tsv``
     - every signal pin with its edge, layer and position, from the abstract
   * - timing
     - ``schedar_hje_SS.lib``, ``schedar_hje_TT.lib``, ``schedar_hje_FF.lib``
     - one corner each, described under Timing models
   * - netlist
     - ``schedar_hje.v``
     - the routed netlist with the scan chains
   * - parasitics
     - ``schedar_hje_SS.spef``, ``schedar_hje_TT.spef``, ``schedar_hje_FF.spef``
     - extracted from the routed layout
   * - constraints
     - ``schedar_hje_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS, TT and FF
     - plain SDC, described under Constraints
   * - timing reports
     - ``timing/MODE/CORNER/*.rpt``, ``timing/clock_report.rpt``
     - sign-off's setup, hold and slew reports at SS and FF with the grade's aging derates, and the clock report, copied by ``make signoff``

Placement and pins
------------------

Place the block with the probe stream edge (north) facing the partitioner
and the match stream edge (south) facing the result writer. The register
interface, both clocks, both resets and the scan ports are on the west edge.
The stream pins alternate between M5 and M7, and the west pins between M4
and M6. The probe stream's pins stand over the middle half of the bank span
on the north edge, and the match stream's pins over the whole bank span on
the south edge. The table gives the pins of run 015. Positions are measured
from the block's lower left corner, along the edge.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - direction
     - edge
     - layers
     - position (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 1 each
     - in, out, in
     - north
     - M5, M7, M5
     - 118.1 to 118.9
   * - ``s_axis_tdata``
     - 384
     - in
     - north
     - M5, M7
     - 119.2 to 285.3
   * - ``s_axis_tkeep``
     - 48
     - in
     - north
     - M5, M7
     - 122.3 to 285.7
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 1 each
     - out, in, out
     - south
     - M5, M7, M5
     - 34.5 to 36.8
   * - ``m_axis_tdata``
     - 256
     - out
     - south
     - M5, M7
     - 38.0 to 368.1
   * - ``m_axis_tkeep``
     - 32
     - out
     - south
     - M5, M7
     - 47.2 to 369.3
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 16, 16
     - in, in, out
     - west
     - M4, M6, M4
     - 1.7 to 44.6
   * - ``core_rst_n``, ``core_clk``
     - 1 each
     - in
     - west
     - M4, M6
     - 46.2 to 48.3
   * - ``hresetn``, ``hclk``
     - 1 each
     - in
     - west
     - M4, M6
     - 49.5 to 50.1
   * - ``hsel``, ``hwrite``, ``hready``, ``htrans``, ``hsize``, ``haddr``, ``hwdata``
     - 1, 1, 1, 2, 3, 8, 32
     - in
     - west
     - M4, M6
     - 50.6 to 75.3
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - 1, 1, 32
     - out
     - west
     - M4, M6
     - 75.8 to 93.1

The tkeep bit of each byte sits next to the byte's eight data bits, in lane
order. ``make handoff-lef`` lists every pin into ``schedar_hje_pins.tsv``
and checks the abstract. It fails if a signal pin leaves its edge or layers,
if ``VDD`` or ``VSS`` is not a set of M9 straps across the block, or if
the obstruction of any layer from M1 to M7 leaves a gap. In run 015 it
passed on 845 signal pins, 38 ``VDD`` and 39 ``VSS`` straps and one
rectangle on each layer. The abstract obstructs every layer that the block
uses, M1 to M9, over the whole block, so your router must go around it. The
pins touch the block edge and are reached from outside.

Clocks and resets
-----------------

``core_clk`` is the DDR5-8000 memory clock divided by four (1.0 GHz) and
``hclk`` is the register clock (400 MHz). The two are asynchronous, and the
block synchronizes everything that crosses between them. Drive each clock
port directly from the chip's tree.

The stream budgets (400 ps in and out) and the register budgets (1.25 ns)
count from the mean clock arrival at the block's registers, not from the
clock port. Balance the chip's tree so that the block's registers see the
clock at the same time as the partitioner's and the result writer's, which
means that the block's clock port must be fed earlier than theirs by the
block's own insertion delay. The mean arrival and the spread of arrivals at
SS and FF are given under Figures. The SRAM clock pins are not counted in
the mean and have a row of their own there.

``core_rst_n`` must also reset the partitioner and the result writer, since
a core reset may drop a beat in flight and withdraws ``m_axis_tvalid``.
Release both resets synchronously to their own clock, and hold them for at
least 4 ``core_clk`` and 8 ``hclk`` cycles with the clocks running.

The clock tree of run 015 meets the project's own limits on skew, insertion
delay and transition. The skew of ``core_clk`` is 33.0 ps against 80 ps, its
latest sink is reached at 282.3 ps against 350 ps, and no clock pin exceeds
60 ps at SS or FF. The worst transitions are at the inputs of clock buffers
in the trunk. The trunk nets are held to M6 and M7, but 48.8 um of trunk
wire on 287 nets still lies below M6. All of it is the way into or out of a
cell pin, under 1 um a net. The item is still open, and ``make
clock-report`` fails on it alone. Sign-off's clock check looks at
transitions only on the registers' clock pins at TT, where the worst is
29.9 ps. ``hclk`` meets the limits on skew, insertion delay and transition.

The routed netlist holds 215 clock gates where the RTL has 58, because the
clock tree stage copies a gate once for each group of its registers within
35 um along the strip and places the copy at the group's median. A copy is
named after its gate with ``_copyN`` appended (for example
``g_tag_bank[3].u_bank_sequencer.g_lane[0].u_sub_queue.g_entry[2].u_clock_gate.u_cell_copy3``).
Each copy was checked to take its gate's clock, enable and test enable
through buffers and inverters alone. The routed equivalence proof merges
the copies into their gates first (157 copies of 54 gates in run 015),
because the proof cannot pair a copy's latch with the RTL. An equivalence
check of your own on the netlist will need the same step.

Timing models
-------------

Each Liberty model is written at one corner in a session that has only that
corner's cell libraries loaded, so a fast model never takes a slow
clock-to-output. Every model is of the ``func`` mode, with ``scan_en`` held
at 0, without the driving cells of the constraints, with the routed clock
trees and with the parasitics of the same corner.

.. list-table::
   :header-rows: 1

   * - model
     - corner
     - derates
   * - ``schedar_hje_SS``
     - SS, 0.63 V, 100 C
     - 5% on-chip variation each way, and every cell a further 4% late for aging
   * - ``schedar_hje_TT``
     - TT
     - 5% on-chip variation each way
   * - ``schedar_hje_FF``
     - FF
     - 5% on-chip variation each way, and the clock network a further 4% late for aging

In every model the SRAM arcs take 10% each way instead of the 5%, with the
aging on top at SS. Because the kit ships only a typical view of each SRAM,
which every corner reuses, every figure through an SRAM pin (their clock
pins, the paths into and out of the banks) is an estimate.

A model's arcs count from the clock at the block's port, while the budgets
count from the mean arrival at the registers. An input meets setup inside
the block if it arrives no later than the period less its setup arc, and
meets hold if it stays until its hold arc has passed. The table compares the
worst arc of each group with its budget. The margin is what the arc leaves
beyond the budget once the budget is moved by the mean arrival, before the
clock uncertainty of the constraints (30 ps and 75 ps for setup, 8 ps for
hold). For example, the stream inputs at SS may arrive 754.9 ps (1,000 less
245.1) after the port's edge, and the budget asks for 644.8 ps (400 plus
244.8), which leaves 110.1 ps. Arcs are read at the lightest slew and load
of each table by ``make handoff-ports``, and the figures are from run 015.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - worst arc (ps)
     - margin (ps)
   * - stream inputs (worst ``s_axis_tkeep``)
     - setup at SS
     - 245.1
     - 110.1
   * - stream inputs (worst ``s_axis_tdata``)
     - hold at FF
     - 143.7
     - 25.7
   * - stream outputs (worst ``m_axis_tdata``)
     - latest output at SS
     - 578.3
     - 266.5
   * - stream outputs (earliest ``m_axis_tdata``)
     - earliest output at FF
     - 205.6
     - 36.3
   * - AHB inputs (worst ``hresetn``)
     - setup at SS
     - 151.8
     - 1,041.9
   * - AHB inputs (worst ``haddr``)
     - hold at FF
     - 9.7
     - 26.5
   * - AHB outputs (worst ``hrdata``)
     - latest output at SS
     - 379.0
     - 927.2
   * - AHB outputs (earliest ``hrdata``)
     - earliest output at FF
     - 88.5
     - 52.3

The model writer leaves out path exceptions that name an end point, so the
models keep hold arcs between ``hresetn`` and ``core_clk`` (and setup arcs
without the bound of 2.25 ns) that the constraints exclude, since the path
ends at a two-stage synchronizer. Do not time that pin against ``core_clk``.

The SS model gives ``core_clk`` a minimum period of 955.1 ps. The flat
timing of the same parasitics with the project's SDC leaves 44.9 ps of setup
slack at SS, and sign-off leaves 49.4 ps. The 4.5 ps between the two comes
from the parasitics alone. With sign-off's own SS extraction in place of the
hand-off SPEF, the flat timing gives sign-off's setup and hold slack at SS
exactly, on the same worst path (``u_regs.probe_count[0]`` to
``u_regs.probe_count[31]``), which then arrives 4.0 ps earlier. Which
difference between the two extractions causes this was not traced. At FF
the hand-off parasitics leave 2.2 ps more hold slack than sign-off (see
Figures). The flat timing on sign-off's FF extraction gives +3.4 ps against
sign-off's +3.9 ps, so that gap is not the parasitics alone, and it was not
traced. Sign-off's figures are the ones that the block is held to.

Constraints
-----------

The project's own SDCs count the port budgets through procs that the
sign-off command installs, and read the grade from the build folder, so no
other tool can read them. The hand-off SDCs are generated from them by
``scripts/standalone_sdc.tcl`` in OpenSTA and contain plain SDC only: the
clocks and their uncertainty, the case analysis of the mode, the drivers and
loads, the grade's derates and transition limits, the port delays and the
exceptions with their reasons.
There is one file for each mode and corner, because the grade's aging
derates and the resolved port delays depend on the corner.

Each port delay holds the port's budget plus the clock's arrival at the
register nearest the mean arrival, late for ``-max`` and early for ``-min``,
added at an input and taken off at an output. The file names that register
and its arrivals in its header. The figures are tied to the routed layout,
so the files are written again with every layout.

``make standalone-sdc-check``, which ``make handoff`` runs, times the block
with each generated file alone in its own OpenSTA session and compares the
worst setup and hold slack, the count of slew violations, and the setup and
hold slack through every port with those of the project's SDC. It fails on
any gap over 1 ps. ``make standalone-sdc-check-bad`` moves the stream input
budget of ``func`` at SS from 400 ps to 450 ps and shows that the check then
names the stream inputs.

Test
----

``scan_en`` selects shift. Both clock ports then carry the tester's clock
(100 MHz). The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
chains 0 to 14 on ``core_clk`` and chain 15 on ``hclk``. Their lengths are
given under Figures. The chains run through ASAP7's scan flip-flop, which
has only an inverted output, so a chain may invert the pattern. ``make
scan-sim`` shifts a pattern through every chain and checks it at
``scan_out``. In run 015 it passed on all 16 chains, and chains 14 and 15
invert the pattern.

Power
-----

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south across the whole block, 1.6 um wide, each net at a 9.6 um pitch. Drop
your grid onto every strap. The block has no M8 straps, only the via stacks
from M9 down to its rails and SRAMs.

The static IR-drop limit of the requirements (3% per rail) is the block's
and the chip's grid's together, since their drops add. The block's own share
in the table below was found with the SRAMs at the power that the
requirements assume and the logic at the bench workload's activity.

Figures
-------

These figures are from run 015, the release run, which built commit
``1f006c6`` in a clean clone and signed it off with ``make signoff``.
Sign-off passed 27 checks and found 7 not applicable. The project's clock
report failed on the trunk wire below M6 alone, as described under Clocks
and resets.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - source
   * - block size
     - 370.98 um by 94.50 um
     -
     - the abstract
   * - ``core_clk`` mean arrival at the registers
     - 244.8 ps
     - 169.4 ps
     - sign-off
   * - ``hclk`` mean arrival at the registers
     - 56.2 ps
     - 36.2 ps
     - sign-off
   * - ``core_clk`` insertion delay, earliest to latest sink
     - 213.7 to 267.2 ps
     - 147.6 to 185.4 ps
     - the models' clock tree arcs
   * - ``hclk`` insertion delay, earliest to latest sink
     - 40.2 to 46.6 ps
     - 27.9 to 31.1 ps
     - the models' clock tree arcs
   * - ``core_clk`` at every sink, late and derated, and skew
     - 249.2 to 282.3 ps, 33.0 ps (limit 80 ps)
     -
     - the project's clock report
   * - ``core_clk`` SRAM clock pins, late and derated
     - 259.3 to 282.1 ps
     -
     - the project's clock report
   * - ``core_clk`` worst clock transition, pins over 60 ps
     - 55.9 ps, none
     - 49.7 ps, none
     - the project's clock report
   * - ``hclk`` worst clock transition, pins over 60 ps
     - 24.4 ps, none
     - 15.2 ps, none
     - the project's clock report
   * - worst setup slack, ``func``
     - +49.4 ps
     - +288.2 ps
     - sign-off
   * - worst setup slack, ``func``, on the hand-off parasitics
     - +44.9 ps
     - +288.7 ps
     - ``make standalone-sdc-check``
   * - worst hold slack, ``func``, on the hand-off parasitics
     - +28.1 ps
     - +6.1 ps
     - ``make standalone-sdc-check``
   * - worst hold slack, both modes
     - +27.7 ps
     - +3.9 ps
     - sign-off
   * - pins over the 90 ps slew limit, worst slew
     - none, 79.4 ps
     - none, 60.0 ps
     - sign-off's slew reports
   * - static IR drop, block share
     - 1.29% (9.0 mV) on ``VSS``, 1.04% (7.3 mV) on ``VDD``
     -
     - sign-off
   * - power at the bench workload
     - 97.9 mW
     -
     - sign-off
   * - scan chain lengths
     - chains 0 to 13 of 750 registers, chain 14 of 751, chain 15 of 129
     -
     - the scan stitch report
   * - standalone SDCs against the project's, largest slack gap of 1,693
     - 0.0002 ps (``func``), 0.0010 ps (``shift``)
     - 0.0001 ps (``func``), 0.0010 ps (``shift``)
     - ``make standalone-sdc-check``

Not checked
-----------

* The abstract and the standalone SDCs have not been read by the chip's own
  tools. Only OpenSTA has read the SDCs.
* Whether the models' arcs include the clock uncertainty of the constraints.
* The ``shift`` mode has no Liberty model, and no model was compared with
  the flat timing of the block.
* The spread of the wires between corners. The kit has one set of
  extraction rules, so run 015's SPEF files of the three corners differ in
  only 16 values, and sign-off's corners share one set of rules too.
* Crosstalk, electromigration, dynamic IR drop and the drop of the chip's
  grid.
* Antennas, for which the kit has no rules, and the devices of the layout,
  since the kit has no LVS deck and sign-off traced only the metal and vias
  to the cells' pins.
* Design rules outside the 76 of the die's 380 windows that sign-off's deck
  ran on, and inside the SRAMs, which are black boxes.
* The SRAM figures at any corner but typical, for want of views.
