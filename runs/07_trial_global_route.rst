Run 7: trial global route of the placed layout
==============================================

The flow stops after detailed placement, so routing is not part of it yet. To
see whether the outline of run 2 can be routed, its placed database was
globally routed once in a scratch session, on M2 to M7 with a layer
adjustment of 0.25 and before any clock tree, so the gated clock nets (up to
3,219 pins) were routed as plain nets. It took 86 s on 8 threads.

The router finished with congestion. It reported that 27% of the die asks for
more tracks than detailed routing can fill, up to 150% near (187.0, 120.8) um.
The overflowing gcell edges lie as follows:

========================= ========== ============ ==============
Region                    Direction  Gcell edges  Overflow
                                                  (tracks)
========================= ========== ============ ==============
Central band              horizontal 9,528        58,577
Central band              vertical   570          864
North macro row           vertical   121          180
South macro row           horizontal 119          955
South macro row           vertical   145          303
North edge (pins)         horizontal 118          1,661
South edge (pins)         horizontal 235          1,740
========================= ========== ============ ==============

The pin channels are not the problem, but the band is. It is 50 um high, its
rows are 69% full (run 2), and the lanes gather their data along its length,
so the horizontal layers (M2, M4, M6) run out. The architecture plan (section
Floorplan) expected a 62 um band, but the outline is derived from the 42%
starting utilization, the logic came out smaller than planned, and the macro
rows fix the width.

No fix has been made in the flow. A taller core for the same cells (a 62 um
band gives about 35% by the same count) would relieve the band but miss the
specification's 42% starting utilization, so the choice is left open. The
trial also ran without a clock tree, so the clock nets' load here is not what
a routed layout will carry.
