Run 2: floorplan, grid, scan and placement
==========================================

The netlist of run 1 was taken through ``make place``: floorplan, power grid,
scan flop swap, global placement, scan stitch, repair and detailed placement.
All stages together take about 1 minute on 8 threads.

Floorplan
---------

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Die                             312.876 x 145.800 um
Core                            310.716 x 143.640 um (532 rows)
Central band                    50.04 um high
Standard cells at start         8,137.7 um2
Macros                          25,248.7 um2 (16 + 4)
Starting utilization            42.0% of the core less macros
Row area free for cells         13,612 um2
=============================== ==========================================

The width comes from the macro rows, not from the area (run 1), and the band is
50 um high where the architecture plan (section Floorplan) expected 62 um,
because the logic is smaller than planned. The core starts 1.08 um above the
die and holds 8k+4 rows, so that the M4 pins of both macro rows fall on M4
tracks.

Note that the 42% counts the channels, the macro halos and the gaps between
tag and data macros as free. The rows that are left hold 13,612 um2, so the
placer packs the cells to 69% of the row area (its minimum feasible density),
not 42%. Its routing estimate puts the top 1% of the band at 1.61 times its
target, which is a risk for global routing.

Scan
----

All 11,986 flops were swapped to ``SDFH`` of the same size and Vt. After
global placement they were cut into 15 chains of 793 to 796 flops on ``clk``
and one of 57 flops on ``pclk``. Nine synchronizer first stages were found by
structure (two reset synchronizers and seven handshake synchronizers), and no
chain ends on one.

Placement and repair
--------------------

======================== ============== ============== =========
Figure                   Before timing  After detailed Unit
                         repair         placement
======================== ============== ============== =========
Worst setup slack        -29.7          +54.8          ps
Total negative slack     -42.8          0.0            ps
Failing endpoints        3              0
Worst hold slack         n/a            +23.2          ps
Cells                    n/a            61,734
SLVT cells               n/a            4,762 (7.7%)
Cell area                9,432.6        9,560.4        um2
Placed utilization       n/a            49.3%          of core less macros
======================== ============== ============== =========

The first column is the timing repair's own starting point, after the slew and
capacitance repair. Its cell area is the global placer's.

The worst path before repair ended at the output ``blk_miss_tag[35]``. Repair
inserted 380 buffers for slew and capacitance, then resized 11,183 cells
(6,188 of them Vt swaps), removed 831 and inserted 621 buffers. The hold
figure is with ideal clocks and says nothing about the macros' hold needs.

Not checked here: clock tree, hold after the tree, routing, the shift mode's
timing and the narrow outline.
