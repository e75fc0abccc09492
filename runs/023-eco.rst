Run 023: revision 3 as a metal-only ECO, working run
====================================================

Command: ``make signoff`` of commit ``2c3aa50`` in the working checkout,
which took 54 min 31 s. It built release 1.2's layout from the working
tree, the revision-3 copy and its synthesis, the ECO on release 1.2's routed
layout and its views, and ran sign-off on both configurations with the
project's own checks. Several short runs of the ECO's stages and of
``signoff run --only`` on a scratch configuration came before it, and their
findings are below.

.. image:: 023-eco.png
   :alt: The ECO's region at the west edge: spare groups 2 (top) and 1 (bottom) with the 18 used spares in red and the free ones in blue, the nets routed whole in yellow and the extended ones in cyan

Base
----

The ECO starts from ``build/layout/final.odb``, which make builds from the
working tree. Its ``final.def`` has SHA-256 ``8dea61e3...0a0f510ff8bcb``,
and a build of commit ``2a29ff3`` (release 1.2) in a separate clone with 4
layout threads gave the same hash.

The patch
---------

``make eco-cones`` matched the cones of ``u_regs.error_rejected`` and of
``hrdata[2]`` in the resynthesized netlist against the base netlist, with
the 16 register-file registers that the new logic reads taking all 65,536
combinations. The base computes the ``ERROR`` and ``CTRL`` word decodes and
an accepted word write (the ``ERROR`` write once it is ANDed with the
``ERROR`` decode) but no net of the refused ``CTRL`` write, whose terms come
apart in the base's complex gates. The patch therefore builds the refused
write from ten terms in eight NAND2 and NOR2 spares, the clear from the
existing decodes, and the next state with the synchronous reset from
``bus_reset`` in three more spares. ``hwdata[2]`` drives a spare ``BUFx4f``
alone, and an AO22 ahead of ``hrdata[2]``'s port buffer adds the bit to the
read data. ``REVISION`` bit 0 moves from its low tie cell to its high one.

The flop is spare ``SDFHx1`` ``spare_g02_sdfh_2``, clocked from
``clknet_leaf_3_hclk``, the nearest leaf net of ``hclk`` driven by a clock
buffer, and stitched into chain 15 between ``mirror_match_count[0]`` and
``u_control_ack_sync.first_stage``, whose link net has no wire above M5;
its scan enable comes from that flop's. Chain 15 grows from 129 to 130
stages and no longer inverts.

Routing
-------

42 nets changed. 27 were routed whole: 20 new nets, the link of chain 15,
``hrdata[2]``'s old read net, the two revision tie nets, ``hwdata[2]`` and
the tie nets of groups 1 and 2, which lost pins. 15 nets only gained pins
(register outputs, decodes, the clock leaf net and the scan enable) and kept
their wires: 531 of their 544 wiring pieces are unchanged, and the rest are
pieces that the new branches split where they join. The router worked in a
scratch session on M2 to M5 with all 51,425 other nets held as special
wiring, and ended with no violation. The splice refuses new wiring on V5 or
above (``make eco-splice-bad``).

.. code-block:: text

   layer  name  polygons  area_um2     (XOR with release 1.2's GDS)
   20/0   M2        289     0.6593
   21/0   V1         85     0.0275
   25/0   V2        124     0.0402
   30/0   M3        355     0.2753
   35/0   V3        100     0.0432
   40/0   M4        294     5.6081
   45/0   V4         82     0.0472
   50/0   M5        124     7.5506
   gds-xor: 8 of 46 layers differ; every base layer, M1, V0, V5 to V9 and M6 to M9 are equal

Findings
--------

* The first patch took every gate from the group nearest the register
  file. Sign-off's electrical check failed on 10 pins, up to 106.3 ps
  against 90 ps, all on the address and size registers' outputs, which
  drive at strength 1, and on the pins that share their nets. Each gate
  now takes the spare nearest the drivers of its inputs, the register terms
  in group 1 beside those registers, and ``error_second`` comes from its
  existing buffer. No pin is over a limit since.
* The DEF of the ECO lists the supply pins first, so the abstract listed
  them first too, and ``make eco-handoff-check`` failed it (182 lines
  differ). The ECO's load stage now creates them again last, as the base
  has them.
* The ECO's chain report followed functional buffers off six ``core_clk``
  chains, and the scan shift simulation failed on them. It now traces the
  chains with the flow's own scan stage search, and gives release 1.2's
  report with 130 stages in chain 15.
* The equivalence proof of the ECO netlist found no pair for the spare
  flop; named after its register in the proof's copy, it is proved.
* Release 1.2's sign-off in this run was killed by the out-of-memory killer
  while other sign-off runs went side by side, so this run signed off only
  revision 3. Its rebuilt check failed, since its views were not yet
  committed, and its record check, since ``runs/signoff.csv`` had no rows
  of it yet.

Revision 3's sign-off
---------------------

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  goals        6 of 6 items passed
   PASS  equiv, rtl, gatesim, bench, mutants, coverage, structure, crossings
   PASS  slack        36 of 36 items passed       setup +45.7 ps, hold +9.0 ps (FF)
   PASS  electrical   13 of 13 items passed
   PASS  drc, lvs, routing, grid, placement, ir, power, clocks, sdc
   PASS  faults       6 of 6 items passed
   ERROR rebuilt      there is no file handoff/eco/schedar_hje.lef
   ERROR record       runs/signoff.csv has no row for schedar_hje_eco
   SIGNOFF FAIL schedar_hje_eco (not signed off): 30 passed; failed: rebuilt, record

DRC windows
-----------

Sign-off's DRC draws 76 of the block's 380 windows of about 10 um, and the
windows of the default draw missed the ECO's region. Eight further draws
(``--only drc --seed 1`` to ``8`` on the same GDS) found no marker, and
between them drew 13 of the 23 windows that hold new or removed wiring;
the 10 others, along the west edge and in the channel that the revision
tie net crosses, were not drawn by any of them. The router's own check of
the changed nets against every held shape found no violation.

Not checked in this run: release 1.2's sign-off (killed), the flat harness
of revision 3 (it reads the figures that ``--record`` writes).
