Run 020: spare cell groups
==========================

Commands: in the working checkout at commit ``155e299``, ``make gds handoff
build/layout/final.png LAYOUT_THREADS=8``, then ``signoff run
signoff/schedar_hje.toml --only
structure,equiv,rtl,gatesim,placement,constrained --out
build/signoff/spares_2``, the project's own checks on that layout, and
``signoff run signoff/schedar_hje.toml --early build/layout/2_place.def --out
build/signoff/spares_early`` as CI runs it. The same flow on 4 threads gave
the same summaries at every stage, and the final DEF and netlist were the
same at commits ``1c6f6fd`` and ``155e299``. The baseline is commit
``7186cdd`` (the revision field, no spares), built with ``make gds`` on 4
threads.

.. image:: 020-layout.png
   :alt: Routed layout with the 37 spare groups in red, each numbered in orange, in the west span, between the bank columns and in the channels above and below each column

Cause
-----

The block goes into the chip's base layers, so a later fix must be made in
the metal layers alone. That needs spare cells near every part of the logic,
and it needs the revision number's tie cells (``u_regs.u_revision``) to
reach the routed netlist as they were synthesized.

In the baseline they did not. The placement's tie repair gave the read data
gates of ``hrdata[9]`` and ``hrdata[11]`` a second tie cell each, since both
gates take the revision bit on two inputs (``A2`` and ``A3`` of an AO32).
A metal change that moves bit 11 to its high cell would then leave ``A2`` on
the repair's own low cell, and the bit would still read 0.

Fix
---

The floorplan marks the eight revision tie cells and their nets as kept
(``keep_revision_ties`` in ``flow/spares.tcl``), so that no repair,
buffer removal or scan stitching can take them. In the routed netlist each
used cell drives its read data gate alone, as synthesized, and each unused
cell keeps its open output.

Right after global placement and the scan stitching, the placement makes
37 spare groups. The logic spares, the tie cells and the tie nets are kept
from repair. The flops are left free, because the tree builder stops on a
kept flop. Every spare is fixed in place once the first legalization has
settled it. The spare flops stay out of the scan chains. Every group holds
the cells below, with each input tied to the group's own tie cell of the
given value and each output left open.

.. list-table::
   :header-rows: 1

   * - cell
     - count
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
     - low (clock, data, scan input and enable)
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -

The kit has no MUX2, so the AO22 with one of the group's inverters stands in
for it. All cells are LVT.

The groups stand in a grid over each free span of the core, no more than
32 um apart (``spare_pitch``). That gives three rows in the 31.8 um west span
and two columns of three in each 48.4 um span between the bank columns. One
group stands in the channel above and one in the channel below each bank
column, since the middle of a column's channel is out of the grid's reach.
No group lies in the hold buffer bands in front of the SRAM pins.

Results
-------

Figures are from the flow's own summaries (``build/layout/reports``) and
the global route log.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - with spares
   * - spare groups and cells
     - none
     - 37 groups, 851 cells
   * - farthest placed cell from a group's middle
     -
     - 21.5 um (limit 25 um)
   * - standard-cell area at the end, without decaps and fillers
     - 8,405 um2
     - 8,448 um2, of which 95.5 um2 spares
   * - utilization at the end, without decaps and fillers
     - 57.7%
     - 57.8%, 57.5% without the spares
   * - utilization after placement
     - 55.8%
     - 56.2%, 55.9% without the spares
   * - global route resources used
     - 16.18%
     - 16.17%
   * - die area above what detailed routing can fill
     - 1.4%, tightest 115% at (187.0, 84.4)
     - 1.2%, tightest 115% at (214.3, 88.9)
   * - setup, hold after the last ECO round
     - +20.7 ps, +5.1 ps
     - +45.7 ps, +5.3 ps
   * - hold buffers after the clock tree
     - 3,977
     - 3,505

The spares' own tie nets stay inside their groups, and global route was as
crowded as without them. The tightest spot moved into the north channel
over tag bank 3, about 14 um east of group 31. The slack differences come from the
shifted placement around the groups rather than from the spares.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off placement, structure, equiv, rtl, constrained (``build/signoff/spares_2``)
     - passed, with no new allowance
   * - sign-off gatesim (``build/signoff/spares_2``)
     - failed on every run of both netlists at the testbench's CONFIG check,
       which still expects LANES alone
   * - sign-off gatesim, in a scratch copy whose testbench expects REVISION 2
       in CONFIG bits 11:8
     - passed, 20 of 20 runs of both netlists
   * - ``make equivalence-routed``
     - proved
   * - ``make scan-sim``, ``make xcheck-routed``, ``make check-floorplan``
     - passed
   * - ``make clock-report``
     - skew 26.3 ps, latest sink 268.7 ps, worst clock transitions 53.1 ps
       at SS and 43.5 ps at FF; fails only on 53.4 um of trunk wire below
       M6 (48.8 um in run 015), the pending item, every piece under 1 um
   * - ``make spares-list`` and ``make spares-list-bad``
     - passed, and the bad case failed on exactly its four faults
   * - ``make ci-place``, the placed netlist's equivalence and the early
       sign-off (``build/signoff/spares_early``)
     - passed

The constrained check leaves out every pin held at a constant, so the spare
flops' tied clock and data pins give no unclocked register and no
unconstrained endpoint. The placement's own constraint check lists tied
clock pins as unclocked, so the flow leaves out pins held at a constant
there too. Equivalence needs no step for the spares: the proof leaves the
spare flops unpaired, since nothing reads them. The structure check accepts
the open outputs and the tie cells without an entry.

Not checked
-----------

The placement's constraint check, with the pins held at a constant left
out, was seen to fail once afterwards: ``make ci-place`` with a copy of the
functional constraints whose ``hclk`` has no source pin listed the 129
``hclk`` registers as unclocked (and ``hclk`` as an input without a delay),
left out the 74 tied spare pins, and failed.

No fix was made with a spare, so the metal-only change itself (rewiring a
spare, routing it and proving the result) is untried. The spare list fails
once a fix uses a spare, because that spare's output is then connected.
Timing, electrical, DRC, LVS and the drop were not run through sign-off on
this layout. The testbench's CONFIG check was left as it is, and its scratch change was
not kept.
