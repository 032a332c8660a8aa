Keflavik-TXD integration notes
==============================

Keflavik-TXD sits in the texture unit of each shader core, between the L1
texture cache to its north and the texture filter to its south, with the
shader core's load/store cache to its east. It is delivered as one hard block,
``keflavik_txd``, in two revisions: the base outline and a narrow one, 6%
narrower, for the grown load/store cache. Both have the same ports and come
from one synthesis, and both are delivered because the top-level floorplan has
not been chosen yet. Port behaviour is given in the Keflavik-TXD interface.
This note covers what the parent must supply, connect and keep clear.

The layout figures below come from the signed-off final layouts, run 19 for
the base revision and run 20 for the narrow one. Each table names its run.
Release 1.0 (run 23) rebuilt both layouts byte for byte, and its sign-off,
own checks and read-back of the views gave the same figures.

Release 1.1
-----------

Release 1.1 adds CTRL.BYPASS (the Keflavik-TXD interface, section Cache
bypass) as an ECO on the final layouts of both 1.0 revisions. The outline,
pins, grid and every 1.0 cell's place are unchanged, so everything in this
note holds for release 1.1 except what this section gives. The 1.1 figures
come from run 24, whose second build release 1.1 rebuilds byte for byte
(run 25).

* The 1.1 views are committed at release 1.1's commit (aac1717) under
  ``views/keflavik_txd_eco`` and ``views/keflavik_txd_eco_narrow``, and
  ``make eco-handoff`` writes them there from the ECO's final database. The
  cell in each is still ``keflavik_txd``.
* ``apb_pwdata[1]`` is now read (CTRL.BYPASS). The views give it setup and
  hold arcs, and only ``apb_pwdata[31:2]`` and ``apb_paddr[1:0]`` drive
  nothing.
* Chain 7 has 800 flops and chain 15 has 58, in both revisions. Chain 7
  gained five ``clk`` registers and no longer inverts, and chain 15 gained
  the two ``pclk`` registers and still does not invert. The ECO writes the
  new order to ``scan_chains.txt`` in its layout folder.
* The clock insertion moved by at most 4.3 ps, because the four clock
  leaves that gained a register were routed again. Every other clock net
  keeps its 1.0 wiring.

====================== ============= ============= ============= =============
Figure, SS             Base 1.0      Base 1.1      Narrow 1.0    Narrow 1.1
                       (run 19)      (run 24)      (run 20)      (run 24)
====================== ============= ============= ============= =============
``clk`` insertion      310.7 ps      311.5 ps      300.2 ps      301.6 ps
``pclk`` insertion     245.2 ps      246.4 ps      212.2 ps      216.5 ps
``clk`` port skew,     5.6 ps        5.4 ps        8.5 ps        8.9 ps
functional
``clk`` port skew,     10.8 ps       13.9 ps       21.7 ps       22.9 ps
shift
====================== ============= ============= ============= =============

The parent balances its tree to the 1.1 insertion of the revision it
instantiates. The read-back of the 1.1 views (``make eco-handoff`` at release
1.1's commit) passed every check in both revisions. Their largest port
differences from flat timing equal the 1.0 ones in the table of section
Checks of the views, or differ by 0.1 ps. The equivalence step of the read-back compares the
routed netlist with the patched RTL.

Release 1.2
-----------

Release 1.2 (04e1855) builds the folded design of both revisions through the
whole flow again, with less standard-cell power and area (the Keflavik-TXD
implementation plan, section Release 1.2: power and area recovery). The
function, ports, outline, pins, power grid and constraints stay those of
release 1.1. The figures below come from the release runs of run 29.

What changes for the parent:

* The abstracts. Each 1.2 LEF is byte for byte the 1.0 LEF of its
  revision. The 1.1 LEFs list the same pins in another order, and the
  read-back holds every signal pin of each 1.2 abstract to its 1.1
  position (``make handoff``, step ``handoff-released``, against the pin
  tables under ``views/released``). Nothing in the parent's floorplan
  moves.
* The timing views. All three corners of both revisions are new
  (``views/``), since the clock tree, the repair and the scan order
  changed. Load them in place of the 1.1 views.
* The ``clk`` insertion grows by about 55 ps at SS in the base revision and
  48 ps in the narrow one: the register tree now hangs behind two root
  buffers, so that the macros keep their early clock, and its leaves take
  up to 64 registers. The parent balances its tree to the 1.2 figure of the
  revision it instantiates.
* The port-register skew of ``clk`` grows from 5.4 to 18.2 ps in
  functional mode at SS (base), within the bound of 5% of the period
  (46.9 ps) that the sign-off's ``clocks`` check holds.
* The scan chains are cut anew after the clock tree, along the leaf
  clusters of each gated branch: still 15 ``clk`` chains and chain 15 on
  ``pclk`` (58 flops), in a new order. Each ``clk`` chain has 796 flops
  but one of 795, which inverts from ``scan_in`` to ``scan_out`` (chain 10
  in the base revision, chain 5 in the narrow one). The file
  ``scan_chains_cts.txt`` in each layout folder gives the order. The ATPG
  flow must read the 1.2 chains.

====================== ============= ============= ============= =============
Figure, SS             Base 1.1      Base 1.2      Narrow 1.1    Narrow 1.2
                       (run 24)      (run 29)      (run 24)      (run 29)
====================== ============= ============= ============= =============
``clk`` insertion      311.5 ps      366.5 ps      301.6 ps      349.6 ps
``pclk`` insertion     246.4 ps      241.0 ps      216.5 ps      234.2 ps
``clk`` port skew,     5.4 ps        18.2 ps       8.9 ps        15.6 ps
functional
``clk`` port skew,     13.9 ps       20.2 ps       22.9 ps       15.6 ps
shift
``clk`` insertion, FF  195.6 ps      214.4 ps      184.2 ps      201.9 ps
(mean)
====================== ============= ============= ============= =============

The insertion figures are the sign-off's mean arrivals at the registers;
the port skew is the largest distance of a port register's clock arrival
from that mean. The 1.1 figures at FF come from release 1.1's layouts
rebuilt in run 29. The 1.2 timing views carry these latencies in their
arcs, and their read-back against flat timing passed in both revisions
with the largest port difference at 0.9 ps (run 29). The parent trial
routed all 587 pins of both 1.2 abstracts with no violation.

Release 2.0
-----------

Release 2.0 is Keflavik-TXD for the GPU's faster bin: ``clk`` at 800 ps
(1.25 GHz), in the same texture unit and the same parent slot, in both
revisions (the Keflavik-TXD implementation plan, section Release 2.0: 1.25
GHz speed grade). Release 1.2 stays the 1.066 GHz block. The function,
ports, outlines, pins, supply pins and port budgets in ps are those of
release 1.2. The figures below come from the release runs of run 34.

What changes for the parent:

* The clock. ``clk`` runs at 800 ps. ``pclk`` stays at 10 ns and scan
  shift at 10 ns.
* The budgets. Each port keeps its budget in ps, so the share left inside
  the block shrinks by 138 ps. ``set_max_delay`` bounds on the resets, the
  scan ports and the crossings follow the period (800 ps).

  ==================================== ============================= =============================
  Ports                                Budget, from the mean port    Left inside the block at
                                       register arrival (ps)         800 ps (ps)
  ==================================== ============================= =============================
  ``req_*``, ``blk_*`` inputs          375 after the edge at most    425
  ``req_*``, ``blk_*`` outputs         470 before the next edge      330
  ``tex_*`` inputs (``tex_ready``)     420 after the edge at most    380
  ``tex_*`` outputs                    420 before the next edge      380
  ``apb_*`` (``pclk``)                 4,000 each way                6,000
  ==================================== ============================= =============================

* The abstracts. Each 2.0 LEF is byte for byte the 1.2 LEF of its revision,
  and the read-back holds every signal pin of each 2.0 abstract to its
  released position (``handoff-released``). Nothing in the parent's
  floorplan moves.
* The timing views. All three corners of both revisions are new, written at
  800 ps, each corner in a session of its own, from the functional SDC
  without its driving cells (``views/``). Load them in place of the 1.2
  views. Read back against flat timing (run 34), they part from it by more
  than the check's 1.0 ps on some ports: up to 1.20 ps on ``tex_data``
  outputs at SS and 1.36 ps on ``apb_paddr[10]`` at SS, always with less
  slack in the view, and by at most 0.37 ps the other way on any signal
  port. The resets and scan ports part by up to 295 and 416 ps at SS, as
  in every release, and the parent constrains them itself.
* The insertion and skew. The ``clk`` insertion stays within 7 ps of
  release 1.2's, but the unpack engine's branch is clocked about 55 ps later
  than the others (useful skew, run 32), so the spread of the ``clk`` sinks
  doubles. The port registers are not in that branch, and their skew in
  functional mode grows to 24.7 ps (base) and 24.5 ps (narrow) at SS,
  within 40 ps (5% of 800 ps).
* The scan chains. Still 15 ``clk`` chains and chain 15 on ``pclk`` (58
  flops), now of 805 or 806 flops each, since 2.0 has 12,139 flops (1.2:
  11,997). ``scan_chains_cts.txt`` in each layout folder gives the order.
  The ATPG flow must read the 2.0 chains.
* Power. 30.90 mW (base) and 30.97 mW (narrow) of standard-cell power and
  88.4 and 88.5 mW in all over the workload's busy window at TT, against
  25.45 and 25.56 mW and 75.0 and 75.2 mW in release 1.2. Static drop 1.88%
  and 1.97%, within the block's 2.5%.

====================== ============= ============= ============= =============
Figure                 Base 1.2      Base 2.0      Narrow 1.2    Narrow 2.0
                       (run 29)      (run 34)      (run 29)      (run 34)
====================== ============= ============= ============= =============
``clk`` period         938 ps        800 ps        938 ps        800 ps
``clk`` insertion, SS  366.5 ps      369.1 ps      349.6 ps      355.5 ps
``clk`` insertion, TT                271.2 ps                    260.6 ps
``clk`` insertion, FF  214.4 ps      215.7 ps      201.9 ps      206.6 ps
``pclk`` insertion, SS 241.0 ps      242.6 ps      234.2 ps      235.8 ps
``pclk`` insertion, FF 145.3 ps      146.6 ps      141.6 ps      141.6 ps
``clk`` port skew,     18.2 /        24.7 /        15.6 /        24.5 /
functional, SS / TT /  12.3 /        21.2 /        11.6 /        19.5 /
FF                     8.8 ps        18.7 ps       9.2 ps        16.8 ps
``clk`` port skew,     20.2 ps       48.0 ps       15.6 ps       48.7 ps
shift, SS
====================== ============= ============= ============= =============

The insertion figures are the sign-off's mean arrivals at the port
registers; the port skew is the largest distance of a port register's clock
arrival from that mean.

Release 2.1
-----------

Release 2.1 mends four faults in the RTL and makes the hand-off SDCs stand
alone, and builds both revisions through the whole flow again (the
Keflavik-TXD design review, DR-20 and DR-35 to DR-37). The clock, ports,
outlines, pins, supply pins, port budgets and limits are those of release
2.0. The figures below come from the release runs of run 36.

What changes for the parent:

* The stream handshakes at a core reset. ``req_ready``, ``blk_ready``,
  ``blk_miss_valid`` and ``tex_valid`` now leave a flip-flop through a gate
  that the synchronized core reset closes, so they are low in every cycle
  in which the core is in reset (the Keflavik-TXD interface, section Clocks
  and resets). The four paths to those pins start at the core reset
  synchronizer as well as at their own flip-flops; both are timed against
  the port budgets of release 2.0.
* Texel values. UNORM8 texels of LDR endpoints follow the standard's
  expansion by bit replication, and differ by up to one code from release
  2.0's; under the LDR profile, only the texels of a block's HDR partitions
  take the error colour (section Texel values of the interface).
* Counter reads. A counter read that a core reset cuts completes with
  ``apb_pslverr`` and zero data or with the count from before the reset,
  never with a snapshot taken after it (section APB register file).
* The hand-off SDCs. ``keflavik_txd_func.sdc`` and
  ``keflavik_txd_shift.sdc`` load alone in a standard timer. Each names its
  reference pins in full and gives their arrivals in its header (section
  Constraints below).
* The abstracts. Each 2.1 LEF is byte for byte the 2.0 LEF of its
  revision, and the read-back holds every signal pin to its released
  position. Nothing in the parent's floorplan moves.
* The timing views. All three corners of both revisions are new
  (``views/``); load them in place of the 2.0 views.
* The insertion and skew. The core reset synchronizer's second flip-flop
  now launches to ports, so it counts among the port registers. It is
  clocked early, and the port-register skew of ``clk`` in functional mode
  at SS grows to 35.1 ps in the base revision, within 40 ps (5% of 800
  ps); in the narrow revision the same register lies nearer the mean and
  the skew is 25.4 ps.
* The scan chains. 15 ``clk`` chains of 806 flops each and chain 15 on
  ``pclk`` with 58, 12,148 flops in all (2.0: 12,139). With an even length
  no chain inverts from ``scan_in`` to ``scan_out``.
  ``scan_chains_cts.txt`` in each layout folder gives the order; the ATPG
  flow must read the 2.1 chains.
* Power. 32.28 mW (base) and 31.39 mW (narrow) of standard-cell power and
  89.75 and 88.90 mW in all over the workload's busy window at TT, against
  30.90 and 30.97 mW and 88.40 and 88.48 mW in release 2.0. Static drop
  1.74% and 1.93%, within the block's 2.5%.

====================== ============= ============= ============= =============
Figure                 Base 2.0      Base 2.1      Narrow 2.0    Narrow 2.1
                       (run 34)      (run 36)      (run 34)      (run 36)
====================== ============= ============= ============= =============
``clk`` insertion, SS  369.1 ps      378.7 ps      355.5 ps      362.5 ps
``clk`` insertion, TT  271.2 ps      277.6 ps      260.6 ps      263.7 ps
``clk`` insertion, FF  215.7 ps      220.7 ps      206.6 ps      208.2 ps
``pclk`` insertion, SS 242.6 ps      266.2 ps      235.8 ps      259.5 ps
``pclk`` insertion, FF 146.6 ps      158.8 ps      141.6 ps      155.6 ps
``clk`` port skew,     24.7 /        35.1 /        24.5 /        25.4 /
functional, SS / TT /  21.2 /        27.6 /        19.5 /        23.3 /
FF                     18.7 ps       24.2 ps       16.8 ps       21.9 ps
``clk`` port skew,     48.0 ps       41.7 ps       48.7 ps       51.3 ps
shift, SS
====================== ============= ============= ============= =============

The insertion figures are the sign-off's mean arrivals at the port
registers; the port skew is the largest distance of a port register's clock
arrival from that mean. The parent balances its tree to the 2.1 insertion
of the revision it instantiates.

Outline and origin
------------------

The origin of each revision is the lower-left corner of its die, and the
abstract places the block there (``FOREIGN keflavik_txd 0 0``). The core is
inset 1.08 um on every side. The two revisions have the same height, rows
and macro rows, and the narrow die is the base die less a strip of 18.846 um
on its east side.

=========== ==================================== ====================================
Box (um)    Base, run 19                         Narrow, run 20
=========== ==================================== ====================================
Die         (0, 0) to (313.794, 147.960)         (0, 0) to (294.948, 147.960)
Die size    313.794 x 147.960 (46,429 um2)       294.948 x 147.960 (43,641 um2)
Core        (1.080, 1.080) to (312.714, 146.880) (1.080, 1.080) to (293.868, 146.880)
Core size   311.634 x 145.800                    292.788 x 145.800
=========== ==================================== ====================================

The die boxes are those of the final DEFs that the sign-off of each run read.
The core boxes are the floorplan's. In the final DEFs the cell rows start at
x 1.080 and end at the core's east edge, and the macro rows stand at y 1.080
and end at y 146.880. The 16 data macros fill the north and south rows. The
logic and the four tag macros lie in the central band between the rows,
52.2 um high (the Keflavik-TXD implementation plan, section Placement of the
macros).

Pins
----

Every signal pin is a rectangle of 0.024 um along the edge by 0.192 um into
the die, on the die edge and on a track of its layer. The north and south
pins are on M5 and the east and west pins on M4. Along each edge the pins
stand in the order of the tables below, from west to east or from south to
north. Every bus starts with bit 0 at its west or south end, and no bus is
split or interleaved with another. The parent reaches each pin from outside
its edge, on the pin's layer.

=========== =========================================== ====== =====
Edge        Ports                                       Layer  Pins
=========== =========================================== ====== =====
North       ``req_*``, ``blk_miss_*``, ``blk_*``        M5     337
South       ``tex_*``                                   M5     131
East        ``apb_*``                                   M4     81
West        ``clk``, ``pclk``, ``rst_n``, ``presetn``,  M4     38
            ``scan_en``, ``test_mode``, ``scan_in``,
            ``scan_out``
=========== =========================================== ====== =====

The north and south pins lie within the western 88% of the base die width,
up to x 273.756 um on the north edge and 273.084 um on the south edge. This
is 3.5 um inside the western 94% of the narrow edge (277.251 um), and these
pins do not move between revisions, so the parent's wiring to them is the
same for either one.

The tables below are generated from each revision's final DEF with ``make
pin-tables``. For each bus they give its width, direction and layer, the
first and last pin centre along the edge, the pitch and the bit order. The
generator stops, and writes nothing, when the DEF's pins disagree with the
count of its PINS section, when a pin lies off the die edge or outside the
die, or when two pins overlap.

Base revision
~~~~~~~~~~~~~

From the final DEF of run 19.

.. include:: pins_base.rst

Narrow revision
~~~~~~~~~~~~~~~

The narrow die loses 18.846 um on its east side at the same height. The 506
pins of the north, south and west edges keep their boxes unchanged. The 81
APB pins move 18.846 um west onto the new east edge at x 294.948 um, in
their original order, on M4 and at their original heights (y 50.172 to
97.788 um). We compared the final DEFs of runs 19 and 20 pin by pin and found
no other difference in the signal pins. The supply pins keep their positions
but lose the easternmost strap of each rail, so each rail has 14 straps
instead of 15. The parent's load/store cache may use the freed strip.

From the final DEF of run 20.

.. include:: pins_narrow.rst

Miss stream and block stream
----------------------------

Compared with a decoder that is handed every block, the block adds a miss
stream to the L1 (``blk_miss_valid``, ``blk_miss_ready``,
``blk_miss_tag[35:0]``). The L1 must follow these rules:

* Answer every miss request with exactly one block on ``blk_*``, in the order
  of the miss requests. The block stream carries nothing else.
* Expect at most four miss requests outstanding (sent and not yet answered).
  The block never sends a fifth, and its block FIFO always has room for the
  four, so ``blk_ready`` is low only from a core reset until the first edge
  after the reset ends, as section Miss stream and block stream (north) of
  the Keflavik-TXD interface gives.
* Expect miss requests in request order, then pass order, then slot order. A
  block that is already cached and valid is never asked for. A quad whose
  slots share a cache bank is served in up to four passes, so one request can
  cause up to four misses spread over several passes.
* ``blk_miss_ready`` may be held low for any time. The block holds
  ``blk_miss_valid`` and the tag until the request is taken.

Clocks
------

=========== =============================================================
Pin         The parent supplies
=========== =============================================================
``clk``     800 ps (1.25 GHz) from release 2.0, 938 ps (1.066 GHz) in
            releases 1.0 to 1.2: the texture clock of the shader core
``pclk``    10 ns (100 MHz), asynchronous to ``clk``
=========== =============================================================

Both clocks enter on the west edge and drive the block's own clock trees.
The sign-off takes the insertion delay of each clock as the mean clock
arrival at the block's port registers (those that launch or capture at a
port), each register's arrival taken midway between its early and late
value. It is measured with propagated clocks and the functional constraints,
from the clock pin driven by a BUFx4 cell. The port budgets of the block's
constraints are counted from this mean arrival, not from the clock pin.

======= ====== ================ ================
Clock   Corner Base, run 19     Narrow, run 20
               (ps)             (ps)
======= ====== ================ ================
clk     SS     310.7            300.2
clk     TT     237.0            225.1
clk     FF     195.1            183.2
pclk    SS     245.2            212.2
pclk    TT     190.0            160.5
pclk    FF     157.1            131.1
======= ====== ================ ================

The port register skew is the largest distance of a port register's clock
arrival from that mean. The sign-off bounds it at 46.9 ps for ``clk`` in
functional mode (5% of the period) and at 500 ps otherwise.

==================== ======================= =======================
Clock and mode       Base, run 19            Narrow, run 20
                     SS / TT / FF (ps)       SS / TT / FF (ps)
==================== ======================= =======================
``clk``, functional  5.6 / 6.4 / 7.3         8.5 / 6.8 / 6.0
``clk``, shift       10.8 / 8.3 / 7.6        21.7 / 19.3 / 18.9
``pclk``, functional 1.8 / 1.2 / 1.1         1.2 / 1.2 / 2.0
==================== ======================= =======================

In shift the ``pclk`` figures are within 0.1 ps of the functional ones.

The parent must:

* Time the block with propagated clocks. The timing views take every arc
  from the ``clk`` or ``pclk`` pin and include the block's clock tree. With
  an ideal clock, OpenSTA takes the clock pin as the arrival at the block's
  registers and subtracts the insertion from the arcs.
* Balance its own tree to the block's insertion. The parent's registers that
  exchange data with the block must see the same clock edge as the block's
  port registers, so the parent's tree reaches the block's clock pin earlier
  than those registers by the insertion above, at every corner. The block's
  port budgets (the Keflavik-TXD implementation plan, section Ports) then
  hold as they were signed off.
* Count the port register skew as clock skew on its paths to and from the
  block's ports.
* Balance to the revision it instantiates. The narrow block's ``clk``
  insertion is 10.5 ps shorter at SS than the base block's, and its ``pclk``
  insertion 33.0 ps shorter.

No balance between ``clk`` and ``pclk`` is needed, since every crossing
between them is synchronized inside the block. In scan shift both clocks run
at 10 ns (section Scan).

Resets
------

=========== =============================================================
Pin         The parent supplies
=========== =============================================================
``rst_n``   core reset, active low, may fall at any time
``presetn`` APB reset, active low, may fall at any time
=========== =============================================================

Each reset is synchronized inside the block by two plain flops and reaches
the registers synchronously, so the clock of the domain must run while its
reset is low. We ask the parent to hold each reset low for at least four
rising edges of its running clock. A shorter pulse that one rising edge
samples low is still a whole reset, and the APB side sees it and sends the
profile again, but a pulse between two edges is missed. Either reset may be
applied alone. The effect of each is given in the Keflavik-TXD interface,
section Resets alone.

Reset rule for the L1
~~~~~~~~~~~~~~~~~~~~~

The L1 must be reset by the same ``rst_n`` as the block, and blocks owed for
miss requests sent before a core reset must never be delivered. Once
``rst_n`` falls, the L1 must not present a block until the block has sent a
new miss request after leaving reset, and it then answers only the new
requests. The block cannot tell a late block from an answer: a stale block
would be decoded and cached under the tag of the new miss.

Texture unit
~~~~~~~~~~~~

A core reset empties the request queue and drops the quads in progress, so
requests accepted before it return no texels. The texture unit must share
``rst_n`` or drop the quads it still expects. After a core reset
``req_ready`` stays low until the profile has arrived from the APB side, and
the Keflavik-TXD interface (section Cache behaviour) gives how long that
takes.

Scan
----

=============== ===== =======================================================
Pin             Width Use
=============== ===== =======================================================
``scan_en``     1     shift enable, also the test enable of every clock gate.
                      0 in functional mode
``test_mode``   1     bypasses the reset synchronizers. 0 in functional mode
``scan_in``     16    chain inputs
``scan_out``    16    chain outputs, in the same order
=============== ===== =======================================================

In functional mode the parent ties ``scan_en`` and ``test_mode`` to 0 and may
leave ``scan_in`` at any constant value.

The block has 16 chains, which hold all 11,990 flops. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The chains have the same lengths and
clocks in both revisions (runs 19 and 20), but the flops within them differ,
because each revision was stitched by location after its own placement. The
layout flow writes the flop order of each chain with the final DEF
(``scan_chains.txt`` in the layout folder of each revision).

================================ ======== ===== ===============================
Chains                           Clock    Flops ``scan_out`` against ``scan_in``
================================ ======== ===== ===============================
0, 2, 5, 7, 10, 12               ``clk``  795   inverted
1, 3, 4, 6, 8, 9, 11, 13, 14     ``clk``  796   not inverted
15                               ``pclk`` 56    not inverted
================================ ======== ===== ===============================

Every scan flop is one of the kit's SDFH cells, which capture on the rising
edge and have a QN output only, and each flop drives the next one's scan
input from QN. Every stage of a chain therefore inverts. The k-th flop from
``scan_in`` holds the shifted bit inverted k - 1 times, and ``scan_out``
shows it inverted once per flop of the chain, so the chains of odd length
invert. The buffers and inverters that repair added on the scan paths come in
pairs and leave the polarity alone. We traced each chain through the routed
netlists of runs 19 and 20 for the lengths, clocks and inversions above, and
the scan shift simulation of those netlists (own checks of runs 19 and 20)
shifted every chain end to end with no wrong bit.

Shift timing
~~~~~~~~~~~~

The tester's shift timing is that of the scan shift constraints, which the
sign-off checks at SS, TT and FF:

========================= ==================================================
Item                      Setting
========================= ==================================================
Clocks                    ``clk`` and ``pclk`` both at 10 ns (100 MHz),
                          30 ps setup and 8 ps hold uncertainty
``scan_en``               1, so every scan flop takes its scan input and
                          every clock gate is open
``test_mode``             1, so the reset synchronizers are bypassed and
                          each reset pin reaches its registers directly
Input budget              2 ns after the clock edge at most, 0 at least
Output budget             2 ns before the next clock edge (output delay of
                          2 ns at most, 0 at least)
Ports on ``pclk``         ``apb_*``, ``presetn``, ``scan_in[15]``,
                          ``scan_out[15]``
Ports on ``clk``          ``rst_n``, ``req_*``, ``blk_*``, ``tex_*``,
                          ``scan_in[14:0]`` and ``scan_out[14:0]``
Drive and load            a BUFx4 cell on every input, 5 fF on every output
Derates                   as in functional mode (section Timing views)
Between the clocks        bounded to 800 ps (938 ps before release 2.0)
                          with no hold check. No chain
                          crosses from one clock to the other
========================= ==================================================

``scan_en`` and ``test_mode`` are held constant by the constraints and have no
budget of their own.

The budgets are counted from the mean clock arrival at the port registers,
as in functional mode. At SS the shift setup slack is +658.9 ps in run 19 and
+695.3 ps in run 20. The worst hold slack of either mode is +8.8 ps (run 19)
and +10.3 ps (run 20), both at FF. Only shift is constrained for test. The
capture cycle (``scan_en`` low with ``test_mode`` high) has no constraints of
its own.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical straps on M9, 1.6 um wide,
running from y 1.071 to 146.889 um. A ``VSS`` and a ``VDD`` strap form a
pair, 3.2 um apart centre to centre, and the pairs repeat every 21.6 um from
x 5.080 (``VSS``) and 8.280 um (``VDD``). The base revision has 15 pairs and
the narrow one 14 (the pin tables above give the last positions). The parent
connects its grid to them on M9. M8 and M9 inside the block carry power only,
and in runs 19 and 20 every signal wire lies on M2 to M7.

The block's grid:

===== ========================= ========== ============ ========== ==========
Layer Use                       Width (um) Spacing (um) Pitch (um) Direction
===== ========================= ========== ============ ========== ==========
M1    rails on the cell rows    0.018                   0.54       horizontal
M2    rails over the M1 rails   0.018                   0.54       horizontal
M5    straps                    0.120      0.072        5.4        vertical
M6    straps                    0.288      0.096        10.8       horizontal
M7    mesh                      0.544      0.544        21.6       vertical
M8    mesh                      1.600      1.600        21.6       horizontal
M9    mesh and supply pins      1.600      1.600        21.6       vertical
===== ========================= ========== ============ ========== ==========

The pitch is that of one ``VDD`` and ``VSS`` pair, and the spacing is the gap
between the two straps of a pair. Vias join M1 to M2, M2 to M5 and each layer
from M5 up to the next. The macros' own M4 supply bars join the M5 straps
that cross them. M3 and M4 carry no grid outside the macros.

The limit is a static IR drop of 2.5% per rail within the block, which is
17.5 mV at the 0.7 V nominal supply. The sign-off analysis is static, with
ideal supplies at the M9 pin straps, the cells' power from the power
analysis of the workload's steady hit window, and each 64x256 macro at
1.8 mW and each 64x28 at 0.4 mW.

===== ===== ============================ ============================
Rail  Limit Base, run 19                 Narrow, run 20
===== ===== ============================ ============================
VDD   2.5%  1.95% (13.7 mV)              2.19% (15.3 mV)
VSS   2.5%  1.75% (12.3 mV)              1.99% (13.9 mV)
===== ===== ============================ ============================

The worst point of both rails is at the tag macro of bank 0 (x 130.7 um,
y 94.8 to 95.2 um) in the base revision and at that of bank 1 (x 194.7 um)
in the narrow one, whose grid has the base pitches on a narrower die. The
parent's own drop down to the M9 pins adds to these figures, so the parent's
share of the chip's drop budget must exclude the block's 2.5%.

Keep-out
--------

* The parent places no cells inside the die outline.
* The parent routes no signal over the block on M1 to M9. M1 to M7 carry the
  block's signals and M8 and M9 its power grid.
* The parent reaches each pin from outside its edge, on the pin's layer.

Hand-off views
--------------

``make handoff`` writes the block's views into the ``handoff`` folder of the
build, from the final routed database of the flow (after the ECO and fill),
and ``make handoff REVISION=narrow`` writes those of the narrow revision.
The layout steps are ``flow/handoff.tcl``, ``flow/handoff_timing.tcl`` and
``flow/handoff_sdc.tcl``. A view is written again when the database, the
constraints or the scripts change.

========================== ===================================================
File                       Contents and origin
========================== ===================================================
``keflavik_txd.gds``       The layout, a copy of the flow's final GDS.
``keflavik_txd.lef``       Abstract of class ``BLOCK``, of the die size given
                           under Outline and origin, from
                           ``write_abstract_lef -bloat_occupied_layers``.
                           The 587 signal pins are on the die edge as given
                           under Pins, and ``VDD`` and ``VSS`` are the M9
                           straps given under Power. Every layer in use (M1
                           to M9 and the Vt layers) is blocked over the whole
                           die, and the pins lie inside that blockage.
``keflavik_txd.v``         The routed netlist, flat and without supply
                           connections, from ``write_verilog``. It holds the
                           logic, the clock tree, the repair and port buffers
                           and the 20 macros. Taps and fillers are left out.
``keflavik_txd_ss.lib``    Timing view of the functional mode at SS, one cell
                           ``keflavik_txd``, from ``write_timing_model`` on
                           extracted parasitics. Each view is written in a
                           session of its own, with only its corner's LVT and
                           SLVT Liberty and the macros' typical views loaded.
                           The constraints are the functional SDC less its
                           ``set_driving_cell`` line, whose delay would
                           otherwise enter every arc.
``keflavik_txd_tt.lib``    The same at TT.
``keflavik_txd_ff.lib``    The same at FF.
``keflavik_txd_ss.spef``   Parasitics of the routed nets as the flow extracts
                           them, written in the SS view's session. They hold
                           resistance and grounded capacitance, with no
                           coupling.
``keflavik_txd_tt.spef``   The same, from the TT view's session.
``keflavik_txd_ff.spef``   The same, from the FF view's session.
``keflavik_txd_func.sdc``  The block's functional constraints, written from
                           the sign-off's functional SDC with the reference
                           of every port budget given (section Constraints).
``keflavik_txd_shift.sdc`` The same for the scan shift constraints.
========================== ===================================================

The scan chain order is not among the views (section Scan).

Constraints
~~~~~~~~~~~

The sign-off's SDCs under ``constraints/`` count every port budget from the
mean clock arrival at the block's registers. A helper of the sign-off, which
they source, picks a register clock pin near that mean in the database in
hand and gives it to each ``set_input_delay`` and ``set_output_delay`` as
its ``-reference_pin``. A parent's timer has no such helper, so those files
cannot be handed off as they are.

The hand-off SDCs are written from them in one session on the final
database, with the SPEF of SS, TT and FF loaded and the clock tree marked
built. Each clock takes one reference pin for all three corners, the
register clock pin whose largest distance from the mean arrival over the
three corners is the least. Every port budget then names its clock and
that pin in full, and the ``source`` line is left out. Budgets, clocks, case
analysis, drivers, loads, derates and exceptions are those of the sign-off's
SDC, line for line. A header gives, for each clock, the reference pin and
its clock arrival against the mean register arrival at each corner, in ps,
both taken midway between the early and late arrival on the hand-off SPEF.

The reference pins are register clock pins of the routed netlist, so they
resolve where the block is timed flat with ``keflavik_txd.v``. A parent
that times the block by its Liberty view has no inner pins to name: it
drops each ``-reference_pin``, counts the budgets from the clock pin, as the
read-back does (section Checks of the views), and balances its own tree to
the block's insertion (section Clocks).

Timing views
~~~~~~~~~~~~

============ ================================ ===============================
View         Standard cells                   Macros
============ ================================ ===============================
``ss``       SS, 0.63 V, 100 C                typical, 0.70 V, 25 C
``tt``       TT, 0.70 V, 25 C                 typical, 0.70 V, 25 C
``ff``       FF, 0.77 V, 0 C                  typical, 0.70 V, 25 C
============ ================================ ===============================

The block's constraints derate every cell and net delay by 5% each way
(0.95 early, 1.05 late). The macros' own delays take 10% each way instead
(0.90 and 1.10), because their views are typical only. The clock uncertainty
is 30 ps for setup and 8 ps for hold. The sign-off checks setup and hold at
all three corners in both modes.

The extraction rules of the kit hold one RC model, so the three SPEF files
carry the same total capacitance on every net. They differ only in the
split of a few nets' capacitance between nodes.

The views hold:

* Every arc taken from the ``clk`` or ``pclk`` pin, with the block's clock
  tree included. The insertion of each clock stands in the views as a
  minimum and a maximum clock tree path.
* Setup and hold arcs that already hold the block's derates. The delay arcs
  (clock to output, and the combinational arcs from the APB inputs to the
  APB outputs) are not derated, so the parent's own derate applies to them.
* Each delay arc twice, as an early and a late table. The early one is the
  timing group marked ``sdf_cond : "1'b1"``. A timer that takes the larger of
  two parallel arcs on late paths and the smaller on early paths, as OpenSTA
  does, reads them correctly.

The views do not hold:

* The scan shift mode. They are of the functional mode, so ``scan_en`` and
  ``test_mode`` have no arcs, since they are held at 0.
* Hold arcs of ``scan_in``, ``rst_n`` and ``presetn``, because the
  functional constraints drop their hold checks. These ports have setup arcs
  only.
* The bounds that the SDC sets on the scan ports, the resets and the
  crossings. The parent constrains those ports itself.
* Power data.

The arcs and checks of every port were read back from the views of runs 19
and 20 (section Checks of the views).

Estimates from the typical SRAM views
-------------------------------------

The kit gives the macros a typical view only, which every corner uses with
the 10% derate. Every figure that rests on a macro's timing or power is
therefore an estimate:

* Paths through a macro, at every corner: the read paths from the macros
  into the lanes, the write and address paths into them, and the hold at
  their inputs, which sets the delay cells ahead of the 4,368 macro inputs.
* The views' internal figures that cover those paths, such as the minimum
  period of ``clk``.
* The macros' power, and with it the total and idle power of the block.
* The static IR drop, which counts each macro at the allowance given under
  Power instead of a current from its own view.

The insertion delays and port register skews given under Clocks are taken
at the registers. The macros enter them only as the load of their clock pins
on the tree.

Checks of the views
-------------------

``make handoff`` ends with ``make handoff-check``, which reads every view of
the revision in hand back and fails on any fault:

* The hand-off GDS has the checksum of the layout's ``final.gds``, the file
  that the sign-off judges.
* The abstract's size is the DEF's die, and every signal port of the DEF has
  exactly one LEF pin, with its direction, use, layer and shapes. For the
  narrow revision every pin is also held to the base DEF: the APB pins on
  the new east edge at their base heights and in their base order, and the
  north, south and west pins at their base positions.
* Since release 1.2 the abstract's outline and every signal pin are also
  held to the released abstract of the revision (``handoff-released``),
  whose pins the parent's floorplan holds: the tables under
  ``views/released`` list release 1.1's, written from that release's LEFs
  by ``scripts/check_handoff.py pin-table``.
* Each hand-off SDC is loaded on its own onto the routed netlist, in a
  session that refuses Tcl's ``source``. The check fails on a ``source``
  line or a path under ``/opt`` in the file, on any message of the load,
  and on a port delay that the timer holds without the reference pin that
  the header names for its clock.
* Each corner's Liberty view is instantiated in a wrapper that brings out
  every port, with the hand-off functional SDC less its driving cells and
  reference pins, and compared with the routed netlist timed flat on that
  corner's SPEF with the same SDC. Neither session loads the sign-off's
  helper. Setup is compared at SS, hold at FF, and both at TT, per port and per
  port group. Every port must have its arcs or a stated reason.
* Each corner's SPEF is read onto the routed netlist, and every driver whose
  net has a load must be annotated. Since run 26, each driver without an
  entry must also have a net that holds its own pin alone and no wiring in
  the layout's DEF.
* The routed netlist after the ECO and fill is proved equivalent to the RTL,
  with ``scan_en`` held at 0 and the scan outputs left out.

The figures below come from run 22, on the final databases of runs 19 and
20. Both sides of the timing comparison count the port budgets from the
clock edge at the port, because the wrapper has no inner pins for a
reference pin to name, so the absolute slacks are not the sign-off's. The
check allows 1.0 ps between view and flat on each port. That covers the
interpolation of the views' tables at the 5 fF load, while a view of the
wrong corner parts from flat timing by tens of picoseconds.

=========================== ===================== =====================
Largest difference of one   Base, run 22          Narrow, run 22
port, view against flat     SS / TT / FF (ps)     SS / TT / FF (ps)
=========================== ===================== =====================
North inputs                0.0 / 0.0 / 0.0       0.0 / 0.0 / 0.0
North outputs               0.4 / 0.4 / 0.3       0.7 / 0.4 / 0.3
South input                 0.0 / 0.0 / 0.0       0.0 / 0.0 / 0.0
South outputs               0.5 / 0.5 / 0.3       0.8 / 0.5 / 0.3
APB inputs and outputs      0.6 / 0.4 / 0.1       0.5 / 0.3 / 0.1
=========================== ===================== =====================

The resets and the scan ports part from flat timing by 130 to 330 ps. The
SDC bounds them with ``set_max_delay -ignore_clock_latency``, which a view
cannot carry, so the parent constrains these ports itself (section Release
2.0), and the check only requires that they are timed on both sides. All 587
signal ports are pins of every view, and every output has a delay arc. The
inputs without a full pair of checks are the same at every corner of both
revisions:

=========================== ============ =====================================
Ports                       View arcs    Reason
=========================== ============ =====================================
``scan_en``, ``test_mode``  none         held at 0 by case analysis
``apb_paddr[1:0]``,         none         drive nothing in the routed netlist
``apb_pwdata[31:1]``
``scan_in[15:0]``,          setup only   the SDC drops their hold check
``rst_n``, ``presetn``
=========================== ============ =====================================

Every SPEF reads without a warning. In each one 28 drivers have no entry:
the read bits ``rd_out[255:249]`` of the four ``fakeram7_64x256`` weight
macros, which nothing reads and which carry no wire. Every driver with a
load is annotated. In run 26 the check, with its rule on unloaded nets,
passed at all three corners of both revisions of releases 1.0 and 1.1: each
of the 28 nets holds its macro pin alone and no wiring in the final DEF. The routed netlists of both revisions are equivalent to
the RTL.

Each check was seen to fail on a damaged copy of its view (``make
handoff-probe``): a GDS with one byte inverted, a LEF pin moved or removed
(the moved pin fails ``handoff-released`` too, run 29),
a Liberty view without the timing groups of one input, a SPEF without one
loaded net, a layout DEF in which one of the 28 unloaded nets has a wire
(from run 26), a netlist with an output buffer turned into an inverter,
and a hand-off SDC with the helper's ``source`` line put back, with one
budget that calls the helper again, or with one budget whose reference pin
is not in the netlist.

The abstract and the three timing views of each revision are committed under
``views/``, and the sign-off's ``rebuilt`` check holds them to the views that
the build writes. The views leave out the writer's first comment line, which
names the tool version.

The abstract was tried in a parent (``make parent-trial``,
``flow/parent_trial.tcl``, run 26). The LEF is placed as a hard macro,
17.28 um from each edge of a parent die, so that every routing grid of the
kit lines up with the block's. Each of its 587 signal pins is wired to a
parent port, the ports are placed on the parent's edges on M4 and M5, and
the router connects them on M2 to M7. In both revisions of both releases,
every net was routed and the detailed router ended with no violation (55
and 54 at its worst passes), with 10,175 um (base) and 10,174 um (narrow) of
wire. A copy of the abstract with ``req_valid`` moved 5 um into the block,
under its obstruction, stops global routing, and the trial fails
(``make handoff-probe-parent``).

Not checked: the trial has no parent logic, connects no supply, routes
nothing over the block and places it unmirrored only. The views' internal
figures (minimum period, pulse widths, clock tree paths), the LEF's
blockages and the SPEF's values were not compared with anything.
