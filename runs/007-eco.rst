Run 007: ECO with scan_en free, port buffers kept and a hold margin
====================================================================

Command: ``make final gds`` from the routed layout of run 006, then ``make
signoff SIGNOFF_ARGS=--record``, with the first ECO round of commit ``4661f68``,
on 8 threads.

.. image:: 007-layout.png
   :alt: Layout of run 007, with M5 to M9 drawn

The ECO stage now repairs slew with ``scan_en`` free, puts a buffer back on
every input port whose only load is neither a buffer nor an inverter and
keeps that buffer from later repair, and repairs hold to 5 ps, since
sign-off read hold 4 ps below the flow at FF in run 006.

.. code-block:: text

   before: setup 34.1 ps, hold -3.3 ps
   port buffers added: 7, hold buffers: 2, nets routed again: 105
   after: setup 10.3 ps, hold 0.8 ps

A first try that buffered every port whose load was not a buffer put 51
buffers in, kept them at the smallest size, and left setup at -21.5 ps on the
port paths, so it was dropped for the rule above.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 11 pins over; worst rebuffer18427/A 0.1779 ns (at most 0.09), input26/A 0.1196 ns
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000304 ns, g_tag_bank[2].u_bank_sequencer.stage_request[99]$_DFF_P_/QN to
              g_tag_bank[2].u_bank_sequencer.u_write_back.g_entry[0].data[131]$_DFF_P_/D; 1 endpoint
   PASS  port_buffers, clocks, exceptions, drc, lvs, ir and the other checks
   SIGNOFF FAIL schedar_hje (not signed off): 26 passed; failed: slack, electrical

Setup is +24.5 ps at SS in ``func``, 14 ps above the flow's own figure. The
project's own clock report gives 95.0 ps of skew over every sink and
1,510 um of trunk wire below M6.

Diagnosis
---------

The slew and hold misses left are on nets that the ECO routed again. Their
new routes came out longer than the estimate that the repair had used.

Fix
---

The ECO runs a second round on its own result, which sees those routes.
Run 008 is that round.
