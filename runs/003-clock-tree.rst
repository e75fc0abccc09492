Run 003: clock tree and the SRAM clock pins
============================================

Command: ``make cts`` on the placed full netlist (44,587 cells, 12 SRAMs), five
tries in a row, each about 30 s on 8 threads. The tree is built with the SRAMs'
clock pins taken off core_clk, as the tree builder would otherwise give the
SRAMs a macro tree of their own, clocked well ahead of the registers. The
question was how to hang them on the register tree afterwards.

core_clk has 11,246 sinks behind 58 clock gates. The tree builder made 891
buffers in 8 to 10 levels (latency 250 to 275 ps, skew 25 ps, slew at a
register under 50 ps before derates). hclk got its own tree of 7 buffers
(129 registers, latency 60 ps), so it needed no root buffer.

Tries
-----

The SRAMs' pins face the channels, where the nearest leaf buffers that are not
behind a clock gate stand 18 to 148 um away.

=================================  ===============  ==============  ============
SRAM clock taken from              SRAM latency     worst clock     hold
                                   (SS, late, ps)   slew (ps)       buffers
=================================  ===============  ==============  ============
nearest leaf net, directly         402              over 60         9,994, cap
one buffer at the pin, fed from    313              109 (shared     10,638
the leaf's feeding net                              feeding net)
one buffer beside the leaf         323              191 (pin)       12,007
long clock wires buffered at       616 (a flop)     n/a             17,667, cap
40 um (repair_clock_nets)
chain, one level up per buffer     302 (a flop)     none over 60    10,125
=================================  ===============  ==============  ============

``repair_clock_nets -max_wire_length 40`` buffered 235 nets of the tree itself
(509 buffers) and tore its balance, so it stays at its own default length.

Fix
---

Each SRAM gets a chain of BUFx12f buffers laid evenly from the nearest leaf
buffer to its pin, one for each 50 um, fed from as many levels above that leaf
as the chain has buffers. Four SRAMs (key banks 4, 5, 7 and tag bank 3, 54 to
96 um out) take two buffers, the others one. No clock pin is then over the
60 ps limit in the estimate.

Trunk nets, those that reach no register or SRAM, get the rule
``clock_trunk`` (double width and spacing on M6 and M7): 326 nets. The tree is
built with ``-apply_ndr none`` and the rule assigned afterwards.

Result
------

.. code-block:: text

   worst setup slack, func, both corners: 32.6 ps (9.1 ps before setup repair)
   worst hold slack, scan_en free, both corners: -5.2 ps (-68.7 ps before hold repair)
   clock tree cells: 915, trunk nets with clock_trunk: 326
   instances: 48802 before the tree, 49717 after it, 60097 after repair
   hold buffers: 10125

Of the hold buffers, about 6,300 chains end at scan inputs (SI): the chains
are stitched by location before the tree, so neighbours in a chain often sit
under different leaf buffers, and the shift path has no logic. About 400 end
at SRAM inputs and 260 at functional D pins. Ordering each chain by leaf buffer
after the tree would remove most of the SI buffers; it was not tried.

Not checked
-----------

Skew and slew here are estimates from placement. The routed figures are in
run 005.
