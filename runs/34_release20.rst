Run 34: release 2.0, both revisions signed off from one clean clone
===================================================================

Release 2.0 is the 1.25 GHz speed grade of both revisions (runs 31 to 33).
This run builds both revisions from the committed files of the release
commit 4d3ce9c, in one clean clone beside the locked limits, with an empty
build folder, and signs them off: the whole run and the release run of
each revision, the own checks after each, the hand-off views and their
read-back, the parent trial and three further DRC draws on each layout.

The clone was ``/work/rel20``, made at ba8482f and moved forward to 4d3ce9c
by fast-forward pulls, with no local change (``git status`` clean) and the
locked limits beside it. A first build in it was lost with every build
folder of the machine before this run, so the build folder (a link to a
folder under ``/var/cache``) was empty at its start and every figure below
comes from the layouts built here from the files of 4d3ce9c. Every layout stage ran
with 7 threads.

Steps, in order:

#. ``make signoff THREADS=7``: synthesis, the base layout to GDS, its views,
   the whole sign-off and the own checks.
#. Once the base floorplan stood, beside it: ``make signoff REVISION=narrow
   THREADS=7``, the same for the narrow revision, from the base netlist and
   floorplan.
#. After both: ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` and ``make
   signoff REVISION=narrow SIGNOFF_FLAGS=--release THREADS=7``, side by side.
   Every layout stage was up to date, so these ran the release runs and the
   own checks on the same layouts.
#. DRC draws with ``--seed`` 31, 32 and 33 on each layout (``signoff run
   ... --only drc --seed N``, each into its own folder; the narrow ones with
   the narrow revision's ``-D`` settings).
#. ``make handoff THREADS=7``, ``make handoff-probe-released`` and ``make
   parent-trial THREADS=7``, each also with ``REVISION=narrow``.

Sign-off verdicts
-----------------

.. code-block:: text

   base, whole run
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels

   narrow, whole run
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels

.. code-block:: text

   base, release run (signoff run ... --release)
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels

   narrow, release run
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels

Both release runs' reports carry ``release: true`` and list no check as not
run.

Every other check of the four runs passed too. ``record`` held the figures
of each run within the sign-off's tolerance of the rows of
``runs/signoff.csv`` that 4d3ce9c recorded from run 33's builds, and
``rebuilt`` found the committed abstract and timing views of each revision
equal to the ones built here.

Each release run's report gives the same 112 figures as the whole run of
its revision, but for the simulator's time (``rtl_simulation_s``). The 20
figures of each revision that ``runs/signoff.csv`` holds from run 33's
builds in the own checkout are equal to these at the six digits that the
file keeps, so the layouts built here and there give one result.

Targets
-------

From the whole runs (``report.json``) and the own checks after them
(``make targets``):

===================================== ============== ============ ============
Target                                Limit          Base         Narrow
===================================== ============== ============ ============
Setup, SS, OCV, func                  >= 0 ps        +19.2 ps     +22.6 ps
Setup, TT / FF, func                  >= 0 ps        +135.4 /     +123.3 /
                                                     +173.2 ps    +172.9 ps
Hold, SS / TT / FF, func and shift    >= 0 ps        +25.1 /      +23.3 /
                                                     +14.9 /      +14.7 /
                                                     +8.4 ps      +8.3 ps
Standard-cell power, busy window      <= 33.0 mW     30.899 mW    30.971 mW
Cell area                             <= 10,600 um2  9,934.9 um2  10,026.8 um2
Static IR drop                        <= 2.5%        1.88%        1.97%
Hit throughput / latency              2.0 / 10       2.0 / 10     2.0 / 10
``clk`` insertion / skew, SS          (none)         369.1 /      355.5 /
                                                     74.1 ps      78.2 ps
DRC violations in the drawn windows   0              0 (188/480)  0 (176/450)
Lines / branches covered              >= 90%         100% /       100% /
                                                     99.86%       99.86%
Mutants, all / control                >= 26/30,      27/30, 18/20 27/30, 18/20
                                      14/20
===================================== ============== ============ ============

Total power over the busy window is 88.40 mW (base) and 88.48 mW (narrow),
of which the macros draw 57.51 mW. The global router ended with no
overflow in the base revision and with one track over the reserve on one
M2 edge in the narrow one (first route 3 tracks, allowance 4); detailed
routing ended with no violation in both.

The own checks after the whole runs passed in both revisions:

.. code-block:: text

   base
   reset_xcheck rtl, netlist and routed: pass; broken-gate copy fails as it must
   scan_shift: pass, 16 chains; cut chain: pass, exactly the cut chain fails
   Scan chains in build/flow/layout/scan_chains_cts.txt match the database: 16 chains, 12139 flops
   slvt_share: 8520 SLVT of 64273 cells, 13.3% (at most 25%)
   start_utilization: 8418.0 um2 of cells over 45436.2 um2 of core less 25248.7 um2 of macros, 41.7% (target 42%)
   port_clocks: insertion 369.1 ps, port register skew 48.0 ps (judged by the sign-off clocks check)
   macro_hold_cells: 529 buffers and delay cells and 1141 inverters ahead of 4368 macro inputs; ceiling 5400
   idle_power: idle 3.061 mW (cells 0.483, macros' Liberty 2.578, 1600 ns) over busy standard cells 30.899 mW (382 ns), 9.9% (at most 15%)
   targets: 5 passed, 0 failed

   narrow
   reset_xcheck rtl, netlist and routed: pass; broken-gate copy fails as it must
   scan_shift: pass, 16 chains; cut chain: pass, exactly the cut chain fails
   Scan chains in build/narrow/layout/scan_chains_cts.txt match the database: 16 chains, 12139 flops
   slvt_share: 9146 SLVT of 65500 cells, 14.0% (at most 25%)
   start_utilization: 8418.0 um2 of cells over 42688.5 um2 of core less 25248.7 um2 of macros, 48.3% (target 48%)
   port_clocks: insertion 355.5 ps, port register skew 48.7 ps (judged by the sign-off clocks check)
   macro_hold_cells: 1376 buffers and delay cells and 1168 inverters ahead of 4368 macro inputs; ceiling 5400
   idle_power: idle 3.052 mW (cells 0.474, macros' Liberty 2.578, 1600 ns) over busy standard cells 30.971 mW (382 ns), 9.9% (at most 15%)
   targets: 5 passed, 0 failed

The own checks after the release runs printed the same lines in both
revisions.

The port-register skew that the own check prints is the largest over both
modes, the shift mode at SS (48.0 and 48.7 ps, against the shift clock's
bound of 500 ps, 5% of 10 ns). In functional mode it is 24.7 ps (base) and
24.5 ps (narrow) at SS, 21.2 and 19.5 ps at TT and 18.7 and 16.8 ps at FF,
within 40 ps (5% of 800 ps); the sign-off's ``clocks`` check judged both
modes against their bounds. The own check's macro hold count takes every
buffer and delay cell on the path into a macro input, so it differs from
run 33's count by kind, which classes each hold cell by its worst endpoint.

DRC windows
-----------

Besides the whole and release runs, which draw the default windows, three
further draws on each layout in the clone (``signoff run ... --only drc
--seed N``, seeds 31, 32 and 33, each into its own folder; the narrow ones
with the narrow revision's ``-D`` settings). Seed 31 of the base layout
ran with one thread beside the whole runs, the others with two or three.
Every draw passed:

.. code-block:: text

   base   release run  PASS  drc  3 of 3 items passed   (96 of 480 windows)
   base   --seed 31    PASS  drc  3 of 3 items passed
   base   --seed 32    PASS  drc  3 of 3 items passed
   base   --seed 33    PASS  drc  3 of 3 items passed
   narrow release run  PASS  drc  3 of 3 items passed   (90 of 450 windows)
   narrow --seed 31    PASS  drc  3 of 3 items passed
   narrow --seed 32    PASS  drc  3 of 3 items passed
   narrow --seed 33    PASS  drc  3 of 3 items passed

``$PYTHON_EXE scripts/drc_windows.py 313.794 147.960 32 15`` (and
``294.948 147.960 30 15`` for the narrow die) over the four folders of each
revision:

.. code-block:: text

   base:   95 (release run), then 51, 30 and 12 not seen before (seeds 31 to 33)
           distinct windows at least 188 of 480
   narrow: 90 (release run), then 42, 31 and 13 not seen before (seeds 31 to 33)
           distinct windows at least 176 of 450

Two windows of one draw fell on one place in some draws, so the counts are
lower bounds. The draw favours windows with more wires, so each new seed
adds fewer windows not seen before.

Hand-off views and parent trial
-------------------------------

In the clone after the release runs: ``make handoff THREADS=7``, ``make
handoff-probe-released`` and ``make parent-trial THREADS=7``, then the same
with ``REVISION=narrow``.

.. code-block:: text

   handoff-check base: 8 passed, 2 failed
     FAIL timing ss: south out setup: a port differs by 1.2 ps
     FAIL timing ss: APB in setup: a port differs by 1.4 ps
     FAIL timing tt: APB in setup: a port differs by 1.1 ps
   handoff-check narrow: 9 passed, 1 failed
     FAIL timing ss: south out setup: a port differs by 1.2 ps
   released: PASS, SIZE 313.794 x 147.960 um and all 587 signal pins at their released positions (views/released/keflavik_txd_1.1_pins.txt)
   released: PASS, SIZE 294.948 x 147.960 um and all 587 signal pins at their released positions (views/released/keflavik_txd_narrow_1.1_pins.txt)
   probe released: the check failed on req_valid, as it must           (both revisions)
   PARENT nets 587 unrouted 0 violations 0                              (both revisions)
   parent-trial base: pass
   parent-trial narrow: pass

The GDS, abstract, released-pin, SPEF (three corners) and routed-netlist
equivalence checks passed in both revisions, and the timing check at FF in
both and at TT in the narrow one. The timing check failed where its
tolerance of 1.0 ps on one port's slack, view against flat timing, was
exceeded: by the base revision at SS (``tex_data`` outputs up to 1.17 ps,
``apb_paddr[10]`` 1.36 ps and ``apb_paddr[11]`` 1.10 ps) and at TT
(``apb_paddr[10]``, 1.06 ps), and by the narrow one at SS (``tex_data``
outputs up to 1.20 ps). The read-back of release 2.0's timing views is
therefore not passed, and the check stays as it is, with these as listed
misses. Read from the port tables of the check (``handoff_check/*/ports_*.txt``),
every port over 1.0 ps has less slack in the view than in flat timing:
over all 517 timed signal ports, corners and checks the view is at most
1.36 ps more pessimistic (17 ports at SS and 1 at TT over 1.0 ps in the
base revision, 10 at SS in the narrow one) and at most 0.37 ps more
optimistic. In release 1.2 the largest difference was 0.9 ps (run 29).
A view gives each output's delay and each input's check as tables over
load and slew, read between their index points, and the likely cause is
that reading at the comparison's load and slew; it was not traced arc by
arc. The writer's own help lists no setting for the tables' index points,
so none was tried.

The resets and the scan ports part from flat timing, as listed by the
check, by up to 294.8 ps (resets) and 416.2 ps (scan) at SS in the base
revision and 277.6 and 406.7 ps in the narrow one, since the views cannot
carry their ``set_max_delay -ignore_clock_latency`` bounds; the parent
constrains those ports itself (integration notes, section Release 2.0).

The abstract and the three timing views of each revision are byte for byte
the committed ones under ``views/``, and each 2.0 abstract is byte for byte
the 1.2 abstract of its revision (sha256 below and at 04e1855). ``make
pin-tables`` from the clone's two final DEFs wrote the integration notes'
pin tables again with only their header (the DEF's checksum) changed, so
the committed tables stand.

sha256 of every 2.0 hand-off file, from ``build/flow/handoff`` and
``build/narrow/handoff`` of the clone. The GDS streams carry the time at
which they were written, so a later build of the same layout gives another
GDS checksum.

.. code-block:: text

   dd7855afbc9a1c5adb222e725cee6d8d1370e569a69a4fe0709db604df69b476  flow/handoff/keflavik_txd.gds
   762bd0045c8c5532ade7804e40f332ee1096588e06bc4047e4fa023e7f6349a9  flow/handoff/keflavik_txd.lef
   4848916d4319a506c28c3ba2ad7c648330ea785a105c70cdafec43c308708330  flow/handoff/keflavik_txd.v
   fbb1f585b38ee4cfb169da9e0e32e6bc6b4a56c96e7156e3afbcdf007762cf9f  flow/handoff/keflavik_txd_ff.lib
   3989ee196a72f578659160e9610462c3a6bf59271cd84a456cc46b681c41dfdd  flow/handoff/keflavik_txd_ff.spef
   abd739acbfe3df168debd0f44ba4a608d504ebc8dbe390d295507f29c269a89b  flow/handoff/keflavik_txd_func.sdc
   940f4c9e467aac4a0fcdd795e1f5533712b59fd17a672c24d2450ae74dd7dd7c  flow/handoff/keflavik_txd_shift.sdc
   4ab660995efbd205ab79a0423bf57ab2911fa7cb4d07804b2b744013dd576b0c  flow/handoff/keflavik_txd_ss.lib
   6ed9867c615d641c20971f279a14de3dbb14f544e7756d76b1e54399d93a7e14  flow/handoff/keflavik_txd_ss.spef
   62b4313efc3d4b43a9b391254cdb339a63f1111b1ff5b12c14a95694492e70a6  flow/handoff/keflavik_txd_tt.lib
   9017310455d6d9a301eee85772510a485a830df3f1b4bc8a23f62b110e0ae821  flow/handoff/keflavik_txd_tt.spef
   25a3473409f6f353f24cd74cb0d6acb2ba480419a77ca88136797fcfe1a737f1  narrow/handoff/keflavik_txd.gds
   98d8bc3db54c44182b6ee8504a2d99c680c9b2c6b6eccf0f11f30bc37e466a5e  narrow/handoff/keflavik_txd.lef
   bee3eb9a77daef6926038f3cb84daefa19046965ada772dd7e0512c136f7841b  narrow/handoff/keflavik_txd.v
   281c6a03d694107d0d977ca3ee912ea9b9e718dfbea3f2e03b6c1d41e3ff7062  narrow/handoff/keflavik_txd_ff.lib
   6f064ed668e41841f4185e42c580b1565de237dabf66cadc183e264e16970f35  narrow/handoff/keflavik_txd_ff.spef
   abd739acbfe3df168debd0f44ba4a608d504ebc8dbe390d295507f29c269a89b  narrow/handoff/keflavik_txd_func.sdc
   940f4c9e467aac4a0fcdd795e1f5533712b59fd17a672c24d2450ae74dd7dd7c  narrow/handoff/keflavik_txd_shift.sdc
   0fe666529967780f37d9a95d2b843aba6ec1a1efffbad410b946fb658ffcd0b9  narrow/handoff/keflavik_txd_ss.lib
   cebda40d8138517b44691a5672cca870f3f96804bbab4edac406c16eb6bfd511  narrow/handoff/keflavik_txd_ss.spef
   fe4585e4c563aa2c10a22783bc4d629eab293fc200520d26216087b923b6304a  narrow/handoff/keflavik_txd_tt.lib
   f1030e8bb7da101a9abdb0103580c3a206776b0fbacb33cabf8be82154cb5e9f  narrow/handoff/keflavik_txd_tt.spef

Layouts
-------

The final DEFs and the synthesized netlist of the clone:

.. code-block:: text

   18e99921d9cd567c8ddccce1c926dc9cdca6c3c038cc6a3aad6640e35b2e913a  flow/layout/final.def
   2eb8d261c5662d3d77c2d6ae02b890c012f4d90b65bde1eed7e1e02872fd1249  narrow/layout/final.def
   52073c15692fcd4428df8ba1ed12f011dc6387f8497c754b234220a282f618d2  flow/synth/keflavik_txd.v

``runs/keflavik_txd_20_route.png`` and ``runs/keflavik_txd_20_narrow_route.png``
are drawn by ``make route-image THREADS=7`` (and ``REVISION=narrow``) with
``flow/route_image.tcl`` from these final DEFs; the pictures drawn so from
the lost first build of the clone were byte for byte the same.

CI
--

``.ci/run`` in a fresh clone of 7f74279 (which differs from 4d3ce9c in run
records and documents only) with an empty ``HOME`` and nothing else running
on the machine: ``10 passed, 0 failed``, exit 0 after 465 s (7.8 minutes).
The function checks (bench 90 s, coverage 117 s, mutants 205 s, faults 258
s, at 12 threads) ran beside the layout steps at 4 threads. The clone had no
locked limits beside it, so its ``lock`` check reported nothing to compare.

What this run did not do
------------------------

* DRC judged a sample of the windows (above), not every window.
* The macro timing, power and IR drop rest on the kit's typical-only SRAM
  views and are estimates, as the sign-off notes on every run.
* The parent trial routes the pins from a bare parent's edges only.
* The timing views' read-back misses its tolerance (above); the check was
  not changed.
* The GDS streams were not compared with those of run 33's builds, which
  carry other time stamps.
