Run 006: channels on both edges, leaf-ordered chains and extraction that timing reads
=====================================================================================

Commands: ``make final gds handoff`` and ``make signoff SIGNOFF_ARGS=--record``
at commit ``71f9b32``, RTL of commit ``4fab407``, on 8 threads. Three changes
came in together since run 005: 5.4 um channels north and south of the bank
columns with every port buffered before placement, the scan chains restitched
by leaf clock net after the tree (run 004), and extraction that timing reads.

.. image:: 006-layout.png
   :alt: Routed layout of run 006, with M5 to M9 drawn

Extraction
----------

Two faults in the flow's own timing hid run 005's misses from it. The
technology LEF gives the cut layers no resistance, so extraction took every
via as a short, and the layout tool's ``extract_parasitics`` leaves timing on
its estimates until the parasitics are read back from SPEF. The flow now sets
the cut layers from the platform's RC file and reads each extraction back.
Its ECO stage then saw the routed layout as sign-off does: hold -3.3 ps where
sign-off read -2.8 ps, and setup +34.1 ps where sign-off read +45.4 ps.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - instances
   * - placement
     - +58.2
     - 0
     -
     - 44,659
   * - clock tree
     - +55.9
     - 0
     - +10.0
     - 54,778 (4,044 hold buffers)
   * - global route, repaired
     - +2.0
     - 0
     - +6.4
     - 1,359 more hold buffers, overflow 0
   * - ECO on the extraction
     - +27.5
     - 0
     - +1.4
     - 56,477 without fill (52,103 core cells, 4,333 taps, 29 ties, 12 macros)

The router left no violation. Against run 005 the chains cut the hold buffers
after the tree from 9,989 to 4,044, and the channels took the worst slew in
sign-off from 328 to 238 ps.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 116 pins over; worst rebuffer18138/A 0.2378 ns (at most 0.09)
         fail port_buffers: 7 ports meet logic with no buffer or pad between: s_axis_tdata[19], ...
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002801 ns, s_axis_tdata[355] to u_ingress.g_rest.rest_tuple[163]$_DFF_P_/D; 3 endpoints
   PASS  clocks       16 of 16 items passed
   PASS  exceptions, constrained, sdc, drc, lvs, ir, power, routing, gatesim, mutants, coverage, bench,
         structure, crossings, equiv, rtl, and the rest
   SIGNOFF FAIL schedar_hje (not signed off): 26 passed; failed: slack, electrical

Setup passes in both modes at every corner, at +45.4 ps at SS in ``func``.
The static drop is 0.90% of 0.63 V, and the power on the workload 97.5 mW, of
which the SRAMs take 79.4 mW.

The project's own checks on the same layout:

.. code-block:: text

   clock       sinks  earliest    latest    skew   limit
   core_clk    11263     235.9     332.4    96.5    80.0
   hclk          129      64.4      65.8     1.4    80.0
   SRAM clock pins: 235.9 to 286.3 ps
   trunk wire below M6: 1565.1 um on 288 nets
   PASS SLVT share 11.0% (limit 25%)
   check_floorplan: passed; routed netlist equivalent to the RTL; scan shift and reset X checks passed

Diagnosis
---------

Every slew miss is on the ``scan_en`` tree: the ``SE`` pins of key verify
and write-back registers and the buffers before them. The ECO repaired slew
with ``scan_en`` held at 0, under which the repair keeps a constant net's
loads as they are. The seven bare ports are ``s_axis_tdata`` bits whose
port buffers setup repair had taken out. The three hold misses are
``s_axis_tdata`` inputs into the ingress's second half-beat registers, 2.8 ps
short at FF, where the flow read +1.4 ps after its ECO.

Among registers alone the skew is 74.3 ps. The whole 96.5 ps comes from the
SRAM clock pins, which the buffer chains clock up to 22 ps ahead of the
earliest register. Sign-off's own clock check, which passed, gives 63.9 ps.
Every trunk net keeps some wire below M6: 129 of the 288 carry more than
1 um there and 37 more than 10 um, mostly in the subtrees behind clock
gates.

Fix
---

The ECO repairs slew with ``scan_en`` free, puts a buffer back on each bare
port and keeps it, and repairs hold to a 5 ps margin. Run 007 is that ECO on
this routed layout.
