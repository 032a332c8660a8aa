Run 17: make signoff with the review runs
=========================================

A fresh clone of commit c4f733f ran ``make signoff`` with 8 threads. That
commit adds the bench runs for the second review of the plan (run
``reset_profile`` and case formats, DR-19 to DR-22), the four-state reset
check on the routed netlist, and the idle-power count of run 16. The RTL and
the layout scripts are those of run 16, and the flow gave the same layout:
every figure below equals run 16's. The clone had no locked limits beside it,
so the ``lock`` check was not applicable there.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 2173 s
   PASS  coverage     5 of 5 items passed, 1494 s
   PASS  mutants      2 of 2 items passed, 3230 s
   PASS  slack        36 of 36 items passed, 1202 s
   PASS  ir           2 of 2 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 3173 s
   PASS  lvs          7 of 7 items passed, 796 s
   SIGNOFF PASS keflavik_txd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The bench and gate-level checks now hold twelve runs each, among them
``reset_profile`` on the netlists.

=================================== ========================
Figure                              Run 17 (as run 16)
=================================== ========================
Setup, func SS / TT / FF            +33.2 / +157.8 / +220.6 ps
Hold, func and shift SS / TT / FF   +31.4 / +19.5 / +12.3 ps
Static IR drop, worst rail          1.96%
Power, steady hit window            77.9 mW
Clock skew / port register skew     19.4 / 8.7 ps
Placed cells                        73,924
DRC, router violations              0, 0
=================================== ========================

Own checks
----------

All passed, in ``make own-checks`` after the sign-off:

.. code-block:: text

   reset_xcheck rtl: pass
   reset_xcheck broken-gate: pass, the check fails on the copy without the reset in the gate enable
   reset_xcheck netlist: pass
   reset_xcheck routed: pass
   scan_shift cut chain: pass, exactly the cut chain fails
   slvt_share: 4748 SLVT of 73924 cells, 6.4% (at most 25%)
   start_utilization: ... 42.0% (target 42%)
   port_clocks: insertion 310.8 ps, port register skew 8.7 ps (judged by the sign-off clocks check)
   macro_hold_cells: 425 buffers and delay cells and 1341 inverters ahead of 4368 macro inputs ...
   idle_power: idle 2.989 mW (cells 0.411, macros' Liberty 2.578, 1876 ns) over busy standard cells 28.327 mW (448 ns), 10.6% (at most 15%)
   targets: 5 passed, 0 failed

Two items that run 16 left open are closed here: the idle-power check passes
within ``make signoff`` as committed, and the four-state reset check runs on
the routed netlist (489 ``clk`` and 46 ``pclk`` edges, no finding).

The final layout of this run still held 30 buffers and inverters that drove
nothing, which a probe of its DEFs after placement, the tree, routing and the
ECO showed (53 after placement, 30 from the tree on). They are removed from
run 19 on.
