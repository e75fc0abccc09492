Schedar-HJE integration notes
=============================

These notes are for the chip team that places ``schedar_hje`` sixteen
times, once for each partition stream. The block is a 4:1 strip with its
probe stream on the north edge, its match stream on the south edge and
everything else on the west edge. The ports and registers are specified in
the interface specification, and the structure and budgets in the design
plan. Measured figures name the run that made them, and most of them stand
in the table under Figures.

This release is revision 4 of the design. It mends five faults of revision
3 in the RTL, reads ``REVISION`` 4 and is a new full-mask layout of the
strip in release 1.2's outline and pins. Take its views from ``handoff/``.
The section Revision 4 lists what changes for a chip that used release 1.2
or revision 3.

The 1.1 GHz grade, first delivered in release 1.4, is now a layout of
revision 4 with ``core_clk`` at 909 ps in the same outline and pins. Take
its views from ``handoff/1g1/``. The section The 1.1 GHz grade lists what
differs.

The 2:1 derivative, first delivered in release 1.5, is now a layout of
revision 4 at 1.0 GHz for the accelerator's eight-engine part, whose engine
slots are about 2:1. It has an outline and pin positions of its own. Take
its views from ``handoff/2to1/``. The section The 2:1 derivative lists what
differs.

The sections up to and including Revision 4 describe the strip. They hold
for the grade and the derivative too, except where the sections of those
two say otherwise.

Views
-----

``make handoff`` builds the views below from the routed layout into
``build/handoff/``, and checks the abstract, the spare list and the
constraints on the way. The abstract, the pin list, the spare list, the
timing models and the constraints are also committed in ``handoff/``, so
that you can take them without building the block. The GDS, the netlist,
the parasitics and sign-off's reports are build products and are never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - in ``handoff/``
     - note
   * - layout
     - ``schedar_hje.gds``
     - no
     - cells and macros merged, with the kit's layer map
   * - abstract
     - ``schedar_hje.lef``
     - yes
     - signal pins on M4 to M7, supply pins on the M9 straps, M1 to M9 obstructed
   * - pin list
     - ``schedar_hje_pins.tsv``
     - yes
     - every signal pin with its edge, layer and position, from the abstract
   * - spare list
     - ``schedar_hje_spares.tsv``
     - yes
     - every spare cell with its group and place, described under Spare cells
   * - timing
     - ``schedar_hje_SS.lib``, ``schedar_hje_TT.lib``, ``schedar_hje_FF.lib``
     - yes
     - one corner each, described under Timing models
   * - constraints
     - ``schedar_hje_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS, TT and FF
     - yes
     - plain SDC, described under Constraints
   * - netlist
     - ``schedar_hje.v``
     - no
     - the routed netlist with the scan chains
   * - parasitics
     - ``schedar_hje_SS.spef``, ``schedar_hje_TT.spef``, ``schedar_hje_FF.spef``
     - no
     - extracted from the routed layout by OpenROAD, as sign-off extracts it
   * - timing reports
     - ``timing/MODE/CORNER/*.rpt``, ``timing/clock_report.rpt``
     - no
     - sign-off's setup, hold and slew reports at SS and FF with the grade's aging derates, and the clock report, copied by ``make signoff``

The abstract, the pin list, the timing models and the constraints begin
with a header that names their generator and the run that made them. The
spare list names its generator, its run and the routed layout that it was
read from. The views of the strip and the grade name run 034, the release
run of 1.7, and those of the 2:1 derivative name run 036, the release run
of 1.8. These two runs made every figure in these notes that names no other
run, as described under Figures. Each view was written before the run that
it names, and that run rebuilt it byte for byte.

Sign-off's rebuilt check compares a rebuild with the files in ``handoff/``.
A timing model may differ by 1% or 0.5 ps in any figure, and every other
file must be equal word for word, header included. A change of the flow
that moves a view therefore fails sign-off until the views are taken again,
as the README of ``handoff/`` describes under Updating the views at a
release.

Release 1.2's layout and revision 3's metal fix are no longer built or
signed off, and their scripts and views (``eco/``,
``signoff/schedar_hje_eco.toml`` and ``handoff/eco/``) stay in the tree to
be run at commit ``423a901``.

Placement and pins
------------------

Place the block with the probe stream edge (north) facing the partitioner
and the match stream edge (south) facing the result writer. The register
interface, both clocks, both resets and the scan ports are on the west edge.
The stream pins alternate between M5 and M7, and the west pins between M4
and M6. The probe stream's pins stand over the middle half of the bank span
on the north edge, and the match stream's pins over the whole bank span on
the south edge. The pins are release 1.2's, because the floorplan reads the
die and every pin from the committed abstract and pin list, and the table
gives their spans in the pin list of run 034. Positions are measured from
the block's lower left corner, along the edge.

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
     - 119.3 to 285.4
   * - ``s_axis_tkeep``
     - 48
     - in
     - north
     - M5, M7
     - 122.4 to 285.8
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
     - 38.0 to 368.2
   * - ``m_axis_tkeep``
     - 32
     - out
     - south
     - M5, M7
     - 47.2 to 369.4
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
order. The 2:1 derivative keeps these edges, layers and order at positions
of its own, which its section gives.
``make handoff-lef`` lists every pin into ``schedar_hje_pins.tsv``
and checks the abstract. It fails if a signal pin leaves its edge or layers,
if ``VDD`` or ``VSS`` is not a set of M9 straps across the block, or if
the obstruction of any layer from M1 to M7 leaves a gap. In run 034 it
passed on 845 signal pins, 38 ``VDD`` and 39 ``VSS`` straps and one
rectangle on each layer. The abstract obstructs every layer that the block
uses, M1 to M9, over the whole block, so your router must go around it. The
pins touch the block edge and are reached from outside.

Every signal pin but the two clocks and the 30 inputs that the block does
not read (``htrans[0]`` and ``hwdata[31:3]``) leads to or comes from one
buffer placed beside it, at most 1.77 um from the pin in the strip and the
grade (run 034) and 1.97 um in the 2:1 derivative (run 036). An input pin's
capacitance is therefore that buffer's input and a short wire, at most
0.92 fF on ``s_axis_tdata`` in the SS models of run 034 and the
derivative's SS model of run 036.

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

The clock tree of run 034 meets the project's own limits on skew (80 ps),
on the latest sink (350 ps) and on transition (60 ps at SS and FF), and so
does ``hclk``. The worst transitions are at the inputs of clock buffers.
The layout splits a clock net whose far pins pass 58 ps at SS, with the new
buffer midway between the net's driver and its far pins, to keep below the
limit. The trunk nets are held to M6 and M7, but some trunk wire still lies
below M6. All of it is the way into or out of a cell pin, because the
tracks of M4 never meet those of M6 and the tracks of M3 never meet those
of M5, so every via stack from a pin up to M6 takes short offsets on the
layers between. The item is still open, and ``make
clock-report`` fails on it alone. Sign-off's clock check looks at
transitions only on the registers' clock pins at TT, where the worst is
30.6 ps. The figures of the tree stand in the table under Figures.

The routed netlist holds 202 clock gates where the RTL has 58, because the
clock tree stage copies a gate once for each group of its registers within
35 um along the strip and places the copy at the group's median. A copy is
named after its gate with ``_copyN`` appended (for example
``g_tag_bank[3].u_bank_sequencer.u_continuation.g_entry[1].u_clock_gate.u_cell_copy3``).
Each copy was checked to take its gate's clock, enable and test enable
through buffers and inverters alone. The routed equivalence proof merges
the copies into their gates first (144 copies of 54 gates in run 034),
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
hold). For example, ``s_axis_tdata`` at SS may arrive 725.77 ps (1,000
less 274.23) after the port's edge, and the budget asks for 635.19 ps (400
plus 235.19), which leaves 90.58 ps. Arcs are read at the lightest slew and
load of each table as ``make handoff-ports`` reads them, and the figures are
from run 034. The stream inputs include ``m_axis_tready``.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - worst arc (ps)
     - margin (ps)
   * - stream inputs (worst ``s_axis_tdata``)
     - setup at SS
     - 274.2
     - 90.6
   * - stream inputs (worst ``s_axis_tdata``)
     - hold at FF
     - 124.9
     - 34.1
   * - stream outputs (worst ``m_axis_tkeep``)
     - latest output at SS
     - 547.7
     - 287.5
   * - stream outputs (earliest ``m_axis_tdata``)
     - earliest output at FF
     - 196.8
     - 37.9
   * - AHB inputs (worst ``hresetn``)
     - setup at SS
     - 131.1
     - 1,055.2
   * - AHB inputs (worst ``hwdata``)
     - hold at FF
     - 12.3
     - 28.1
   * - AHB outputs (worst ``hrdata``)
     - latest output at SS
     - 369.3
     - 944.4
   * - AHB outputs (earliest ``hrdata``)
     - earliest output at FF
     - 93.8
     - 53.4

The model writer leaves out path exceptions that name an end point, so the
models keep hold arcs between ``hresetn`` and ``core_clk`` (and setup arcs
without the bound of 2.25 ns) that the constraints exclude, since the path
ends at a two-stage synchronizer. Do not time that pin against ``core_clk``.

The SS model gives ``core_clk`` a minimum period of 926.3 ps in run 034,
which comes from the paths inside the block. The worst of them at sign-off
(``g_tag_bank[3].u_bank_sequencer.g_lane[1].u_sub_queue.head_fast[0]`` to
``g_tag_bank[3].u_bank_sequencer.stage_request[78]``) leaves +73.66 ps at
SS, which is what the model leaves at 1 GHz to within 0.01 ps. The block's
worst setup path at SS starts at a port (``s_axis_tdata[100]`` to
``u_ingress.lane_bank[2]``, with the worst setup slack under Figures), and
the model carries it in the setup arc of ``s_axis_tdata``.

The hand-off SPEF is OpenROAD's extraction of the routed layout, made as
sign-off makes its own, and in run 034 the two files are the same but for
their headers. The standalone check of ``func`` at SS reads 0.7 ps less
setup slack than sign-off. On sign-off's worst path the input delay of
``s_axis_tdata`` counts from the clock at
``u_ingress.g_rest.rest_tuple[70]`` (256.6 ps), which the clock reaches
about 0.7 ps earlier than the register that the standalone file counts from
(257.4 ps late), and that accounts for the gap. At FF the check reads +9.06 ps of hold in ``func``
and +9.21 ps in ``shift``, where sign-off reads +8.61 ps and +8.62 ps.
These gaps were not traced. Sign-off's figures are the ones that the block
is held to.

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

Flat timing
-----------

The block is signed off with at least 6 ps of hold at FF in both modes. The
margin is kept because blocks of this kit have read hold 4 to 6 ps worse
inside the block when a chip times them flat than when they are timed
alone. Hold repair on the routed layout works to 9 ps, on the same
extraction as sign-off's.

``make flat-harness`` (in ``harness/``) places two routed engines,
``u_engine0`` and ``u_engine1``, under a small top whose only ports are the
two clocks. Each engine is the hand-off netlist with its own SPEF. Each
clock reaches both engines through three levels of top buffers (a root, a
branch for each engine and a buffer at the engine's clock pin). Every port
bit of each engine has a register at the top on the port's clock, joined to
the port through a chain of delay cells that takes about the block's budget
at SS. The harness is timed in both modes at SS and FF and compared with the
block alone, timed with the standalone constraints of the same mode and
corner, on the paths with both ends inside an engine.

.. list-table:: Inside the engines, run 034 (ps)
   :header-rows: 1

   * - mode, corner
     - setup alone
     - setup flat
     - hold alone
     - hold flat
   * - ``func``, SS
     - +73.6616
     - +73.6614
     - +26.9734
     - +26.9734
   * - ``func``, FF
     - +366.0013
     - +366.0012
     - +9.1066
     - +9.1066
   * - ``shift``, SS
     - +836.4989
     - +836.4979
     - +31.3321
     - +31.3321
   * - ``shift``, FF
     - +916.7588
     - +916.7576
     - +9.5247
     - +9.5247

Both engines read the same figures. Flat timing reads the block alone's
hold to the last digit shown and differs from it by 0.0012 ps at most in
setup. The top's clock reaches each engine's root buffer between 151.6 and
175.5 ps at SS (102.9 and 120.9 ps at FF), a spread of 24.0 ps where the
block alone sees 1.4 ps.
Both ends of every path inside an engine lie below that buffer, so the
common clock credit takes the top's spread out again.

``make model-check`` times the harness again in ``func`` at SS and FF with
the Liberty model of the corner in place of each engine, and compares the
worst setup and hold slack of each port group at the top registers with the
flat timing. It fails if any group differs by more than 8 ps. The tolerance
covers the model's table interpolation (one arc for each port, the worst
path through it, over the clock pin's slew and the port's slew or load) and
the derate that the harness puts on the model's whole clock-to-output arc,
where flat timing derates the engine's clock tree and data path apart. An
arc that is 20 ps wrong exceeds it, and ``make model-check-bad`` shows this
with the hold arc of ``m_axis_tready`` moved by 20 ps.

The harness's delay chains take only about the block's budget, so only the
difference of the two slacks is compared, not their sign. The model check
passed in each configuration, in run 034 for the strip and the grade and in
run 036 for the derivative, with all 52 group slacks within 8 ps of flat
timing. The table gives each one's largest difference, the model's slack
less the flat slack, so a positive figure means that the model reads more
slack than flat timing.

.. list-table:: Model less flat slack, runs 034 and 036
   :header-rows: 1

   * - configuration
     - groups within 8 ps
     - largest difference
     - port group
     - check
   * - strip
     - 52 of 52
     - +6.19 ps
     - ``scan_out`` on ``core_clk``
     - setup at FF
   * - 1.1 GHz grade
     - 52 of 52
     - +6.04 ps
     - ``scan_out`` on ``core_clk``
     - setup at FF
   * - 2:1 derivative
     - 52 of 52
     - -5.73 ps
     - ``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tkeep``
     - hold at SS

The setup of ``hresetn`` into ``core_clk`` is left out. That path ends at a
synchronizer under a bound that ignores clock latency, while the model
folds the engine's ``core_clk`` latency into the setup arc. The model
therefore reads it 206.4 ps better than flat timing at SS and 141.9 ps
better at FF in the strip, with flat slack of 774.1 ps at SS and 1,541.5 ps
at FF. Its hold and its paths to ``hclk`` are compared.

You can time the block flat, from the netlist and the SPEF, or with its
Liberty model. The model was checked to 8 ps, so a port slack read with the
model that lies within 8 ps of zero, on either side, must be checked flat.
Keep the common path pessimism removal on in either case. The top's clock
spread and its derates fall on the common path. Without the credit, the
worst hold path inside an engine read -37.6 ps at FF in a trial of run 019
on an earlier layout.

Test
----

``scan_en`` selects shift. Both clock ports then carry the tester's clock
(100 MHz). The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
chains 0 to 14 on ``core_clk`` and chain 15 on ``hclk``. Their lengths are
given under Figures. The chains run through ASAP7's scan flip-flop, which
has only an inverted output, so a chain may invert the pattern. ``make
scan-sim`` shifts a pattern through every chain and checks it at
``scan_out``. In run 034 it passed on all 16 chains, and chains 2, 5, 8, 11
and 14 invert the pattern. The spare flip-flops are in no chain.

Power
-----

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south across the whole block, 1.6 um wide, each net at a 9.6 um pitch. Drop
your grid onto every strap. The block has no M8 straps, only the via stacks
from M9 down to its rails and SRAMs. Three forms of M8 strap were tried and
none was taken, since the worst drop lies on rails that M8 cannot reach
(runs 010, 016 and 018).

The static IR-drop limit of the requirements (3% per rail) is the block's
and the chip's grid's together, since their drops add. The block's own share
in the table under Figures was found with the SRAMs at the power that the
requirements assume and the logic at the bench workload's activity.
Sign-off feeds every M9 strap as an ideal source over its whole length, so
the block's share leaves out the drop along the straps themselves. That drop
is part of the chip grid's share of the 3%, and you must budget it in the
chip's own analysis.

The 2:1 derivative's straps keep the strip's width, pitch and positions from
the west edge, and run the height of the taller block, so they are fewer and
longer. The table compares the ``VDD`` and ``VSS`` pin shapes of the two
abstracts, ``handoff/schedar_hje.lef`` and ``handoff/2to1/schedar_hje.lef``,
as runs 034 and 036 wrote them. A strap's x is its west edge.

.. list-table::
   :header-rows: 1

   * - M9 strap
     - 4:1 strip
     - 2:1 derivative
   * - ``VDD`` straps, first and last x
     - 38, 9.08 um to 364.28 um
     - 27, 9.08 um to 258.68 um
   * - ``VSS`` straps, first and last x
     - 39, 4.28 um to 369.08 um
     - 27, 4.28 um to 253.88 um
   * - width, pitch of each net
     - 1.6 um, 9.6 um
     - 1.6 um, 9.6 um
   * - ``VDD`` span in y, length
     - 1.071 um to 93.429 um, 92.36 um
     - 1.071 um to 131.530 um, 130.46 um
   * - ``VSS`` span in y, length
     - 1.040 um to 93.460 um, 92.42 um
     - 1.040 um to 131.499 um, 130.46 um

The derivative's share, given under Figures, was found in the same way, so
it leaves out the drop along straps about 41% longer than the strip's.

Spare cells
-----------

The block carries 37 groups of 23 spare cells for fixes made in the metal
layers alone. The groups are placed right after global placement, in a grid
over the free spans and in the channels above and below each bank column,
so that every placed cell lies within 25 um of a group's middle (21.4 um at
most in run 034).

.. list-table::
   :header-rows: 1

   * - cell
     - count in each group
     - inputs tied
   * - ``NAND2x1``
     - 4
     - high
   * - ``NOR2x1``
     - 4
     - low
   * - ``INVx2``
     - 4
     - low
   * - ``AOI21x1``
     - 2
     - low
   * - ``OAI21x1``
     - 2
     - high
   * - ``AO22x1``
     - 1
     - low
   * - ``BUFx4f``
     - 2
     - low
   * - ``SDFHx1``
     - 2
     - low
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -

The kit has no MUX2, so an AO22 with one of the group's inverters stands in
for one. Every spare input is tied to its own group's tie cells and every
output is left open. ``handoff/schedar_hje_spares.tsv`` lists each spare
with its group, instance, cell, place, orientation and the group's middle,
in um. The instances are named ``spare_gNN_KIND_N`` (for example
``spare_g07_nand2_3``).

A fix takes a spare by moving the inputs that it needs from the group's tie
cells to its own nets and by wiring the open output. ``make spares-list``
writes the list from the routed layout and fails if a group lacks a kind of
cell, a spare input is not on its group's tie cells, a spare output is
connected or a placed cell lies more than 25 um from every group. The list's
header names the run that made it. A metal fix gives the list of spares that
it used, and the spare list then says in its last column what each used
spare became, and ``free`` for the rest. A used spare must have no tied
input and a connected output, and every listed name must be a spare.

Revision 4's layout has a spare list of its own, in new places, and no
spare is used in it, so all 851 are free.

Revision number
---------------

``CONFIG`` (``0x18``) bits 11:8 hold ``REVISION``, the revision number of
the design, which reads 2 in release 1.2, 3 in revision 3 and 4 in revision
4. Software and test can read it over AHB to tell which revision of the
engine they run on. Each bit is taken from one cell of its own pair of tie
cells, ``u_regs.u_revision.g_bit[N].u_tie_high`` and
``u_regs.u_revision.g_bit[N].u_tie_low`` for bit ``N`` from 0 to 3. In
revision 4 bit 2 takes its high cell and bits 0, 1 and 3 their low cells.

Both cells of every pair and their nets are kept through synthesis and
every layout stage, and the unused cell's output is left open. A change in
the metal layers alone can therefore give a new revision by moving a bit
to the other cell of its pair (for example bit 0 to its high cell for
revision 5). Move every pin on the bit's net, since bits 0, 1 and 2 each
drive two inputs in the routed netlist of run 034.

Revision 4
----------

Revision 4 mends five faults of revision 3 at their cause in the RTL, and
the strip is laid out anew from it, so its cells, wires, clock trees, scan
chains and spares are all new. Its outline, pins and M9 straps are release
1.2's. The interface specification describes revision 4, and the ports and
registers keep their names, widths and addresses. The table lists what
changes for a chip that used release 1.2 or revision 3. Release 1.2 has the
five faults as well, because revision 3 changed only the ``REJECTED`` logic
and the revision number of release 1.2.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 and revision 3
     - revision 4
   * - ``CONFIG``
     - ``0x00000202`` (release 1.2), ``0x00000302`` (revision 3)
     - ``0x00000402``
   * - ``ERROR.REJECTED`` and ``hwdata[2]``
     - not in release 1.2, where ``hwdata[2]`` is unread, and as in
       revision 4 in revision 3
     - set by a refused word write to ``CTRL``, cleared by writing 1 to it
       or by ``hresetn``
   * - a ``CTRL`` write during a core reset or the clear that follows it
     - the ingress opens for a cycle as the clear ends, so a beat can be
       taken in the old phase and stored as build rows
     - the ingress does not open before the change, so no beat is taken in
       the old phase
   * - a probe in the second half of its beat (``LANES = 2``) whose tag
       bank is idle
     - can wait until every tuple of its half has a place, beyond the
       limit of 10 cycles to its first match
     - enters its own sub-queue and meets the 8 cycles of the interface
       specification, section Latency
   * - a core reset of 4 cycles right after the core takes a control change
     - the change can revive after ``CTRL_PENDING`` has reported it
       ended, depending on the ``hclk`` phase and the wire delay of the
       crossing
     - the change stays discarded (none of 500 revived by ``make
       crossing-sim`` in run 034), because the acknowledge runs its
       handshake to the end through a core reset
   * - an error event just before a core reset
     - can be lost, so its ``ERROR`` bit is never set
     - sets its bit, since the events gathered for the next copy survive a
       core reset alone
   * - ``PROBE_COUNT`` read while the stream stalls
     - can read fewer than the present probe tuples accepted, even after a
       long stall
     - counts the present tuples of a beat in the cycle after its
       acceptance
   * - scan chains
     - release 1.2's order and lengths (revision 3 added a stage to chain
       15)
     - new order and lengths, given under Figures, so test patterns must be
       generated again from revision 4's netlist
   * - timing models, standalone SDCs, netlist and SPEF
     - release 1.2's layout (revision 3 changed its metal)
     - revision 4's layout of run 034, with revision 3's arcs as described
       below the table
   * - clock arrivals at the registers
     - release 1.2's layout
     - revision 4's, given under Figures, so balance the chip's tree for
       them again
   * - abstract, pin list and M9 straps
     - release 1.2's
     - equal to release 1.2's but for the run in the header
   * - spare list
     - release 1.2's places (revision 3 used 18 spares)
     - new places, no spare used

The timing groups of run 034's models were compared at each corner with
revision 3's models in ``handoff/eco/`` by a one-off script outside the
flow. Both carry the same
845 pins with the same directions and the same 1,466 timing groups, each
with the same related pin, timing type and timing sense. The setup and hold
arcs of ``hwdata[2]`` are among them. The figures of every arc are revision
4's own.

The 1.1 GHz grade
-----------------

The grade serves the accelerator's faster part, whose memory runs at
DDR5-8800: ``core_clk`` is 909 ps in the same slow corner, with the same
derates and limits. ``hclk`` stays at 2.5 ns and the scan clocks at 10 ns.
It has revision 4's function (``REVISION`` 4, ``CONFIG`` ``0x00000402``) and
its cycle behaviour, so software and the tester see revision 4.

Its footprint is the strip's: the abstract and the pin list in
``handoff/1g1/`` equal the strip's, and so release 1.2's, but for the run in
their headers, and sign-off's frozen check holds its ports, pin shapes, pin
order and outline to the strip's routed layout. An engine slot planned for
the strip takes the grade with no change to the chip's floorplan, pins or
supply straps. Its cells, wires, clock trees and spares are its own.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - strip
     - 1.1 GHz grade
   * - ``core_clk`` period
     - 1,000 ps
     - 909 ps
   * - stream and ``core_rst_n`` budgets outside the block
     - 400 ps in and out
     - 363.6 ps in and out (40% of the period)
   * - crossing bounds between ``core_clk`` and ``hclk``
     - 1,000 ps
     - 909 ps
   * - ``hresetn`` bound into ``core_clk``
     - 2,250 ps (``func``), 5,000 ps (``shift``)
     - 2,159 ps, 4,909 ps
   * - timing models and standalone SDCs
     - ``handoff/``
     - ``handoff/1g1/``, written from the grade's SDCs at 909 ps
   * - ``core_clk`` mean arrival at the registers, SS / FF
     - under Figures
     - 238.5 / 162.0 ps
   * - ``core_clk`` insertion delay from the models' clock tree arcs at the
       smallest input transition, earliest to latest of the rising and
       falling arcs, SS / FF
     - under Figures
     - 205.2 to 274.1 ps / 139.7 to 188.5 ps
   * - ``hclk`` mean arrival at the registers, SS / FF
     - under Figures
     - 57.3 / 36.8 ps
   * - scan chains
     - under Figures
     - the strip's lengths, in an order of its own
   * - spare cells
     - ``handoff/schedar_hje_spares.tsv``
     - ``handoff/1g1/schedar_hje_spares.tsv``: 37 groups in other places,
       none used
   * - power at the bench workload
     - under Figures
     - 108.0 mW
   * - static drop, block share, VDD / VSS
     - under Figures
     - 1.03% / 1.13%

Timing of the grade at sign-off (run 034): setup +9.0 ps at SS in
``func``, hold +9.1 ps at FF in both modes and no data transition over
90 ps (80.5 ps at SS). Sign-off gave **SIGNOFF PASS** with 30 checks
passed, ``rebuilt`` and ``frozen`` among them. Each standalone SDC gave the
project's slacks within 0.0003 ps in ``func`` and 0.0010 ps in ``shift``.

The project's clock report of the grade reads ``core_clk`` at its sinks at
SS from 242.8 to 289.8 ps, late and derated, a skew of 47.0 ps, with the
SRAM clock pins from 251.2 to 267.8 ps. Its worst clock transitions are
55.4 ps at SS and 47.8 ps at FF on ``core_clk`` and 26.8 ps and 15.4 ps on
``hclk``, none over 60 ps. It failed on the trunk wire below M6 alone, as
for the strip (44.9 um on 246 nets, in 3,467 pieces of at most 0.228 um).
A flat harness of two grade engines read the paths inside the engines as
the block alone within 0.0038 ps, and the grade's Liberty model agreed with
flat timing within 8 ps in all 52 port groups, as given under Flat timing.

The grade's worst setup path is a stream input: ``s_axis_tdata[159]`` into
``u_ingress.lane_bank[3]`` leaves +9.0 ps at SS, so a probe stream that
reaches the pins more than 9.0 ps after its 363.6 ps budget would miss.
Take the clock arrivals above into the chip's own tree, as for the strip.

The 2:1 derivative
------------------

The derivative serves the accelerator's eight-engine part, whose engine
slots are about 2:1 instead of the 4:1 strip. The slot still lies between
the partitioner (north) and the result writer (south). The derivative has
revision 4's function and cycle behaviour (``REVISION`` 4, ``CONFIG``
``0x00000402``) at 1.0 GHz, with the strip's clocks, budgets, derates and
limits. Software and the tester see revision 4, and the chip's budgets for
the block are unchanged. Its floorplan, cells, wires, clock trees and
spares are its own, and the design plan derives the floorplan. As for the
strip, the floorplan reads the die and every pin from the committed
abstract and pin list, so the abstract and the pin list in ``handoff/2to1/``
equal release 1.5's but for the run in their headers, and a slot planned
for release 1.5 takes revision 4 with no change.

Release 1.8 changes only the derivative's layout, whose placement holds
the registers behind each clock gate together. Its clock arrivals, timing
models, standalone SDCs and spare list are new, so a chip tree balanced for
release 1.7's derivative must be balanced again for the arrivals given
under Figures.

The die is 262.98 um by 132.57 um (34,863 um2), as the ``SIZE`` of the
abstract gives it, where the strip is 371.03 um by 94.50 um. The core is
260.82 um by 130.41 um and keeps the strip's margin of 1.08 um on every
side, as the rows of the routed DEF show. The abstract obstructs M1 to M9
over the whole block, as the strip's does.

Every signal pin keeps the strip's edge, layer and place in the order along
its edge, at positions of the derivative's own. The table gives the spans
in the pin list, measured as under Placement and pins.

.. list-table::
   :header-rows: 1

   * - bus
     - edge
     - layers
     - position (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - north
     - M5, M7, M5
     - 91.0 to 91.5
   * - ``s_axis_tdata``
     - north
     - M5, M7
     - 91.7 to 204.5
   * - ``s_axis_tkeep``
     - north
     - M5, M7
     - 93.8 to 204.7
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - south
     - M5, M7, M5
     - 34.2 to 35.8
   * - ``m_axis_tdata``
     - south
     - M5, M7
     - 36.6 to 260.8
   * - ``m_axis_tkeep``
     - south
     - M5, M7
     - 42.8 to 261.5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4, M6, M4
     - 2.0 to 63.3
   * - ``core_rst_n``, ``core_clk``
     - west
     - M4, M6
     - 65.3 to 67.3
   * - ``hresetn``, ``hclk``
     - west
     - M4, M6
     - 68.7 to 69.4
   * - ``hsel``, ``hwrite``, ``hready``, ``htrans``, ``hsize``, ``haddr``, ``hwdata``
     - west
     - M4, M6
     - 70.2 to 105.6
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - west
     - M4, M6
     - 106.3 to 131.1

The 435 probe stream pins stand over the middle half of the bank span, from
91.0 um to 204.7 um, at a mean pitch of 0.262 um (0.524 um on each of M5
and M7) where the strip's stand 0.386 um apart. The 291 match stream pins
spread over the whole bank span, from 34.2 um to 261.5 um, at 0.784 um
(1.155 um in the strip). The 119 west pins run from 2.0 um to 131.1 um,
nearly the whole edge, at 1.094 um on average (0.775 um in the strip).
``core_clk`` enters on M6 at 67.28 um up the west edge, close to its middle,
where the strip has it at 48.27 um. ``hclk`` is on M6 at 69.39 um.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - strip
     - 2:1 derivative
   * - die
     - 371.03 um by 94.50 um
     - 262.98 um by 132.57 um
   * - pin positions
     - ``handoff/schedar_hje_pins.tsv``
     - ``handoff/2to1/schedar_hje_pins.tsv``, spans in the table above
   * - M9 supply straps
     - 38 ``VDD`` and 39 ``VSS``, 92.4 um long
     - 27 of each net, 130.5 um long, described under Power
   * - timing models and standalone SDCs
     - ``handoff/``
     - ``handoff/2to1/``, at 1.0 GHz on the derivative's layout
   * - ``core_clk`` minimum period of the SS model
     - under Timing models
     - 952.0 ps
   * - clock gates in the routed netlist
     - 202, with 144 copies of 54 gates
     - 127, with 69 copies of 42 gates
   * - scan chains
     - under Figures
     - the strip's lengths, in an order of its own
   * - spare cells
     - ``handoff/schedar_hje_spares.tsv``: 37 groups
     - ``handoff/2to1/schedar_hje_spares.tsv``: 35 groups of the same 23
       cells (805 in all), none used, the farthest placed cell 20.9 um from
       a group

The timing models hold the same arcs as the strip's and the grade's,
because the function is revision 4's. The Liberty files of each corner
were compared with the strip's in the way described under Revision 4, with
the same result. The figures of every arc are the derivative's own.

The six standalone SDCs are written at 1.0 GHz (``core_clk`` at 1,000 ps and
``hclk`` at 2,500 ps in ``func``, both at 10 ns in ``shift``). They equal
the strip's files but for their headers and the port delays, which hold
the clock arrivals of the derivative's layout. The clock reaches the
registers about 18 ps earlier at SS than in the strip, so a chip tree
balanced for the strip must be balanced again for the derivative. The mean
arrivals and the insertion delays are given under Figures.

The project's clock report of the derivative failed on the trunk wire
below M6 alone, as for the strip, and its figures stand under Figures.
Unlike the strip's, its worst ``core_clk`` transition at SS and FF is at
the clock pin of a clock gate copy, not at the input of a clock buffer. A
flat harness of two derivative engines read the paths inside the engines as
the block alone within 0.0044 ps, and the derivative's Liberty model agreed
with flat timing within 8 ps in all 52 port groups, as given under Flat
timing.

The worst setup path of the derivative runs inside tag bank 3's sequencer,
from ``g_tag_bank[3].u_bank_sequencer.u_write_back.read_pointer[0]`` to
``g_tag_bank[3].u_bank_sequencer.stage_request[36]``, and leaves +50.3 ps
at SS. Both of its ends are inside the block, so no port budget is at
stake. Of the paths through a port, the one from ``s_axis_tkeep[39]``
leaves the least at SS (+75.5 ps), so a probe stream that reaches the pins
more than 75.5 ps after its 400 ps budget would miss.

Figures
-------

These figures are from run 034, the release run of 1.7, which built commit
``50e7025`` in a clean clone with ``make signoff SIGNOFF_ARGS=--record``.
It built the strip's layout and views from the source folders and signed
them off: **SIGNOFF PASS** with 30 checks passed, ``rebuilt`` among them,
so the rebuilt views equal those in ``handoff/``. The record check did not
compare, since ``--record`` wrote the figures into ``runs/signoff.csv``.
The project's clock report failed on the trunk wire below M6 alone, as
described under Clocks and resets, and the other own checks passed.
Release 1.8 keeps the strip's and the grade's views and figures of run
034. Its release run, run 036, rebuilt both layouts byte for byte from
commit ``80e78d9`` and signed them off again (**SIGNOFF PASS**, 30 checks
passed each).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - source
   * - block size
     - 371.03 um by 94.50 um
     -
     - the abstract
   * - ``core_clk`` mean arrival at the registers
     - 235.2 ps
     - 158.9 ps
     - sign-off
   * - ``hclk`` mean arrival at the registers
     - 63.7 ps
     - 40.4 ps
     - sign-off
   * - ``core_clk`` insertion delay, earliest to latest sink
     - 206.2 to 256.2 ps
     - 137.4 to 175.8 ps
     - the models' clock tree arcs
   * - ``hclk`` insertion delay, earliest to latest sink
     - 45.5 to 53.5 ps
     - 31.1 to 34.9 ps
     - the models' clock tree arcs
   * - ``core_clk`` at every sink, late and derated, and skew
     - 242.1 to 272.9 ps, 30.8 ps (limit 80 ps)
     -
     - the project's clock report
   * - ``core_clk`` SRAM clock pins, late and derated
     - 246.4 to 267.1 ps
     -
     - the project's clock report
   * - ``core_clk`` worst clock transition, pins over 60 ps
     - 52.1 ps, none
     - 45.9 ps, none
     - the project's clock report
   * - ``hclk`` worst clock transition, pins over 60 ps
     - 28.6 ps, none
     - 16.6 ps, none
     - the project's clock report
   * - ``core_clk`` trunk wire below M6
     - 48.4 um of 7,947 um, on 256 nets, in 3,693 pieces of at most
       0.252 um, at most 0.94 um on a net
     -
     - the project's clock report
   * - worst setup slack, ``func``
     - +40.2 ps
     - +284.7 ps
     - sign-off
   * - worst setup slack, ``func``, on the hand-off parasitics
     - +39.5 ps
     - +285.2 ps
     - ``make standalone-sdc-check``
   * - worst hold slack, ``func``, on the hand-off parasitics
     - +27.0 ps
     - +9.06 ps
     - ``make standalone-sdc-check``
   * - worst hold slack, both modes
     - +27.0 ps
     - +8.61 ps
     - sign-off
   * - pins over the 90 ps slew limit, worst slew
     - none, 73.9 ps
     - none, 64.6 ps
     - sign-off's slew reports
   * - static IR drop, block share
     - 1.05% (7.3 mV) on ``VDD``, 1.14% (8.0 mV) on ``VSS``
     -
     - sign-off
   * - power at the bench workload
     - 97.9 mW
     -
     - sign-off
   * - scan chain lengths
     - chains 0, 1, 3, 4, 6, 7, 9, 10, 12 and 13 of 750 registers, chains
       2, 5, 8, 11 and 14 of 751, chain 15 of 130
     -
     - the scan stitch report
   * - standalone SDCs against the project's, largest slack gap of 1,693
     - 0.0002 ps (``func``), 0.0005 ps (``shift``)
     - 0.0002 ps (``func``), 0.0005 ps (``shift``)
     - ``make standalone-sdc-check``

The 2:1 derivative's figures are from run 036, the release run of 1.8,
which built commit ``80e78d9`` with ``make signoff-2to1
SIGNOFF_ARGS=--record``. It built the derivative's layout and views from
the source folders and signed them off: **SIGNOFF PASS** with 29 checks
passed, ``rebuilt`` among them, so the rebuilt views equal those in
``handoff/2to1/``. Its own checks passed but the project's clock report,
which failed on the trunk wire below M6 alone.

.. list-table:: The 2:1 derivative, run 036
   :header-rows: 1

   * - figure
     - SS
     - FF
     - source
   * - block size
     - 262.98 um by 132.57 um
     -
     - the abstract
   * - ``core_clk`` mean arrival at the registers
     - 216.7 ps
     - 146.6 ps
     - sign-off
   * - ``hclk`` mean arrival at the registers
     - 60.1 ps
     - 38.6 ps
     - sign-off
   * - ``core_clk`` insertion delay, earliest to latest sink
     - 175.0 to 242.3 ps
     - 119.4 to 169.7 ps
     - the models' clock tree arcs
   * - ``hclk`` insertion delay, earliest to latest sink
     - 41.6 to 48.8 ps
     - 29.1 to 33.7 ps
     - the models' clock tree arcs
   * - ``core_clk`` at every sink, late and derated, and skew
     - 214.9 to 264.2 ps, 49.4 ps (limit 80 ps)
     -
     - the project's clock report
   * - ``core_clk`` SRAM clock pins, late and derated
     - 224.8 to 264.2 ps
     -
     - the project's clock report
   * - ``core_clk`` worst clock transition, pins over 60 ps
     - 56.5 ps, none
     - 50.3 ps, none
     - the project's clock report
   * - ``hclk`` worst clock transition, pins over 60 ps
     - 30.1 ps, none
     - 17.7 ps, none
     - the project's clock report
   * - ``core_clk`` trunk wire below M6
     - 32.9 um of 4,946 um, on 184 nets, in 2,535 pieces of at most
       0.140 um, at most 1.15 um on a net
     -
     - the project's clock report
   * - worst setup slack, ``func``
     - +50.3 ps
     - +311.2 ps
     - sign-off
   * - worst setup slack, ``func``, on the hand-off parasitics
     - +50.3 ps
     - +310.7 ps
     - ``make standalone-sdc-check``
   * - worst hold slack, ``func``, on the hand-off parasitics
     - +27.8 ps
     - +9.09 ps
     - ``make standalone-sdc-check``
   * - worst hold slack, both modes
     - +27.8 ps
     - +9.09 ps
     - sign-off
   * - pins over the 90 ps slew limit, worst slew
     - none, 72.9 ps
     - none, 52.5 ps
     - sign-off's slew reports
   * - static IR drop, block share, every M9 strap ideal
     - 0.77% (5.4 mV) on ``VDD``, 0.83% (5.8 mV) on ``VSS``
     -
     - sign-off
   * - power at the bench workload
     - 97.3 mW
     -
     - sign-off
   * - scan chain lengths
     - chains 0, 1, 3, 4, 6, 7, 9, 10, 12 and 13 of 750 registers, chains
       2, 5, 8, 11 and 14 of 751, chain 15 of 130
     -
     - the scan stitch report
   * - standalone SDCs against the project's, largest slack gap of 1,693
     - 0.0002 ps (``func``), 0.0010 ps (``shift``)
     - 0.0002 ps (``func``), 0.0010 ps (``shift``)
     - ``make standalone-sdc-check``

Not checked
-----------

* The abstract and the standalone SDCs have not been read by the chip's own
  tools. Only OpenSTA has read the SDCs.
* Whether the models' arcs include the clock uncertainty of the constraints.
* The ``shift`` mode has no Liberty model, and the models were compared
  with flat timing at SS and FF only, not at TT.
* Whether the harness drives each engine pin at a slew within the range
  of the model's tables. The model check compares slacks alone.
* Flat timing of more than two engines, of engines placed apart or on
  clock branches that differ, and of top wire at the engines' pins.
* The spread of the wires between corners. The kit has one set of
  extraction rules, so run 034's SPEF files of the three corners are the
  same but for their headers, and sign-off's corners share one set of rules
  too.
* Fixes with spare cells on revision 4's layouts. No spare of the strip,
  the grade or the derivative has been used, and the one metal fix made so
  far, revision 3's on release 1.2's layout (runs 023 and 024), wired only
  spares by the west edge on M2 to M5. A fix that needs wiring on M6 or
  above, takes spares among the banks or changes ``core_clk`` logic has not
  been tried.
* Crosstalk, electromigration, dynamic IR drop and the drop of the chip's
  grid, which includes the drop along the block's M9 straps, since sign-off
  feeds each strap as an ideal source. The derivative's straps are the
  longer, as given under Power.
* Antennas, for which the kit has no rules, and the devices of the layout,
  since the kit has no LVS deck and sign-off traced only the metal and vias
  to the cells' pins.
* Design rules outside the 76 of the die's 380 windows that sign-off's deck
  ran on (76 of 378 in the 2:1 derivative), and inside the SRAMs, which are black boxes.
* The SRAM figures at any corner but typical, for want of views.
* For the 1.1 GHz grade, the SRAMs' own timing at 909 ps beyond their
  typical view, and flat timing of a grade engine beside a strip engine.
* For the 2:1 derivative, flat timing of the eight engines that its part
  places. The harness places two engines, as for the strip, and no harness
  of eight was built.
