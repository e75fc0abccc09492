Run 033: port buffers beside their pins, working runs of the three configurations
=================================================================================

Commands: in the working checkout from commit ``d4ea336`` to ``807f873``,
``make final``, ``make grade-1g1-final`` and ``make grade-2to1-final`` on 8
layout threads each, two at a time; ``make gds handoff`` and ``make
model-check`` for each configuration; ``make clock-report`` for each;
``signoff run ... --only slack,electrical`` of each configuration into its
own folder; ``make handoff-update`` and the grades' updates, which wrote the
views naming release run 034 (commit ``807f873``). The distances below were
read from the layouts with short database scripts that were not kept.

.. image:: 033-layout.png
   :alt: Routed layout of the strip with every port's buffer beside its pin: four slices with the tag and key banks, the 37 spare groups, the probe stream pins at the north edge and the match pins at the south edge, and the clock trunks

Cause
-----

The strip's timing model of run 032 failed one group of the model check:

.. code-block:: text

   FAIL func_SS s_axis_tdata setup model -12.14 ps, flat -0.26 ps, differs by -11.89 ps (tolerance 8 ps)

The harness and its top wire were release 1.2's. What had changed was the
capacitance behind the probe stream's pins. In run 032's strip the first
cell behind 130 of the 384 ``s_axis_tdata`` pins stood more than 10 um from
its pin, 54 of them more than 20 um, the farthest 48.8 um. The pin of the
failing path, ``s_axis_tdata[140]``, led straight to ``rebuffer11986``
(INVx2) 37.9 um away. Already before setup repair, 94 of those cells were
more than 10 um from their pins and 62 of the pins led to a rebuffer
instead of their input buffer. The placer had pulled each input buffer
towards its loads in the ingress, about 40 um south of the pins, and repair had
put buffers ahead of some. The model then gave ``s_axis_tdata[140]``
14.43 fF, the harness's top wire drove it at 205.8 ps, and the model's
setup arc was read three times past the end of its table. The cells that
drove output pins lay up to 41 um from them as well, and the scan ports had
no buffers at all.

Change
------

Placement now puts a BUFx4 on every port that switches (``buffer_ports``
with one cell), gives each scan input and output its own buffer before the
chains are stitched, and fixes every port's buffer in the free site nearest
its pin before global placement. The buffer and its wire to the pin are
kept through every repair. The placement summary reads:

.. code-block:: text

   port buffers: 472 inputs and 341 outputs fixed beside their pins, the farthest 1.77 um from its pin (reach 5 um)

The grade's reads the same, and the derivative's farthest buffer stands
1.97 um from its pin.

The 84 outputs that synthesis already drives through a BUFx2 alone keep
that buffer, fixed in the same way.

The first layouts, with the input buffers alone beside their pins, showed
two more things. The strip's detailed route left three shorts in the
ingress under the north pins after its first call, so the route stage now
calls the router again on its own wires while violations remain (up to
three calls). The derivative's model read ``hrdata/hreadyout/hresp``
setup 7.67 ps below flat timing, where the cells that drove ``hrdata`` stood
23 um from their pins, so the output and scan buffers were fixed beside
their pins too.

With every port buffered beside its pin, the grade's first ECO round split
its trunk net ``clknet_2_0_0_core_clk`` for one pin 100 um from the driver
and put the new buffer at that pin, so the whole wire stayed ahead of the
buffer:

.. code-block:: text

   FAIL core_clk transition 67.6 ps over 60 ps at SS on 1 pins, worst clock_slew_buffer34420/A

The split buffer now goes midway between the net's driver and the middle of
the far pins. The strip and the derivative split no clock net, and their
final DEFs were the same before and after (MD5 ``f3452b8f...`` and
``9166cb87...``).

.. list-table::
   :header-rows: 1

   * - layouts
     - strip
     - 1.1 GHz grade
     - 2:1 derivative
   * - input buffers beside their pins
     - three router shorts left, run stopped
     - model largest -5.87 ps (``s_axis_tready`` setup)
     - model largest -7.67 ps (``hrdata`` setup)
   * - every port buffered beside its pin
     - model largest +6.19 ps
     - clock pin 67.6 ps at SS, model largest +6.07 ps
     - model largest +5.17 ps
   * - and the clock split midway
     - the same layout
     - clock pins 55.4 / 47.8 ps, model largest +6.04 ps
     - the same layout

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 032
     - run 033
   * - strip, ``s_axis_tdata`` pins over 3 fF in the SS model
     - 112 of 384 (median 1.67 fF, largest 14.43 fF)
     - none (median 0.73 fF, largest 0.92 fF)
   * - grade / derivative, the same
     - 187 / 35
     - none / none (largest 0.90 / 0.87 fF)
   * - lowest ``max_transition`` of an ``s_axis_tdata`` pin, strip
     - 63.6 ps
     - 89.8 ps
   * - model check, strip
     - 51 of 52, ``s_axis_tdata`` setup -11.89 ps
     - 52 of 52, ``s_axis_tdata`` setup -0.11 ps, largest +6.19 ps
   * - model check, grade / derivative
     - largest -7.17 / -6.40 ps
     - largest +6.04 / +5.17 ps
   * - setup at sign-off, strip / grade / derivative
     - +46.1 / +14.5 / +63.6 ps
     - +40.2 / +9.0 / +96.5 ps
   * - hold at FF at sign-off
     - +8.8 / +9.1 / +8.4 ps
     - +8.6 / +9.1 / +8.6 ps
   * - worst clock pin at SS / FF (clock report)
     - 53.8 / 47.5, 59.1 / 51.2, 52.7 / 44.5 ps
     - 52.1 / 45.9, 55.4 / 47.8, 54.3 / 44.6 ps

The model check of the strip:

.. code-block:: text

   func_SS  s_axis_tdata                         setup     73.43     73.32      -0.11
   func_FF  scan_out core_clk                    setup    690.26    696.44      +6.19
   largest difference +6.19 ps: func_FF scan_out core_clk setup
   model-check: PASS, 52 group slacks within 8 ps

The largest differences now lie in the output groups' setup at FF, where
the model reads 5 to 6 ps optimistic in all three configurations, as run
032's strip did (+4.5 to +5.4 ps). Their cause was not traced further.

The clock transition tool fault was tried again on the strip's final
layout: with ``set_max_transition -clock_path 40`` added to scratch copies
of the two SDCs, the effective SDC carried 0.040 ns on both clocks at every
corner, and the electrical check passed 13 of 13 while the clock report
reads clock pins of up to 52.1 ps. The scratch copies were removed.

Not checked in this run: the full sign-off, the flat harness and the other
own checks of each configuration, which the release run makes.
