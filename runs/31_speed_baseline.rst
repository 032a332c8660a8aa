Run 31: baseline of the 1.25 GHz speed grade
============================================

Release 1.2's RTL and flow, synthesized, placed and clock-tree built with
the release 2.0 constraints (``clk`` at 800 ps, the same port budgets in ps),
in both revisions. This is the table from which the speed grade's changes
were planned (Keflavik-TXD implementation plan, section Release 2.0: 1.25 GHz
speed grade).

How it was run
--------------

At a136da5 (the 2.0 limits, constraints and design.json; release 1.2's RTL
and flow), in the own checkout: ``make cts THREADS=7`` and ``make cts
REVISION=narrow THREADS=7``. The census is ``make census CENSUS_STAGE=cts``
(``flow/timing_census.tcl`` and ``scripts/timing_census.py``, committed at
c242716), run on the saved clock tree databases: every failing setup endpoint
at SS with its worst path, on placement parasitics with propagated clocks.
Its slacks are the census's own timing and differ from the clock tree
stage's report by up to 5 ps (base: -147.1 against -146.3 ps).

The locked testbench passed on release 1.2's RTL at 800 ps (``signoff run
--only lock,design,bench``): hit latency 10 clocks, 2 texels a clock.

Power and IR drop come from a clean clone of a136da5 in
``/var/cache/kb20``, where the base revision was built to GDS with ``make
gds THREADS=4`` and judged with ``signoff run --only bench,power,ir``. The
narrow revision of that clone stopped in global routing with one track of
overflow (bbox near x = 102 um, y = 71 um, M2 to M3), so its power and drop
were not measured; the narrow drop on the 1.2 grid is given from the first
2.0 layout in run 32.

Clock tree stage
----------------

=========================== ============== ==============
Figure                      Base           Narrow
=========================== ============== ==============
Synthesized cells           8,389.8 um2    (same netlist)
Starting utilization        41.6%          (run 32)
Worst setup slack, SS       -146.3 ps      -160.1 ps
Total negative slack        -13,057 ps     -20,121 ps
Failing endpoints (census)  359            404
Worst hold slack, FF        +2.3 ps        +2.2 ps
SLVT share                  8.0%           7.2%
Cell area                   9,824.6 um2    9,847.9 um2
Hold cells at this stage    967            1,289
of which at macro inputs    688            769
=========================== ============== ==============

Power and drop at 1.25 GHz, base revision
------------------------------------------

The clone's base layout missed setup by 110 ps at its end (TNS -10,986 ps;
SLVT 9.6%, 9,988.8 um2 of cells), so its power is that of release 1.2's
cells at the 2.0 clock, not of a closed layout. Over the workload's busy
window (1,792.4 to 2,174.8 ns at 800 ps), by ``make recovery-power``:

============================================ ======= ========= =====
Group                                        Cells   Power, mW Share
============================================ ======= ========= =====
Clock buffers, internal                      402     1.414     4.7%
Clock buffers, switching of their wires      402     3.773     12.6%
Clock gates, internal and switching          27      0.167     0.6%
Registers, internal                          11,997  14.035    46.9%
Registers, switching                         11,997  1.183     4.0%
Combinational logic, internal                50,329  3.344     11.2%
Combinational logic, switching               50,329  5.724     19.1%
Hold cells, internal and switching           2,995   0.098     0.3%
Leakage of all standard cells                65,750  0.161     0.5%
Standard-cell power (goal 33.0 mW)                   29.898    100%
============================================ ======= ========= =====

Total power 87.39 mW with the macros' 57.49 mW. Static IR drop on the 1.2
grid: 2.26% (15.8 mV), at the tag macro of bank 0; the four tag macros read
2.06 to 2.26% and the worst standard cell 1.79% (VDD) and 1.50% (VSS), against
2.5%. The data macros read at most 1.09%.

Failing endpoints by where they end, base revision
--------------------------------------------------

Skew is the capture clock less the launch clock with the common-path
pessimism given back; for a port it is against the port's clock, which the
budgets place at the registers' mean arrival.

================== ========= ====== ======== ===== ====== ===================================================
Where              Endpoints WNS ps TNS ps   Gates Skew   Worst path
================== ========= ====== ======== ===== ====== ===================================================
port tex_ready     274       -147.1 -11823.1 11.8  -57.7  tex_ready to u_output.u_clock_gate
clock gate enables 2         -56.9  -91.7    15.0  -208.5 u_lookup.second_addr to g_lane.u_lane.u_clock_gate
E7                 30        -49.3  -607.4   21.6  -26.3  g_lane.u_lane.weight_e6 to colour_e7
unpack engine      28        -41.1  -374.1   21.5  -11.4  u_unpack.u_endpoints.unquantized_values to
                                                          operand_first
port blk_valid     1         -39.3  -39.3    5.0   -165.2 blk_valid to u_intake.u_clock_gate
E6                 24        -30.6  -347.3   19.5  -16.8  g_lane.u_lane.factor_10_e5 to weight_e6
================== ========= ====== ======== ===== ====== ===================================================

The 274 ``tex_ready`` endpoints are the output buffer's data registers (256),
the texel counter, the output and counter clock gates, the buffer's state and
four macro ``ce`` flops of the lookup, which ``tex_ready`` reached through
``advance_next``. No endpoint failed in E1 to E5, E8 or E9, on a macro read
or write path, or at any other port.

Failing endpoints by where they end, narrow revision
----------------------------------------------------

================== ========= ====== ======== ===== ====== ===================================================
Where              Endpoints WNS ps TNS ps   Gates Skew   Worst path
================== ========= ====== ======== ===== ====== ===================================================
port tex_ready     273       -165.4 -18891.6 13.1  -63.5  tex_ready to u_output.u_clock_gate
unpack engine      53        -69.2  -1097.2  21.8  -12.5  u_unpack.u_endpoints.unquantized_values to
                                                          operand_first
clock gate enables 2         -59.5  -101.2   15.0  -186.8 u_lookup.second_addr to g_lane.u_lane.u_clock_gate
port blk_valid     1         -57.0  -57.0    7.0   -169.6 blk_valid to u_intake.u_clock_gate
E7                 37        -54.4  -848.5   21.9  -21.4  g_lane.u_lane.weight_e6 to colour_e7
E6                 33        -44.3  -563.2   18.2  -13.8  g_lane.u_lane.dual_plane_e5 to weight_e6
E1                 3         -11.6  -17.0    20.7  -30.3  u_intake.read_pointer to u_lookup.addr
E4                 2         -6.5   -11.3    23.0  -10.2  g_lane.u_lane.record_e3 to row_start_lower_e4
================== ========= ====== ======== ===== ====== ===================================================

Failing endpoints by cause
--------------------------

================= =============== =============== ===============================
Cause             Base: count,    Narrow: count,  Seen in
                  WNS, TNS (ps)   WNS, TNS (ps)
================= =============== =============== ===============================
clock gate enable 5, -147.1,      5, -165.4,      gates of the output, counters,
                  -409.0          -475.1          lanes and intake
port budget       272, -74.0,     271, -85.5,     ``tex_ready`` to the buffer's
                  -11,545.1       -18,574.7       data, counters and ``ce``
logic depth       71, -49.3,      107, -69.2,     E6 bilinear infill (19 to 20
                  -1,234.4        -2,228.2        gates), E7 interpolation (22),
                                                  unpack mode arithmetic (22)
wire and fanout   11, -22.3,      21, -37.0,      unpack mode arithmetic
                  -94.4           -309.0
macro clock-to-q  0               0
================= =============== =============== ===============================

The clock gate enables lose most: a root gate's clock arrives 165 to 208 ps
before the mean register arrival, and the ICG's setup is 53 to 96 ps. The
logic-depth paths of the lanes ran on LVT cells with 8% SLVT in the block, and
the tree's late-early spread inside a lane's gated branch cost them 17 to 26
ps net of the common path.

Plan derived from the table
---------------------------

========================================= ============================= ===========================
Change                                    Expected to recover           Area, expected
========================================= ============================= ===========================
Output stage (DR-31): three entries,      the 274 ``tex_ready``         one more entry of 129
``tex_ready`` on the read pointer, entry  endpoints (-147 ps), since    flops and a three-way
valid, ``tex_valid`` and transfer flops;  ``tex_ready`` then ends on    multiplexer: about 50 um2
``advance_next`` from the entry-valid     a few flops at its pin
flops; TEXELS from the registered
transfer
Lane clock gates opened by a flop-only    the two lane gate endpoints   none
superset of ``lane_valid``                (-57 ps)
Intake clock gate opened by an owed-      ``blk_valid`` to the gate     three flops
block count, not by ``blk_valid``         (-39 ps)
Thresholds and sizing by the flow's       the logic-depth paths of E6,  SLVT share from 8% towards
repair, with the port paths gone          E7 and the unpack engine      15%; cell area about +1%
                                          (-31 to -69 ps)
========================================= ============================= ===========================

The output stage is needed whatever else is done, since no placement gives
``tex_ready`` 95 ps back. The arithmetic of E6, E7 and the unpack engine was
left to the thresholds first, because their paths ran on LVT while the
repair spent itself on the port paths that it could not mend; a restructure
of the interpolation was kept for the case that they still failed. Run 32
gives what each change recovered.
