Run 014: clock gate copies and trunk layers
===========================================

Commands: the clock tree stage and a global route of each trial on the
placement of run 013, with a timing session that lists every ``core_clk``
sink's late arrival and every clock pin's transition at SS on the global
routes' parasitics; then ``make signoff`` in the working checkout of commit
``1f006c6``, on 8 threads, in 34 minutes 40 seconds. The RTL is that of
commit ``4fab407``.

.. image:: 014-layout.png
   :alt: Routed layout of run 014, with the twelve banks labelled, the stream nets at the north and south edges and the clock trunks drawn

Cause
-----

The tree builder had already moved each clock gate from its enable logic to
the median of its registers, but the registers of one gate lie over up to
250 um. The first gate of ``g_tag_bank[0].u_bank_sequencer.g_lane[0]``
clocks 124 registers between x = 68 um and x = 312 um, because each field
of the queue entry is placed near the slice that reads it. Each gated
subtree therefore began with a trunk of 150 to 230 um, which set the skew,
the latest sink and the worst clock transitions, and its trunks took 13,080
um of M6 across the bank walls. Splitting a gate had been left out in run
011 because the equivalence tool could not pair a second gate's latch with
the RTL.

Fix
---

The clock tree stage now copies every gate once for each group of its
registers within 35 um along the strip, with the gate's clock, enable and
test enable, and places the copy at the group's median. The 58 gates became
215. The tree is built of BUFx8 and BUFx12f and aims at 40 ps on register
clock pins (``-max_sink_slew 50``).

For the routed equivalence proof, each copy is checked to take its gate's
clock, enable and test enable through buffers and inverters alone, and is
then merged into its gate. The merged netlist was proved equal to the RTL
in 39 s. Sign-off's own equiv and rtl checks passed on the netlist with the
copies.

With the copies, 790 um of trunk wire remained below M6. Of it, 496 um lay
on the 39 nets into the copies, which the routers' clock layer range leaves
out because they reach a clock pin. The rest lay on short trunk nets whose
global routes were on M6 and M7 but which detailed routing took to M4 and
M5. The clock tree stage now holds every trunk net to M6 and M7 by name.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - skew (ps)
     - latest sink (ps)
     - clock pins over 60 ps, worst (ps)
     - kept
   * - run 013's tree, no copies
     - 85.9
     - 385.6
     - 67, 102.5
     - no
   * - copies by 50 um
     - 44.3
     - 279.5
     - 12, 62.3
     - no
   * - copies by 50 um, tree aiming at 40 ps
     - 47.2
     - 302.3
     - 13, 68.2
     - no
   * - copies by 70 um
     - 47.4
     - 282.7
     - 22, 76.1
     - no
   * - copies by 35 um
     - 47.2
     - 292.6
     - 2, 64.1
     - no
   * - 35 um, tree aiming at 45 ps
     - 60.3
     - 306.6
     - 12, 75.9
     - no
   * - 35 um, leaves of at most 32 sinks
     - 35.1
     - 298.9
     - 7, 72.8
     - no
   * - 35 um, leaf clusters of at most 30 um
     - 74.0
     - 311.7
     - 26, 83.5
     - no
   * - 35 um, register pins held to 50 ps
     - 44.3
     - 285.7
     - 1, 60.1
     - no
   * - as above, and no BUFx4 in the tree
     - 41.1
     - 292.3
     - 0, 55.2
     - yes

A cap derate of 0.5 on the tree's cells gave the same tree as the 35 um
trial. Setup after repair at global route was +22 to +29 ps in every trial
with copies, against +3.2 ps in run 013.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row schedar_hje:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed
   PASS  clocks, drc, lvs, ir, equiv, rtl, gatesim, goals and the rest
   FAIL  record       20 of 22 items passed
         fail cell_area_um2: 8209.4, recorded as 8411.9 (within 168)
         fail wire_length_um: 5.0064e+05, recorded as 5.1613e+05 (within 1.03e+04)
   SIGNOFF FAIL schedar_hje (not signed off): 27 passed; failed: electrical, record

No pin is over the slew limit at any corner, so the slew row came off the
pending list. The record fails because cell area and wire length fell with
the shorter clock trunks. Run 015 renews it from a clean checkout.

Own checks
----------

.. code-block:: text

   core_clk    11263     249.2     282.3    33.0    80.0  u_ingress.g_rest.rest_tuple[60]$_DFF_P_/CLK
   SS     core_clk    12814    55.9     0  clkbuf_3_0_0_core_clk/A (BUFx12f_ASAP7_75t_SL)
   FF     core_clk    12814    49.7     0  clkbuf_3_0_0_core_clk/A (BUFx12f_ASAP7_75t_SL)
   FAIL 48.8 um of trunk wire below M6
   PASS SLVT share 4.6% (limit 25%)
   merge_gate_copies: 157 copies of 54 gates checked and merged, 215 clock gates in all
   Verdict: EQUIVALENT (exit 0)
   XCHECK PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - setup, ``func``, SS (sign-off)
     - +46.9 ps
     - +49.4 ps
   * - hold, worst (sign-off)
     - +2.2 ps
     - +3.9 ps
   * - slew pins over 90 ps, SS and FF
     - 7 and 1
     - 0 and 0
   * - clock skew, latest sink (clock report)
     - 90.7 ps, 369.8 ps
     - 33.0 ps, 282.3 ps
   * - worst clock transition, SS and FF
     - 97.4 ps, 89.9 ps
     - 55.9 ps, 49.7 ps
   * - trunk wire below M6, all trunk wire
     - 2,622 um, 24,385 um
     - 48.8 um, 8,100 um
   * - clock gates
     - 58
     - 215
   * - cell area (sign-off)
     - 8,411.9 um2
     - 8,209.4 um2
   * - power on the workload
     - 97.5 mW
     - 97.9 mW

The 48.8 um left below M6 is the way into or out of a cell pin, under 1 um
on each of the 287 trunk nets. It stays in the pending list.
