Runs
====

Each run below decided something about the flow or showed a choice to make. Timing is at SS
(0.63 V, 100 C) with the functional constraints, 5% OCV on cells and nets and
10% on the macros. Before clock tree synthesis the clocks are ideal, so the
hold figures only show that no path is short by construction. For runs 1 and 2
the overflow column gives the global placer's final density overflow. From
run 10 on the clocks are propagated, the hold figure is the worst of SS and FF,
the overflow column gives the global router's overflow in tracks, and the DRC
column the detailed router's own violations.

=== ======================= ========= ======== ========= ======== ===== ==========
Run Stage                   WNS (ps)  TNS (ps) Hold (ps) Overflow DRC   Cell area
                                                                        (um2)
=== ======================= ========= ======== ========= ======== ===== ==========
1   synthesis               +1 (est.) n/a      n/a       n/a      n/a   7,469
2   detailed placement      +54.8     0.0      +23.2     0.0988   n/a   9,560.4
10  clock tree and repair   +21.2     0.0      +6.1      n/a      n/a   9,827.3
11  route and fill          +38.1     0.0      -4.9      0        0     10,065.2
13  ECO after route         +27.2     0.0      +10.3     0        0     10,656.3
18  narrow revision, fill   +31.7     0.0      +10.2     0        0     10,609.9
19  base, fill              +28.6     0.0      +9.5      0        0     10,639.4
20  narrow, fill            +28.7     0.0      +10.7     0        0     10,582.4
24  ECO, base, fill         +28.2     0.0      +9.5      n/a      0     10,646.1
24  ECO, narrow, fill       +28.6     0.0      +10.5     n/a      0     10,588.9
27  baseline of 1.2, fill   +36.9     0.0      +12.0     0        0     10,720.5
29  1.2 base, fill          +33.1     0.0      +10.3     0        0     9,914.4
29  1.2 narrow, fill        +31.5     0.0      +9.2      0        0     10,020.5
34  2.0 base, fill          +19.2     0.0      +8.4      0        0     9,934.9
34  2.0 narrow, fill        +22.6     0.0      +8.3      1        0     10,026.8
36  2.1 base, fill          +22.3     0.0      +8.0      0        0     10,140.3
36  2.1 narrow, fill        +21.9     0.0      +8.5      0        0     10,015.1
=== ======================= ========= ======== ========= ======== ===== ==========

=== ======================= ====================================================
Run Check                   Result
=== ======================= ====================================================
3   early sign-off          5 checks passed (SIGNOFF PARTIAL)
4   floorplan check         passed, and failed on damaged copies as it should
5   equivalence             synthesized and placed netlists both equivalent
6   crossings               8 of 8 items passed
7   trial global route      congested: 27% of the die over capacity, band first
8   LANES sizing            ``LANES`` = 2 kept, 61,161 placed cells, 22.3% over 50,000
9   macro columns by role   trial global route 0.5% of the die over capacity, from 26.3%
12  whole sign-off          SIGNOFF FAIL: 23 passed, 6 failed
13  whole sign-off          SIGNOFF FAIL: 27 passed, only ``ir`` failed (3.43%)
14  last RTL change         variable-offset writes rewritten; RTL frozen at e04c293
15  M5 straps at 5.4 um     IR drop 1.96% (from 3.43%), ``power`` and ``ir`` only
16  ``make signoff``, clean SIGNOFF PASS, 28 checks; own checks pass, idle power
    checkout                10.6% after its macro count was fixed
17  ``make signoff`` with   SIGNOFF PASS, 28 checks, figures as run 16; own
    the review runs         checks pass, reset check on the routed netlist too
18  narrow revision         routed closed at 48.6%, all of M3 to the router;
                            placement, routing, electrical and slack pass
19  unloaded cells removed, SIGNOFF PASS, 28 checks; own checks pass
    ``make signoff``
20  narrow revision,        SIGNOFF FAIL on the record of the base figures;
    ``make signoff``        after rows of its own, SIGNOFF PASS, 28 checks;
                            own checks pass
21  closure, both           SIGNOFF PASS, 32 checks each, with lock, goals,
    revisions from one      faults, frozen and rebuilt judged; base rows of
    clone                   ``signoff.csv`` re-recorded
22  hand-off views read     9 of 9 read-back checks pass in each revision
    back
23  release 1.0             release runs of both revisions SIGNOFF PASS;
                            own checks and hand-off read-back pass
24  trial of the cache      first build failed ``electrical``, ``parasitics``
    bypass ECO              and ``frozen``; second build passes every check
                            run on it, bound of 400 rerouted nets set
25  release 1.1             release runs of both ECO revisions SIGNOFF PASS,
                            own checks and read-back pass; 1.0 base SIGNOFF
                            PASS again, 1.0 narrow whole run incomplete
26  release 1.1 completed,  1.0 narrow SIGNOFF PASS from the release clone;
    checks extended         13 of 13 planted faults fail their runs; both ECO
                            release runs SIGNOFF PASS again with them; SPEF
                            rule on unloaded nets, parent trial, 4 of 4
                            configurations; DRC windows 196/480 and 185/450
27  release 1.1 folded into faults 13 of 13 on the folded head; baseline of
    the head, and the       release 1.2 measured: 28.5 mW of standard-cell
    baseline of release 1.2 power, 10,720 um2 of cells, 9,438 hold cells
28  trials of the release   leaf clusters of 64, root gates at their registers,
    1.2 re-spin             hand-built bank clock nets, chains cut along the
                            leaves, write data gated in synthesis
29  release 1.2             both revisions SIGNOFF PASS in whole and release
                            runs from one clean clone; base 25.45 mW and 9,914
                            um2, narrow 25.56 mW and 10,021 um2
30  release 1.1 without     the base ECO's release run SIGNOFF PASS in a clone
    the lock                of aac1717, ``lock`` not applicable
31  baseline of release 2.0 release 1.2 at 800 ps through the clock tree:
                            -146.3 / -160.1 ps, 359 / 404 failing endpoints
                            (base / narrow), the plan of the speed grade
32  the speed grade         RTL and flow changes, each from the failing paths
                            or report that called for it; narrow IR drop
                            2.498% on the 1.2 grid, 1.97% on the new one
33  first full pass of 2.0  both revisions SIGNOFF PASS in the whole run; RTL
                            frozen at 7a9b0ea; hold cells 1,650 / 2,753
34  release 2.0             whole and release runs of both revisions SIGNOFF
                            PASS from one clean clone; own checks, pin
                            read-back and parent trial pass; timing views'
                            read-back misses its 1.0 ps by up to 0.4 ps; DRC
                            windows at least 188/480 and 176/450
35  release 1.2 without     the base revision SIGNOFF PASS in a clone of
    the lock                04e1855, ``lock`` not applicable
36  release 2.1             four RTL faults mended and hand-off SDCs that
                            stand alone; whole and release runs of both
                            revisions SIGNOFF PASS from one clean clone of
                            b2feb56; own checks, pin read-back and parent
                            trial pass; timing views' read-back misses its
                            1.0 ps by up to 0.2 ps; DRC windows at least
                            186/480 and 175/450
=== ======================= ====================================================

Run 1's slack is synthesis's own layout estimate, and its cell area is the
Liberty area of the standard cells. All seven runs come from one copy of the
RTL (25 files), so their figures belong together. Run 8 comes from a later copy
of the RTL, synthesized and placed again at each ``LANES`` value. Runs 10 to 12
share one later copy, and run 13 a later one again, with ``FAx1`` barred. The
slack of runs 11 and 13 is on the flow's own extraction after routing, and
that of runs 27, 29, 34 and 36 is the sign-off's, the worst of both modes and all
corners.

Records:

* ``01_synthesis.rst``: first synthesis of the RTL, cell count and the outline
  that follows from it.
* ``02_placement.rst``: floorplan, grid, scan and placement of that netlist.
* ``03_early_signoff.rst``: constraints and taps judged on the placed layout.
* ``04_floorplan_check.rst``: the floorplan check on a good and a bad layout,
  and the flow's own checks on bad inputs.
* ``05_equivalence.rst``: the synthesized and the placed netlist against the RTL.
* ``06_crossings.rst``: the crossing entries, judged on the placed layout.
* ``07_trial_global_route.rst``: a global route of the placed layout, outside
  the flow, which shows the central band short of horizontal tracks.
* ``08_lanes_sizing.rst``: cell counts at one, two and three lanes, and the
  choice of two.
* ``09_macro_columns.rst``: macros grouped in columns by role, which removes
  the band's congestion.
* ``10_clock_tree.rst``: the clock tree, the early macro clocks of DR-10 and
  the repairs behind the tree.
* ``11_route.rst``: global and detailed routing, fill and the GDS merge.
* ``12_first_signoff.rst``: the first whole sign-off and what each failure
  came from.
* ``13_eco_signoff.rst``: the ECO on extracted timing and the second whole
  sign-off.
* ``14_rtl_freeze.rst``: the last RTL change, for the mutant draw, and the
  freeze.
* ``15_ir_straps.rst``: finer M5 straps, which bring the tag macros' drop
  under the limit.
* ``16_clean_signoff.rst``: ``make signoff`` from a clean checkout, the whole
  sign-off and the project's own checks.
* ``17_review_signoff.rst``: ``make signoff`` with the bench runs of the
  second review of the plan, and the reset check on the routed netlist.
* ``18_narrow_revision.rst``: the narrow revision from the same checkout, the
  pair gaps and the M3 share at its channel mouths, and its floorplan and
  sign-off checks.
* ``19_final_signoff.rst``: buffers and inverters that drive nothing removed
  after each repair, then ``make signoff`` of the base revision.
* ``20_narrow_signoff.rst``: the whole sign-off and own checks of the narrow
  revision, and its own rows in ``signoff.csv``.
* ``21_closure.rst``: the locked outline goal, faults, frozen and committed
  views judged by the sign-off, the base figures re-recorded, both
  revisions signed off from one clone, and the worst paths of each.
* ``22_handoff_readback.rst``: every hand-off view of both revisions read
  back against the layout it came from.
* ``23_release.rst``: release 1.0, its four sign-off runs, own checks and the
  checksums of every hand-off file.
* ``24_eco_trial.rst``: the two builds of the release 1.1 ECO on both
  revisions, what the first failed, and the figures of the second.
* ``25_release.rst``: release 1.1, the release runs of both ECO revisions,
  the 1.0 revisions signed off again from the same clone, own checks,
  read-back, further DRC windows and the checksums of every 1.1 hand-off
  file.
* ``26_release_checks.rst``: the 1.0 narrow revision signed off from the
  release clone, seven planted faults and a bench step added to release
  1.1's checks, both ECO release runs again, the SPEF rule on unloaded
  nets, the abstract in a parent, and more DRC windows.
* ``27_fold_and_baseline.rst``: release 1.1 folded into the head and its
  configuration, and the baseline of release 1.2 measured: power by group,
  cells by stage, hold cells by kind, the clock tree and the hold margin.
* ``28_respin_trials.rst``: the trials of the re-spin, judged at the clock
  tree stage: leaf clusters, root gates, bank clock nets, gating in
  synthesis, sizing after setup repair and the scan order.
* ``29_release12.rst``: release 1.2, both revisions built from the RTL and
  signed off, their release runs from one clean clone, the recovery tables
  against the baseline and release 1.1, own checks, read-back, the parent
  trial, further DRC windows and the checksums of every 1.2 hand-off file.
* ``30_release11_without_lock.rst``: release 1.1 signed off again in a clone
  of its commit with no locked limits beside it.
* ``31_speed_baseline.rst``: release 1.2's RTL and flow at 800 ps through the
  clock tree stage in both revisions, its failing endpoints by stage, port,
  unit and cause, power by group and IR drop at 1.25 GHz, and the plan of
  the speed grade derived from them.
* ``32_speed_grade.rst``: the RTL and flow changes of the speed grade, each
  with the failing paths or report that called for it and its result at
  the clock tree stage or after routing.
* ``33_first_full_pass.rst``: the first full pass of release 2.0, both
  revisions through a whole sign-off, the RTL freeze, worst slack by stage,
  hold cells by kind, clock tree, power by group and the hold margin, each
  against release 1.2.
* ``34_release20.rst``: release 2.0 from one clean clone beside the locked
  limits: whole and release runs of both revisions, own checks, hand-off
  read-back, the parent trial, further DRC windows and the checksums of
  every 2.0 hand-off file.
* ``35_release12_without_lock.rst``: release 1.2 signed off again in a clone
  of its commit with no locked limits beside it.
* ``36_release21.rst``: release 2.1, the four RTL mends and the stand-alone
  hand-off SDCs: the function checks, both revisions built from the RTL and
  signed off in the own checkout and then from one clean clone beside the
  locked limits, whole and release runs, own checks, power and clock tables
  against release 2.0, read-back, the parent trial, further DRC windows and
  the checksums of every 2.1 hand-off file.

``keflavik_txd_place.png`` is the placed layout of run 9 (macro columns by
role), drawn by
``flow/image.tcl`` from its DEF. ``keflavik_txd_route.png`` is the routed
layout of run 19 and ``keflavik_txd_narrow_route.png`` that of run 20, each
drawn by ``flow/route_image.tcl`` from its final DEF.
``keflavik_txd_12_route.png`` and ``keflavik_txd_12_narrow_route.png`` are
the routed layouts of release 1.2 (run 29), drawn by ``make route-image``
(and ``make route-image REVISION=narrow``) with ``flow/route_image.tcl``
from the final DEFs of the release clone.
``keflavik_txd_20_route.png`` and ``keflavik_txd_20_narrow_route.png`` are
the routed layouts of release 2.0 (run 34), drawn the same way from the
final DEFs of its release clone.
``keflavik_txd_21_route.png`` and ``keflavik_txd_21_narrow_route.png`` are
the routed layouts of release 2.1 (run 36), drawn the same way from the
final DEFs of its release clone.

``keflavik_txd_eco_added.png`` and ``keflavik_txd_eco_narrow_added.png`` are
generated at release 1.1's commit (aac1717) by ``make eco-image`` (and
``make eco-image REVISION=narrow``) with ``scripts/eco_image.py``, which
the head no longer has: the GDS of each ECO layout of release 1.1, with a
red square of 3 um at each of the cells that the ECO added (51 in the base
revision, 50 in the narrow one, fill left out). They were drawn from the
layouts of run 24's second build, whose final DEFs are byte for byte those
of the release clone of run 25. The added cells gather at the lookup in the
middle of the logic band and at the APB port on the east edge.
