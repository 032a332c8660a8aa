Run 28: trials of the release 1.2 re-spin
=========================================

Run 27's tables put the baseline's 28.5 mW of standard-cell power mostly in
the registers' clock pins (13.2 mW) and the clock tree (5.6 mW), and its
2,176 um2 of cells added after synthesis mostly in hold cells on scan shift
paths (7,984 cells, 637 um2). The trials below were judged at the clock tree
stage on the baseline's placement, unless a line says otherwise, with the
flow's own timing on placement parasitics. Their power figures come from a
probe with 10% activity on every net, so they compare trials with each other
and are not the sign-off's figures.

Register tree
-------------

Each trial rebuilt the whole tree on the baseline's placement; the bank
trees were built as in release 1.1. Power is the probe's, in mW; insertion
is the mean at lane 0's registers.

======= ======================================= ============ ======== ========= ===========
Trial   Settings                                Buffers      Clock    Registers SS / FF
                                                             buffers            (ps)
======= ======================================= ============ ======== ========= ===========
t0      release 1.1: default clusters           503          6.24     15.20     357 / 217
e1      clusters of 30 within 30 um             547          6.00     15.22     355 / 215
e2      clusters of 64 within 60 um             359          5.44     15.33     344 / 209
e3      as t0, BUFx4 to BUFx8 only (6f chosen)  786          6.35     15.15     345 / 205
e4      clusters of 64 within 90 um             364          5.45     15.33     351 / 214
e5      as e2, BUFx8 to BUFx16f                 318          5.88     15.29     335 / 213
f1      e2 with root gates at their registers   326          5.45     15.34     337 / 208
f2      f1 with BUFx16f at the root and in list 420          5.92     15.25     318 / 202
f3      f1, cells at most 100 um apart          327          5.42     15.34     328 / 199
h1      f3 with a BUFx16f trunk to the middle   325          5.42     15.34     343 / 212
======= ======================================= ============ ======== ========= ===========

Larger clusters (e2) cut the clock buffers by 144 and their power by 13%,
against 0.8% more register power from the slower edges. Root gates at the
centroid of their registers and a bound on the distance between tree cells
shortened the tree by 29 ps at SS (f3). A hand-placed trunk from the west
pin to the middle of the band made no difference (h1): the builder runs its
own trunk along the same line. Two trials that built the trunk and the
gated branches in separate calls (not in the table) came out 100 ps deeper,
because each later call balanced the earlier trees again. The flow takes f3.

Bank trees
----------

With the f3 register tree and the bank trees built by the tool, the macros'
clocks came out at 158 to 197 ps at FF against about 199 ps at the
registers: the builder balances the bank nets against the register tree and
gives the lead away, whatever buffers or distances it was given (three
trials). The flow therefore builds the bank nets itself:

#. One BUFx12 at each macro's clock pin, the gate between them: the pins of
   a bank span 245 um, and the far macros came 100 ps late (1,539 hold
   cells at macro inputs on the base placement, 4,428 with the gated write
   data).
#. A buffer west and one east of the gate, each driving its macros'
   buffers, BUFx16f and a stronger gate (ICGx8DC): data macros at 203 to
   219 ps at FF and 747 hold cells at macro inputs; the pin buffers could
   not stand in the pin channels, which have no rows, so each channel's 49
   um of clock wire and the pin's 25 fF stay on the buffer at its mouth.
#. The same, with the buffers 6 um back from the channels' mouths: the
   narrow revision's first global route had overflowed by one track at the
   mouth of a south channel, where the buffers stood among the channel's
   data wires.
#. The register tree behind two BUFx12 at its root, with the bank gates
   tapping the clock ahead of them. On the narrow placement, trials with
   none, one and two of these buffers gave 1,253, 1,849 and 975 hold cells
   at macro inputs; the builder balances the tree anew each time, so the
   count is not monotonic.

Clock gating in synthesis
-------------------------

The registers that load only on a fill are clocked in every cycle of the
busy window. Synthesis can gate registers on their enables, but each gated
register also loses its hold multiplexer, and the starting utilization must
stay within one point of 42% in the released outline (8,277 to 8,681 um2 of
cells).

=========================================== ===== ====== ========== ============
Gated in synthesis                          Gates Bits   Cell area  Start util.
                                                         (um2)      base
=========================================== ===== ====== ========== ============
None (baseline)                             0     0      8,544.4    42.3%
Every enable                                930   6,351  7,848      38.9%
Every enable, at least 32 bits a gate       205   6,210  7,692      38.1%
The lookup, at least 32 bits a gate         51    1,584  8,259      40.9%
The lookup's write data                     147   1,024  8,386      41.5%
The lookup's write data, 16 to 64 bits      16    1,024  8,347.0    41.3%
=========================================== ===== ====== ========== ============

The last line is taken: 16 gates of 64 bits, which leaves 47.9% in the
narrow outline. The gated netlist is proved equal to the RTL (``make
equiv``, and the sign-off's ``equiv`` and ``rtl`` on the first layout), and
the inferred gates take ``scan_en`` as their test enable in the scan step.

Sizing after setup repair
-------------------------

``repair_timing -recover_power 100`` after the setup repair was taken back by
the tool on the gated placement ("it saved no area, or it cost slack"): the
setup repair already sizes every cell for slack and area together. On the
baseline's clock tree database it had saved 21 um2 and 0.2 mW of the probe's
figure for 4.4 ps of setup slack. The step stays in the flow.

Scan chains and hold
--------------------

After the tree, the chains are cut anew along the leaf clusters of each
gated branch (``flow/scan_order.tcl``). On the base revision 11,689 of
11,981 shift hops stay on one leaf net and 23 cross root gates, against
5,467 and 4,174 before. The order in the final database is checked against
the stage's list by ``make scan-order``, since the shift simulation sees only
each chain's length and inversion.
