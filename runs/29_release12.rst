Run 29: release 1.2, both revisions built, signed off and released
==================================================================

Release 1.2 re-implements the 1.1 function with the flow of run 28 (commits
2c739ca, 53b4cd9, 0b1cca3, 682b82f, 7ddd01a and 2e72334). This run builds
both revisions from the committed files, signs them off, runs the release
runs from one clean clone beside the locked limits, and compares them with
release 1.1 and with the baseline of run 27.

Every layout stage ran with 7 threads. The build folders of the earlier
trials were lost before this run, so every figure below comes from layouts
built anew from the committed files. The ``rebuilt`` check of each whole run
found the committed views of both revisions equal to the ones built here,
and the ``record`` check of the base release run found its figures within
2% of the rows that fa1ccc9 had recorded from the earlier build.

Steps, in order:

#. In the project's own checkout at fa1ccc9: ``make gds THREADS=7`` and
   ``make gds REVISION=narrow THREADS=7`` (base and narrow layouts), then
   ``make signoff REVISION=narrow SIGNOFF_FLAGS=--record THREADS=7``, which
   renewed the narrow rows of ``runs/signoff.csv`` (commit 04e1855).
#. In a clean clone beside the locked limits, at fa1ccc9, with an empty
   build folder: ``make signoff SIGNOFF_FLAGS=--release THREADS=7``, the
   base release run, which built the base layout again from the RTL.
#. In the same clone, pulled forward to 04e1855 (which changed only
   ``runs/signoff.csv``): ``make signoff REVISION=narrow
   SIGNOFF_FLAGS=--release THREADS=7``, the narrow release run, which built
   the narrow layout again.
#. ``make recovery-record`` (and ``REVISION=narrow``) on the final layouts
   and their sign-off folders.
#. Release 1.1 rebuilt for the comparison in a clone of aac1717 with no
   locked limits beside it: the base ECO layout by ``make eco-signoff
   THREADS=7``, whose sign-off was stopped once the layout was built, to
   free memory for the runs above, and the narrow one by ``make eco-layout
   REVISION=narrow THREADS=7``. Then the sign-off's ``placement``,
   ``parasitics``, ``corners``, ``slack``, ``clocks`` and ``power`` checks
   alone (``--only``) on each ECO layout, and the head's
   ``recovery-power``, ``recovery-holds`` and ``recovery-clocks`` steps
   pointed at them.

Sign-off verdicts
-----------------

.. code-block:: text

   narrow, whole run (--record), own checkout at fa1ccc9
   SIGNOFF PASS keflavik_txd_narrow: 31 passed; not applicable: antenna, levels, record

   base, release run, clean clone at fa1ccc9
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels

   narrow, release run, the same clone at 04e1855
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels

Each release run is ``make signoff`` itself with ``--release`` passed to
the sign-off, which runs every check of the whole run and then the release
bars, so the clone's two runs are also its whole runs of both revisions.
The narrow release run's figures equal those of the narrow whole run (all
112 figures of the two reports, but for the simulator's time), so the two
builds of the narrow layout gave the same result.

Targets
-------

From the two release runs (``report.json``), and the own checks after each
(``make targets``):

===================================== ============== ============ ============
Target                                Limit          Base         Narrow
===================================== ============== ============ ============
Setup, SS, OCV, func                  >= 0 ps        +33.1 ps     +31.5 ps
Hold, SS / TT / FF, func and shift    >= 0 ps        +19.3 /      +21.3 /
                                                     +17.7 /      +15.3 /
                                                     +10.3 ps     +9.2 ps
Standard-cell power, busy window      <= 25.6 mW     25.445 mW    25.562 mW
Cell area                             <= 10,100 um2  9,914.4 um2  10,020.5 um2
Static IR drop                        <= 2.5%        1.93%        2.15%
Hit throughput / latency              2.0 / 10       2.0 / 10     2.0 / 10
``clk`` port-register skew, func SS   <= 46.9 ps     18.2 ps      15.6 ps
DRC violations in the drawn windows   0              0 (184/480)  0 (168/450)
Lines / branches covered              >= 90%         100% / 100%  100% / 100%
Mutants, all / control                >= 85% / 70%   90% / 90%    90% / 90%
===================================== ============== ============ ============

The own checks after each release run (``make own-checks``, in the clone)
passed in both revisions:

.. code-block:: text

   base
   reset_xcheck rtl, netlist and routed: pass; broken-gate copy fails as it must
   scan_shift: pass, 16 chains; cut chain: pass, exactly the cut chain fails
   Scan chains in build/flow/layout/scan_chains_cts.txt match the database: 16 chains, 11997 flops
   slvt_share: 1097 SLVT of 64762 cells, 1.7% (at most 25%)
   start_utilization: 8347.0 um2 of cells over 45436.2 um2 of core less 25248.7 um2 of macros, 41.3% (target 42%)
   port_clocks: insertion 366.5 ps, port register skew 20.2 ps (judged by the sign-off clocks check)
   macro_hold_cells: 312 buffers and delay cells and 1185 inverters ahead of 4368 macro inputs; ceiling 5400
   idle_power: idle 2.915 mW (cells 0.337, macros' Liberty 2.578, 1876 ns) over busy standard cells 25.445 mW, 11.5% (at most 15%)
   targets: 5 passed, 0 failed

   narrow
   reset_xcheck rtl, netlist and routed: pass; broken-gate copy fails as it must
   scan_shift: pass, 16 chains; cut chain: pass, exactly the cut chain fails
   Scan chains in build/narrow/layout/scan_chains_cts.txt match the database: 16 chains, 11997 flops
   slvt_share: 3524 SLVT of 65827 cells, 5.4% (at most 25%)
   start_utilization: 8347.0 um2 of cells over 42688.5 um2 of core less 25248.7 um2 of macros, 47.9% (target 48%)
   port_clocks: insertion 349.6 ps, port register skew 15.6 ps (judged by the sign-off clocks check)
   macro_hold_cells: 1199 buffers and delay cells and 1172 inverters ahead of 4368 macro inputs; ceiling 5400
   idle_power: idle 2.935 mW (cells 0.357, macros' Liberty 2.578, 1876 ns) over busy standard cells 25.562 mW, 11.5% (at most 15%)
   targets: 5 passed, 0 failed

The port-register skew of the own check is the largest over both modes
(shift at SS in the base revision); in functional mode at SS it is 18.2 ps
(base) and 15.6 ps (narrow). The own check's macro hold count takes every
buffer and delay cell on the path into a macro input, so it differs from
the recovery record's count below, which classes each hold cell by its
worst endpoint.

The narrow revision's power meets its goal by 0.04 mW (0.15%), so a later
change that adds power to it may break the goal.

Power by group
--------------

``make recovery-power``, at the busy window, in mW. The baseline is run 27's
(the 1.1 function with the 1.0 flow).

==================================== ======== ======== ======== =============
Group                                Baseline Base     Narrow   Base less
                                                                baseline
==================================== ======== ======== ======== =============
Registers, internal                  13.17    11.99    11.93    -1.18
Registers, switching                 1.13     1.05     1.13     -0.08
Clock buffers, internal              1.92     1.14     1.28     -0.78
Clock buffers, switching (wires)     3.64     3.17     3.16     -0.47
Clock gates                          0.09     0.14     0.16     +0.05
Combinational, without hold cells    7.68     7.75     7.71     +0.07
Hold cells                           0.75     0.08     0.06     -0.67
Leakage, all cells                   0.15     0.11     0.13     -0.04
Total (power_mw - macro_power_mw)    28.535   25.445   25.562   -3.09
==================================== ======== ======== ======== =============

The registers' internal power fell by 1.18 mW, most of it the lookup's
1,024 write-data registers, which synthesis now gates in words of 64 bits
(run 28 had put them at 1.36 mW in release 1.1). The clock buffers fell by
1.25 mW: 402 cells in the power grouping against 498, with leaf clusters of
64 registers. The hold cells fell by 0.67 mW with their count.

Cells added by stage
--------------------

``make recovery-stages``. Net cells and net area added by each stage; the
baseline's from run 27.

============================ ============== ============== ==============
Stage                        Baseline       Base           Narrow
============================ ============== ============== ==============
Synthesis                    60,391 cells,  58,412 cells,  58,412 cells,
                             8,544.4 um2    8,347.0 um2    8,347.0 um2
Scan swap, global placement  +4,426,        +3,142,        +3,017,
                             +1,264.9       +1,200.2       +1,186.6
Placement repair             -287, +9.5     +25, +51.2     -58, +53.6
Clock tree, repair, hold     +4,506,        +1,487,        +3,115,
                             +445.7         +183.7         +298.7
Global route repair, hold    +2,510,        +110, +8.8     +53, +37.9
                             +233.7
Route ECO                    +3,031,        +1,586,        +1,288,
                             +222.3         +123.5         +96.6
Final                        74,577 cells,  64,762 cells,  65,827 cells,
                             10,720.5 um2   9,914.4 um2    10,020.5 um2
============================ ============== ============== ==============

Hold cells by kind
------------------

``make recovery-holds``. Each hold cell is classed by the endpoint that it
reaches with the least slack.

======================================= ======== ======== ========
Kind of path                            Baseline Base     Narrow
======================================= ======== ======== ========
Scan shift, Q to scan input             7,984    90       110
From an input port                      781      779      634
Register to register, across branches   343      1,534    2,184
Into macro inputs                       248      241      1,045
Register to register, one branch        82       282      36
Other                                   0        44       2
All                                     9,438    2,970    4,011
Area (um2)                              754.7    235.1    312.4
======================================= ======== ======== ========

Reordering the chains along the leaf clusters took the scan shift hold cells
from 7,984 to 90. The hold cells between registers of different branches
grew from 343 to 1,534 (base) and 2,184 (narrow): the gated branches are no
longer balanced against each other as closely as the default tree did, and
the write-data gates of the lookup add a branch level that the other
registers of the lookup do not have. Of the 2,970 base hold cells 814 serve
more than one endpoint (1,278 of 4,011 in the narrow revision); the repair
puts its delay at the driver where all of a driver's loads need it.

Hold margins
~~~~~~~~~~~~

The clock tree stage repairs hold to 2 ps at both corners on placement
parasitics. The global route stage repairs only where hold misses (margin
-0.5 ps), since with the clock tree stage's 2 ps it had added 2,303 cells
in run 28 and left the least slack at 7.8 ps. The route-stage ECO repairs
to 7 ps on the flow's own extraction of the routed wires: on the baseline
the sign-off was up to 6.07 ps more pessimistic than the flow on every
endpoint with less than 30 ps (run 27). The sign-off's least hold slack
came out at +10.3 ps (base) and +9.2 ps (narrow), both at FF, where the
flow's own figures after the ECO were +10.9 and +9.6 ps.


Clock tree
----------

``make recovery-clocks``, func mode, insertion from the sign-off's sinks.

=================================== ============== ============== ==============
Figure                              Baseline       Base           Narrow
=================================== ============== ============== ==============
Clock buffers                       498            394            443
By size, BUFx16f / 12 / 8 / 4       0/332/140/26   20/192/48/134  20/159/152/112
Clock gates                         11             27             27
Buffers from ``clk`` to a register  6 to 9         7 to 10        7 to 9
``clk`` insertion, SS, min / mean / 312.1 / 318.8  346.3 / 366.5  335.1 / 349.6
max (ps)                            / 331.7        / 384.7        / 366.3
``clk`` insertion, FF, min / mean / 186.0 / 193.8  200.7 / 214.4  192.7 / 201.9
max (ps)                            / 209.6        / 222.9        / 215.1
Sign-off clock power                not recorded   4.46 mW        4.61 mW
=================================== ============== ============== ==============

The 1.2 tree is deeper than the baseline's by about 48 ps at SS in the base
revision: the register tree hangs behind two BUFx12 at its root so that the
bank gates, which tap the clock ahead of them, keep the macros early, and
the larger leaf clusters drive more load each. The parent sees the deeper
insertion in the timing views (integration notes, section Release 1.2).

Macro clock lead (DR-26)
~~~~~~~~~~~~~~~~~~~~~~~~

The clock at the registers that drive each macro's inputs, less the clock at
the macro's pin, on the final layout with the sign-off's parasitics
(``make recovery-clocks``, least over the bank's macros):

======== ============== ============== ============== ==============
Bank     Base, FF       Base, SS       Narrow, FF     Narrow, SS
======== ============== ============== ============== ==============
0        49.7 ps        124.3 ps       37.6 ps        108.5 ps
1        51.9 ps        124.5 ps       42.6 ps        114.0 ps
2        57.5 ps        132.1 ps       44.4 ps        115.5 ps
3        54.8 ps        128.6 ps       45.7 ps        117.4 ps
======== ============== ============== ============== ==============

Every lead is at least 30 ps at FF, as DR-26 asks. Hold repair adds no cell
on a clock net, so these are also the leads before hold repair, at the
routed wires. The hold cells ahead of macro inputs are 241 (base) and 1,045
(narrow), 17.6 and 77.6 um2, and both revisions are inside the area goal
with them.

Release 1.1 against release 1.2
-------------------------------

``make recovery-compare`` with release 1.1's ECO layouts, rebuilt in a
clone of aac1717 with 7 threads, and their sign-off checks above: their
cell areas and slacks equal release 1.1's (10,645.9 and 10,588.9 um2,
+25.6 and +34.4 ps of setup, +9.5 and +10.3 ps of hold). The script fails
if a table is missing, was written from another layout, or disagrees with
the sign-off's insertion.

.. code-block:: text

   ========================================================== =========== =========== =========== ===========
   Figure                                                     Base 1.1    Base 1.2    Narrow 1.1  Narrow 1.2
   ========================================================== =========== =========== =========== ===========
   clk insertion mean, SS (ps)                                311.5       366.5       301.6       349.6
   clk insertion skew (max - min), SS (ps)                    23.1        38.3        32.9        31.3
   clk insertion mean, FF (ps)                                195.6       214.4       184.2       201.9
   clk insertion skew (max - min), FF (ps)                    19.0        22.2        27.8        22.3
   pclk insertion mean, SS (ps)                               246.4       241.0       216.5       234.2
   pclk insertion mean, FF (ps)                               158.0       145.3       133.7       141.6
   clk port-register skew, func SS (ps)                       5.44        18.15       8.93        15.59
   clk port-register skew, func TT (ps)                       7.04        12.30       7.16        11.56
   clk port-register skew, func FF (ps)                       7.87        8.78        6.31        9.16
   clk port-register skew, shift SS (ps)                      13.94       20.19       22.93       15.59
   clk port-register skew, shift TT (ps)                      11.67       15.45       20.18       11.56
   clk port-register skew, shift FF (ps)                      10.16       13.74       19.62       10.61
   hold cells (cells)                                         9432        2970        8833        4011
   hold cells binding in func only (cells)                    71          488         1           229
   hold cells binding in shift only (cells)                   63          35          32          30
   hold cells binding in both modes (cells)                   9298        2447        8800        3752
   hold cells with no timed endpoint (cells)                  0           0           0           0
   hold cells, register to register, one branch (cells)       183         282         192         36
   hold cells, register to register, across branches (cells)  67          1534        390         2184
   hold cells, scan shift (cells)                             7963        90          7031        110
   hold cells, into macro inputs (cells)                      465         241         489         1045
   hold cells, from an input port (cells)                     752         779         731         634
   hold cells, other (cells)                                  2           44          0           2
   clock buffers (cells)                                      442         394         545         443
   clock buffer area (um2)                                    96.27       73.28       117.00      81.53
   clock gates (cells)                                        11          27          11          27
   clock power, sign-off (mW)                                 5.4794      4.4616      5.8831      4.6068
   clock buffers, internal and switching (mW)                 5.3660      4.3162      5.7651      4.4408
   registers, internal and switching (mW)                     14.3625     13.0436     14.2457     13.0537
   combinational logic, no hold cells, internal and switching (mW) 7.7307      7.7545      7.7554      7.7088
   hold cells, internal and switching (mW)                    0.7775      0.0836      0.6234      0.0633
   standard cells, total of the groups (mW)                   28.5015     25.4454     28.6459     25.5619
   cell area, sign-off (um2)                                  10645.92    9914.41     10588.91    10020.45
   standard-cell power, sign-off (power_mw - macro_power_mw) (mW) 28.5015     25.4454     28.6459     25.5619
   setup slack, sign-off (ps)                                 25.58       33.07       34.45       31.48
   hold slack, sign-off (ps)                                  9.46        10.28       10.32       9.21
   ========================================================== =========== =========== =========== ===========

Against release 1.1 the hold cells fell by 6,462 (base) and 4,822
(narrow), nearly all of them on the scan shift paths; the clock buffers by
48 and 102, and the clock power by 1.0 and 1.3 mW. The hold cells between
gated branches and, in the narrow revision, ahead of the macro inputs grew,
as above. The tree is 55 and 48 ps deeper at SS, and the port-register
skew in functional mode at SS grew from 5.4 to 18.2 ps (base) and from 8.9
to 15.6 ps (narrow), within the bound of 46.9 ps.


DRC windows
-----------

Besides the release runs, three further draws on each 1.2 layout, in the
clone, three threads each, beside the other runs (``signoff run ... --only
drc --seed N``, seeds 21, 22 and 23, each into its own folder; the narrow
ones with the narrow revision's ``-D`` settings). Every draw passed:

.. code-block:: text

   base   release run  PASS  drc  3 of 3 items passed   (96 of 480 windows)
   base   --seed 21    PASS  drc  3 of 3 items passed
   base   --seed 22    PASS  drc  3 of 3 items passed
   base   --seed 23    PASS  drc  3 of 3 items passed
   narrow release run  PASS  drc  3 of 3 items passed   (90 of 450 windows)
   narrow --seed 21    PASS  drc  3 of 3 items passed
   narrow --seed 22    PASS  drc  3 of 3 items passed
   narrow --seed 23    PASS  drc  3 of 3 items passed

``scripts/drc_windows.py`` over the four folders of each revision:

.. code-block:: text

   base:   distinct windows at least 184 of 480
   narrow: distinct windows at least 168 of 450

Hand-off views and parent trial
-------------------------------

In the clone at a0dc242, which adds the ``handoff-released`` step and
changes no input of the layouts: ``make handoff THREADS=7`` and ``make
parent-trial THREADS=7``, then the same with ``REVISION=narrow``, and
``make handoff-probe-released`` for each revision.

.. code-block:: text

   handoff-check base: 10 passed, 0 failed
   handoff-check narrow: 10 passed, 0 failed
   released: PASS, SIZE 313.794 x 147.960 um and all 587 signal pins at their released positions (views/released/keflavik_txd_1.1_pins.txt)
   released: PASS, SIZE 294.948 x 147.960 um and all 587 signal pins at their released positions (views/released/keflavik_txd_narrow_1.1_pins.txt)
   probe released: the check failed on req_valid, as it must           (both revisions)
   PARENT nets 587 unrouted 0 violations 0                              (both revisions)
   parent-trial base: pass
   parent-trial narrow: pass

Every view read back within its bounds. The largest difference of one
port's slack, view against flat timing, was 0.7 ps at SS, 0.4 ps at TT and
0.3 ps at FF in the base revision, and 0.9, 0.5 and 0.3 ps in the narrow
one, against the check's 1.0 ps. The resets and the scan ports part from
flat timing by up to 300 ps (resets) and 372 ps (scan inputs and outputs)
at SS, as listed, since the views cannot carry their ``set_max_delay
-ignore_clock_latency`` bounds. The abstract and the three timing views of
each revision are byte for byte the committed ones under ``views/``, and
each 1.2 abstract is byte for byte the 1.0 abstract of its revision.

``make pin-tables`` from the clone's two final DEFs wrote the integration
notes' pin tables again with only their header (the DEF's path and
checksum) changed, so the committed tables stand.

sha256 of every 1.2 hand-off file, from ``build/flow/handoff`` and
``build/narrow/handoff`` of the clone. The GDS streams carry the time at
which they were written; in release 1.1 a rebuilt GDS differed from the
released one in that stamp alone (run 25), which this run did not check
again for 1.2.

.. code-block:: text

   50ab574be230fb906a8be48a5d39a0a6dca788a3e3e24bd8a65fe8ea14094762  flow/handoff/keflavik_txd.gds
   762bd0045c8c5532ade7804e40f332ee1096588e06bc4047e4fa023e7f6349a9  flow/handoff/keflavik_txd.lef
   5ef384d6d5d0a8dd26373eb259478b78879123a97d54ad832d73529f65864bfb  flow/handoff/keflavik_txd.v
   afef63252f4cc3672d18a17ead50fbd5cfbcbaa2b901c980af3990813691a6f0  flow/handoff/keflavik_txd_ff.lib
   f0076dc8f17cfc79c7114caa303d54a8ccc9cdf4f147eb6d56c8a49f82403e0c  flow/handoff/keflavik_txd_ff.spef
   e76e6b0e50e609e691c53c36677bf78707470c20f5cd9c3c43263a4086347379  flow/handoff/keflavik_txd_func.sdc
   4e410e0420ba91348550f54932b90960b6a1a9894c62ec3e995254ff75454b00  flow/handoff/keflavik_txd_shift.sdc
   6790d1a9b17244f4c288d9e2c49bb15d7eb0616248d73291c4c73cd86779bd35  flow/handoff/keflavik_txd_ss.lib
   75334e711121f256bc130738ce30f6fd01da1c7f36bacd3f3606ef46f6947f5b  flow/handoff/keflavik_txd_ss.spef
   1ba8096a6f0daec44c097dc250035e5bd670438df14e014ea8552178ea85619a  flow/handoff/keflavik_txd_tt.lib
   bfce61ab7406262360629cba28d32417bb4a2e2fa358563253f69fe84715488e  flow/handoff/keflavik_txd_tt.spef
   6bb72b350e811656080627b9287d2e8388c22ae25aaec7436ef17d5a0ee77678  narrow/handoff/keflavik_txd.gds
   98d8bc3db54c44182b6ee8504a2d99c680c9b2c6b6eccf0f11f30bc37e466a5e  narrow/handoff/keflavik_txd.lef
   3382e573e089307f5e058e051d1f9b3b633157270a8932771d16ad1ee6fdffb0  narrow/handoff/keflavik_txd.v
   14ced38ef8a8d4a79ca6b1d68f52768c4679b73ed07cfaf9574e9b2db20b3037  narrow/handoff/keflavik_txd_ff.lib
   2ba9dc35da1bafdbeb2f0e443c007f1c42db01b992a0785e76d8a459b955c873  narrow/handoff/keflavik_txd_ff.spef
   e76e6b0e50e609e691c53c36677bf78707470c20f5cd9c3c43263a4086347379  narrow/handoff/keflavik_txd_func.sdc
   4e410e0420ba91348550f54932b90960b6a1a9894c62ec3e995254ff75454b00  narrow/handoff/keflavik_txd_shift.sdc
   bea8be57b4563130f84c878d10fede5005b86036c2397a314088e8cf04059fa0  narrow/handoff/keflavik_txd_ss.lib
   a332b7da4184f88838f1a668f4d85b0da0c086190647fea1d4663b7e9e75ed86  narrow/handoff/keflavik_txd_ss.spef
   9492ae337d69a07198ad71ed816aac2dfedcbbaf4d6ae8e5815a2697b4ad2d48  narrow/handoff/keflavik_txd_tt.lib
   5e30ee3c370a99c9306b9e08defb175f76a312866338f5a74647ecfbc77e5103  narrow/handoff/keflavik_txd_tt.spef

CI
--

``.ci/run`` in a fresh clone of f0d1dbd with an empty ``HOME`` and nothing
else running on the machine: ``9 passed, 0 failed``, exit 0 after 1,026 s
(17.1 minutes). The function checks (bench 171 s, coverage 247 s, mutants
486 s, faults 535 s, at 12 threads) ran beside the layout steps at 4
threads. The clone had no locked limits beside it, so its ``lock`` check
reported nothing to compare.

What this run did not do
------------------------

* The build folders of the trials of run 28 were lost, so no figure of
  this run comes from them; the layouts were built anew at the same
  commits' inputs. In the project's own checkout a ``make route-image``
  with another thread count rebuilt both layouts at that count, since the
  count is part of every stage's stamp; those builds were not used, and
  every figure above comes from the 7-thread builds of the clone, or of the
  own checkout before that rebuild (the narrow whole run, whose figures the
  clone's narrow release run repeated).
* Release 1.1's figures come from a rebuild in a clone of aac1717 and from
  six sign-off checks on it, not from a whole run; release 1.1's own whole
  and release runs are those of runs 25 and 26.
* The baseline of run 27 was not built again.
* No hand-placed trunk: run 28's trial h1 found that the tree builder runs
  its trunk along the same line, with no gain.
* The hold cells between gated branches and, in the narrow revision, ahead
  of the macro inputs grew against release 1.1; no further trial was run
  to bring them down, since both revisions meet the goals.
* DRC judged a sample of the windows (above).
