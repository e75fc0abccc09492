Run 016: M8 straps
==================

Commands: in a clone of commit ``237868a`` (the flow of run 013), ``make
floorplan`` and ``make ir-estimate`` with and without M8 straps, ``make
final gds`` on 4 threads, and ``signoff run signoff/schedar_hje.toml --only
grid,ir,routing,drc,lvs`` on the layout with the straps.

.. image:: 016-layout.png
   :alt: Routed layout of the M8 strap trial, with the banks labelled, the stream nets and the clock trunks drawn

Cause of the failure in run 010
-------------------------------

The grid builder drops every via stack that meets a strap on a layer
between its two ends, whichever net the strap belongs to. The 0.24 um M8
straps of run 010 lay over rails of their own net, so those rails lost their
stacks and the builder stopped with PDN-0179 (92 areas not repaired). Adding
M2 to M8 and M8 to M9 connections left the same 92 areas, and a strap
0.075 um above a row edge still cut off the VSS rails (87 areas).

Trial
-----

Straps 0.12 um wide at a 9.72 um pitch (18 row pairs), each exactly midway
between two rails, with M8 to M9 vias at a cut pitch of 0.114 um, built
without any PDN error. Every stack stayed (8,246 in the core), and the
straps added 453 vias to M9.

.. list-table::
   :header-rows: 1

   * - figure
     - M9 straps alone
     - with M8 straps
   * - drop estimate at placement, VDD and VSS
     - 1.46%, 1.49%
     - 1.46%, 1.49%
   * - sign-off drop, VDD and VSS
     - 0.829%, 0.978%
     - 0.829%, 0.978%
   * - flow setup and hold after the last ECO round
     - +34.3 ps, +4.9 ps
     - +33.7 ps, +5.1 ps
   * - deck markers of M8.S.6 and M8.S.8 (76 sampled windows)
     - 0
     - 226 and 444

Grid, ir, routing, DRC and LVS passed, since sign-off does not judge the two
M8 spacing rules, which stock blocks break as well. Every marker lies at the
0.055 um gap between a strap and the stacks of the rails beside it. The
rails are 0.27 um apart and carry a stack under every M9 strap of their net,
so no M8 strap can run between them with the spacing that these rules ask
for, and a strap over a rail removes that rail's stacks.

Decision
--------

The straps were not taken. They leave the drop unchanged to the microvolt,
because both the estimate and sign-off feed every M9 strap as a supply and
the worst points lie between a rail and its stack, and they add deck
markers. The item stays in the pending list with these figures.
