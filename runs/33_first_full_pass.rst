Run 33: first full pass of release 2.0 and RTL freeze
=====================================================

Both revisions of the 2.0 RTL (7a9b0ea, unchanged since) built from the RTL
to GDS at 800 ps and judged by the whole sign-off and the own checks, with
the recovery tables of each final layout. The flow changes of run 32 are in;
this run adds two more, found while building, and one fix to an own check.

How it was run
--------------

In the own checkout, ``THREADS=7`` throughout. The base revision at fda595c:
``make gds``, ``make views``, ``make signoff SIGNOFF_FLAGS=--record``. The
narrow revision in a second checkout at d96bc4d (fda595c with the overflow
allowance below): ``make gds REVISION=narrow``, ``make views
REVISION=narrow``, ``make signoff REVISION=narrow SIGNOFF_FLAGS=--record``.
The second checkout has no locked limits beside it, so its run shows
``lock`` as not applicable; the base run, beside them, passed it. The
allowance does not bind the base revision, whose global routes ended with
no overflow: its final DEF at fda595c and the one that a first build of the
release clone made at d32f452 were byte for byte the same, and so were the
two narrow ones. That first build was lost with the build folders before
the release runs, and run 34 built both layouts again at 4d3ce9c from an
empty build folder.

Then, on each final layout and its whole run: ``make recovery-record``,
``make hold-spread`` and ``make stage-slacks`` (``REVISION=narrow`` for the
narrow one).

Flow changes found while building
---------------------------------

========================================= ========================================= ===========================================
Change                                    What called for it                        Result
========================================= ========================================= ===========================================
The clock tree stage pads each hold cell  The base build stopped after the first    Both global routes of the base revision
that it adds by one site on each side     global route with one M2 track over the   end with no overflow; detailed routing
while legalizing (``hold_cell_padding``,  reserve at x 33.6, y 94.1 um. The cells   ends with no violation. Hold cells and
fda595c)                                  of the 12 x 8 um box there filled 90% of  timing at the stage are unchanged.
                                          it after the clock tree stage and none
                                          of it before: 349 were hold cells, 348
                                          of them on the 64 write data inputs of
                                          ``u_bank0.u_ep0.u_macro`` at its pin
                                          edge (about five a bit).
Global routing may leave up to 4 tracks   The narrow build stopped with 3 tracks    The narrow revision routes with no
over the reserved capacity before         over the reserve on 3 M2 edges at x 101   detailed routing violation: setup +14.9
detailed routing (``overflow_allowance``, to 103, y 70 to 78 um, each with free     ps, hold +6.3 ps on the flow's
was 0; d96bc4d)                           tracks, where the cells fill 41 to 49%    extraction.
                                          of the bins; the router's rounds had
                                          settled at 3 to 5 tracks from the 17th
                                          round on. A trial with a 3% M2 reserve
                                          in the narrow revision ended the first
                                          route with none and the second with one
                                          track at the same edge (x 102.0, y 73.0
                                          um, 17 tracks). The reserve holds back
                                          some 30,000 M2 tracks in all.
========================================= ========================================= ===========================================

The four-state reset check named the output stage's head and tail flags of
release 1.2, which the 2.0 output buffer no longer has, and stopped in the
base revision's own checks. It now holds the entry-valid, read and write
pointer, valid and taken flops and the intake's owed-block count and
registered accept known after reset, reads ``taken_last`` only while
``taken`` is high (the pair count reads it only then, and it loads from an
entry's last flag, which is written only with the entry), and runs ``clk``
at 800 ps (d32f452). In the first run of the new check ``taken_last`` was
unknown after reset, before it was read only with ``taken``. The RTL,
synthesized and routed netlists pass, and the copy whose output gate lost
the reset fails, in both revisions.

Whole sign-off
--------------

Both runs ended ``SIGNOFF PASS``: 31 checks passed in the base revision
(``antenna``, ``levels`` and ``record`` not applicable, the last because the
run wrote ``runs/signoff.csv``), 30 in the narrow one (and ``lock``). The
own checks passed in both: 5 of 5 targets, the reset check on the RTL,
synthesized and routed netlists and its broken copy, the scan shift through
all 16 chains and its cut copy, and the scan order of 16 chains and 12,139
flops.

=================================== ============ ============
Figure (sign-off, whole run)        Base         Narrow
=================================== ============ ============
Setup slack, func SS                +19.2 ps     +22.6 ps
Setup slack, func TT / FF           +135.4 /     +123.3 /
                                    +173.2 ps    +172.9 ps
Hold slack, SS / TT / FF (worst     +25.1 /      +23.3 /
of both modes)                      +14.9 /      +14.7 /
                                    +8.4 ps      +8.3 ps
Worst output path, func SS          +64.3 ps     +66.8 ps
Static IR drop, VDD / VSS           1.73 / 1.88% 1.96 / 1.97%
Standard-cell power, busy window    30.90 mW     30.97 mW
Idle over busy standard-cell power  9.9%         9.9%
Cell area                           9,934.9 um2  10,026.8 um2
SLVT share                          13.3%        14.0%
Starting utilization                41.7%        48.3%
``clk`` port-register skew, func    24.7 /       24.5 /
SS / TT / FF                        21.2 /       19.5 /
                                    18.7 ps      16.8 ps
Coverage, lines / branches          100% /       100% /
                                    99.86%       99.86%
Mutants, all / control              27 of 30,    27 of 30,
                                    18 of 20     18 of 20
Planted faults caught               13 of 13     13 of 13
DRC (the deck's windows drawn),     clean, 0     clean, 0
router violations
=================================== ============ ============

The worst setup path at SS is in the unpack engine in both revisions
(``decode4_fits`` to ``colour_bits`` in ``u_block_mode``, base;
``unquantized_values`` to ``operand_first`` in ``u_endpoints``, narrow).
The one branch that the bench does not take is the ``else`` at
``rtl/txd_intake.v`` line 224. The surviving mutants are release 1.0's
five (7, 19, 23, 90, and 100, which is 1.0's 99), with mutants 95 and 102
proved equivalent (Top-level testbench, section Surviving mutants).

RTL freeze
----------

This is the first full pass of release 2.0: scan, clock tree, route, GDS and
a whole sign-off of both revisions. The RTL of release 2.0 is frozen at
7a9b0ea. No RTL change was made after it.

Worst setup slack by stage
--------------------------

``make stage-slacks`` on each whole run: the worst setup slack at SS
(func) of the paths that end in each pipeline stage, unit or port. Release
1.2 is its own release layout at 938 ps, rebuilt in run 35 and read by the
same script; the census of run 31 gives 1.2's RTL at 800 ps before the
changes.

==================== ============ ============ ============
Where the path ends  1.2, base,   2.0, base    2.0, narrow
                     938 ps (ps)  (ps)         (ps)
==================== ============ ============ ============
E0 intake            +390.4       +56.1        +42.2
E1                   +81.1        +55.9        +45.6
E2                   +215.7       +99.4        +104.0
E3                   +169.5       +117.1       +101.6
E4                   +42.3        +37.8        +34.5
E5                   +73.9        +64.2        +73.4
E6                   +42.5        +22.8        +23.9
E7                   +68.2        +33.9        +33.1
E8 output            +36.0        +45.0        +58.5
Lookup, other        +92.5        +82.4        +72.4
Unpack engine        +33.1        +19.2        +22.6
Counters             +55.7        +94.3        +116.0
Clock gate enables   +84.8        +111.2       +113.0
Macro inputs         +337.1       +178.0       +230.8
Port ``tex_ready``   +46.2        +60.0        +27.6
Port ``tex_data``    +253.7       +64.3        +66.8
Port ``req_valid``   +99.0        +49.7        +40.7
Port ``blk_valid``   +62.6        +48.5        +49.1
Port ``blk_data``    (none)       +155.2       +125.8
==================== ============ ============ ============

``tex_data`` is now an output path from the output buffer's read pointer
and entries (DR-31), 64 ps inside its budget. In release 1.2 ``tex_ready``
reached 262 endpoints; in 2.0 it reaches 8 (the read pointer, entry-valid,
``valid_flop`` and transfer flops), at +60.0 ps (base) and +27.6 ps
(narrow). Each endpoint counts once, under the start of its worst path: in
1.2 the worst paths into the block FIFO's 512 data flops started at
``blk_valid``, through the entries' enables (518 endpoints, none under
``blk_data``), and in 2.0 they start at ``blk_data``, while ``blk_valid`` is
the worst start of 8.

Hold cells by kind
------------------

``make recovery-holds``. Each hold cell is classed by the endpoint that it
reaches with the least slack. Release 1.2's figures are run 29's.

======================================= ======== ======== ======== ========
Kind of path                            1.2 base 2.0 base 1.2      2.0
                                                          narrow   narrow
======================================= ======== ======== ======== ========
Scan shift, Q to scan input             90       69       110      82
From an input port                      779      495      634      787
Register to register, across branches   1,534    525      2,184    474
Into macro inputs                       241      461      1,045    1,321
Register to register, one branch        282      13       36       89
Other                                   44       87       2        0
All hold cells                          2,970    1,650    4,011    2,753
Their area                                       131.9             217.8
                                                 um2               um2
======================================= ======== ======== ======== ========

Hold cells between gated branches fell from 1,534 to 525 (base) and from
2,184 to 474 (narrow). With the unpack engine's branch clocked two buffers
later (run 32), the unpack record's direct paths into the lookup's write
data need none; the new largest pair is the intake (launch) to the unpack
engine (capture): 483 (base) and 439 (narrow) cells, the cost of that
useful skew, counted here. The next are lookup to unpack (23 and 18) and
intake to lookup (11 and 16). Hold cells at macro inputs grew from 241 to
461 (base) and from 1,045 to 1,321 (narrow), the lookup's write data
registers standing next to the first data macro of their column (348 of
the base stage's ones on ``u_bank0.u_ep0``, above).

Macro clock lead (DR-26)
------------------------

``make recovery-clocks``: the macros' clock arrival against the registers
that drive their inputs, at FF in functional mode, least over each bank's
macros and registers.

======== ============ ============
Bank     Base (ps)    Narrow (ps)
======== ============ ============
0        44.8         37.2
1        47.6         34.7
2        47.0         41.6
3        50.5         40.7
======== ============ ============

Every bank of both revisions keeps at least 30 ps.

Clock tree
----------

=================================== ============ ============ ============ ============
Figure, func mode                   1.2 base     2.0 base     1.2 narrow   2.0 narrow
=================================== ============ ============ ============ ============
``clk`` insertion, mean, SS         366.5 ps     369.1 ps     349.6 ps     355.5 ps
``clk`` insertion, max - min, SS    38.3 ps      74.1 ps      31.3 ps      78.2 ps
``clk`` insertion, mean, FF         214.4 ps     215.7 ps     201.9 ps     206.6 ps
``clk`` insertion, max - min, FF    22.2 ps      48.3 ps      22.3 ps      47.1 ps
``pclk`` insertion, mean, SS        241.0 ps     242.6 ps     234.2 ps     235.8 ps
Port-register skew, func SS         18.2 ps      24.7 ps      15.6 ps      24.5 ps
Port-register skew, shift SS        20.2 ps      48.0 ps      15.6 ps      48.7 ps
Clock buffers                       394          429          443          372
Clock power, sign-off               4.46 mW      5.47 mW      4.61 mW      5.19 mW
=================================== ============ ============ ============ ============

The spread of ``clk`` insertion doubled by design: the unpack engine's
3,218 registers are clocked about 55 ps later at SS (407 to 419 ps, base)
than the other branches (344 to 369 ps). Within each branch the skew is at
most 20.5 ps (base) and 15.9 ps (narrow) at SS. The port-register skew in
functional mode stays within 40 ps (5% of 800 ps); in shift mode, where
the unpack engine's scan inputs count as port registers, it reaches 48.7
ps, against 500.

Power by group
--------------

``make recovery-power``, at the workload's busy window, in mW. Release
1.2's figures are at 938 ps (run 29; 1.066 GHz).

==================================== ======== ======== ======== ========
Group                                1.2 base 2.0 base 1.2      2.0
                                                       narrow   narrow
==================================== ======== ======== ======== ========
Registers, internal                  11.99    14.26    11.93    14.38
Registers, switching                 1.05     1.35     1.13     1.37
Clock buffers, internal              1.14     1.54     1.28     1.34
Clock buffers, switching (wires)     3.17     3.74     3.16     3.67
Clock gates                          0.14     0.18     0.16     0.18
Combinational, without hold cells    7.75     9.58     7.71     9.75
Hold cells                           0.08     0.06     0.06     0.09
Leakage, all cells                   0.11     0.18     0.13     0.19
Total (power_mw - macro_power_mw)    25.445   30.899   25.562   30.971
==================================== ======== ======== ======== ========

At 1.17 times the clock the standard cells take 1.21 times the power; the
goal of 33.0 mW is met by 2.1 and 2.0 mW. Leakage rose from 0.11 to 0.18
mW with 13 to 14% SLVT cells (1.2: 1.7 and 5.4%). The hold cells take
0.06 and 0.09 mW.

Hold margin
-----------

``make hold-spread`` on both final layouts against their whole runs, over
every endpoint that the flow times under 30 ps at FF:

.. code-block:: text

   base:   endpoints 29,148, in both 29,148; largest spread 5.62 ps (u_core_reset.first, shift), 99th percentile 3.92 ps, median 0.51 ps
   narrow: endpoints 29,109, in both 29,109; largest spread 4.41 ps (g_lane[1].u_lane.weights_e4[428], func), 99th percentile 2.11 ps, median 0.49 ps

The route-stage ECO's margin of 6 ps (run 32) covers both.
