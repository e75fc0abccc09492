Run 019: flat harness
=====================

Commands: ``make gds handoff LAYOUT_THREADS=4 THREADS=4`` in the working
checkout of commit ``7186cdd`` (the REVISION field in CONFIG), then ``make
flat-harness``, ``make model-check``, ``make model-check-bad`` and ``make
flat-gap-trials``, with each timing session in ``sta`` on 2 threads and two
sessions at a time. The flat and alone figures at FF were also taken on the
hand-off views already built in the main checkout (at commit ``128d6e8`` when
read, without the REVISION field), with ``HANDOFF_DIR`` and ``HARNESS_DIR``
given on the command line.

Harness
-------

The accelerator carries sixteen engines and may time them flat, so the
harness places two routed engines (``u_engine0`` and ``u_engine1``, the
hand-off netlist) under a small top, ``schedar_harness``, whose only ports
are the two clock roots. ``harness/make_harness.py`` writes the top netlist,
its parasitics and a list of its registers from the engine's port list, into
``build/harness``.

Each clock port drives a BUFx12f root, one BUFx12f branch for each engine,
and from each branch a BUFx8 to the engine's clock pin. The top registers
hang on BUFx8 leaves of 24 registers, behind a chain of BUFx4f buffers that
ends in a BUFx12f (10 on ``core_clk``, 2 on ``hclk``). The chains clock the
top registers near the engines' own registers, as a chip's tree built to the
views' latencies would. At FF a top register sees ``core_clk`` at 228 ps
early and 272 ps late, about 25 ps ahead of the engine register nearest the
mean arrival (about 253 and 302 ps), and ``hclk`` within 2 ps of it.

Every port bit of each engine has a DFFHQNx1 at the top, with its own route
of HB4xp67 delay cells.

.. list-table::
   :header-rows: 1

   * - registers
     - ports
     - clock
     - route
   * - partitioner
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tkeep``, ``m_axis_tready``, ``core_rst_n``
     - ``core_clk``
     - 3 cells
   * - result writer
     - ``m_axis_*``, ``s_axis_tready``
     - ``core_clk``
     - 3 cells
   * - host
     - ``hsel``, ``hwrite``, ``hready``, ``haddr``, ``htrans``, ``hsize``, ``hwdata``, ``hresetn``; ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 14 cells
   * - scan
     - ``scan_in`` and ``scan_out`` 0 to 14; 15
     - ``core_clk``; ``hclk``
     - 3 cells; 14 cells
   * - scan enable
     - ``scan_en``
     - ``core_clk``
     - 1 cell, held by case analysis

The routes are sized so that the top uses about the budgets of the block's
constraints at SS (400 ps of ``core_clk`` for the stream ports, 1,250 ps of
``hclk`` for the host), with no ``set_max_delay`` on the top's paths. At SS in
``func`` the stream inputs keep 57 to 85 ps of setup at the engines'
registers, 16 to 25 ps more than the block alone with the whole 400 ps
budget, so the top takes about 380 ps. The stream outputs keep 68 to 75 ps
more than alone (the top takes about 330 ps).

Each top net gets a star of resistance and capacitance in
``build/harness/harness.spef``: the clock nets on M6 (11.9 ohm and 0.176 fF a
um), the rest at the platform's signal estimate (32.3 ohm and 0.173 fF a um),
over 200 um for a clock root, 60 um for a leaf trunk, 30 um for a leaf and 5
um for each hop of a route. You read each engine's SPEF with ``read_spef
-path u_engineN``, and the top's after them.

Note that the timer takes a net's parasitics from the level of its driver.
A top net that drives an engine input therefore lost the engine's own wire
behind that pin (4.3 fF on ``m_axis_tready``), and the input groups
read up to 24 ps apart from the model. ``make_harness.py`` now writes
``ports_CORNER.spef``, which gives each such top net the engine's port net
from its SPEF, coupling grounded, with the top driver in place of the port.
Nets that an engine drives keep the engine's parasitics up to its pin and
the top's pin loads. Neither kind of net gets top wire of its own.

``harness/harness.sdc`` holds the block's periods and uncertainties in each
mode, the grade's derates at the corner, its crossing bounds between the
clocks and the ``hresetn`` bound (which starts at the host register here, so
it holds the host budget as the block's does), and ``scan_en`` at 0 in
``func`` and 1 in ``shift``. Each session loads one corner.

Flat against alone
------------------

``make flat-harness`` times both modes at SS and FF, flat and alone, and
writes ``build/harness/flat_report.txt``. Alone is the project's own block
timing (the procs of ``scripts/block_timing.tcl``) with
``build/handoff/schedar_hje_MODE_CORNER.sdc``. Both compare paths with both
ends inside an engine (its registers and SRAMs).

.. list-table:: Inside the engines, this build (ps)
   :header-rows: 1

   * - mode, corner
     - setup alone
     - setup flat
     - hold alone
     - hold flat
     - hold gap
   * - ``func``, SS
     - +25.33
     - +25.33
     - +27.39
     - +27.39
     - -0.0001
   * - ``func``, FF
     - +363.49
     - +363.49
     - +5.1116
     - +5.1117
     - +0.0001
   * - ``shift``, SS
     - +750.10
     - +750.10
     - +27.39
     - +27.39
     - -0.0001
   * - ``shift``, FF
     - +855.39
     - +855.39
     - +8.2224
     - +8.2224
     - 0.0000

Both engines read the same figures. On the main checkout's views the
engines read +6.1125 ps (``func``)
and +8.9364 ps (``shift``) of hold at FF flat, against +6.1124 and +8.9364 ps
alone, so there is no gap there either. The project's own figure for that
layout in ``shift`` (+5.9 ps) is set by a path through a port, which the
standalone budget times and which has no counterpart inside the engines.

.. code-block:: text

   mode  corner check     alone   engine0   engine1     gap     block
   func  FF     hold     5.1116    5.1117    5.1117 +0.0001    5.1116
   shift FF     hold     8.2224    8.2224    8.2224 +0.0000    8.2224

The worst hold path is the same path in both views, and only its common
clock credit grows, by exactly the spread of the top's clock path:

.. code-block:: text

   alone  -11.2507  180.3827   clock reconvergence pessimism
   flat   -28.2341  281.0263   clock reconvergence pessimism

So this harness shows no gap. ``make flat-gap-trials`` times the same path
again under the changes that could make one:

.. code-block:: text

   as built                                     hold   5.1117 ps  root slew   7.60 ps
   no common path credit                        hold -37.6076 ps  root slew   7.60 ps
   BUFx2 and 40 fF at the clock pin             hold   5.1123 ps  root slew 116.30 ps
   top clock cells 1.15 late                    hold   5.1116 ps  root slew   7.36 ps

The slew at the engine's clock pin (7.6 ps flat from the BUFx8, 9.4 ps alone
from the standalone constraints' BUFx4 at FF) moves hold by under 0.001 ps,
even at 116 ps, since the root buffer is common to both ends of every path.
The top's clock derates fall on the common path, and the common path credit
takes them out. Without that credit hold falls to -37.6 ps, so a flat run
that loses the credit (or its common point) reads far more than the 4 to 6
ps that blocks of this kit have shown. The gap between the project's timing
and sign-off's (+6.1 against +3.9 ps on release 1.1) was not traced here.

Model against flat
------------------

``make model-check`` times the harness again with
``build/handoff/schedar_hje_CORNER.lib`` read as a cell in place of each
engine, in ``func`` at SS and FF (the model is written from the functional
constraints), and compares each port group's worst setup and hold slack at
the top registers with the flat run. ``harness/model_check.py`` fails on a
missing file, an unparsed line, a group without paths, a group missing from
either table, and any group whose model slack differs from the flat slack by
more than 8 ps.

The grade's derates are applied to the model as to any cell. With the
model's derates set to 1, the output groups read up to 22 ps better than
flat, and with the grade applied they agree within 6.3 ps, so the model's
clock-to-output arcs carry no derate. Setup and hold arcs take no cell
derate, and the input groups agree within 6.4 ps either way.

.. list-table:: Model less flat slack, ``func`` (ps)
   :header-rows: 1

   * - group
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``s_axis_tdata``
     - -6.40
     - -3.01
     - -0.09
     - -0.08
   * - ``s_axis_tvalid``, ``tlast``, ``tkeep``
     - +0.03
     - -0.05
     - -0.07
     - +0.04
   * - ``s_axis_tready``
     - -5.78
     - +3.39
     - +2.97
     - +2.47
   * - ``m_axis_*``
     - -4.52
     - +6.26
     - +0.61
     - +0.18
   * - ``m_axis_tready``
     - -0.64
     - -0.70
     - +1.06
     - -0.46
   * - ``core_rst_n``
     - -0.13
     - -0.09
     - -0.01
     - +0.03
   * - ``h*`` inputs
     - +0.03
     - +0.05
     - -0.42
     - -0.22
   * - ``hresetn``
     - +0.10
     - +0.10
     - -0.28
     - -0.23
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - -2.60
     - +0.18
     - +1.32
     - +0.65
   * - ``scan_in`` 0 to 14
     - -1.05
     - -0.44
     - +0.01
     - -0.07
   * - ``scan_out`` 0 to 14
     - -5.42
     - +3.92
     - +2.60
     - +2.24
   * - ``scan_in[15]``
     - +0.25
     - +0.11
     - -0.37
     - -0.24
   * - ``scan_out[15]``
     - -4.34
     - -2.20
     - +3.15
     - +2.68

The largest difference is -6.40 ps on ``s_axis_tdata`` setup at SS, where
the model is pessimistic. The largest on the optimistic side is +6.26 ps
(``m_axis_*`` setup at FF), and on hold +3.15 ps (``scan_out[15]`` at SS).
The full table is ``build/harness/model_check.txt``:

.. code-block:: text

   func_SS  s_axis_tdata                         setup     85.04     78.64      -6.40
   func_FF  m_axis_tdata/tkeep/tvalid/tlast      setup    603.71    609.97      +6.26
   func_FF  m_axis_tready                        hold     134.37    133.90      -0.46
   largest difference -6.40 ps: func_SS s_axis_tdata setup
   model-check: PASS, 52 group slacks within 8 ps

The 8 ps tolerance covers the model's table interpolation (one arc for each
port, the worst path through it, over the clock pin's slew and the port's
slew or load, at two decimals) and the derate that the top puts on a whole
clock-to-output arc, where flat timing derates the engine's clock tree (1.092
late at FF) and its data path apart. An arc error of 20 ps, such as a
driving cell counted into the model, exceeds it.

One path is left out, with its reason written in the check. ``hresetn``
reaches ``core_clk`` only at its synchronizer, under a bound that ignores
clock latency. The model folds the engine's ``core_clk`` latency into the
setup arc, which the bound cannot take out, so the model reads that path
223 ps (SS) and 152 ps (FF) better than flat timing. Both slacks stay above
737 ps, and its hold (to ``hclk``) is compared.

``make model-check-bad`` copies the FF model with ``m_axis_tready``'s hold
tables 20 ps smaller (``tests/cases/bad_model/move_arc.py``) and requires the
check to fail on that group alone:

.. code-block:: text

   move-arc: m_axis_tready hold_rising, 2 tables moved by -20 ps, written to build/harness/bad_model/handoff/schedar_hje_FF.lib
   FAIL func_FF m_axis_tready hold model 153.90 ps, flat 134.37 ps, differs by +19.54 ps (tolerance 8 ps)
   model-check-bad: the moved hold arc of m_axis_tready was caught

Running it
----------

The targets need the routed layout and the hand-off views, which CI does not
build, so they run by hand after ``make gds handoff`` and belong with ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - run time
     - writes
   * - ``make flat-harness``
     - 304 s (8 sessions)
     - ``build/harness/flat_report.txt``
   * - ``make model-check``
     - 9 s after ``make flat-harness``, whose ``func`` runs it reuses
     - ``build/harness/model_check.txt``
   * - ``make model-check-bad``
     - 6 s after the flat FF run
     - ``build/harness/bad_model/check.log``
   * - ``make flat-gap-trials``
     - 95 s
     - ``build/harness/gap_trials.txt``

``HARNESS_THREADS`` (2) sets each session's threads and ``HARNESS_JOBS`` (2)
the sessions at a time.

Not checked
-----------

- TT, and the model in ``shift`` (the model is a ``func`` view).
- Paths of the top itself, other than the port groups.
- Sixteen engines, or engines placed apart: both engines here sit on
  identical branches, so they read the same figures.
- Top wire between the last top cell and an engine pin, and any coupling
  between top and engine nets.
- The ``hresetn`` crossing into ``core_clk`` with the model, as above.
- The sign-off tool's own flat timing, and the 2.2 ps between the project's
  hand-off timing and sign-off's on release 1.1.
