Run 18: the narrow revision
===========================

The narrow revision puts the frozen netlist into an outline 6% narrower than
the base one, at the same height. The north, south and west pins keep their
base places, and the APB pins move onto the new east edge at their base
heights and in their base order. It is built by the same flow as the base
revision:

.. code-block:: text

   make gds REVISION=narrow THREADS=4 BASE_BUILD=build/narrow/base

``REVISION=narrow`` builds in ``build/narrow``, runs ``flow/floorplan_narrow.tcl``
in place of ``flow/floorplan.tcl``, and takes the netlist and the base
floorplan DEF from the base folder (``BASE_BUILD``, ``build/flow`` unless set),
which a make of the base revision keeps current. Every other stage script is
shared. In this run the base folder was ``build/narrow/base``, so both
revisions came from one checkout of commit c4f733f with the changes below, and
from one synthesis.

Outline
-------

=============================== ====================== ======================
Figure                          Base                   Narrow
=============================== ====================== ======================
Die                             313.794 x 147.960 um   294.948 x 147.960 um
Core                            311.634 x 145.800 um   292.788 x 145.800 um
Starting utilization            42.0%                  48.6%
Pin channels                    11.0 um                6.534 um
Gap between neighbouring pairs  0.545 um               0.217 um
APB pins                        on x = 313.794 um      on x = 294.948 um
=============================== ====================== ======================

The narrow die is 94% of the base width rounded down to whole sites, 0.9399
of it.

Gaps between the pairs
----------------------

The narrow floorplan as first written closed the four pairs of each row up
with no gap between them, which gave channels of 6.697 um. Since run 11 the
base floorplan keeps at least ``pair_gap`` (0.216 um) between neighbouring
pairs, because pairs 0.044 um apart gave M4 spacing violations. The floorplan
check, given the base DEF, failed that layout on all six gaps:

.. code-block:: text

   FAIL pairs at u_bank1.u_ep0.u_macro and u_bank0.u_ep1.u_macro stand 0.0 um apart

The narrow script now keeps the same least gap, which leaves 6.534 um per
channel, and it stops if a channel comes out under ``narrow_channel_width``
(6.5 um, the floor in the implementation plan's Floorplan section).

Global route at the channel mouths
----------------------------------

With either version of the outline, placement and the clock tree met timing,
but the first global route stopped the flow:

.. code-block:: text

   global route overflow 2, allowed 0        (6.697 um channels)
   global route overflow 4, allowed 0        (6.534 um channels)

All of it was on M3, at gcell edges across a channel mouth where a data macro
(once a tag macro) covers part of the gcell, and the router reported free
tracks on every one of them, that is, the overflow lay within the M3 share
that the router leaves alone. The nets through those edges were the column's
write-data trunks, each shared by the four macros of the column, and the read
lines of the pins nearest the band. Each channel carries 256 write-data trunks
down to pins 19.5 to 31.8 um from the band and 512 read lines that leave
within 12.3 um of it, through a mouth that is 40% narrower than in the base
revision. A scratch global route with the flow's settings, on each revision's
database after the clock tree, gave the use of the gcells across each
channel at its mouth:

=========== ================== ==================
Layer       Base, 11.0 um      Narrow, 6.534 um
=========== ================== ==================
M3          93 to 95%          99 to 100%
M5          77 to 80%          83 to 86%
M7          78 to 81%          86 to 90%
Overflow    0                  4
=========== ================== ==================

The narrow die has no width to give the channels. The M3 share is there for
the pin access of cells, and the channels hold no cells, while the macro pins
are on M4 and are reached from M4 and M5. So the narrow revision gives the
router all of M3 (``narrow_layer_adjustments`` in ``flow/config.tcl``, which
the flow takes when ``REVISION`` is ``narrow``). The share is set for a whole
layer, so the band loses it too. Detailed routing then found no shortage in
the band.

Two other settings were tried on scratch copies of the route stage and not
kept. Half the share on M3 (5%) gave 0 tracks on the first route and 2 again
after repair, at the same kind of corner. The base share with 4 tracks allowed
went on to a detailed route with no violations, which shows that the overflow
was no real shortage of tracks, but the flow's gate of 0 tracks was kept.

============================== ============ ============ ============ ============
Figure                         Base         Narrow, no   Narrow,      Narrow,
                               (same        pair gaps    pair gaps    all M3 to
                               netlist)                               the router
============================== ============ ============ ============ ============
Setup slack, placed            +39.4 ps     +39.7 ps     +57.5 ps     +57.5 ps
Placed utilization             48.3%        56.0%        56.1%        56.1%
Setup, SS, after the tree      +1.7 ps      +11.0 ps     +32.0 ps     +32.0 ps
Hold, FF, after the tree       +7.0 ps      +2.2 ps      +5.4 ps      +5.4 ps
First global route overflow    0 (scratch)  2            4            0
Overflow after repair          n/a          n/a          n/a          0
Tightest gcell, die over 100%  118%, 6.8%   118%, 6.8%   118%, 6.6%   119%, 6.8%
============================== ============ ============ ============ ============

The base column comes from this run's base folder, built to the clock tree
only, with its global route taken in the scratch script, whose last rounds
had 2, 3 and 1 tracks of overflow before 0.

Routed layout
-------------

The whole narrow build, from the base floorplan to the GDS, took 9 min 44 s on
4 threads. Detailed routing went from 18,827 violations to none in ten
rounds, and the ECO, which rerouted 5,710 nets around its repairs, ended with
none too. The figures below are from the flow's own extraction
(``final_report.txt`` and ``eco_after.txt``):

=============================== =============================
Figure                          Narrow
=============================== =============================
Setup, func SS / FF             +31.7 / +232.5 ps
Hold, func SS / FF              +28.0 / +10.2 ps
Setup, shift SS / FF            +692.5 / +790.5 ps
Hold, shift SS / FF             +28.0 / +10.2 ps
Total negative slack            0.0 ps
Cells (fill and taps aside)     73,487
SLVT cells                      3,496 (4.8%)
Cell area                       10,609.9 um2
Placed utilization              60.8%
Router violations, route / ECO  0 / 0
GDS                             114 MB, 164 cell layouts
=============================== =============================

The worst setup path runs from ``g_lane[1].u_lane.colour_e7[42]`` to
``u_output.head_data[103]``, and the worst hold path at FF from
``g_lane[1].u_lane.record_e3[876]`` to ``u_lookup.second_offset[7]``. Both
run between registers of the band and touch no macro.

Floorplan check
---------------

``make check-floorplan`` now judges the narrow outline when it is given the
base floorplan DEF, which ``REVISION=narrow`` passes: the die against the base
one, every north, south and west pin against its base box, the APB pins
against their base heights and order, each macro's row and order, the gaps
between pairs, and a starting utilization of about 48%. Both outlines passed:

.. code-block:: text

   make check-floorplan BUILD=build/narrow/base THREADS=4
   ok   starting utilization 0.420
   ok   core 311.6 x 145.8 um
   ok   macro rows, orientations and channels
   ok   pin sides and layers
   check_floorplan: all passed

   make check-floorplan REVISION=narrow BASE_BUILD=build/narrow/base THREADS=4
   Judged as the narrow revision of a base die 313.794 x 147.960 um
   ok   starting utilization 0.486
   ok   die 294.948 x 147.960 um, 0.9399 of the base width
   ok   macro rows, orientations and channels
   ok   81 APB pins in base order on the new edge, other pins in their base places
   check_floorplan: all passed

Two damaged copies of the narrow placed DEF each failed with exit code 1, one
with ``apb_paddr[2]`` and ``apb_paddr[3]`` swapped and one with ``req_valid``
moved 0.48 um east:

.. code-block:: text

   FAIL pin apb_paddr[2] at (294.756 51.936) on M4, base (294.756 51.360) on M4
   FAIL pin apb_paddr[3] at (294.756 51.360) on M4, base (294.756 51.936) on M4
   FAIL APB pins are not in their base order on the east edge
   check_floorplan: 3 failures

   FAIL pin req_valid at (123.984 147.768) on M5, base (123.504 147.768) on M5
   FAIL 1 pins off their base places
   check_floorplan: 2 failures

Sign-off checks
---------------

The sign-off configuration names its files through two folders,
``synth_dir`` and ``layout_dir``, which default to the base revision's. The
narrow layout was judged with them set on the command line:

.. code-block:: text

   signoff run signoff/keflavik_txd.toml --only slack,electrical,placement,routing \
       -D layout_dir=build/narrow/layout -D synth_dir=build/narrow/base/synth \
       -j 4 --out build/narrow_checks

All four checks passed, in 19.6 minutes on 4 threads beside another
sign-off run:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 46 s
   PASS  routing      6 of 6 items passed, 1076 s
   PASS  electrical   13 of 13 items passed, 1166 s
   PASS  slack        36 of 36 items passed, 1170 s
   SIGNOFF PARTIAL keflavik_txd (not signed off): 4 passed

=================================== =============== ========================
Figure (sign-off's extraction)      Run 16, base    Run 18, narrow
=================================== =============== ========================
Setup, func SS / TT / FF            +33.2 / +157.8  +39.0 / +164.8 / +230.3 ps
                                    / +220.6 ps
Setup, shift SS                     +661.4 ps       +694.4 ps
Hold, func and shift SS / TT / FF   +31.4 / +19.5   +24.2 / +15.1 / +9.0 ps
                                    / +12.3 ps
Placed cells                        73,924          73,487
Wire length                         n/a             798,340 um
Router violations                   0               0
=================================== =============== ========================

The worst hold path at FF, 9.0 ps, runs from
``u_unpack.u_endpoints.operand_second[15]`` to the scan input of
``g_lane[1].u_lane.endpoints_e4[396]``. Without ``-D`` the configuration still
names ``build/flow/layout/final.def``, as a run of the placement check alone
on this checkout showed, so the base revision's sign-off reads the same files
as before.

Not checked
-----------

* The whole sign-off was not run on the narrow layout, so DRC and LVS of its
  GDS, static IR drop, power, the clocks, parasitics, equivalence of its final
  netlist and the record were not judged. The grid has the base pitches, and
  the narrower die was not checked for IR drop.
* The project's own checks (``make own-checks``) and ``make equiv-place`` were
  not run on the narrow layout, and no hand-off views were made for it.
* The base revision was built only to the clock tree in this run. Its routed
  figures are those of run 16.
* The share of M3 cannot be limited to the channels without a change to the
  route and ECO scripts, so the band of the narrow revision routes without it.
  Detailed routing and this run's ECO closed with it, and a larger ECO was not
  tried.
