Run 017: hold margin
====================

Commands: ``make gds handoff`` at ``LAYOUT_THREADS=4`` on commit ``7186cdd``
(before), ``make final`` at 4 threads on commit ``70bd9d2`` with the
floorplan, placement and clock tree of the run before, and ``make gds
handoff`` and ``make clock-report`` at ``LAYOUT_THREADS=8`` on the same
commit. Each layout was timed by ``signoff run signoff/schedar_hje.toml
--only slack,electrical`` into ``build/signoff/hold_0``, ``hold_1`` and
``hold_2``. The paths were compared in timing sessions of their own, with
``report_checks -path_delay min -to`` on the same endpoint.

Release 1.1 (run 015) signed off with hold +3.9 ps at FF, while the flow's
last ECO round read +5.5 ps and the hand-off timing +6.1 ps. A chip timed
flat has read hold 4 to 6 ps worse inside a block than the block alone, so
hold at FF must read at least 8 ps at sign-off.

Flow against sign-off
---------------------

Sign-off extracts the layout with OpenROAD, with the platform's extraction
rules and the via resistances of ``setRC.tcl``. The flow used the layout
tool's own extractor with the same rules and resistances, and on the layout
built from main it read 8% more wire capacitance over the block (85.73 pF
against 79.01 pF, and 14% more on the median net). The derates for hold
(0.95 early, 1.092 on late clock cells and wires), the 8 ps of hold
uncertainty and the reconvergence pessimism were the same in both. Sign-off
also reads the RVT libraries, which the netlist does not use, and a copy of
the sequential libraries in which the clock gates' arcs have no condition.

On that layout the flow's own session read the worst sign-off endpoint at
+5.78 ps on its own SPEF and at +3.97 ps on sign-off's, against +3.93 ps at
sign-off. On its own SPEF the data arrived 0.8 ps later and the capture
clock 1.1 ps earlier:

.. list-table::
   :header-rows: 1

   * - timing of ``s_axis_tdata[143]`` to ``u_ingress.lane_tuple[143]``
     - port delay from
     - data arrival
     - capture clock
     - slack
   * - sign-off, FF
     - 153.7 ps
     - 215.4 ps
     - 196.4 ps
     - +3.93 ps
   * - flow, own SPEF
     - 152.3 ps
     - 216.2 ps
     - 195.3 ps
     - +5.78 ps
   * - flow, sign-off's SPEF
     - 154.0 ps
     - 215.5 ps
     - 196.4 ps
     - +3.97 ps
   * - hand-off timing, hand-off SPEF
     - 153.2 ps
     - 217.3 ps
     - 195.3 ps
     - +6.86 ps
   * - hand-off timing, sign-off's SPEF
     - 153.6 ps
     - 215.3 ps
     - 196.4 ps
     - +3.79 ps

The port delay counts from the register nearest the mean clock arrival,
which each session picks for itself, so it moves by up to 0.4 ps. Over the
whole block the flow read +5.51 ps on its own SPEF and +3.97 ps on
sign-off's. The routed stages now write the layout as DEF and have OpenROAD
extract it as sign-off does, and each ECO round reads the SPEF that the
stage before wrote with its layout. The flow's SPEF then equals sign-off's
net for net, and each extraction adds about a minute.

Hand-off timing against sign-off
--------------------------------

The standalone SDC check times the hand-off netlist with the hand-off SPEF,
which the views stage then wrote with the layout tool's extractor. On the
layout built from main the check read +6.11 ps for the block on that SPEF
and +3.79 ps on sign-off's, against +3.93 ps at sign-off. The 0.15 ps left
comes from the reference register, which the check picks differently from
sign-off. The views stage has since been given the same OpenROAD
extraction, and on the layout of run 021 the check reads +9.04 ps at FF in
``func``, equal to sign-off.

Loss between global route and detailed route
--------------------------------------------

Hold repair at global route reaches +10.0 ps, and the extracted routes read
-1.6 ps. The 20 worst endpoints after detailed routing were timed again on
the global routes of the repaired layout, in a session that routed it
globally afresh. They lost 4.7 to 11.0 ps (7.9 ps on average), and on the
endpoint below nearly all of the loss lies in the clock arrivals below the
last shared buffer:

.. list-table::
   :header-rows: 1

   * - ``stage_request[15]`` to ``u_continuation.g_entry[0].data[24]/SI``
     - global route
     - extracted routes
   * - launch clock (early)
     - 151.6 ps
     - 147.4 ps
   * - data path
     - 42.5 ps
     - 41.7 ps
   * - capture clock (late)
     - 182.2 ps
     - 186.2 ps
   * - reconvergence pessimism
     - -11.0 ps
     - -11.3 ps
   * - slack
     - +8.95 ps
     - +0.28 ps

The estimate loads the upper tree with 40 to 60% more capacitance than the
routed wires (16.75 fF against 11.12 fF at ``clkbuf_0_core_clk``), which holds
the launch clock back, while the routed trunk into ``clkbuf_4_1__f_core_clk``
on the capture side is 4.3 ps slower than its estimate. The loss therefore
differs from endpoint to endpoint with their places in the tree. Repair
before routing keeps its 10 ps, and the ECO rounds carry the margin, since
they time on sign-off's parasitics and pad only the endpoints that the routed
tree leaves short. A margin at global route would be spent against an
estimate whose error ranged from 4.7 to 11.0 ps.

Results
-------

The ECO rounds now repair hold to 9 ps. The 4-thread and 8-thread layouts
came out the same.

.. list-table::
   :header-rows: 1

   * - figure
     - main (run 015)
     - before (``hold_0``)
     - after, 4 threads (``hold_1``)
     - after, 8 threads (``hold_2``)
   * - sign-off hold at FF, ``func`` and ``shift``
     - +3.93, +3.96 ps
     - +3.91, +3.91 ps
     - +9.02, +9.02 ps
     - +9.02, +9.02 ps
   * - sign-off hold at SS, both modes
     -
     - +24.3 ps
     - +27.3 ps
     - +27.3 ps
   * - sign-off setup at SS, ``func``
     - +49.4 ps
     - +32.3 ps
     - +32.3 ps
     - +32.3 ps
   * - worst data slew at SS
     - 79.4 ps
     - 79.6 ps
     - 80.4 ps
     - 80.4 ps
   * - flow hold after the last ECO round
     - +5.5 ps
     - +5.1 ps
     - +9.0 ps
     - +9.0 ps
   * - hold buffers: clock tree, global route, ECO
     - 3475, 186, 3
     - 3977, 107, 21
     - 3977, 107, 173
     - 3977, 107, 173

The main column holds run 015's sign-off figures and the flow's figures from
a build of main. Setup at SS and the hold buffers of the clock tree moved
with this branch's netlist, which holds the REVISION field, before this
change (``hold_0``).
At FF, 198 endpoints read under 9 ps in ``hold_0`` and none in ``hold_2``, and those under
10 ps went from 303 to 86.

From ``build/signoff/hold_2/report.json``, the 8-thread ECO summary and
``make clock-report`` on that layout:

.. code-block:: text

   hold/func/FF: 0.009018 ns (at least 0), g_tag_bank[3].u_bank_sequencer.stage_request[31]$_DFF_P_/QN
                 to g_tag_bank[0].u_bank_sequencer.u_continuation.g_entry[1].data[31]$_DFF_P_/D
   setup/func/SS: 0.032287 ns (at least 0)
   slew/func/SS: 0 pins over; worst u_ingress.g_rest.rest_tuple[168]$_DFF_P_/D 0.08037 ns (at most 0.09)
   before: func {setup 31.35 tns 0.0 hold -1.65} shift {setup 31.35 tns 0.0 hold -1.65}
   port buffers added: 0, hold buffers: 173, nets routed again: 387
   after: func {setup 31.34 tns 0.0 hold 9.01} shift {setup 31.34 tns 0.0 hold 9.01}
   core_clk    11263     250.8     290.3    39.5    80.0
   SS     core_clk    12858    58.6     0  clkbuf_3_2__f_core_clk/A (BUFx12f_ASAP7_75t_SL)
   FF     core_clk    12858    52.9     0  clkbuf_3_2__f_core_clk/A (BUFx12f_ASAP7_75t_SL)
   FAIL 50.1 um of trunk wire below M6

The clock report fails only on the trunk pin access, which stands on the
pending list (48.8 um in run 014).

Not checked
-----------

The flat chip gap of this block was not measured here. Only the slack and
electrical groups of sign-off ran, so the clocks, DRC, LVS, equivalence and
the testbench were left out. The hand-off views still carry the layout tool's
extraction, and their standalone check reads hold at FF at +9.05 ps for the
8-thread layout, against +9.02 ps at sign-off. Why the standalone check picks
another reference register than sign-off was not traced.
