Run 022: release 1.2
====================

Commands: ``git clone`` of commit ``2a29ff3`` into a new folder, then
``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> make signoff
SIGNOFF_ARGS=--record``, which took 23 min 20 s, and ``make
build/layout/final.png`` for the picture. The working run before it, run
021, was ``make signoff`` of commit ``128d6e8`` in the working checkout.
Its sign-off failed only the rebuilt check, since the committed views were
still those of an earlier build, and the record check, since the routed
wire had grown from 500,638 um to 512,989 um. ``make handoff-update`` then
copied run 021's views into ``handoff/``. Between ``128d6e8`` and
``2a29ff3`` only the documents, the pending list, the committed views and
the flat harness's generator changed, and runs 021 and 022 gave the same
``final.def``, ``final.v`` and ``final.gds``, byte for byte.

.. image:: 022-layout.png
   :alt: Routed layout of release 1.2 with the banks labelled, the 37 spare groups in red with their numbers, the stream nets at the north and south edges and the clock trunks

What changed since release 1.1
------------------------------

* ``CONFIG`` bits 11:8 hold ``REVISION`` (2), from pairs of tie cells kept
  through synthesis and layout.
* 37 spare groups of 23 cells, placed after global placement (run 020).
* The routed stages and the hand-off views extract the layout with
  OpenROAD as sign-off does, and hold repair on the routed layout works to
  9 ps (run 017).
* The hand-off views are committed in ``handoff/`` and compared by sign-off's
  rebuilt check.
* ``make signoff`` runs the flat harness, the model check and its bad case
  (run 019).

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed
         handoff/schedar_hje_spares.tsv equals build/handoff/schedar_hje_spares.tsv
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.045733 ns (at least 0), m_axis_tready to u_egress.count[5]$_DFF_P_/D
         hold/func/FF: 0.00904 ns (at least 0), ...u_continuation.g_entry[1].data[83]$_DFF_P_/QN to ...
         hold/shift/FF: 0.00904 ns (at least 0)
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_ingress.g_rest.rest_tuple[177]$_DFF_P_/D 0.08486 ns (at most 0.09)
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.0201 % (at most 3), 7.14 mV at clkbuf_leaf_3_core_clk
         drop/VSS: 0.86514 % (at most 3), 6.06 mV at clkbuf_macro_1423669
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 463 of 35621 compare points rest on 20000 random cycles
   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
         macros, grid, routing, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
         exceptions, goals
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS schedar_hje: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock check passed because the clone stood beside the locked limits.
``runs/signoff.csv`` holds this run's figures.

Own checks
----------

.. code-block:: text

   core_clk    11263     244.1     270.2    26.2    80.0  ...g_lane[1].u_sub_queue.g_entry[1].data[104]$_DFF_P_/CLK
   SS     core_clk    12930    54.6     0  clkbuf_3_3_0_core_clk/A (BUFx12f_ASAP7_75t_SL)
   FF     core_clk    12930    45.3     0  clkbuf_3_3_0_core_clk/A (BUFx12f_ASAP7_75t_SL)
   FAIL 53.4 um of trunk wire below M6
   PASS SLVT share 5.0% (limit 25%)
   func  FF     hold      9.0397    9.0398    9.0398 +0.0001    9.0397
   shift FF     hold      9.6136    9.6136    9.6136 +0.0000    9.0800
   model-check: PASS, 52 group slacks within 8 ps
   FAIL func_FF m_axis_tready hold model 162.49 ps, flat 142.36 ps, differs by +20.13 ps (tolerance 8 ps)
   model-check-bad: the moved hold arc of m_axis_tready was caught

The floorplan check, the routed equivalence proof with the clock gate
copies merged, the scan shift simulation of all 16 chains, the reset X
check, the spare list and the standalone SDC check passed. The clock report
failed on the trunk wire below M6 alone, as in release 1.1. Every piece is
under 1 um, the way into or out of a cell pin, on 322 trunk nets.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 022
   * - setup, ``func`` at SS
     - +49.4 ps
     - +45.7 ps
   * - hold at FF, ``func`` and ``shift``
     - +3.9 ps, +4.0 ps
     - +9.0 ps, +9.0 ps
   * - hold inside the block, flat against alone
     - not measured
     - equal within 0.0001 ps
   * - Liberty model against flat timing, worst port group
     - not compared
     - 6.0 ps (tolerance 8 ps)
   * - worst data slew
     - 79.4 ps
     - 84.9 ps
   * - skew, latest sink
     - 33.0 ps, 282.3 ps
     - 26.2 ps, 270.2 ps
   * - worst clock transition, SS and FF
     - 55.9 ps, 49.7 ps
     - 54.6 ps, 45.3 ps
   * - trunk wire below M6
     - 48.8 um
     - 53.4 um
   * - IR drop, VDD and VSS
     - 1.04%, 1.29%
     - 1.02%, 0.87%
   * - power at the workload
     - 97.9 mW
     - 98.3 mW
   * - die area
     - 35,058 um2
     - 35,063 um2
   * - instances without fill
     - 53,966
     - 54,550, 851 of them spares
   * - hold buffers: clock tree, global route, ECO
     - 3,475, 186, 3
     - 3,505, 63, 133
   * - SLVT share
     - 4.6%
     - 5.0%
   * - rtl check compare points on random cycles
     - 744
     - 463
   * - hand-off views rebuilt equal
     - not checked
     - 12 of 12

Run 015's hold buffer counts come from a rebuild of commit ``fd986f8``,
which holds release 1.1's flow, at 8 layout threads. It was not compared
with run 015's layout file by file, but its flow and hand-off slacks were
run 015's.
The die grew by 5 um2 because the synthesized cells of the new RTL size the
core a little larger. Setup moved with the new netlist and the spares'
placement, not with the hold margin, which left setup unchanged in run 017.

Not checked
-----------

The metal-only change itself, with a spare or a revision bit, was not
tried. Flat timing was run for two engines at SS and FF, not for sixteen or
at TT, and the model was compared in ``func`` only. The drop rests on the
SRAMs' budgeted power and the M9 straps as ideal sources.
