Run 16: make signoff from a clean checkout
==========================================

A fresh clone of commit ce93fb1 ran ``make signoff`` with 12 threads: the
whole flow from the RTL to GDS (with the M5 straps of run 15), the whole
sign-off, and then the project's own checks (``make own-checks``). The clone
had no locked limits beside it, so the sign-off's ``lock`` check was not
applicable there; it passes in the project's own checkout.

Sign-off
--------

The verdict line and the figures that bear on the targets::

    SIGNOFF PASS keflavik_txd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 746 s
    PASS  ir           2 of 2 items passed, 1742 s
    PASS  drc          3 of 3 items passed, 1858 s
    PASS  lvs          7 of 7 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 1889 s
    PASS  record       21 of 21 items passed, 0 s

=================================== ============== ===============
Figure                              Run 13         Run 16
=================================== ============== ===============
Setup, func SS / TT / FF            +35.4 ps       +33.2 / +157.8 /
                                                   +220.6 ps
Setup, shift SS                     +621.4 ps      +661.4 ps
Hold, func and shift SS / TT / FF   +31.3 / +19.5  +31.4 / +19.5 /
                                    / +11.7 ps     +12.3 ps
Static IR drop, worst rail          3.43%          1.96%
Power, steady hit window            77.9 mW        77.9 mW
Clock skew at the registers         15.7 ps        19.4 ps
Port register skew                  8.1 ps         8.7 ps
Placed cells                        73,889         73,924
DRC, router violations              0, 0           0, 0
=================================== ============== ===============

Own checks
----------

=============================== ================================== ========
Check                           Figure                             Result
=============================== ================================== ========
Four-state reset check          RTL: 489 clk and 46 pclk edges,    pass
                                0 findings; damaged copy fails
Scan shift, routed netlist      16 chains, 0 bits wrong; the copy  pass
                                with chain 5 cut fails on chain 5
SLVT share                      4,748 of 73,924 cells, 6.4%        pass
Starting utilization            42.0%                              pass
Port clocks                     insertion 310.8 ps, port register  pass
                                skew 8.7 ps
Hold cells at macro inputs      425 buffers and delay cells        pass
                                (DR-10)
Idle power                      see below                          see below
=============================== ================================== ========

The idle-power check first failed at 117.9%. Its macro figure was the report's
``macro_power_mw``, which also holds the drop analysis's allowance of 1.8 mW
for each 64x256 macro and 0.4 mW for each 64x28 (30.4 mW). The specification
counts the macros' Liberty power, so ``scripts/targets.py`` now sums the
macros from the power check's table of instances. Run again on the same two
power reports::

    idle_power: idle 2.989 mW (cells 0.411, macros' Liberty 2.578, 1876 ns) over busy standard cells 28.327 mW (448 ns), 10.6% (at most 15%)
    idle_power: PASS

The macros' idle power is their Liberty leakage (128.9 uW each), since their
clocks are gated. The reset check ran on the RTL and the synthesized netlist,
not on the routed netlist.
