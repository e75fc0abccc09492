Run 010: the 52% outline
========================

Commands: the stages from floorplan to global route (``make groute`` with
``LAYOUT_DIR`` set, and the same stage scripts run on copies of the flow for
the settings compared), RTL of commit ``4fab407``, flow of commits ``de9cd48``
to ``2aa442a``, on 7 or 8 threads. The figures are the layout tool's own,
from global routing.

.. image:: 010-layout.png
   :alt: Global route of trial g: the banks, the cell area, the stream pins gathered over the middle half of the north edge

The outline goal of the limits asks for the core that the frozen netlist
needs at 52% and 4:1. Run 009's core was raised to 95.3 um to give the bank
columns 5.4 um channels above and below. At 342 rows (92.34 um) the columns,
84.48 um with the stacked key banks, leave 7.86 um for both channels, and
the die is 35,058 um2.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - channels north and south (um)
     - stream pins
     - setup at global route (ps)
     - after repair (ps)
     - hold buffers
     - detoured nets
   * - run 009 (old outline)
     - 5.4 and 5.4
     - whole bank span
     - -18.0
     - -7.5
     - 1,359
     - 75 (4,879 um)
   * - a
     - 3.93 and 3.93
     - whole bank span
     - -51.7
     - -88.6
     - 2,412
     - 124 (9,472 um)
   * - e
     - 5.42 and 2.44
     - whole bank span
     - -55.7
     - -70.2
     - 2,370
     - 181 (12,677 um)
   * - g
     - 5.42 and 2.44
     - middle half
     - -50.1
     - +3.2
     - 1,766
     - 90 (4,675 um)

A detoured net is one whose global route is longer than 1.5 times its
half-perimeter plus 20 um. In trial a, every one of the worst detours
crossed the wall that the key banks of slice 1 and tag bank 3 form together
(x = 185 um to 219 um), 30 to 45 um long and sent 200 um round. Across the
wall only M6 runs east to west, and its guides there carried 71 to 158
signal wires in each 10 um band, about one a track. The probe stream's 435
pins spread over all four slices, while the ingress sits in the middle, so
the bits of the outer slices crossed two walls on their way.

Gathering the stream pins over the middle half of the bank span, above the
ingress (the setting ``north_pin_span``), took the detours back to run 009's
count and the repaired setup from -70.2 ps to +3.2 ps. The north channel
keeps most of the height (``north_channel_share`` 0.69). Trial g is the
flow of commit ``2aa442a``.

What was tried and dropped
--------------------------

Holding each bank's cells in its own slice (inclusive regions for the
registers of ``g_tag_bank[b]`` and its key banks) stopped the east-west
traffic at the source, but the key crossbar and the hash still reach every
slice, and placement's setup fell to -300.7 ps after repair, with 67,518
cells. Regions for the ingress and egress pulled them to the west end of
their strips.

M8 straps were tried at the floorplan: 0.24 um wide over rails of their own
net, at a pitch of 9.72 um. The grid builder could not join the rails
beneath them to the M9 straps (PDN-0179, channels left unrepaired), because
an M8 strap takes the place of the stacks from those rails, so M8 still
carries only the stacks.
