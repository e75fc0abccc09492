Run 009: the layout rebuilt from a clean checkout
=================================================

Command: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``893ef0d`` with a bare environment, on 8 threads, in 43 minutes. The flow
and RTL are those of run 008, but the route stage now repairs slew with
``scan_en`` free, as the ECO does, so the layout differs from run 008's,
which had been routed before that change. This run is what ``make`` builds,
and ``runs/signoff.csv`` holds its figures.

.. image:: 009-layout.png
   :alt: Layout of run 009, with M5 to M9 drawn

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002442 ns, s_axis_tdata[379] to u_ingress.g_rest.rest_tuple[187]$_DFF_P_/D; 1 endpoint
   FAIL  electrical   (listed as open)
         fail slew/func/SS: 10 pins over; worst load_slew31286/A 0.197 ns (at most 0.09), load_slew31288/A 0.114 ns
   PASS  clocks, exceptions, drc, lvs, ir, gatesim, mutants, coverage, bench and the other checks
   SIGNOFF FAIL schedar_hje (not signed off): 25 passed; failed: slack; open: electrical

   clock report: core_clk skew 95.5 ps (limit 80), latest sink 331.8 ps, SRAM pins 236.3 to 286.7 ps
   trunk wire below M6: 1407.0 um of 22,870 um
   SLVT 11.0%; floorplan check, routed equivalence, scan shift and reset X checks passed

Setup is +23.1 ps at SS, the drop 0.92%, and the block has 56,519
instances without fill. Seven of the ten slew pins are clock buffer inputs
behind the clock gates ``_12458_`` and ``_12459_`` (94 to 104 ps), and the
hold miss is the same ``s_axis`` path into ``u_ingress.g_rest`` as in
runs 006 and 008, whose clock subtree arrives late at FF.
