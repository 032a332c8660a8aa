Run 11: routing, fill and GDS
=============================

``make gds`` took the RTL through synthesis, the floorplan of run 9 (macro
columns by role), placement, the clock tree of run 10, global and detailed
routing (``flow/route.tcl``), fill and the final views (``flow/finish.tcl``),
and the GDS merge (``flow/stream_gds.py``). The whole chain took about
4.5 minutes on 8 threads, the merge included.

Global route
------------

The router gets every track of M4 to M7 and keeps 10% of M2 and M3 for pin
access. With the bank-ordered macros of run 7 the same settings had still
left 4,047 tracks of overflow after the tree, mostly on M2, because some
4,000 nets crossed the middle of the band against about 4,190 horizontal
tracks there. With the columns by role the route after the tree was clean:

=================================== ===============================
Figure                              Value
=================================== ===============================
Overflow after the tree             0 (7 rounds)
Overflow after repair               0
Wire length                         944,362 um
Tightest gcell                      119% of what detailed routing
                                    can fill, 6.1% of the die over
                                    100%
Busiest layer                       M4, 39.2% of its tracks
=================================== ===============================

A first try of this floorplan ended detailed routing with six spacing
violations on M4, each between two macros that stand back to back 0.044 um
apart (the pairs had been pushed to the core's edges by a core exactly as wide
as the macro rows). The floorplan now keeps at least 0.216 um between
neighbouring pairs, which widened the core by 0.54 um and lowered the
starting utilization from 41.8% to 41.6%.

Repair on global routes
-----------------------

=============================== ========== ==========
Figure                          Before     After
=============================== ========== ==========
Worst setup slack, SS           +21.2 ps   +28.2 ps
Worst hold slack, FF            +6.1 ps    +0.2 ps
Hold cells added                n/a        2,469
Cells                           65,425     67,855
=============================== ========== ==========

Hold repair found only 28 endpoints under its margin, but padded 2,465
cells onto paths near it. That is the repair's own choice and was not
limited in this run.

Detailed route and fill
-----------------------

Detailed routing took 35 s. The count of violations by round was 16,497,
8,272, 6,502, 3,073, 1,987 and then 0, where it stayed. The kit has no
antenna rules, and ``check_antennas`` found no violation. Fill put 129,975
filler cells (L and SL, since a filler must match its neighbours' implant)
into every gap of the rows.

Timing on the flow's own extraction
-----------------------------------

=============================== =========
Figure                          Value
=============================== =========
Worst setup slack, SS           +38.1 ps
Total negative slack            0.0 ps
Worst hold slack, SS            -1.8 ps
Worst hold slack, FF            -4.9 ps
Cells (fill and taps aside)     67,855
SLVT cells                      4,006 (5.9%)
Cell area                       10,065.2 um2
Placed utilization              52.0%
=============================== =========

GDS
---

KLayout read the final DEF with the LEFs and the platform's layer map, and
put the drawn layout of each of the 171 standard cells used in place of its
LEF view. The macros have no drawn layout, so they keep their LEF pins. The
map puts pins on datatype 251, and no shape lands on datatype 16, so there
was nothing to copy to datatype 20. The GDS is 103 MB.
