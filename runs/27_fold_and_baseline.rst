Run 27: release 1.1 folded into the head, and the baseline of release 1.2
=========================================================================

The bypass of release 1.1 is now part of ``rtl/`` and ``tb/``, which equal
the locked copies, and the head's configuration follows it (the
Keflavik-TXD implementation plan, section Release 1.2). This run checks the
fold and then measures the folded design built with the unchanged 1.0 flow,
which is the baseline that the re-spin of release 1.2 is judged against.

Fold
----

Commits c70364d (RTL, testbench, design description, limits) and ef3f733
(configuration, faults, the ECO off the head). The configuration declares the
BYPASS crossing beside PROFILE's, drops ``apb_pwdata[1]`` from the unread
inputs, and names the seven bypass faults as patches on ``rtl/`` under
``tests/faults``. The six faults of release 1.0 were rebased onto the folded
RTL; five only moved by a few lines.

.. code-block:: text

   signoff run ... --only crossings,structure,faults     (1.0 layout left in the build folder)
   PASS  faults       13 of 13 items passed, 1612 s
   FAIL  structure    6 of 7: unread_input: apb_pwdata[1]
   FAIL  crossings    7 of 8: qualified/u_apb.profile_value: u_apb.bypass_value, u_counters.bypass_value
                      matches no crossing that an earlier entry has not taken

   signoff run ... --only crossings,structure -D layout_dir=<baseline layout>
   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed

The first pair of failures came from the build folder, which still held the
release 1.0 layout: both checks read the layout's netlist, where the BYPASS
registers do not exist. On the folded baseline layout both pass. Every fault
fails its bench run, the seven bypass faults ``test=bypass`` and the six of
1.0 as before.

Baseline
--------

The folded RTL synthesizes to 60,391 cells and 8,544.4 um2 (1.1's patched
RTL: 60,391 too). The baseline was built in a worktree at c70364d with the
1.0 flow (``make gds`` and ``make signoff``, 7 threads). Its configuration
was still 1.0's, so structure and crossings failed there as above, and the
committed views were 1.0's, so ``rebuilt`` failed.

.. code-block:: text

   SIGNOFF FAIL keflavik_txd: 27 passed; failed: structure, crossings, rebuilt, goals, record
   FAIL  goals        2 of 5: die_area_um2 46589 (at most 46429)
                              standard_cell_power_mw 28.535 (at most 25.6)
                              cell_area_um2 10720 (at most 10100)
   PASS  mutants      survivors 7, 19, 23 (all), 90, 112 (control), as in release 1.1
   figures: setup_slack_ns=0.036908 hold_slack_ns=0.012021 power_mw=78.103

The floorplan script derived the outline from the netlist's area, and the
folded netlist is 66 um2 larger than 1.0's, so the die grew to 314.874 x
147.960 um. The outline is the parent's, so the floorplan now holds the
released one (5,771 sites by 540 rows of core), and the starting
utilization is checked against its aim as before.

Power by group
--------------

``make recovery-power`` on the baseline's sign-off, at the busy window:

==================================== ====== ======== ======
Group                                Cells  mW       Share
==================================== ====== ======== ======
Registers, internal                  11,997 13.17    46.2%
Registers, switching                        1.13     4.0%
Clock buffers, internal              498    1.92     6.7%
Clock buffers, switching (wires)            3.64     12.8%
Clock gates                          11     0.09     0.3%
Combinational, without hold cells    52,633 7.68     26.9%
Hold cells                           9,438  0.75     2.6%
Leakage, all cells                          0.15     0.5%
Total (power_mw - macro_power_mw)           28.535
==================================== ====== ======== ======

In release 1.1's sign-off, 1,024 write-data registers of the lookup took
1.36 mW and 512 registers of the intake's fill buffer 0.68 mW, and none of
them toggled in the busy window: they load only on a fill.

Cells added by stage
--------------------

``make recovery-stages``:

============================ ====== ===== ======= ====== =========
Stage                        Clock  Hold  Other   Net    Net area
                             buffers cells buffers cells  (um2)
============================ ====== ===== ======= ====== =========
Synthesis                                         60,391 8,544.4
Scan swap, global placement  0      0     4,628   4,426  +1,264.9
Placement repair             0      0     315     -287   +9.5
Clock tree, repair, hold     498    3,983 123     4,506  +445.7
Global route repair, hold    0      2,429 150     2,510  +233.7
Route ECO                    0      3,026 5       3,031  +222.3
Final                                             74,577 10,720.5
============================ ====== ===== ======= ====== =========

Hold cells by kind
------------------

``make recovery-holds``; each hold cell is classed by the endpoint that it
reaches with the least slack, and by the scene where that endpoint's
sign-off hold slack is least. All bind at FF; 9,302 bind in both modes.

======================================= ===== ======== ======
Kind of path                            Cells um2      mW
======================================= ===== ======== ======
Scan shift, Q to scan input             7,984 637.0    0.673
From an input port                      781   67.2     0.078
Register to register, across branches   343   25.9     0.001
Into macro inputs                       248   18.6     0.000
Register to register, one branch        82    6.0      0.008
All                                     9,438 754.7    0.760
======================================= ===== ======== ======

Clock tree
----------

``make recovery-clocks``: 498 buffers (332 BUFx12, 140 BUFx8, 26 BUFx4),
six to nine buffers from the port to a register. ``clk`` insertion 312.1 /
318.8 / 331.7 ps (min / mean / max) at SS and 186.0 / 193.8 / 209.6 ps at FF.
The macros lead the registers that drive their inputs by 71.5 to 77.2 ps at
least at SS in each bank, and by 33.6 (bank 1) to 46.1 ps (bank 2) at FF. The
worst hold paths at FF are shift paths whose launch and capture share the
tree down to a leaf or one level above it (CRPR 24 to 29 ps).

Hold margin
-----------

The route-stage ECO repaired hold to 10 ps on the flow's own extraction. On
the baseline, the sign-off's hold slack at FF was compared with the flow's
for every endpoint (28,340 in common). Where the flow's slack was under 30 ps
(13,682 endpoints), the sign-off was at most 6.07 ps more pessimistic, 3.34
ps at the 1st percentile, 0.47 ps at the median. The margin becomes 7 ps.

What this run did not do
------------------------

The baseline ran with release 1.0's configuration and views, so its
structure, crossings and rebuilt failures say nothing about the folded
configuration; the passes above on the same layout do. Idle power and the
own checks were run on the baseline only in part.
