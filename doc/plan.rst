Schedar-HJE design plan
=======================

Schedar-HJE is the hash-join probe engine of one partition stream of the
database accelerator. It holds a 1,024-bucket hash table of up to 2,048 build
rows in twelve SRAM macros, takes four probe tuples a beat from the
partitioner, and sends the matches to the result writer. It is one flat
level, ``schedar_hje``, on ASAP7 at 1.0 GHz in the slow corner (SS, 0.63 V,
100 C), planned at about 50,000 instances. What the ports and registers do is
specified in the interface specification. This plan gives the structure,
the pipeline, the floorplan and clocking, and the budgets derived from them.

Table and memories
------------------

A bucket is a 128-bit word of four 32-bit slots. A slot holds a valid bit
(bit 31), a 20-bit tag (bits 30:11) and an 11-bit row index (bits 10:0), and
slot ``k`` sits in bits ``32k+31:32k``. The full keys are stored apart, by
row index.

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - selected by
     - address
   * - tag banks
     - ``fakeram_256x128`` (16.72 x 84 um)
     - 4
     - ``bucket[1:0]``
     - ``bucket[9:2]``
   * - key banks
     - ``fakeram_256x64`` (16.72 x 42 um)
     - 8
     - ``row index[2:0]``
     - ``row index[10:3]``

The macros are single-port and have no write mask, so an insert rewrites the
whole bucket word. A read returns its word after the clock edge that takes
the address (218 ps at SS) and only for that cycle, so every read result is
captured in its read cycle and nothing downstream may stall it. Because the
bucket after ``b`` is ``b + 1``, a continuation always moves on to the next
tag bank. The kit's simulation model ORs write data into the stored word, so
the project's simulations use models of their own (``tb/models``) that write
as the macro does.

At 50% load (2,048 entries in 4,096 slots) about 16% of buckets are full, a
probe for a stored key reads 1.5 buckets on average and a probe for an
absent key 1.23. Because at most half of the slots are ever valid, every
chain of full buckets ends.

Units
-----

A lane is one tuple position of the ingress with its own hash. Everything
after the hash belongs to a tag bank. Each tag bank has its own request
queue, arbiter, compare, continuation buffer, hit queue and key verify unit,
so the 128-bit bucket word never leaves its bank's neighbourhood.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``schedar_hje``
     - top, parameters ``LANES`` and the queue depths, the macros, the core reset register
   * - ``hje_ingress``
     - ``s_axis`` handshake, beat register, tuple format checks, row index, TLAST closing
   * - ``hje_hash``
     - one lane's hash
   * - ``hje_sequencer``
     - per tag bank: lane sub-queues, continuation buffer, arbitration, credits, insert issue, write-back buffer and scoreboard; clear, control changes and drain
   * - ``hje_tag_xbar``
     - lane requests to the tag banks' queues, write-back and clear words to the banks
   * - ``hje_tag_compare``
     - one tag bank's four-slot compare, full flag, first free slot, insert word
   * - ``hje_key_verify``
     - one tag bank's hit queue, key read selection and 64-bit compare
   * - ``hje_key_xbar``
     - key bank arbitration, read and write crossbar, return mux
   * - ``hje_egress``
     - per-unit match buffers, packing, ``m_axis`` and TLAST
   * - ``hje_regs``
     - AHB-Lite register file, the control and status crossings
   * - ``hje_tag_ram``, ``hje_key_ram``, ``hje_clock_gate``, ``hje_sync``
     - wrappers of the macros, the clock gate cell and the two-flop synchronizer

Probe pipeline
--------------

Cycle 0 is the edge at which the beat is accepted.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - beat register loaded
   * - 1
     - hash, request written into the lane's sub-queue of its tag bank
   * - 2
     - tag bank grant, tag address to the macro
   * - 3
     - tag word out, four-slot compare, hit queue and continuation written
   * - 4
     - hit queue selection, key bank grant, key address to the macro
   * - 5
     - key word out, return mux, 64-bit compare
   * - 6
     - match packed into the output register
   * - 7
     - ``m_axis_tvalid`` with the match

A probe that meets no conflict and finds its key in its home bucket leaves
its first match in cycle 7, or 8 with ``LANES`` below 4 (the beat then
enters over two cycles). The limit is 10 cycles, so one register stage may
still be added next to a port if timing needs it.

Arbitration and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each tag bank grants one read a cycle: the head of its continuation buffer
first, then the lane sub-queue heads in round robin. A read is issued only
when everything it can produce has a place, because the macro's word cannot
wait.

* A hit queue place is reserved at issue and returned at the compare when
  nothing matched, or by key verify when the entry retires.
* A place in the next bank's continuation buffer is reserved at issue and
  returned at the compare when the bucket is not full. Serving a
  continuation needs one free place there, and a new request needs two.

The second rule keeps the ring of four continuation buffers from filling.
New requests leave at least one place free in the buffer they reserve, and
continuations only move probes along the ring, so at least one bank can
always serve its continuation and every chain ends. With one free place
asked of both kinds, four banks that grant four probes with full buckets in
one cycle fill all four buffers and then wait on each other for ever (the
cycle model shows that hang).

The ingress accepts a beat only when every lane's sub-queue in every bank
has two free places, one for the beat now in the hash stage and one for the
new beat, so ``s_axis_tready`` comes straight from a register.

Key verify reads one key a cycle: the first matching slot of the oldest
entry that has not had a read yet, and otherwise the next slot of the oldest
entry with slots left, so a probe's first key read never waits behind
another probe's later ones. A key read needs a place in its unit's egress
buffer, reserved at issue. Each key bank serves one read a cycle, and a
rotating priority picks among the units that ask for it.

Build
~~~~~

All lanes hash the build tuples, and the ingress gives each present tuple
the next row index. One new insert issues a cycle, from a bank that is not
blocked, and its key is written into key bank ``index[2:0]`` at issue, so key
writes never collide. The insert reads its bucket, puts the tuple into the
first free slot and writes the word back through a four-entry write-back
buffer per bank, which writes in a cycle when that bank does not read. A full
bucket sends the insert on to the next bucket as a continuation. A scoreboard
holds each bucket from its read to its write-back, and a read of such a
bucket waits.

Timing choices in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

Three choices keep long wires out of the critical cycles.

* The grant of the one new insert a cycle is registered a cycle ahead. The
  granted bank checks itself again and issues, or the grant lapses. The
  request and grant wires span the strip, and would otherwise sit in front
  of the tag address pins. The build then stores 0.937 tuples a cycle in
  the middle of a full build against the cycle model's 0.96, and 0.923 from
  the first beat offered to the last accepted (bench build run).
* The bank bits (hash bits 1:0) of all four positions are computed from the
  port and stored with the beat. The rest of the hash runs in cycle 1, so
  the sub-queue write enables do not wait for the whole hash.
* With two lanes the second half of a beat shifts down into the lane
  registers, so no select sits in front of the hash. Each of its tuples
  waits only while its own sub-queue has no place, and build tuples keep
  their position order, because their row indices follow it.

Sizing
------

The queue depths and ``LANES`` are set by the cycle model
(``model/cycle_model.py``), which runs the throughput workload of the
interface specification through the arbitration and credit rules above,
over three seeds of 16,384 probes each. The model takes the second half of a
beat into its sub-queues only as a whole, while the ingress lets each tuple
go on its own. The table gives the smallest depths
at which every seed reaches 0.65 probes a lane and cycle (0.6 with a margin
of 0.05), or the best run where none does. Flops count the sub-queues,
continuation buffers, hit queues and egress buffers.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - depths (sub-queue, continuation, hit, egress)
     - flops
     - all-hit, mean and worst seed
     - all-miss
     - build rate
     - tag bank load
   * - 2
     - 3, 3, 4, 2
     - 7,112
     - 0.717, 0.711
     - 0.832
     - 0.96
     - 54%
   * - 3
     - 6, 4, 4, 4
     - 13,904
     - 0.655, 0.654
     - 0.664
     - 0.99
     - 74%
   * - 4
     - 16, 8, 8, 8 (best run, short of 0.65)
     - 41,696
     - 0.624, 0.616
     - 0.777
     - 0.99
     - 94%

At four lanes the tag banks must serve 0.6 x 1.5 x 4 = 3.6 reads a cycle,
94% of their capacity once continuations are counted, and the queues grow
without bound near that load. Even 41,696 flops of queues stay short of the
margin, and the mean first-match latency rises to 34 cycles. Three lanes
take a beat over two cycles, which caps them at 0.667 a lane. Only two lanes
meet the target with margin, so ``LANES`` is 2, with the depths of the first
row. The first synthesis then gives the instance count, and the planned size
is corrected to it rather than padded.

The model also checks the continuation rule. Four banks that grant probes
with full buckets in one cycle drain with two or more places a buffer under
the two-for-new, one-for-continuation rule, and hang with one place asked of
both.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - ``LANES``
     - 2
   * - ``SUBQ_DEPTH``
     - 3
   * - ``CONT_DEPTH``
     - 3
   * - ``HITQ_DEPTH``
     - 4
   * - ``EGRESS_DEPTH``
     - 2

With ``LANES = 2`` a beat enters over two cycles, so a probe free of
conflicts leaves its first match 8 cycles after its beat is accepted.

Floorplan
---------

The core is a strip between the partitioner (north) and the result writer
(south), 368.8 um by 92.3 um, in a die of 371.0 um by 94.5 um (35,058 um2).
The cells of the first synthesis with their scan flip-flops take 6,446 um2
and the macros 11,236 um2, and at the starting utilization of 52% these need
34,003 um2, which at 4:1 is 368.8 um by 92.2 um, rounded up to 342 rows. The
bank columns take 84.5 um of the height, and of the 7.9 um left 69% goes to
the channel above them (5.4 um) and the rest to the channel below (2.4 um),
because the probe stream's pins and the ingress lie along the north edge.
Flush with the north edge, the columns had left the stream's east-west wires
only M6 over the banks, and the router sent them on detours of up to 300 um
(run 005).

The banks stand upright. The strip is cut into four slices as wide as a tag
bank is tall (84 um), one for each tag bank, in the order 0, 1, 3, 2 from
west to east, so that a continuation from bank ``b`` to ``b + 1`` spans at
most two slices. In each slice the tag bank stands at the west side with its
pins facing east, two key banks are stacked at the east side with their pins
facing west, and the bank's queues, compare, hit queue and key verify fill
the 50.6 um channel between them. The register file, the reset registers
and the clock entry sit in the column west of the slices.

The plan first turned the banks into two rows, tag banks north with their
pins south and key banks south with their pins north. A turned macro has its
M4 pins on an edge that runs along M4's own direction, inside the macro's M4
obstruction and 24 nm from its M4 supply stripes, and routing the pins of
one turned bank left 615 violations. The same bank upright routed clean
(run 002), so the columns were chosen, as the plan allowed.

The probe stream's pins are on the north edge, over the middle half of the
bank span above the ingress, and the matches on the south edge over the whole
bank span, both on M5 and M7. Spread over all four slices, the stream's bits
from the outer slices crossed two bank walls on their way to the ingress,
and global route detoured 181 nets (run 010). The register interface,
clocks, resets and scan are on the west edge, on M4 and M6. Gaps between macros narrower than 14 um carry a
placement blockage, because rows there get no tap.

Every port but the two clocks and the unread inputs has a buffer of its own,
fixed before global placement in the free site nearest its pin (within
2 um of the pin's middle) and kept through every repair, so that the wire
between the pin and its first or last cell stays short. The timing model
then gives each input pin little more than the buffer's own 0.53 fF (at
most 0.92 fF on ``s_axis_tdata`` at SS in run 034).

Signals use M1 to M7. The supply has rails on M1 and M2 and straps on M9,
1.6 um wide at a 9.6 um pitch (six times the width, against a limit of
twelve), which reach the rails and the macros' M4 supply stripes through via
stacks. M8 carries only those stacks and no signal. The grid builder drops
every stack that meets a strap of either net, so an M8 strap over a rail cuts
that rail off from M9 (run 010). Between two rails 0.27 um apart there is
room for a strap of at most 0.15 um. Such straps, 0.12 um wide at a 9.72 um
pitch, left the drop unchanged and broke the deck's M8 spacing to the
stacks of the rails beside them, so they were not taken (run 016). Pieces
of M8 over every fifth rail, tied to the M9 straps and dropping stacks of
their own, kept the spacing and cut the drop of the rails they cover by
three quarters, but the deck's spacing leaves room on one rail in four at
most, and the worst points stay on the rails left bare (run 018).

The block goes into the chip's base layers with spare cells, so that a later
fix can be made in the metal layers alone. Right after global placement 37
groups of 23 spare cells are placed in a grid no more than 32 um apart over
the free spans, and one group in the channel above and one below each bank
column, so that every placed cell lies within 25 um of a group's middle
(21.5 um at most in run 020). A group holds four NAND2, four NOR2, four
inverters, two AOI21, two OAI21, an AO22 (the kit has no MUX2), two BUFx4f
and two scan flip-flops, with its own tie cells. The inputs are tied and the
outputs left open. The spares take 95.5 um2, 0.3 points of utilization. The
revision number in ``CONFIG`` comes from a pair of tie cells for each bit,
and each bit takes one cell of its pair. Both cells and their nets are kept
through every layout stage, so that a metal change can move the bit to the
other cell.

Clocking and modes
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 30 ps
     - 8 ps
   * - ``hclk``
     - 2.5 ns, asynchronous
     - 75 ps
     - 8 ps

In the ``shift`` mode ``scan_en`` is 1 and both clock ports carry the
tester's 100 MHz clock. Each domain has its own chains: 15 on ``core_clk``
and one on ``hclk``.

The ``core_clk`` trunk runs from the west pin on M6 and M7 to a spine along
the strip, and only the nets below the last buffer level use lower layers.
The limits are 80 ps of skew and 350 ps of insertion delay, since the aging
derate grows with the insertion delay.

Each clock gate of the RTL clocks one queue or FIFO entry of 124 to 198
registers, and placement spreads an entry over up to 250 um, because each of
its fields lies near the slice that reads it. The clock tree stage therefore
copies every gate once for each group of its registers within 35 um along
the strip, with the gate's clock, enable and test enable, and places the copy
at the group's median. The 58 gates of the RTL become 202 in the strip,
203 in the grade and 127 in the derivative, and the gated registers arrive
with the ungated ones (run 014). Placement can also scatter
an entry's registers across the strip in clumps of a few, and the tree then
gives each clump a leaf of its own below the gate's copy, with the trunk
pins that each leaf brings. The placement stage therefore measures the share
of gated registers that lie more than 30 um across the strip from the middle
of their group. Where that share passes 10%, it places again from the
floorplan with each gate's output net weighted 16 times, and a placement
that still passes it stops the stage. The trunk nets, from the
root to the last buffer level, have double width and spacing and are held to
M6 and M7 net by net, because the routers' clock layer range leaves out the
nets that reach a clock gate.

Control and status cross between ``hclk`` and ``core_clk`` by four-phase
request and acknowledge handshakes over two-flop synchronizers, with the
data held stable while the request is up. Both handshakes run to their end
through a core reset, so that the two sides decide the same about every
change and snapshot. Each crossing path is bounded by ``set_max_delay`` in
the constraints.

Resets
~~~~~~

Both resets are released synchronously by the chip's reset controller and
registered at their pins, and they reset their domain's flip-flops
synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset. The AHB address-phase flip-flops follow the ``hresetn`` pin itself,
so that a transfer in the first cycle after the reset is taken.

Timing budgets
--------------

The grade derates every cell 4% late for aging at SS on top of the 5% OCV,
and at FF checks hold with the clock network 4% late. Data transitions are
limited to 90 ps and clock transitions to 60 ps.

.. list-table::
   :header-rows: 1

   * - path
     - cycle
     - budget at SS
   * - tag macro out, four 20-bit compares, full and first-free, continuation write to bank ``b + 1``
     - 3
     - 218 ps macro, about 350 ps logic, up to 170 um of wire
   * - key verify selection, key bank grant, address to the key macro
     - 4
     - up to 280 um of wire before the 50 ps setup
   * - key macro out, return mux, 64-bit compare
     - 5
     - 218 ps macro, up to 280 um of wire back, about 300 ps logic
   * - AHB input to the address-phase flip-flops
     - ``hclk``
     - 1.25 ns external, 1.25 ns internal

Hold repair on the routed layout works to 9 ps at both corners, and sign-off
must read at least 6 ps of hold at FF in both modes. A chip that times its
blocks flat reads the paths inside a block with the common clock credit of
the chip's own tree, and blocks of this kit have read hold 4 to 6 ps worse
flat than alone. A harness of two routed engines under a small top read the
same hold inside the engines as the block alone, within 0.0001 ps
(run 019), so the margin is set by the 6 ps and the 1 to 2 ps by which the
flow and sign-off have differed. The repair before routing carries no such
margin, because its estimate of the clock wires reads 7 to 9 ps more hold
than the extracted routes on the same endpoints (run 017). The routed
stages extract the layout as sign-off does, so the flow's hold after the
last repair is sign-off's within 0.3 ps.

Budgets of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 GHz grade keeps the derates, limits, uncertainties and outline, and
runs ``core_clk`` at 909 ps, so every register path has 91 ps less than at
1 ns: 879 ps after the 30 ps setup uncertainty. The stream ports and
``core_rst_n`` keep 40% of the period outside the block (363.6 ps), which
leaves 545.4 ps inside, 54.6 ps less than at 1 ns. The AHB-Lite ports keep
1.25 ns of the 2.5 ns ``hclk``. The crossings between the clocks are bounded
by one ``core_clk`` period, 909 ps.

Revision 3's netlist was synthesized at 909 ps and every group of paths was
measured on its own layout before any fix (run 025). The table gives each
group's worst setup slack at SS on the grade's routed layout, extracted as
sign-off extracts it (``make grade-1g1-path-groups PATH_STAGE=final``,
run 026).

.. list-table::
   :header-rows: 1

   * - group
     - cycle
     - worst setup slack at 909 ps
   * - stream port cones, ``s_axis_*`` and ``m_axis_tready`` in, stream outputs out
     - ``core_clk``
     - +21.1 ps (``s_axis_tdata`` into the ingress)
   * - address to the tag macros
     - 2
     - +48.0 ps
   * - tag macro out to the compare and continuation
     - 3
     - +60.0 ps
   * - address to the key macros
     - 4
     - +60.0 ps
   * - key macro out to the return and compare
     - 5
     - +68.0 ps
   * - clock-gate enables
     - ``core_clk``
     - none within 100 ps
   * - 32-bit register-file counters
     - ``core_clk``
     - +74.1 ps
   * - the rest
     - ``core_clk``
     - +53.3 ps

No group needed an RTL change, a skewed SRAM clock or a placement setting of
its own: synthesis at 909 ps and the flow's repair close them all, with SLVT
at 14.8% of the instances against 5.0% at 1 ns.

The 2:1 derivative
------------------

Release 1.5 lays out revision 3's function (``REVISION`` 3) anew at 1.0 GHz
for an engine slot of 2:1 aspect ratio, still between the partitioner (north)
and the result writer (south). Its configuration is ``schedar_hje_2to1``, and
its layout settings in ``grades/2to1/settings.tcl`` are read after the flow's
defaults. Requirement 6's 4:1 strip still holds for the block that releases
1.2 to 1.4 sign off, and those releases are still built and signed off from
the same tree. The 2:1 outline is the derivative's own product requirement,
set by this section and by its locked limits
(``signoff/schedar_hje_2to1.limits.toml``), which repeat release 1.2's and
keep the die to at most 35,100 um2. You build it with ``make grade-2to1-final``
and sign it off with ``make signoff-2to1``.

The core is sized as the strip's was. The derivative's cells with their scan
flip-flops take 6,447.5 um2 and the macros 11,235.8 um2, and at 52% these
need 34,006 um2 (run 028). At 2:1 that is 260.8 um by 130.4 um, rounded up to
4,830 sites and 483 rows, in a die of 262.980 um by 132.570 um (34,863 um2)
at a floorplan utilization of 51.99%. The floorplan holds the ratio. A core
too narrow for four slices and the west column stops it with an error,
because the strip's rule of widening such a core would have made this one
about 366 um by 130 um at 37%, a die of about 48,800 um2.

.. list-table::
   :header-rows: 1

   * - part (um)
     - 4:1 strip, release 1.2
     - 2:1 derivative
   * - core
     - 368.874 by 92.340
     - 260.820 by 130.410
   * - die
     - 371.034 by 94.500
     - 262.980 by 132.570
   * - slice, each of four
     - 84.0
     - 57.024
   * - channel inside a slice
     - 50.56
     - 23.58
   * - west column
     - 32.87
     - 32.72
   * - bank band
     - 84.48
     - 84.48
   * - north channel
     - 5.4
     - 34.80
   * - south channel
     - 2.4
     - 11.13
   * - longest continuation, bank ``b`` to ``b + 1``
     - 168
     - 114.0

The banks stay upright, since a turned bank's M4 pins cannot be reached (run
002). They form eight columns of 16.72 um, four tag banks 84 um tall and four
stacks of two key banks, which with the 0.48 um gap between the two banks are
84.48 um tall. Four slices as wide as a tag bank is tall and the 30 um west
column would need 366 um, so each slice is 57.024 um (1,056 sites) wide. The
slices keep the ring order 0, 1, 3, 2 from west to east, each with its tag
bank at the west side, pins east, and its key stack at the east side, pins
west. The 23.58 um channel between them is wider than the 14 um under which a
gap is blocked, and keeps both 5.4 um bands (halo and buffer band) with about
12.8 um at full density between them.

The 45.93 um of height outside the bank band is divided by the cell area that
each channel holds, not by the strip's 69%. With the strip's share (31.69 um
north, 14.24 um south) run 028 placed 3,598 um2 of cells in the north channel
(ingress, hash, tag crossbar, register file and the bank sequencers' request
stages) and 1,149 um2 in the south (egress, key crossbar and the key verify
units' return side), 43% and 31% of their rows. The north channel is set to
34.8 um, so that the heights follow the ratio of those areas. The placer
then took more cells north as that channel grew, 44% and 30% of the rows in
run 029, and setup rose in every group of paths (run 029).

Because the slot is new, the pins are placed again along the new edges, on
release 1.2's sides and layers and in its order. The 435 probe stream pins
stand over the middle half of the bank span, from 91 um to 205 um, 0.26 um
apart, which puts them 0.52 um apart on each of M5 and M7. The 291 match pins
spread over the whole bank span on the south edge, and the register
interface, clocks, resets and scan stay on the west edge on M4 and M6. M6
runs east-west in the kit, so only M5 and M7 carry north-south wires over the
columns.

A continuation still spans at most two slices, now 114.0 um at most (run
028's floorplan check). The key return does not get shorter, because its word
still runs from a key bank down to the return mux in the south channel and
back up to its unit's compare. Only a compare next to the return mux would
shorten it. Cycle 5 kept +88.4 ps routed in run 028 and had no endpoint
within 100 ps in run 029, so the compare stays in the slice.

M9 runs north-south, so the straps span the block's height, about 130 um
against about 92 um in the strip, at the strip's width and pitch (1.6 um
wide, 9.6 um a net). The narrower block holds 27 straps of each net against
38 of ``VDD`` and 39 of ``VSS`` in the strip. Sign-off feeds every M9 strap
as an ideal source, so its drop figure does not see the longer straps, and
the drop along them is part of the chip grid's share of the 3%. Run 029's
sign-off read 0.65% on ``VDD`` and 0.92% on ``VSS``, against 1.02% and 0.87%
for release 1.2 (run 024).

The ``core_clk`` trunk still enters at the west pin on M6 and M7. Measured
along the axes, the far corner of the core lies about 328 um from that pin,
against about 417 um in the strip, and the latest sink arrives earlier, at
238.6 ps in run 029 against 270.2 ps for release 1.2 (run 024). The skew is
32.1 ps against 26.2 ps, well inside the 80 ps limit. Clock pins reached 51.5
ps at SS and 42.5 ps at FF, and every SRAM kept at least +91.0 ps on its
address side and +103.5 ps on its read side.

Run 029 routed the derivative in this floorplan with release 1.2's other
settings. On the flow's routed layout the port group is the worst at +70.0
ps, the tag and key address cycles keep +99.9 ps and +91.1 ps, the group of
other paths +90.1 ps, and neither read cycle has an endpoint within 100 ps.
Sign-off read setup +72.1 ps at SS (``s_axis_tdata[199]`` into
``u_ingress.g_rest.rest_bank[0]``) against +45.7 ps for release 1.2 (run
024), hold +9.2 ps at FF in both modes, a worst data transition of 71.3 ps
and 97.1 mW.

Known risks
-----------

* The key return crosses up to about 280 um in its read cycle.
* The macros need 50 ps of hold on every input at every corner, so each of
  the 1,144 macro inputs may take several hold buffers (2,300 to 5,700
  instances at two to five buffers an input).
* The clock insertion delay along a 380 um strip comes close to the 350 ps
  limit, unless the gated registers are clocked close to their gates.
* The aging derate, the SLVT cap (25% of instances) and the transition
  limits leave little margin.
