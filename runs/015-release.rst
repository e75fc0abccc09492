Run 015: release 1.1
====================

Command: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``1f006c6`` with a bare environment (``env -i`` with ``PATH`` and an empty
``HOME``), with ``THREADS=8`` and the layout on 8 threads, in 42 minutes 21
seconds from synthesis to the last own check. The RTL is that of commit
``4fab407``. ``runs/signoff.csv`` holds this run's figures.

.. image:: 014-layout.png
   :alt: Routed layout of runs 014 and 015, with the twelve banks labelled, the stream nets at the north and south edges and the clock trunks drawn

The routed DEF is byte for byte that of run 014, whose picture is shown, so
the flow repeats from a clean checkout and an empty environment.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst rebuffer19313/A 0.0794 ns (at most 0.09)
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.049424 ns (at least 0), u_regs.probe_count[0]$_DFF_P_/QN to u_regs.probe_count[31]$_DFF_P_/D
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.04 % (at most 3); drop/VSS: 1.2871 % (at most 3), 9.01 mV at clkbuf_5_6_0_core_clk
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 744 of 35621 compare points rest on 20000 random cycles
   PASS  clocks, drc, lvs, equiv, gatesim, bench, coverage, mutants, power, goals and the rest
   SIGNOFF PASS schedar_hje: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check does not apply in a clone without the locked limits beside
it, and the record check does not apply to a run that renews the record.
The rtl check rests 744 compare points on random cycles, against 462 in
run 013. They are data bits of the queue entries behind the copied gates.
Sign-off's equiv check proved the same netlist equal to the synthesized one.

Own checks
----------

.. code-block:: text

   core_clk    11263     249.2     282.3    33.0    80.0  u_ingress.g_rest.rest_tuple[60]$_DFF_P_/CLK
   SS     core_clk    12814    55.9     0  clkbuf_3_0_0_core_clk/A (BUFx12f_ASAP7_75t_SL)
   FF     core_clk    12814    49.7     0  clkbuf_3_0_0_core_clk/A (BUFx12f_ASAP7_75t_SL)
   FAIL 48.8 um of trunk wire below M6
   PASS floorplan utilization: 51.92%, target 52% within 0.25 points
   PASS SLVT share 4.6% (limit 25%)
   merge_gate_copies: 157 copies of 54 gates checked and merged, 215 clock gates in all
   Verdict: EQUIVALENT (exit 0)
   SCAN PASS
   XCHECK PASS

``make signoff`` fails on the clock report alone, whose trunk wire below M6
(pin access under 1 um a net) stays in the pending list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (release 1.0)
     - run 015
   * - sign-off verdict
     - SIGNOFF OPEN, slew open
     - SIGNOFF PASS
   * - setup, ``func``, SS
     - +46.9 ps
     - +49.4 ps
   * - hold, worst (FF)
     - +2.2 ps
     - +3.9 ps
   * - worst data slew, SS
     - 111.8 ps (7 pins over)
     - 79.4 ps
   * - clock skew, latest sink (clock report)
     - 90.7 ps, 369.8 ps
     - 33.0 ps, 282.3 ps
   * - clock skew (sign-off's own measure)
     - 82.8 ps
     - 31.0 ps
   * - worst clock transition, SS and FF
     - 97.4 ps, 89.9 ps
     - 55.9 ps, 49.7 ps
   * - trunk wire below M6
     - 2,622 um
     - 48.8 um
   * - static drop, worst rail
     - 0.98%
     - 1.29% (VSS, 9.0 mV)
   * - power on the workload
     - 97.5 mW
     - 97.9 mW
   * - instances without fill
     - 56,655
     - 53,966

The worst drop points are now clock buffers (``clkbuf_3_3_0_core_clk`` on
VDD, ``clkbuf_5_6_0_core_clk`` on VSS). Why the drop rose was not traced. It
stays well inside the 3% limit.
