Run 011: clock skew trials at global route
==========================================

Commands: the clock tree and global route stages of the 52% outline (run
010), each trial in a folder of its own, with a timing session after global
routing that lists the late arrival of every ``core_clk`` sink at SS on the
global routes' parasitics. RTL of commit ``4fab407``, on 6 to 8 threads.
The pictures of run 010 show the same placement.

Cause
-----

The tree's own estimate put the skew at 30 to 50 ps, but the global routes
gave 94 ps, close to the 95 ps that extraction measured on the routed
layouts of runs 008 and 009. Two things make up the difference:

- The 58 clock gates each clock 124 to 198 registers, and those registers
  are placed wherever their data takes them, over 100 to 250 um and up to
  four slices. Each gate's subtree therefore starts with a trunk of 150 to
  230 um on the thin M6 and M7 (12 ohm/um), which took up to 55 ps at FF.
- The gated registers sit three buffer levels below their gate, which hangs
  at the leaf level of the main tree.

The worst gated group at global route was the write-back entry 3 of tag
bank 2, whose 136 registers lie in slice 2 except 8 (``data[135:128]``),
which lie in slice 0, 240 um away.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew at global route (ps)
     - latest sink (ps)
     - kept
   * - b
     - clock gates ICGx1 LVT to ICGx4 SLVT, clock wires estimated as M3
     - 94.1
     - 379.1
     - yes
   * - b, balanced
     - each gated group and SRAM moved up or down the tree, at global route, to the level nearest the ungated median, two passes
     - 97.3, then 98.7
     - 375.9
     - no
   * - c
     - as b, with clock wires buffered every 60 um and the groups balanced on the tree's estimate
     - 235.4
     - 551.2
     - no
   * - g
     - as b, with the stream pins of run 010
     - 85.9
     - 385.6
     - yes
   * - g, wires buffered
     - as g, with clock wires over 100 um buffered
     - 87.3, clock pins over 60 ps 79 (g: 67), worst 133 ps (g: 102 ps)
     - 379.3
     - no
   * - g, padded
     - early leaf buffers given one to four BUFx4 ahead of them, toward the median
     - 77.3 (171 buffers)
     - 385.4
     - no

Estimating the tree's wires as M3 in place of M5 changed nothing: trial g
with M5 gave the same tree, slacks and arrivals to the tenth of a
picosecond, since the layout tool prices the tree's wires by the layers that
they will be routed on.

Moving a gated group up the tree misjudged the wire from the higher net to
the gate, so the groups overshot and the ungated registers whose leaves lost
a load moved too. Buffering every clock wire over 60 um added levels to the
main tree as well and raised every arrival by 100 ps. Padding the early
leaves gained 8.6 ps for 171 buffers and moved the median 18 ps later; it was
left out because the late gated groups set the skew.

Splitting a clock gate by location (a second ICG with the same enable,
clocking half of the group) was tried on the placed netlist first, for
equivalence. The equivalence tool could not pair the second gate's latch
with the RTL and gave no proof after 13 minutes (inconclusive, exit 2), so
no gate was split.

Equal levels, as the tree builder's level balancing would give, would push
the latest sink beyond the 350 ps insertion limit, which the global routes
already put at 385 ps (extraction reads about 40 ps less).
