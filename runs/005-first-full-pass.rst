Run 005: first full pass to GDS and sign-off
============================================

Commands: ``make route``, ``make eco``, ``make final gds`` and ``make signoff``
at commit ``a00d140`` with the RTL of commit ``4fab407``, on 8 threads. The
layout reached GDS, and the full sign-off run ``signoff run
signoff/schedar_hje.toml`` ran every check in both modes on it.

.. image:: 005-layout.png
   :alt: Routed layout of run 005, with M5 to M9 drawn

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
     - +54.2
     - 0
     -
     - 44,269
   * - clock tree
     - +64.8
     - 0
     - +10.0
     - 59,548 (9,989 hold buffers)
   * - global route, repaired
     - -70.9
     - -156.0
     - -57.0
     - 1,850 more hold buffers, overflow 0
   * - detailed route
     - router violations 0
     -
     -
     - 62,133 without fill (57,791 core cells, 4,301 taps, 29 ties, 12 macros)

The slacks are the layout tool's own, from its estimates and extraction. The
ECO stage found nothing to repair on its own extraction, so the final layout
is the routed one.

Sign-off
--------

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 84 constant outputs not listed under [[allow]]
         fail unread_input: 31 unread inputs not listed under [[allow]]
   FAIL  bench        14 of 16 items passed
         fail pending/test=resets,seed=1,...: nothing fails under the pending row
   FAIL  crossings    4 of 5 items passed
         fail unlisted/func: hresetn (asynchronous) to u_regs.u_hresetn_sync.first_stage (core_clk)
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 302 pins over; worst rebuffer3287/A 0.3285 ns (at most 0.09)
         fail port_buffers: 196 ports meet logic with no buffer or pad between
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.035587 ns, s_axis_tdata[118] to u_ingress.lane_bank[2]$_DFF_P_/D; 2 endpoints
         fail hold/func/FF: -0.062844 ns, s_axis_tdata[258] to u_ingress.g_rest.rest_tuple[66]$_DFF_P_/D; 139 endpoints
   PASS  lock, coverage, placement, size, design, grid, macros, equiv, parasitics, corners, lvs, rtl,
         power, routing, gatesim, ir, drc, mutants

Diagnosis
---------

The first three failures were configuration. The 84 constant outputs are
bits 63:43 of each match word, which the interface specification fixes at 0,
and the 31 unread inputs are ``htrans[0]`` and the ``hwdata`` bits above
bit 1, which no register has. The two reset runs in the bench's pending list
pass since the hresetn fix of commit ``4fab407``. The synchronizer of
``hresetn`` into the core had no crossing entry. All three are now listed in
the sign-off configuration with their reasons.

The slew and timing failures have one cause. The bank columns stood flush
with the north edge, so the only east-west routes that did not cross a macro
ran through the 11 um south channel, and across the macros only M6 runs east
to west. The probe stream's 434 pins on the north edge then had their wires
sent on detours of up to 300 um (``net20942``, 58 um between its pins,
305 um routed), which gave slews of up to 490 ps in the layout tool and
328 ps in sign-off. The ingress's clock gate ``u_ingress.g_rest`` drives
192 registers along the north edge, and its subtree, on the same detours,
clocked them 120 ps after the mean at FF, which is the hold miss from the
``s_axis`` inputs. The two setup misses are the bank bits hashed at the
port, on the same wires.

Sign-off also wants a buffer between every port and its logic, which the
flow did not place.

Fix
---

The columns move down to leave a 5.4 um channel at both the north and the
south edge, within the same core (floorplan utilization 50.3%, against the
52% target with its 2% tolerance), and the narrow-gap blockages stop at the
columns' top. Placement buffers every port first. Run 006 is that layout.

Not checked
-----------

The ECO stage times on the layout tool's own extraction, which did not see
the slew misses that sign-off found. It should read sign-off's parasitics.
