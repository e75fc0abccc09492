Run 035: registers behind clock gates held together, working runs
=================================================================

Commands: in the working checkout from commit ``331c20e`` on, the place and
clock tree stages of the 2:1 derivative, the strip and the 1.1 GHz grade on
scratch copies of the flow, each into its own folder, to find the cause;
then, with the mend, ``make final``, ``make grade-1g1-final`` and ``make
grade-2to1-final`` on 8 layout threads, two at a time; for the derivative
``make grade-2to1-gds grade-2to1-handoff grade-2to1-clock-report
grade-2to1-model-check``, ``signoff run ... --only slack,electrical`` into
its own folder and ``make grade-2to1-handoff-update``, which wrote the views
naming release run 036. The counts below were read from the databases with
short scripts that were not kept, and the scratch copies of the flow were
removed.

.. image:: 035-derivative.png
   :alt: Routed layout of the 2:1 derivative placed again with the clock gates' output nets weighted: four slices with the tag and key banks, the west column, the north and south channels, the 35 spare groups and the core_clk trunk

Cause
-----

Release 1.7's derivative (run 034) read 66.8 um of trunk wire below M6 on
366 trunk nets, against 46.2 um on 289 nets before the port buffers. The
trunk wire below M6 is pin access alone, and it follows the number of pins
on trunk nets: 0.046 to 0.047 um a pin in all three configurations of run
034. The derivative's tree had 1,431 such pins, the strip's 1,040 and the
grade's 980.

The release's flow and settings were run again with only the placement
seed changed. Every count is after the clock tree stage:

.. list-table::
   :header-rows: 1

   * - derivative
     - seed 1 (run 034)
     - seed 2
     - seed 3
     - seed 4
   * - tree buffers
     - 815
     - 485
     - 469
     - 476
   * - trunk nets, pins on trunk nets
     - 366, 1,431
     - 285, 1,020
     - 282, 1,004
     - 302, 1,037
   * - clock gates with their copies
     - 234
     - 233
     - 235
     - 242
   * - gated registers over 30 um across the strip from their group's middle
     - 17.1%
     - 2.8%
     - 2.0%
     - 2.2%

The number of gate copies is the same on every seed. What differs is where
the registers behind each gate lie. Each gate of the tag banks' sequencers
clocks one queue entry of 124 registers, and each bit's register shares
its driver with the same bit of eleven other entries. On seed 2 the placer
kept these registers in the north channel. On seed 1 it put up to a quarter
of an entry's registers down two of the slice channels, next to the logic
that reads them, so that a bit's twelve registers, one from each of twelve
gates, sat together, and each gate's registers lay in clumps of a few. The clock tree stage
groups a gate's registers along the strip only, by 35 um, so a copy of
seed 1 could serve registers 80 um apart across the strip:
``_12412__copy2`` drove 20 registers in clumps at y = 36 to 42 um, 62 to 86
um and 113 to 116 um, and the tree gave it a root buffer and four leaves of
2, 8, 4 and 6 registers. Over the whole tree, 61 of the 234 gates and
copies had more than one leaf, and 176 of the tree's nets drove fewer than
8 pins (seed 2: one).

Tried on seed 1's placement, with trunk pins after the clock tree stage
(none reached the 990 or so that 46.2 um would allow):

.. list-table::
   :header-rows: 1

   * - change
     - gates
     - tree buffers
     - trunk pins
   * - none (run 034)
     - 234
     - 815
     - 1,431
   * - gate copies also split where a group's registers leave a gap of 10 um
       across the strip
     - 312
     - 596
     - 1,278
   * - the same with a gap of 20 um
     - 298
     - 627
     - 1,291
   * - gate copies by 35 um in both directions
     - 332
     - 619
     - 1,342
   * - the same, and at most 16 registers a copy
     - 606
     - 462
     - 1,390
   * - no gate copies
     - 58
     - 952
     - 1,345
   * - the tree's sink clusters held to 40 um or 60 um
     - 234
     - 956, 844
     - 1,592, 1,469
   * - placement without timing weights
     - 192
     - 759
     - 1,297
   * - the clock gates' output nets weighted 16 times, placement going on
       from seed 1's (incremental)
     - 206
     - 557
     - 1,058
   * - the clock gates' output nets weighted 4, 8, 12 and 16 times, placed
       anew
     - 194, 170, 137, 127
     - 778, 637, 567, 388
     - 1,333, 1,100, 975, 715

Every gate copy brings a clock pin on a trunk net and, with its root
buffer, two more, so more copies do not help. The registers themselves have
to stay together. With the gates' nets weighted 8 and 12 times, 11.6% and
13.7% of the gated registers still lay over 30 um from their group's
middle; with 16, none did. On the strip and the grade, though, weighting the
nets 16 times on their own placements overflowed global routing (17 and 221
gcell edges, near x = 206 to 210 um over and below a key bank macro), and
with 12 the strip read -43.0 ps of setup at global route before repair. Their placements leave
2.7% and 3.6% of the gated registers astray, and their trees are of the
usual size.

Change
------

The placement stage measures, after global placement, the share of the
registers behind clock gates that lie more than 30 um across the strip from
the middle of their group, grouped as the clock tree stage groups them.
Where the share passes 10%, the placement is dropped, and the stage places
again from the floorplan with every gate's output net weighted 16 times
(``flow/layout.mk`` runs ``flow/place.tcl`` a second time). A second
placement that still passes 10% stops the stage. The placement summary
gives the share, the limit and whether the nets were weighted.

The derivative's first placement read 17.1% and its second 0.0%:

.. code-block:: text

   registers behind clock gates over 30 um across the strip from their group's middle: 17.1% (limit 10%), no net weighted
   Placement dropped: placing again with the clock gates' output nets weighted
   registers behind clock gates over 30 um across the strip from their group's middle: 0.0% (limit 10%), the gates' output nets weighted 16 times

The strip read 2.7% and the grade 3.6%, so each placed once, as before, and
their final DEFs equal run 034's byte for byte (MD5 ``f3452b8f...`` and
``cbd4aa85...``).

The stop was seen once: with the weight set to 1 in a scratch settings file,
the derivative's second placement read 17.1% again and the stage failed:

.. code-block:: text

   Error: place.tcl, 243 the registers behind the clock gates still scatter with the gates' nets weighted: registers behind clock gates over 30 um across the strip from their group's middle: 17.1% (limit 10%), the gates' output nets weighted 1 times

Before and after, derivative
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 034
     - run 035
   * - tree buffers, gate copies, tree nets below 8 pins
     - 815, 176, 176
     - 388, 69, 1
   * - clock tree cells (summary of the clock tree stage), trunk nets
     - 833, 366
     - 407, 183
   * - tree wire after the tree builder
     - 36,959 um
     - 16,718 um
   * - trunk wire below M6 (clock report)
     - 66.8 um on 366 nets, 5,032 pieces
     - 32.9 um on 184 nets, 2,535 pieces
   * - trunk wire on M6 and M7
     - 13,568 um
     - 4,913 um
   * - leaf clock nets
     - 703
     - 353
   * - skew across every sink, latest sink (clock report)
     - 33.8 ps, 241.3 ps
     - 49.4 ps, 264.2 ps
   * - worst clock pin, SS / FF
     - 54.3 / 44.6 ps
     - 56.5 / 50.3 ps
   * - setup, SS; hold, FF (sign-off, slack and electrical)
     - +96.5 ps; +8.6 ps
     - +50.3 ps; +9.1 ps
   * - model check
     - 52 of 52, largest +5.17 ps
     - 52 of 52, largest -5.73 ps

Setup fell by 46 ps: the worst path now runs inside tag bank 3's sequencer,
from a write-back read pointer through logic and a tree of seven buffers
to ``stage_request[36]``, with the queue registers held in the north channel.
The skew and the latest sink rose with the SRAMs' clocks, which the clock
tree stage hangs on the tree after it is built: key bank 5's reads 264.2 ps,
27.4 ps after the mean register, and key bank 2's 224.8 ps, 12.0 ps before
it. Both stay within the 80 ps and 350 ps limits, and every clock pin within
60 ps.

The model check of the derivative:

.. code-block:: text

   largest difference -5.73 ps: func_SS s_axis_tvalid/tlast/tkeep hold
   model-check: PASS, 52 group slacks within 8 ps

Not checked in this run: the derivative's full sign-off and its other own
checks, which the release run makes, and the routed layouts of seeds 2 to 4
beyond the figures that the clock tree stage gives.
