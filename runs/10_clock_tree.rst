Run 10: clock tree, macro clocks and repair
===========================================

``make cts`` (``flow/cts.tcl``) took the placed layout of run 9's floorplan
(56,040 cells from synthesis, 60,167 placed) through the clock tree and the
repairs that follow it, in about 1.5 minutes on 8 threads. Both corners are
loaded: SS for setup and hold, FF for hold, each with the macros' typical
views.

Tree
----

The twenty macro clock pins are taken off their bank gates before the tree is
built, so that the builder balances the registers alone. The tree uses BUFx4,
BUFx8 and BUFx12, with BUFx12 at the root, clock wires priced on M5, and a
skew bound of 40 ps.

======================== ============ =========== ========================
Clock                    Sinks        Buffers     Latency at SS (builder)
======================== ============ =========== ========================
``clk``                  11,938       415         315.3 to 328.9 ps
``pclk``                 56           16          262.4 to 263.7 ps
each bank's macro clock  5            7           153.6 to 171.1 ps
======================== ============ =========== ========================

The builder's own skew on ``clk`` is 13.6 ps. The timer, with the 5% derates
on both sides, puts the registers 59.6 ps apart, and 117.4 ps once the macro
clocks are counted.

Macro clocks
------------

After the tree each bank gate is moved to the net of the root buffer, sized
from ICGx2 to ICGx5, and its five macro clock pins are connected again. A
second tree on the four gated nets alone then buffers them. The macros are
thus clocked ahead of the registers, as the design review's DR-10 asks. The
arrivals below are the timer's, at the end of the stage:

========== ====================== ======================
Corner     Macro clock pins       Register clock pins
           (late arrival)         (builder, late)
========== ====================== ======================
SS         274.0 to 289.8 ps      315.3 to 328.9 ps
FF         162.7 to 189.9 ps      not reported
========== ====================== ======================

Repair
------

With ``set ::clock_tree_built 1`` the functional constraints were read again,
so that the port budgets count from the registers' mean clock arrival. Then
``repair_design``, setup repair, and hold repair with a 2 ps margin at both
corners:

=============================== ===========
Figure                          Value
=============================== ===========
Worst setup slack, SS           +21.2 ps
Total negative slack            0.0 ps
Worst hold slack, SS            +17.5 ps
Worst hold slack, FF            +6.1 ps
Hold endpoints before repair    1,835
Hold cells added                4,702
Hold cells feeding macro inputs 287
Cells                           65,425
SLVT cells                      4,476 (6.8%)
Rows filled                     71.8%
=============================== ===========

The DR-10 count is 287 hold cells at the macro inputs, against the 8,700 to
21,800 of the review's estimate without early macro clocks. A cell is counted
when hold repair added it and it drives a macro input, directly or through
other cells that hold repair added. On an earlier copy of this flow, with the
pairs 0.04 um apart (run 11), the same count was 18, so the figure moves with
placement by more than an order of ten and should be read as "hundreds, not
thousands". The other 4,415 hold cells are on paths between registers, which
the derates on a 320 ps tree make short by up to about 30 ps at FF.

Open
----

* The macro clock pins lie at the far ends of the channels, 46 um from the
  nearest row, and the builder reports up to 134.1 ps of slew at them at SS
  (estimate). The sign-off's clock slew limit at typical is 60 ps. A wider
  rule on these four nets was not tried.
* The early macro clock costs the write and address paths into the macros
  the same 30 to 50 ps of setup. They met at this stage.
