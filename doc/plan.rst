Keflavik-TXD implementation plan
================================

Keflavik-TXD decodes ASTC LDR and HDR texture blocks for one texture unit of
the GPU. It takes quad requests, asks the L1 texture cache only for the blocks
that miss, keeps decoded blocks in a four-bank cache of 20 SRAM macros, and
returns RGBA texels to the filter, two a clock on hits. We implement it in
ASAP7 at 1.066 GHz (938 ps), from release 2.0 at 1.25 GHz (800 ps), as one
flat level, ``keflavik_txd``, and then fit
the frozen RTL into an outline 6% narrower. Port behaviour is fixed in the
Keflavik-TXD interface and the units and their signals in the Keflavik-TXD
microarchitecture. This note adds the floorplan, clocking, budgets and the
figures that verification needs.

Figures marked *estimate* rest on the kit's typical-only SRAM views or on the
cell estimate below, and are replaced by the figures of the named run once it
exists.

Units and size
--------------

=================== ================================================ ===========
Unit                Contents                                         Cells
                                                                     (estimate)
=================== ================================================ ===========
Intake              request queue, event marks, block FIFO           3,000
                    (4 x 128 bits), miss output register
Lookup and fill     passes, macro control, tag compare, 256 valid    3,000
                    flops, misses, fills, replay, issue
Block-mode decoder  block mode, weight grid, dual plane and CCS,     3,000
                    partitions, endpoint modes, void-extent and
                    error blocks
Unpack engine       128-bit extractor, trit and quint decode,        14,000
                    unquantization, LDR and HDR endpoints, one
                    block per 4 clocks
Texel lane          partition hash, bank and endpoint select,        12,000
(per lane)          weight infill, interpolation, output format
APB register file   profile, invalidate, counters, crossings         2,000
Scan, clock gates,  buffers and scan paths, without hold repair      5,000
buffers
Hold repair         delay cells on the fill trunk and the bank       up to 5,400
                    address and control nets, see Timing
=================== ================================================ ===========

With two lanes the units come to 54,000 cells before hold repair. The hold
line is a ceiling (1,084 nets at up to five delay cells each), because the
margin is taken from clock skew first.

LANES
~~~~~

``LANES`` is the sizing parameter. A lane serves one texel a clock, and the
lanes take the head quad's texels in order. The value is set after the first
synthesis by this rule: of the values that meet both the throughput and the
latency target, we take the one whose placed cell count is nearest 50,000.

* ``LANES`` = 1 gives one texel a clock and puts the last texel at E11, so it
  misses both targets.
* ``LANES`` = 2 gives two texels a clock and the last texel at E9.
* ``LANES`` = 3 still gives two texels a clock with one quad read every two
  clocks, for 12,000 more cells. Taking texels across quad boundaries would
  need two quads' reads in flight, which is a redesign of the read stage and
  not a parameter change.

The first synthesis is run at all three values and the counts are recorded
with the decision in runs/. Until then the RTL is built with 2.

Clocks
------

=========== ========== ============================ ==========================
Clock       Period     Uncertainty (setup, hold)    Source
=========== ========== ============================ ==========================
``clk``     800 ps     30 ps, 8 ps                  west edge, one sixth of
                                                    the LPDDR5X-7500 rate
                                                    (release 2.0; 938 ps and
                                                    LPDDR5X-6400 up to
                                                    release 1.2)
``pclk``    10 ns      30 ps, 8 ps                  west edge, asynchronous
                                                    to ``clk``
=========== ========== ============================ ==========================

In scan shift both clocks run at 10 ns.

Clock gating
~~~~~~~~~~~~

The idle target puts the gates near the root. Every unit contains one root
clock gate (``u_clock_gate``), and each bank has one more on the clock pins of
its five macros. A root gate opens on pending work of its unit or on the
domain's synchronized reset, so every register is clocked for the whole of a
reset. The bank gate opens on the bank's ``ce`` flop. The test enable of every
gate is ``scan_en``. Synthesis may infer further gates below these.

The macros' clock pins are gated because the 64x256 view charges 2.69 pJ to
each clock cycle (1.345 pJ on each edge), which is 2.9 mW a macro and 46 mW
for the sixteen at 1.066 GHz (*estimate*).

The gated branches arrive late against the macros' clock pins, which the
read paths into the lanes would feel. We hang the macro clocks on the register
tree after the tree is built, so that they arrive early, and time the gated
branches against them.

Resets and modes
----------------

* Each reset pin (``rst_n`` on ``clk``, ``presetn`` on ``pclk``) is
  synchronized by two plain flops. The synchronized reset is asserted after
  the second edge counted from the first that samples the pin low, and
  released after the second counted from the first that samples it high.
  With ``test_mode`` at 1 the synchronizers are bypassed.
* No scan flop has an asynchronous reset. All registers reset synchronously
  from the synchronizer's output, which is why the root gates open in reset.
* In a core reset ``req_ready``, ``blk_ready``, ``blk_miss_valid`` and
  ``tex_valid`` are their flops gated by the synchronized reset, so they are
  low while it is asserted. A transfer completed at the first or second edge
  after the pin falls is dropped with the core's state. The effect of each
  reset alone is given in the interface, section Resets alone.
* The core's reset state crosses to ``pclk`` stretched to 32 clocks after the
  reset ends, so that the APB side sees a reset of any length and sends the
  profile again (DR-19). After a core reset ``req_ready`` stays low until
  that profile has arrived (DR-22).
* The L1 shares ``rst_n`` and drops the blocks it owes on a core reset, since
  blocks are matched to miss requests by order alone (DR-15).
* Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
  ``test_mode`` are 1 and both clocks run at 10 ns.

Scan
~~~~

Full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``.
Chains are stitched by location after the first global placement and balanced
to within one flop per chain in each domain. No chain ends on the first stage
of a synchronizer. A scan shift simulation runs every chain end to end.

Floorplan
---------

Macros
~~~~~~

================= ============== ===== ======================================
Macro             Size (um)      Count Pins
================= ============== ===== ======================================
fakeram7_64x256   33.25 x 46.8   16    all on the left edge, on M4. Read data
                                       at y 0.05 to 12.3, write data at 19.5
                                       to 31.8, address at 39.0 to 39.3, we,
                                       ce and clk at 46.5 to 46.6
fakeram7_64x28    14.63 x 6.0    4     all on the left edge, on M4. Read data
                                       at y 0.05 to 1.4, write data at 2.3 to
                                       3.6, address, we, ce and clk above
================= ============== ===== ======================================

The macros obstruct M1 to M4 only, so signals cross them on M5 to M7.

The macro area is

.. math::

   A_{macro} = 16 \times 33.25 \times 46.8 + 4 \times 14.63 \times 6.0
             = 24{,}898 + 351 = 25{,}249\ \mu m^2

Each 64x256 macro has 264 inputs and each 64x28 has 36, so the macros have
4,368 inputs. Of these, 4,208 are write data and 160 are address and control.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

We count starting utilization as standard-cell area over core area less macro
area:

.. math::

   U = \frac{A_{cells}}{A_{core} - A_{macro}}, \qquad
   A_{core} = A_{macro} + \frac{A_{cells}}{0.42}

The core is twice as wide as it is tall, so its width is
:math:`W = \sqrt{2 A_{core}}` and its height :math:`H = W / 2`. The die adds a
margin of 1.08 um (four rows) on every side for the pins and the edge of the
power grid. Width is rounded to the 0.054 um site and height to the 0.27 um
row.

The narrow revision removes a strip of 6% of the die width from the east
edge, so its core is :math:`W_n = 0.94 W_{die} - 2.16` wide at the same
height. Its utilization follows from the same cells:

.. math::

   U_n = \frac{A_{cells}}{H \, W_n - A_{macro}}

The specification's 42% and about 48% agree only if the macros fill about
52% of the base core, which puts the cells near 9,800 um2 (50,000 cells at
about 0.196 um2 each). That is our cell-area estimate until synthesis.

=============================== ================= ==========================
Figure                          Estimate          Run 13
=============================== ================= ==========================
Cell area :math:`A_{cells}`     9,789 um2         8,478.4 um2 (synthesis,
                                                  scan flops swapped)
Core, base                      311.6 x 155.8 um  311.634 x 145.800 um
Die, base                       315.9 x 160.1 um  313.794 x 147.960 um
                                                  (46,429 um2)
Core, narrow                    292.6 x 155.8 um  292.788 x 145.800 um
                                                  (run 18)
Die, narrow                     297.0 x 160.1 um  294.948 x 147.960 um
                                                  (run 18)
Utilization, base               42.0%             42.0%
Utilization, narrow             48.1%             48.6% (run 18)
=============================== ================= ==========================

The run 13 outline comes from the flow's floorplan stage: the macro rows fix
the width (four facing pairs of 77.5 um and the gaps between them), the core
height follows from the 42% at the nearest whole row, and the die margin is
1.08 um, so that both macro rows' M4 pins fall on M4 tracks. The narrow
figures are 94% of that die width at the same height. The RTL was frozen at
commit e04c293, and this base outline is the one that the limits can take.

Were the outline free to follow the cell area, the narrow figure would move
little: 8,000 um2 would give 49.0% and 12,000 um2 47.5%. It cannot shrink
without bound, though. The eight 64x256 macros of a row take 266 um, and we
keep each of the four pin channels at least 6.5 um wide in the narrow row,
with the base revision's least gap of 0.216 um between neighbouring pairs, so
the base die must be at least :math:`(266 + 4 \times 6.5 + 3 \times 0.216 +
2.16)/0.94 = 313.6` um wide. Run 13's base die is 313.794 um wide, so the
narrow channels come out at this floor: 6.534 um in run 18, where the narrow
floorplan script stops below 6.5 um. A smaller cell area keeps the outline at this floor and lowers both
utilizations, so the 42% start then needs a narrower channel or another
aspect ratio.

Placement of the macros
~~~~~~~~~~~~~~~~~~~~~~~

* Two macro rows, each flush with its core edge, leave a central band of
  :math:`145.8 - 2 \times 46.8 = 52.2` um for the logic in run 13.
* Banks 0 and 1 face each other in the north row and banks 2 and 3 in the
  south row, around pin channels of about 11 um in the base outline. Each of
  the four columns holds one macro role of all four banks: ``ep0``, ``ep1``,
  ``wt1`` and ``wt0`` from west to east (DR-18). A lane's four-way bank
  select for one bit then reads a single column, the endpoint partition
  select spans the two western columns and the weight select the two eastern
  ones, and each column takes only its own quarter of the fill data.
* North macros are MY (west of the channel) and R0 (east of it), so both pin
  edges face the channel and the read pins lie within 12.3 um of the band.
  South macros are R180 and MX for the same reason.
* The tag macros sit in the band at the mouths of the two middle channels
  (``ep1`` and ``wt1``), next to the lookup logic.
* The intake and the unpack engine lie along the north side of the band, the
  lanes at the centre of its south side and the APB file at its east end.

Pins
~~~~

====== ======================================== ===== ====== ===============
Edge   Ports                                    Pins  Layer  Span
====== ======================================== ===== ====== ===============
North  request, miss and block streams          337   M5     western 88% of
                                                             the base die
South  texel stream                             131   M5     western 88% of
                                                             the base die
East   APB                                      81    M4     band height
West   clocks, resets, scan                     38    M4     band height
====== ======================================== ===== ====== ===============

North and south pins must stay in the western 94% of their edge in both
revisions and keep their positions. The base die is 315.9 um wide, so the
narrow edge's 94% ends at :math:`0.94 \times 0.94 \times 315.9 = 279.1` um.
We place these pins within :math:`0.88 \times 315.9 = 278.0` um, which holds
in both outlines with 1.1 um to spare. The floorplan check applies this rule to
both outlines. In the narrow revision the APB pins move to the new east edge
in the same order and at the same heights.

Layers and power
~~~~~~~~~~~~~~~~

* Signals route on M2 to M7. M8 and M9 carry power only, and the supply pins
  are on M9.
* The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 meshes.
  Strap pitches are set from the IR analysis.

Budgets
-------

Timing
~~~~~~

Setup is checked at SS, 0.63 V, 100 C with 5% OCV on cells and nets and
30 ps uncertainty. Hold is checked at SS and FF with 8 ps. The kit's macro
views are typical-only, so macro timing takes a 10% derate and every figure
below that uses it is an *estimate*.

* Read path: the 64x256 macro's clock-to-output is 218 ps in the typical
  view, about 240 ps derated. Of the 908 ps left after uncertainty, about
  600 ps remain for the tag compare, the 4:1 bank select of 1,024 bits in each
  lane and the wire from the channel mouth to the lane, after the lane flop's
  setup and the clock skew.
* Hold at the macro inputs: the view asks 50 ps of hold, which with the 8 ps
  uncertainty makes 58 ps at FF, against about 32 ps of flop clock-to-output.
  We take the difference from clock skew first (macro clocks early, which
  also helps the read path), then from delay cells on the shared fill trunk
  (1,052 nets) ahead of the four-bank split, so that a delay cell serves four
  banks. The 160 address and control inputs come from per-bank flops and take
  their own delay cells where skew is not enough.

Ports
~~~~~

========================= ======================= ========== ================
Ports                     Budget                  Clock      Left inside
========================= ======================= ========== ================
``req_*``, ``blk_*``,     input 375 ps            ``clk``    533 ps
``blk_miss_ready``
``req_ready``,            output 470 ps           ``clk``    438 ps
``blk_ready``,
``blk_miss_*`` outputs
``tex_*`` outputs         output 420 ps           ``clk``    488 ps
``tex_ready``             input 420 ps            ``clk``    488 ps
``apb_*``                 input and output 4 ns   ``pclk``   about 6 ns
========================= ======================= ========== ================

The outputs with 438 ps or 488 ps left come straight from flops.
``tex_ready`` feeds only the two-entry output buffer and the ``advance``
flop. Resets and the crossings are bounded by a maximum delay of one ``clk``
period.

Hit latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the one that accepts the request (E0), with
``tex_ready`` high and no earlier request in progress.

====== ================================================================
Edge   Registered
====== ================================================================
E1     pass split, macro address and ``ce`` flops
E2     macros read
E3     tag compare and hit, lane takes its bank's 1,024 bits
E4     partition hash, grid position and fractions
E5     four weights per plane and the partition's endpoints
E6     bilinear infill
E7     interpolation
E8     format conversion into the output buffer, first pair out
E9     second pair out
====== ================================================================

The last pair is registered at E9 and the filter takes it at E10, at the
10-clock limit. The next quad's address flops load at E3 of the one before,
so hit quads follow every two clocks, which is two texels a clock with two
lanes, straddling quads included. The testbench's workload run prints both
figures.

Power and IR
~~~~~~~~~~~~

* Idle power, that is standard cells and macros from their Liberty views with
  no requests after the pipeline has drained, must be at most 15% of the
  standard cells' power on the sustained hit workload. Both come from the same
  power analysis, with the workload run's activity.
* Static IR drop is at most 2.5% per rail, which is 17.5 mV on each of VDD
  and VSS at the 0.7 V nominal supply. For this check each 64x256 macro
  counts 1.8 mW and each 64x28 counts 0.4 mW, 30.4 mW in all (*estimate*,
  because the views are typical-only).

Cache rules
-----------

The lookup, miss, fill, replay, pass-split and invalidate rules of the
interface (section Cache behaviour) and of the microarchitecture (section Hit
pipeline) were checked in two Murphi models before the lookup RTL. What each
model covers and leaves out is given in Murphi models of the cache rules.
Writing them forced these decisions, which the RTL follows:

* A hit loads the next pass, or the next request's first pass, into the
  address flops at its E3 edge. A miss loads nothing (the squash), so the
  next request stays at the queue head and no speculative read is ever
  compared.
* The cache clear and the profile of a marked request are applied at the
  first address load of its first pass that is not squashed. The profile
  value travels in the request's queue entry, so a later change cannot
  overtake it (DR-21). They are never
  applied at a load that a miss cancels, because the older request's fills
  would then land after the clear.
* Misses leave the miss register in slot order, one every two clocks with
  ``blk_miss_ready`` high (+0, +2, +4 and +6 for four), because the register
  takes a new miss only in the clock after the last one was taken. Records
  are written one a clock in the same order. The replay loads once the last
  record of the pass is written. Fill writes wait while ``advance`` is low.
* After a fill write the bank's macro outputs are treated as unknown. Nothing
  reads them before the replay's own read.
* A half-assembled group must never hold an output buffer entry that
  ``advance`` counts as taken. Otherwise a quad whose two passes each fill
  half of both groups deadlocks: pass 0 takes both entries, ``advance``
  falls, and pass 1 can never deliver. Two forms avoid this. The output
  stage can assemble the quad in a store of its own ahead of the buffer and
  push only whole groups, in order, or every pass can send both groups and
  ``advance`` can also rise when the group in the lanes' last register
  completes an entry that is already open. The pipeline model checks the
  second form. The first form is covered by ``test=seams`` only.
* The quad's output needs no lane mask, because with one or two lanes every
  group is full once its last pass has arrived.

Release 1.1: cache bypass as an ECO
-----------------------------------

Release 1.1 adds CTRL.BYPASS (the Keflavik-TXD interface, section
Registers). We made the change the way a change after sign-off is made. At
release 1.1's commit (aac1717) the 1.0 RTL, constraints and layout scripts
stay as they are, so make there still rebuilds and signs off both 1.0
databases. The RTL change is ``eco/rtl.patch`` and the testbench change
``eco/tb.patch``, which make applies to a copy of ``rtl/`` and ``tb/`` under
``build/eco/src``. The netlist change is a scripted stage on the 1.0 final
database of each revision, with its own sign-off configuration
``keflavik_txd_eco.toml`` (``keflavik_txd_eco`` and
``keflavik_txd_eco_narrow``).

The head no longer builds release 1.1 this way. The patches are folded into
``rtl/`` and ``tb/``, and the ECO stage, its configuration, its views and its
CI step have left the head, which builds the folded design through the whole
flow (section Release 1.2: power and area recovery). Release 1.1 is rebuilt
from its own commit, and the paths in this section are those of that commit.

The patched RTL adds seven registers and one gate term:

============================== ================================ =====================
Register                       Twin in release 1.0              Clock
============================== ================================ =====================
``u_apb.bypass``               ``u_apb.profile``                ``pclk``
``u_apb.bypass_value``         ``u_apb.profile_value``          ``pclk``
``u_counters.bypass_value``    ``u_counters.profile_value``     counters' gate
``u_intake.mark_bypass``       ``u_intake.mark_profile``        intake's gate
``u_intake.entry[0][170]``     ``u_intake.entry[0][169]``       intake's gate
``u_intake.entry[1][170]``     ``u_intake.entry[1][169]``       intake's gate
``u_lookup.bypass``            ``u_lookup.profile``             lookup's gate
============================== ================================ =====================

Each BYPASS register does to its bit what its PROFILE twin does to
PROFILE, in the same unit and on the same enable. The gate term makes each
bank's entry look invalid to a pass that is not a replay while BYPASS is
set, and a CTRL read returns BYPASS in bit 1.

ECO stage
~~~~~~~~~

``eco/plan.py`` works out the edits on the 1.0 routed netlist, and
``eco/edit.tcl`` applies them to the 1.0 final database:

* Each new register is a copy of its twin's cell, on its twin's clock net
  and scan enable. The twin sits behind its own unit's root clock gate, so
  the copy is clocked from a leaf of its own unit and clock, never from the
  nearest leaf (DR-24). Its next-state logic is a copy of the twin's: every
  gate between the twin's D pin and the twin's own output or data input is
  copied once, with the PROFILE registers and ``apb_pwdata[0]`` swapped for
  the BYPASS registers and ``apb_pwdata[1]``.
* Each new register joins its twin's scan chain right after the twin, so
  the ``pclk`` registers join chain 15 and the others the ``clk`` chain of
  their twin (chain 7 in both revisions). The chain file of the ECO lists
  them, and the scan shift check runs through the lengthened chains.
* Synthesis keeps no net names inside the logic, and for bank 0 it merged
  the valid bit into the tag compare. The script therefore finds each
  bank's valid bit, and failing that its hit, by function: it simulates the
  nets near the bank's address registers on 512 random vectors and takes
  the one that equals the reference function or its inverse. The same
  search finds the APB reset, whose copy with the fewest loads feeds the
  CTRL read. One AND or OR gate per bank then takes the net's loads.
* New cells start at the mean place of the cells they share nets with, and
  are legalized with every 1.0 cell locked. Fill within a few microns is
  taken out first and put back by the 1.0 fill step.
* Repair runs with every 1.0 cell and every untouched net marked
  dont_touch, so it works on the new paths alone. Hold is repaired in the
  functional and the shift mode at once, with the 1.0 margin of 10 ps.
* The edited nets lose their wires. In a scratch copy of the database every
  clock net that the edits did not touch becomes a special net with fixed
  shapes, and the router takes the rest (DR-25). Only the routed nets'
  wiring is spliced back into the DEF written before the scratch step, so
  the held clock nets keep their 1.0 wiring exactly. The four clock leaves
  that gained a register are routed anew.
* The 1.0 fill step and GDS stream follow unchanged.

ECO targets
~~~~~~~~~~~

The ECO's own targets are goals on the figures of the sign-off's ``frozen``
check, taken against the 1.0 final database of the same revision.

================== ====== ===================================================
Figure             Bound  Derivation
================== ====== ===================================================
``cells_added``    70     46 cells of the edit list (45 in the narrow
                          revision, whose copied logic has one buffer less),
                          and at most three repair or hold buffers for each
                          of the seven new registers
``cells_removed``  0      the edits only add cells
``cells_moved``    0      every 1.0 cell is locked around each legalization
``cells_resized``  0      every 1.0 cell is dont_touch during repair
``nets_rerouted``  400    1.5 times the 264 nets that the trial ECO of
                          the narrow revision rewired or added (run 24,
                          the larger of the two), rounded up
================== ====== ===================================================

The bound on rerouted nets is not taken from the edited nets. In the trial,
the edits took the wires of 117 nets in the narrow revision, and the router
rewired 211 nets of release 1.0 and added 53, because it moves untouched
neighbours to make room (DR-25). The clock nets are held, so none of those
is a clock net except the four leaves that gained a register.

Release 1.2: power and area recovery
------------------------------------

Release 1.2 re-implements the 1.1 function in both revisions with less
standard-cell power and area, and holds every target of the specification.
The base layout of release 1.1 holds 10,646 um2 of cells against 8,478 um2
after synthesis (run 25), so the flow and the ECO add 2,168 um2 (25.6%) to
the synthesized cells. The largest known parts are the hold cells and the
``clk`` tree, whose 311.5 ps of insertion at SS comes from the tool's default
topology. Every clock buffer switches
each cycle, and every hold cell adds a load and a stage to a data path.

Targets
~~~~~~~

The two targets are goals in the locked limits and bind both revisions as
absolute bounds (DR-29):

================================ ========== ============ ============ ============
Figure                           Goal       Base, 1.1    Narrow, 1.1  Cut needed
                                                                      (base /
                                                                      narrow)
================================ ========== ============ ============ ============
Standard-cell power, busy window 25.6 mW    28.50 mW     28.65 mW     10.2% /
                                                                      10.6%
Cell area                        10,100 um2 10,646 um2   10,589 um2   5.1% / 4.6%
================================ ========== ============ ============ ============

The 1.1 figures come from run 25. The power figure is ``power_mw -
macro_power_mw`` over the workload's steady hit window. The idle check also
takes out the pads' power, and the block has no pads, so the goal's figure
is the idle check's busy standard-cell figure (DR-30). The idle share is judged against
the lower busy figure, so idle power must fall with it or stay below 15% of
the new figure.

What stays
~~~~~~~~~~

* The function is release 1.1's. The bypass patch is folded into ``rtl/``
  and ``tb/``, which then equal the copies that the locked limits hold, and
  no RTL change is made. Synthesis settings change only with a reason from
  a report, and the starting utilization stays as the floorplans give it.
* The outline and every pin of both revisions, which the parent's floorplan
  holds.
* The constraints, uncertainties, derates and port budgets of section
  Budgets.
* The fold carries the sign-off configuration with it (DR-28). The BYPASS
  crossing (``u_apb.bypass_value`` to ``u_counters.bypass_value``) is
  declared beside PROFILE's, ``apb_pwdata[1]`` leaves the unread inputs, the
  seven bypass faults join the others under tests/faults as patches on
  ``rtl/``, and the six 1.0 fault patches are rebased onto the folded RTL.
* Releases 1.0 and 1.1 stay buildable from their commits. The locked limits
  now hold release 1.2's RTL, testbench and goals, so a past release is
  signed off in a clone of its commit with no lock beside it, where ``lock``
  compares nothing and that release's own committed limits apply (DR-27).
  The Keflavik-TXD README gives the make targets of each release.

What may change
~~~~~~~~~~~~~~~

Each change below needs a written reason, and a repair margin is set from a
measured spread:

* the clock tree, its topology, buffer sizes and sink clusters
* the scan order, which may follow the clock tree
* the hold margins of the repair steps
* cell sizes after the setup repair

Where the recovery is expected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each part is measured on the 1.1 layout before it is changed, and the power
of the 1.1 layout is split by group (clock network, clock gates, register
clock pins, logic, hold cells) at the busy window.

* Hold cells on the scan shift paths. The chains are stitched after the
  first global placement, before the tree exists, so many shift paths run
  from a flop on one branch of the tree to a flop on another, and the skew
  between the branches is made up by delay cells. Ordering each chain after the
  tree, within one gated branch where the chain count allows, keeps the
  shift paths on a common clock path.
* The clock tree's leaf buffers. A designed tree (a trunk from the west pin
  to the middle of the band, branches to root gates placed among the
  registers that they feed, sinks clustered by placement and buffers sized
  for their load) needs fewer buffers than the default one. Its longer
  common path also leaves less OCV on paths between registers, and so fewer
  hold cells.
* Sizing. Cells on paths with slack are brought back down after the setup
  repair at the slow corner, with SLVT kept below 25%.

The macros keep their early clock (DR-26). A shorter register tree must not
leave the macros' clock pins late, so the bank-gate paths are shortened with
the trunk. Before hold repair, the registers that drive a macro's inputs are
clocked at least 30 ps after that macro's clock pin at FF, or the delay
cells that a smaller lead costs are counted against the area goal. The
clock tree record gives the lead of each bank at FF and SS before hold
repair, and the count of hold cells ahead of the macro inputs.

Release 1.2 is signed off when both revisions give ``SIGNOFF PASS`` with the
goals and the own checks pass, with clock insertion, skew and port-register
skew measured again, the views written and read back, and the parent trial
run again.
