Schedar-HJE integration notes
=============================

These notes are for the chip team that places ``schedar_hje`` sixteen
times, once for each partition stream. The ports and registers are
specified in the interface specification, and the structure and budgets in
the design plan.

Views
-----

``make handoff`` builds the views below from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``schedar_hje.gds``
     - cells and macros merged, with the kit's layer map
   * - abstract
     - ``schedar_hje.lef``
     - pins on M4 to M7, supply pins on M9
   * - timing
     - ``schedar_hje_SS.lib``, ``schedar_hje_TT.lib``, ``schedar_hje_FF.lib``
     - each written in a session with one corner, from constraints without a driving cell
   * - netlist
     - ``schedar_hje.v``
     - the routed netlist with the scan chains
   * - parasitics
     - ``schedar_hje_SS.spef``, ``schedar_hje_TT.spef``, ``schedar_hje_FF.spef``
     - extracted from the routed layout
   * - timing reports
     - ``timing/MODE/CORNER/*.rpt``
     - sign-off's setup, hold and slew reports with the grade's aging derates, copied by ``make signoff``
   * - constraints
     - ``schedar_hje_func.sdc``, ``schedar_hje_shift.sdc``
     - by mode, with the grade's derates and limits

Placement
---------

The block is a 4:1 strip. Place it with the probe stream edge (north)
facing the partitioner and the match stream edge (south) facing the result
writer. The register interface, both clocks, both resets and the scan ports
are on the west edge. Power enters on the M9 straps.

Clocks and resets
-----------------

``core_clk`` is the DDR5-8000 memory clock divided by four (1.0 GHz) and
``hclk`` is the register clock (400 MHz). The two are asynchronous, and the
block synchronizes everything that crosses between them. Drive each clock
port directly from the chip's tree and balance its latency with the
partitioner and result writer, because the stream budgets (400 ps in and
out) count from the mean clock arrival at the block's port registers.

``core_rst_n`` must also reset the partitioner and the result writer, since
a core reset may drop a beat in flight and withdraws ``m_axis_tvalid``.
Release both resets synchronously to their own clock, and hold them for at
least 4 ``core_clk`` and 8 ``hclk`` cycles with the clocks running.

Test
----

``scan_en`` selects shift. Both clock ports then carry the tester's clock
(100 MHz). The block has 16 chains: ``scan_in[i]`` to ``scan_out[i]``,
chains 0 to 14 on ``core_clk`` and chain 15 on ``hclk``. The chains run
through ASAP7's scan flip-flop, which has only an inverted output, so a
chain may invert the pattern. ``make scan-sim`` shifts a pattern through
every chain and checks it at ``scan_out``.

Power
-----

The static IR-drop limit of the requirements (3% per rail) is the
block's and the chip's grid's together, since their drops add. The block's
own share is 0.90% of 0.63 V in run 008, with the SRAMs at the power that
the requirements assume and the logic at the bench workload's activity.
