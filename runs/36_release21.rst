Run 36: release 2.1, both revisions laid out again and signed off
==================================================================

Release 2.1 mends four faults in the RTL of release 2.0 and makes the
hand-off SDCs stand alone (the Keflavik-TXD design review, DR-20 and DR-35
to DR-37). The clock, outlines, pins, port budgets, targets and limits are
those of release 2.0. This run checks the function of the new RTL, builds
both revisions from it through the whole flow, and signs them off: the
whole run and the release run of each revision, the own checks after each,
the hand-off views and their read-back, the parent trial and three further
DRC draws on each layout.

Function checks in the own checkout
-----------------------------------

Each mend came with a test in the project's testbench that failed on the
RTL before it and passes after it, in the simulator at 0.800 ns:

* Stream handshakes at a core reset (c8eaac1): the port checks hold
  ``req_ready``, ``blk_ready``, ``blk_miss_valid`` and ``tex_valid`` low at
  every edge at which the synchronized reset is asserted. On the RTL before
  it, runs ``core_reset``, ``core_reset +test_mode`` and ``reset_profile``
  failed.
* Counter snapshot across a core reset (c8eaac1): ``test=apb`` gained 26
  REQUESTS reads cut by core resets of 1 to 12 clocks; on the RTL before it
  12 of them completed OKAY with 0.
* UNORM8 endpoint expansion (ea31a08): case formats starts with endpoints 0
  and 1 at weight 32 (00 as UNORM8) and ends with the mode 9 block at column
  1, row 0 (50 E9 5D FF); the RTL before it gave 01 and 51 E8 5D FF.
* Mixed HDR and LDR partitions under LDR (5e2c9f4): block
  16c642d99e07bcee921a16aa9693b74d read as FP16 at texel (0, 0) gives 3C00
  3169 30C7 3169; the RTL before it gave the error colour.

With the cases regenerated from the corrected reference model, all twelve
bench runs pass on the 2.1 RTL. ``make bench`` on it gave lines 100% (1754
of 1754), branches 99.86% (720 of 721) and mutants 27 of 30 and 18 of 20,
with the five survivors of release 2.0 (Top-level testbench, section
Coverage and mutants). The planted fault of DR-20 is now the ``{e, 80h}``
expansion, and the snapshot fault of DR-37 joins the list: 14 planted
faults.

The RTL was frozen at 8cbea58. Both revisions were then built and signed
off in the own checkout; the figures of ``runs/signoff.csv`` were recorded
from those whole runs (e536ca5), and the timing views from those layouts
(daa2e2c). There ``make scan-order`` failed on the narrow layout: the
route-stage repair had put a CKINVDCx20 on the scan input of
``u_output.taken``, and the chain trace took it for logic. Commit b2feb56
lets the trace take CKINVDC cells as inverters, as the clock trace already
did, and is the release commit. Those builds were lost with every build
folder of the machine, and are not used below.

The clone
---------

The clone was ``/work/rel21``, at b2feb56 with no local change (``git
status`` clean) and the locked limits beside it. A first build in it was
lost with every build folder of the machine before its release runs had all
ended, so the build folder (a link to a folder under ``/var/cache``) was
empty at the start of this one, and every figure below comes from the
layouts built in it from the files of b2feb56. Every layout stage ran with
7 threads.

Steps, in order:

#. ``make floorplan THREADS=7``: synthesis and the base floorplan.
#. Side by side: ``make signoff THREADS=7`` and ``make signoff
   REVISION=narrow THREADS=7``, each building its layout to GDS, writing its
   views and running the whole sign-off and the own checks.
#. ``make signoff SIGNOFF_FLAGS=--release THREADS=7``, beside ``make handoff
   THREADS=7 REVISION=narrow``, ``make handoff-probe-released
   REVISION=narrow``, ``make parent-trial THREADS=7 REVISION=narrow``,
   ``make route-image THREADS=7 REVISION=narrow`` and the narrow DRC draws.
#. ``make signoff REVISION=narrow SIGNOFF_FLAGS=--release THREADS=7``, beside
   the same hand-off steps for the base revision and its DRC draws.

The release runs ran one at a time: in the lost build, the base release run
was stopped by the kernel for want of memory while the narrow one and three
DRC draws ran beside it.

Sign-off verdicts
-----------------

.. code-block:: text

   base, whole run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       14 of 14 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels

   narrow, whole run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       14 of 14 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels

   base, release run (signoff run ... --release)
   PASS  faults       14 of 14 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels

   narrow, release run
   PASS  faults       14 of 14 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels

Every other check of the four runs passed. ``faults`` caught all 14 planted
faults, ``record`` held the figures of each run within the sign-off's
tolerance of the rows that e536ca5 recorded from the own checkout's builds,
and ``rebuilt`` found the committed abstract and timing views of each
revision equal to the ones built here. Both release runs' reports carry ``release: true``; their lines of
figures equal those of the whole runs, and the own checks after them
printed the same lines as after the whole runs.

Targets
-------

From the whole runs (``report.json``) and the own checks after them
(``make targets``):

===================================== ============== ============ ============
Target                                Limit          Base         Narrow
===================================== ============== ============ ============
Setup, SS, OCV, func                  >= 0 ps        +22.3 ps     +21.9 ps
Hold, SS / TT / FF, func and shift    >= 0 ps        +21.5 /      +22.9 /
                                                     +13.3 /      +14.1 /
                                                     +8.0 ps      +8.5 ps
Standard-cell power, busy window      <= 33.0 mW     32.282 mW    31.385 mW
Cell area                             <= 10,600 um2  10,140.3 um2 10,015.1 um2
Static IR drop                        <= 2.5%        1.74%        1.93%
Hit throughput / latency              2.0 / 10       2.0 / 10     2.0 / 10
``clk`` insertion, SS                 (none)         378.7 ps     362.5 ps
DRC violations in the drawn windows   0              0 (186/480)  0 (175/450)
===================================== ============== ============ ============

Total power over the busy window is 89.75 mW (base) and 88.90 mW (narrow).
The flow's own timing after the route-stage repair was +8.4 ps setup and
+4.9 ps hold (base) and +11.7 and +8.6 ps (narrow); the global router ended
with no overflow in both revisions, and detailed routing with no
violation.

The own checks after the whole runs passed in both revisions:

.. code-block:: text

   base
   reset_xcheck rtl, netlist and routed: pass; broken-gate copy fails as it must
   scan_shift: pass, 16 chains; cut chain: pass, exactly the cut chain fails
   Scan chains in build/flow/layout/scan_chains_cts.txt match the database: 16 chains, 12148 flops
   slvt_share: 11553 SLVT of 65666 cells, 17.6% (at most 25%)
   start_utilization: 8428.1 um2 of cells over 45436.2 um2 of core less 25248.7 um2 of macros, 41.7% (target 42%)
   port_clocks: insertion 378.7 ps, port register skew 41.7 ps (judged by the sign-off clocks check)
   macro_hold_cells: 1544 buffers and delay cells and 1204 inverters ahead of 4368 macro inputs (driven from flops 4368, logic 0, ports 0, undriven 0); ceiling 5400
   idle_power: idle 3.081 mW (cells 0.503, macros' Liberty 2.578, 1600 ns) over busy standard cells 32.282 mW (382 ns), 9.5% (at most 15%)
   targets: 5 passed, 0 failed

   narrow
   reset_xcheck rtl, netlist and routed: pass; broken-gate copy fails as it must
   scan_shift: pass, 16 chains; cut chain: pass, exactly the cut chain fails
   Scan chains in build/narrow/layout/scan_chains_cts.txt match the database: 16 chains, 12148 flops
   slvt_share: 8849 SLVT of 64884 cells, 13.6% (at most 25%)
   start_utilization: 8428.1 um2 of cells over 42688.5 um2 of core less 25248.7 um2 of macros, 48.3% (target 48%)
   port_clocks: insertion 362.5 ps, port register skew 51.3 ps (judged by the sign-off clocks check)
   macro_hold_cells: 1085 buffers and delay cells and 1146 inverters ahead of 4368 macro inputs (driven from flops 4368, logic 0, ports 0, undriven 0); ceiling 5400
   idle_power: idle 3.032 mW (cells 0.454, macros' Liberty 2.578, 1600 ns) over busy standard cells 31.385 mW (382 ns), 9.7% (at most 15%)
   targets: 5 passed, 0 failed

The port-register skew that the own check prints is the largest over both
modes, here the shift mode at SS (41.7 and 51.3 ps, against the shift
clock's bound of 500 ps). In functional mode at SS it is 35.1 ps (base) and
25.4 ps (narrow), within 40 ps; the core reset synchronizer's second flop
now launches to the handshake ports and counts among the port registers.
The integration notes (section Release 2.1) give the insertion and skew of
both clocks at each corner against release 2.0.

DRC windows
-----------

Besides the whole and release runs, which draw the default windows, three
further draws on each layout in the clone (``signoff run ... --only drc
--seed N -j 4``, seeds 41, 42 and 43, each into its own folder; the narrow
ones with the narrow revision's ``-D`` settings):

.. code-block:: text

   base   release run  PASS  drc  3 of 3 items passed   (96 of 480 windows)
   base   --seed 41    PASS  drc  3 of 3 items passed
   base   --seed 42    PASS  drc  3 of 3 items passed
   base   --seed 43    PASS  drc  3 of 3 items passed
   narrow release run  PASS  drc  3 of 3 items passed   (90 of 450 windows)
   narrow --seed 41    PASS  drc  3 of 3 items passed
   narrow --seed 42    PASS  drc  3 of 3 items passed
   narrow --seed 43    PASS  drc  3 of 3 items passed

``$PYTHON_EXE scripts/drc_windows.py 313.794 147.960 32 15`` (and
``294.948 147.960 30 15`` for the narrow die) over the release run's and
the three draws' folders of each revision:

.. code-block:: text

   base:   96 (release run), then 52, 24 and 14 not seen before (seeds 41 to 43)
           distinct windows at least 186 of 480
   narrow: 90 (release run), then 51, 18 and 16 not seen before (seeds 41 to 43)
           distinct windows at least 175 of 450

Two windows of one draw can fall on one place, so the counts are lower
bounds.

Hand-off views and parent trial
-------------------------------

.. code-block:: text

   handoff-check base: 11 passed, 1 failed
     FAIL timing ss: south out setup: a port differs by 1.2 ps
     FAIL timing ss: APB in setup: a port differs by 1.2 ps
   handoff-check narrow: 11 passed, 1 failed
     FAIL timing ss: south out setup: a port differs by 1.0 ps
     FAIL timing ss: APB in setup: a port differs by 1.0 ps
   sdc func: PASS, ... loads alone, with no source line, and every port budget names its reference pin   (both revisions)
   sdc shift: PASS, ... loads alone, with no source line, and every port budget names its reference pin  (both revisions)
   released: PASS, SIZE 313.794 x 147.960 um and all 587 signal pins at their released positions (views/released/keflavik_txd_1.1_pins.txt)
   released: PASS, SIZE 294.948 x 147.960 um and all 587 signal pins at their released positions (views/released/keflavik_txd_narrow_1.1_pins.txt)
   probe released: the check failed on req_valid, as it must           (both revisions)
   PARENT nets 587 unrouted 0 violations 0                              (both revisions)
   parent-trial base: pass
   parent-trial narrow: pass

The GDS, abstract, released-pin, SPEF (three corners), routed-netlist
equivalence and both stand-alone SDC checks passed in both revisions.
The timing check passed at TT and FF in both revisions and failed at SS,
where its tolerance of 1.0 ps on one port's slack, view against flat timing,
was exceeded by ``tex_data`` outputs (south out) and APB inputs: by up to
1.2 ps in the base revision and by just over 1.0 ps in the narrow one (the
check prints the largest difference of each group to 0.1 ps). The mean
difference of each group is 1.1 ps or less, with the view below flat
timing. The read-back of release 2.1's timing views is therefore not
passed, and the check stays as it is, with these as listed misses.

The resets and the scan ports part from flat timing, as the check lists
them, by up to 287.1 ps (resets) and 416.7 ps (scan) at SS in the base
revision and 289.0 and 416.9 ps in the narrow one, since the views cannot
carry their ``set_max_delay -ignore_clock_latency`` bounds; the parent
constrains those ports itself (integration notes, section Release 2.0).

The abstract and the three timing views of each revision are byte for byte
the committed ones under ``views/``, and each 2.1 abstract is byte for byte
the 2.0 abstract of its revision.

sha256 of every 2.1 hand-off file, from ``build/flow/handoff`` and
``build/narrow/handoff`` of the clone. The GDS streams carry the time at
which they were written, so a later build of the same layout gives another
GDS checksum.

.. code-block:: text

   5ccf46f3b61d9ace967a0b1b542c56e43bf73e363a4ac07bd52e071ea0504bb3  flow/handoff/keflavik_txd.gds
   762bd0045c8c5532ade7804e40f332ee1096588e06bc4047e4fa023e7f6349a9  flow/handoff/keflavik_txd.lef
   156fe9855743c3c703be426a02ff5c8c1e606bd4a17f9050e4461d1ed9c82182  flow/handoff/keflavik_txd.v
   fc7c783f894ef9cdc741a244a141ec27ffb9eb6686dfdaaf6f90fbab5ce0e9f4  flow/handoff/keflavik_txd_ff.lib
   4a8270f2927493eb441184aa801cb7bc77e5e42e558965d4cc347fb5e59ce57e  flow/handoff/keflavik_txd_ff.spef
   c9460f5e2e7a8c9d4f510a7268cc5ba9201f12b9a585df8f8661d0c14212d7ce  flow/handoff/keflavik_txd_func.sdc
   5386f7984208530d5f7e33d93aa8a6ab40a35fe074cf6a9b50b01231bd46ce54  flow/handoff/keflavik_txd_shift.sdc
   dc5c472fe8baedb3ca2d74e49b06984e27fb2dd97961112fede43663f2c95740  flow/handoff/keflavik_txd_ss.lib
   cb2a4ecf6e7dde9c85ad44546b4bdfaa0a88b75f439f545b7759584c704ba582  flow/handoff/keflavik_txd_ss.spef
   6eefbff6f24e9bbd826cf4a17343349deae4322fceb19c705e954f52e4ca5580  flow/handoff/keflavik_txd_tt.lib
   550fe61eb96e2b5030328e2cdcefa38c769312fd0e36dbd5219a8a4a03270d0a  flow/handoff/keflavik_txd_tt.spef
   6cdfca40db6a05093300ab7a6a68a7ccaadb91c830ab5adffaa22d87a899a615  narrow/handoff/keflavik_txd.gds
   98d8bc3db54c44182b6ee8504a2d99c680c9b2c6b6eccf0f11f30bc37e466a5e  narrow/handoff/keflavik_txd.lef
   9a8dd4bbbe1e53420a25905b4602f699f98b772d8060063a6112e3b489906e26  narrow/handoff/keflavik_txd.v
   aaf6ddaff450ac90bbc5d47b4f0d17d81ba6ad3c4ca73c1bc0b80a4324335da7  narrow/handoff/keflavik_txd_ff.lib
   36b57578932c619ed4e093153be1cb674cb42ef87531a5f3ddb2fb22413da7dc  narrow/handoff/keflavik_txd_ff.spef
   8aeba5e2732c6a727abe1c87d44b9b763235ff6891f24a66e0494c9c87690609  narrow/handoff/keflavik_txd_func.sdc
   2f4dc8e2d7fd2d80aefa33e01f034f1f4f4cc96973ece1a424765056e5c07597  narrow/handoff/keflavik_txd_shift.sdc
   370e8f2ab79ea4ec4e2f70fd77286b14df6e80c9a16b12d9913eef480eceb73d  narrow/handoff/keflavik_txd_ss.lib
   7b6b5d081fdca6a2c8c5286da58c9222cc4bf8b1bb05732aa30f1e82fa652144  narrow/handoff/keflavik_txd_ss.spef
   9dc64bc341ce202bc2d36e01ddd881b6ac33e274fb3416286f436fd84e98c73b  narrow/handoff/keflavik_txd_tt.lib
   e9e9148da6b4f562c6951f07c561c4cb227f1335bb69ff50586a0b4d14c9ffad  narrow/handoff/keflavik_txd_tt.spef

Layouts
-------

The final DEFs and the synthesized netlist of the clone:

.. code-block:: text

   31fb5bc7c73a738398e368f13ec1a095a27e0bfe1e27fa65344a8898cd495520  flow/layout/final.def
   0a2c1b2fe0c536ec65997d1850f6d1d29a4502fc8a4172b9a57c816865fd31aa  narrow/layout/final.def
   c63497bc4b8d2b4bb9c4574ecf00f094ce7ab5a2ce421d196aeafbe182defc09  flow/synth/keflavik_txd.v

``runs/keflavik_txd_21_route.png`` and
``runs/keflavik_txd_21_narrow_route.png`` are drawn by ``make route-image
THREADS=7`` (and ``REVISION=narrow``) with ``flow/route_image.tcl`` from
these final DEFs; those drawn so from the lost first build of the clone
were byte for byte the same.

CI
--

``.ci/run`` in a fresh clone of ccd6a14 (which differs from b2feb56 in run
records and documents only) with an empty ``HOME``: ``10 passed, 0
failed``, exit 0 after about 450 s (7.5 minutes). The clone had no locked
limits beside it, so its ``lock`` check reported nothing to compare.

What this run did not do
------------------------

* DRC judged a sample of the windows (above), not every window.
* The macro timing, power and IR drop rest on the kit's typical-only SRAM
  views and are estimates, as the sign-off notes on every run.
* The parent trial routes the pins from a bare parent's edges only.
* The timing views' read-back misses its tolerance (above); the check was
  not changed.
* No ECO or metal change was made on the routed databases; the flow's own
  route-stage repair is the only timing repair after routing.
* The hold cells by kind and the power by group were not recorded for
  release 2.1 (``make recovery-record`` was not run on these layouts).
