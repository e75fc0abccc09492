Run 031: revision 4, working runs of the strip, the grade and the derivative
============================================================================

Commands: in the working checkout from commit ``e813dd9`` (revision 4's RTL)
to ``d1dc523``, ``make gds handoff``, ``make grade-1g1-gds
grade-1g1-handoff`` and ``make grade-2to1-gds grade-2to1-handoff`` on 8
layout threads each, two at a time; ``signoff run`` of each configuration
into its own folder (full, or ``--only slack,electrical`` after a layout
change); the own checks of each layout; ``make path-groups
PATH_STAGE=final``; ``make handoff-update`` and the grades' updates, which
wrote the views naming release run 032 (commit ``60846e4`` for the strip and
the derivative).

.. image:: 031-layout.png
   :alt: Routed layout of revision 4's strip in release 1.2's outline: four slices with the tag and key banks, the 37 spare groups, the probe stream pins at the north edge and the match pins at the south edge, and the clock trunks

Cause and change
----------------

Revision 4 changes the ingress, the sequencer and the register file, so it
was laid out anew rather than patched on spare cells. The first strip layout
sized its core from the synthesized cells, as release 1.2's had, and came
out one site wider (die 371.088 um against 371.034 um), with 1,376 lines of
the pin list moved. The strip now takes its die from its abstract and every
pin from its pin list, as the grade does, and its abstract and pin list
equal release 1.2's but for the run in their headers. The derivative showed
the same (die 263.03 um by 132.84 um against 262.98 um by 132.57 um) and
now keeps release 1.5's abstract and pin list in the same way.

On the strip in release 1.2's outline, sign-off passed every check but the
views and the record, and the clock report failed one clock pin:

.. code-block:: text

   FAIL 47.9 um of trunk wire below M6
   FAIL core_clk transition 62.2 ps over 60 ps at SS on 1 pins, worst clkbuf_macro_321844/A

The strip's first ECO round now splits a clock net whose far pins pass 58 ps,
the setting that the grade already had. It added two clock buffers, and the
worst clock pin read 53.8 ps at SS and 47.5 ps at FF. On that layout
sign-off's electrical check failed one data pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_ingress.g_rest.rest_tuple[175]$_DFF_P_/D 0.09309 ns (at most 0.09)

The flow had held every data pin 5% below the limit in each ECO round. A
margin of 15% in the third round left hold at 4.9 ps on the extracted
routes, because that round's slew repair came after its own hold repair had
been judged. With 15% in the second round and 5% in the third, the third
round repaired hold on the second's routes. The grade and the derivative keep
5% in every round, and their layouts did not change with the strip's
settings (the derivative's final DEF was the same before and after).

.. list-table::
   :header-rows: 1

   * - strip, setup / hold (ps)
     - clock split only
     - and slew margins 5, 15, 5
   * - detailed route, extracted
     - +43.2 / -3.1
     - +43.2 / -3.1
   * - after the three ECO rounds (flow)
     - +42.7 / +8.1
     - +43.2 / +9.0
   * - sign-off, SS / FF
     - +45.2 / +7.85, slew 93.1 ps
     - +46.1 / +8.77, no pin over 90 ps

Routed setup by group on the final strip (``make path-groups
PATH_STAGE=final``):

.. code-block:: text

   worst setup slack: 43.7 ps, total negative slack: 0.0 ps
   port                         0     4      43.7        0.0  s_axis_tkeep[24] -> u_ingress.beat_malformed$_DFFE_PP_/D
   counter                      0     3      49.5        0.0  u_regs.probe_registered[0]$_DFF_P_/QN -> u_regs.probe_count[31]$_DFF_P_/D
   read tag (cycle 3)           0     5      59.2        0.0  g_tag_bank[1].u_tag_ram.u_macro/rd_out[86] -> g_tag_bank[1].u_bank_sequencer.hit_credits[2]$_DFF_P_/D

The grade was laid out with its own settings, unchanged: sign-off passed 30
checks with setup +14.5 ps at 909 ps and hold +9.1 ps at FF, and failed only
the rebuilt check, which ran before its views were copied in. The derivative
in release 1.5's outline read +61.8 ps and +9.0 ps in the flow, and +63.6 ps
and +8.4 ps at sign-off (``--only slack,electrical``).

.. image:: 031-derivative.png
   :alt: Routed layout of revision 4's 2:1 derivative in release 1.5's outline: four slices of 57 um with a tag bank and a stack of two key banks each, the west column, the north and south channels, the 35 spare groups and the core_clk trunk

Own checks
----------

On the strip, the floorplan check, SLVT share, routed equivalence
(EQUIVALENT), scan shift, reset X, crossing bench (500 of 500 changes
discarded) and flat harness passed. The clock report failed on the trunk
wire alone (48.7 um below M6 on 276 nets, 3,935 pieces, the longest
0.234 um). The model check failed one group of 52:

.. code-block:: text

   FAIL func_SS s_axis_tdata setup model -12.14 ps, flat -0.26 ps, differs by -11.89 ps (tolerance 8 ps)

The path is ``s_axis_tdata[140]`` to ``u_ingress.lane_bank[2]``. The harness
drives that pin through three delay cells and a long top wire, which bring
it a 205.8 ps fall transition, while the model's setup table for the pin
stops at 66 ps of constrained-pin transition. The model's arc is therefore
extrapolated far past its table and reads pessimistic. The same top wire
leaves the flat slack near zero, where the block's own sign-off, with its
0.4 ns budget and BUFx4 driver, reads the port group at +43.7 ps. Release
1.2's harness had read 85.0 ps flat on this group, with the model 6.4 ps
below (run 019). The miss stands in ``signoff/pending``.

The clock transition tool fault was tried again on the final strip: with
``set_max_transition -clock_path 40`` added to scratch copies of the two
SDCs, sign-off's effective SDC carried 0.040 ns on both clocks, and its
electrical check passed 13 of 13 while the clock report reads clock pins of
up to 53.8 ps. The scratch copies were removed.

Not checked in this run: the grade's own checks on its final layout and the
derivative's flat harness and model check, which the release run makes.
