Run 002: pin access of a turned tag bank
========================================

Command: ``make pin-access`` at commit ``cecdde3``, on a stand-in netlist of the
real ports, the twelve macros and 11,689 flip-flops (43,030 cells), placed
by ``make place``. The trial keeps only the 267 nets on the pins of
``g_tag_bank[0]`` and routes them among the placed cells.

The plan turns each tag bank (R90) so that its pins face south into the band,
and each key bank (R270) so that its pins face north.

Result
------

The router left 615 violations after 8 rounds, all at obstructions, pins or
supply wires, which its later rounds could not move.

===================  =====  ======================================
violation            count  where
===================  =====  ======================================
Short                279    M4, the pin edge, against the macro
Metal Spacing        200    M4, the pin edge, against VDD and VSS
Corner Spacing       67     M4, the pin edge, against VDD and VSS
End of line spacing  67     M4, the pin edge, against VDD and VSS
===================  =====  ======================================

Every violation lies on M4 within 0.05 um of the bank's pin edge.

Diagnosis
---------

The macro's pins are 24 nm squares of M4 on one edge, and its M4
obstruction covers the whole outline. Turned, that edge runs along x, which
is M4's own direction, so a wire can only enter a pin along the edge, inside
the obstruction. The macro's own M4 supply stripes end 24 nm from the pin
edge, so even a via on the pin breaks spacing to them. No track placement
helps: the first try, with the pins off the M4 tracks, found no access point
at all on 278 pins.

Fix
---

The banks stand upright in columns, as the plan allows when this trial
fails. Each quarter of the strip is a slice as wide as a tag bank is tall
(84 um). The tag bank stands at the slice's west side with its pins facing
east (MY), its two key banks are stacked at the east side with their pins
facing west (R0), and the bank's logic fills the 50.6 um channel between
them. The slices keep the ring order 0, 1, 3, 2. The macros' M4 supply
stripes then run along x, so they are reached from the M9 straps instead of
M8.

==========================  ================  =================
trial bank                  turned (R90)      upright (MY)
==========================  ================  =================
violations after routing    615               0
wiring faults               0                 0
nets routed                 267               267
==========================  ================  =================

Not checked
-----------

The trial routes one bank's nets alone. Routing all nets together, and the
four uncounted M4 spacing marks among cells that the router listed for the
upright bank, are left to the first full route.
