Run 19: unloaded cells removed, make signoff
============================================

Run 17 left 30 buffers and inverters in the final layout that drove nothing:
26 inverters that setup repair left behind at placement (53 before the tree
removed some of them again) and the four leaf buffers of the first clock tree
that had clocked the bank gates before they moved to the tree's root. A
probe of the DEFs after each stage found them. Commit bce5de6 adds
``flow/cleanup.tcl``, which removes every buffer or inverter whose output has
no load, with its net, until none is left. Placement, the clock tree, the
global-route repair and the ECO call it, and the ECO reroutes the nets that
fed the removed cells.

A fresh clone of bce5de6 then ran ``make signoff`` with 7 threads.

.. code-block:: text

   removed 53 unloaded buffers and inverters      (placement)
   removed 6 unloaded buffers and inverters       (clock tree)
   removed 0 unloaded buffers and inverters       (global-route repair)
   removed 0 unloaded buffers and inverters       (ECO)
   SIGNOFF PASS keflavik_txd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A probe of the final DEF found no cell without a load.

=================================== ====================== ======================
Figure                              Run 17                 Run 19
=================================== ====================== ======================
Setup, func SS / TT / FF            +33.2 / +157.8 /       +26.7 / +155.4 /
                                    +220.6 ps              +219.2 ps
Setup, shift SS                     +661.4 ps              +658.9 ps
Hold, func and shift SS / TT / FF   +31.4 / +19.5 /        +29.7 / +17.4 / +8.8 ps
                                    +12.3 ps
Static IR drop, worst rail          1.96%                  1.95%
Power, steady hit window            77.9 mW                78.0 mW
Clock skew / port register skew     19.4 / 8.7 ps          19.8 / 10.8 ps
Clock insertion at SS               310.8 ps               310.7 ps
Placed cells                        73,924                 73,721
Cell area                           10,652.1 um2           10,639.4 um2
Wire length                         802,793 um             803,418 um
DRC, router violations              0, 0                   0, 0
=================================== ====================== ======================

Without the dead inverters the placement that follows differs, so the figures
move within the spread of a new placement: setup lost 6.5 ps and FF hold
3.5 ps. The flow's own extraction had shown the same (+28.6 ps setup and
+9.5 ps hold at FF, from +21.7 and +12.7 ps).

Own checks
----------

.. code-block:: text

   reset_xcheck rtl: pass
   reset_xcheck netlist: pass
   reset_xcheck routed: pass
   scan_shift cut chain: pass, exactly the cut chain fails
   slvt_share: 4723 SLVT of 73721 cells, 6.4% (at most 25%)
   start_utilization: 8478.4 um2 of cells over 45436.2 um2 of core less 25248.7 um2 of macros, 42.0% (target 42%)
   port_clocks: insertion 310.7 ps, port register skew 10.8 ps (judged by the sign-off clocks check)
   macro_hold_cells: 627 buffers and delay cells and 1341 inverters ahead of 4368 macro inputs ...; ceiling 5400
   idle_power: idle 2.971 mW (cells 0.393, macros' Liberty 2.578, 1876 ns) over busy standard cells 28.475 mW (448 ns), 10.4% (at most 15%)
   targets: 5 passed, 0 failed

Rebuilt database
----------------

The own checks were first cut short. While they ran, a make of the narrow
revision in the same clone with 8 threads rebuilt the base floorplan, since
the thread count is part of each stage's stamp, and a picture target with one
thread started to rebuild placement and the tree. Both were stopped, the own
checks were stopped with them, and the base was built again with 8 threads
from the floorplan to the GDS. Its ``final.def`` and ``final.v`` came out
byte for byte those of the signed-off run, as did the scan chain list, and
KLayout's layout comparison found the two GDS files equal in cells and shapes
(their bytes differ). The own checks above ran on that
rebuild. The Makefile now says that both revisions need the same thread
count.

Not checked: the base figures in ``runs/signoff.csv`` are still those of run
13; the record check passed against them (within 2%, and 2% of the period for
slacks), and they were not written again.
