Run 13: ECO on extracted timing and second whole sign-off
=========================================================

After run 12 the flow changed in five places: ``FAx1`` is barred, the
floorplan takes the nearest count of rows, port buffers are kept from global
placement on, the structure and crossing entries of the sign-off
configuration follow the RTL, and a scripted ECO (``flow/eco.tcl``) now runs
on the routed database before fill. ``make gds`` rebuilt everything from a
newer copy of the RTL (commit e04c293 and later) in about 7 minutes on 8
threads.

Build
-----

================================ ==========================================
Stage                            Figures
================================ ==========================================
Synthesis                        59,631 cells (56,279 with ``FAx1``),
                                 11,990 registers, 8,478.4 um2
Floorplan                        die 313.794 x 147.960 um, 540 rows, band
                                 52.20 um, starting utilization 42.0%
Placement                        63,942 cells, +47.4 ps
Clock tree and repair            ``clk`` latency 321.1 to 329.9 ps at SS,
                                 builder's skew 8.8 ps; macro clocks 270.0
                                 to 287.4 ps (SS) and 165.2 to 193.9 ps
                                 (FF); 3,814 hold cells, 67 of them at
                                 macro inputs; +20.1 ps, hold +6.4 ps (FF)
Global route                     0 overflow before and after repair,
                                 968,439 um; 2,523 more hold cells
Detailed route                   0 violations after 8 rounds, 46 s
================================ ==========================================

ECO
---

The ECO extracts the routed layout with the platform's rules and times both
modes at both corners in one session (``set_mode``, ``define_scene``), so
that hold repair also sees the scan shift paths. It gave five ports a new
buffer (``blk_valid``, ``req_footprint[0]``, ``[1]``, ``[3]`` and
``tex_ready``), repaired hold with a 10 ps margin, destroyed the wires of the
5,737 nets on new, resized or moved cells, and routed them again (0
violations, 6 s).

=========================== ============ ============
Figure (flow's extraction)  Before ECO   After ECO
=========================== ============ ============
Setup, func SS              +27.2 ps     +27.2 ps
Hold, func SS               +11.5 ps     +31.7 ps
Hold, func FF               +1.7 ps      +10.4 ps
Hold, shift SS              -37.6 ps     +31.7 ps
Hold, shift FF              -31.4 ps     +10.4 ps
Cells                       70,822       73,889
Hold cells added            n/a          3,062
=========================== ============ ============

Fill then put 134,810 filler cells into the rows.

Sign-off
--------

``signoff run signoff/keflavik_txd.toml -j 8 --out build/flow/signoff
--record`` ran the whole sign-off on the GDS above in 49 minutes. Every check
passed but the static drop:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 310 s
   PASS  electrical   13 of 13 items passed, 1278 s
   PASS  slack        36 of 36 items passed, 1285 s
   PASS  routing      6 of 6 items passed, 1442 s
   FAIL  ir           0 of 2 items passed, 2112 s
           fail drop/VDD: 3.4267 % (at most 2.5), 24 mV at u_bank0.u_tag.u_macro (130.675, 95.184)
           fail drop/VSS: 3.3013 % (at most 2.5), 23.1 mV at u_bank1.u_tag.u_macro (208.759, 94.8)
   PASS  drc          3 of 3 items passed, 2717 s
           note: the deck ran on 96 of the die's 480 windows; --seed draws others
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL keflavik_txd (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ============ ============
Figure                          Run 12       Run 13
=============================== ============ ============
Setup slack, worst              +49.7 ps     +35.4 ps
                                (func SS)    (func SS)
Hold slack, worst               -54.5 ps     +11.7 ps
                                (shift SS)   (FF, both modes)
Clock latency                   315.6 ps     325.9 ps
Clock skew                      19.4 ps      15.7 ps
Port skew                       12.1 ps      8.1 ps
Clock slew                      31.0 ps      30.3 ps
Placed cells                    67,855       73,889
Cell area                       10,065 um2   10,656 um2
Signal wire                     781,653 um   799,785 um
DRC markers judged              1,230        0
Power                           46.2 mW      77.9 mW
IR drop                         1.69%        3.43%
=============================== ============ ============

The power is not comparable between the two runs. In run 12 it was averaged
over the whole workload run (6,811 ns); in run 13 over the bench's busy window
of 448 ns (2,081 to 2,529 ns), which the bench now reports, and the macros'
share rose from 36.2 to 49.5 mW. The drop rose with it.

The drop is worst at the four tag macros. The standard cells reach 14.1 mV on
VDD (2.0%) and 12.6 mV on VSS (1.8%), within the 2.5%. A tag macro is 14.6 um
wide, and at the 10.8 um strap pitch a single M5 VDD strap crosses
``u_bank0.u_tag.u_macro``, so its 0.4 mW enters through one strap's vias. A
macro grid of its own for the tag macros, with M5 straps at a finer pitch, is
the fix we would try next; it was not tried, and both rows are in
``signoff/pending``.

``runs/signoff.csv`` was written by this run's ``--record``, so later runs
compare their main figures with these.

Not checked here
----------------

* The DRC deck ran on 96 of 480 windows, as sign-off chooses.
* The macros are black boxes in DRC and LVS, and their timing and power rest
  on typical-only views.
* ``rtl`` compared 244 of 40,565 points over 20,000 random cycles rather than
  by proof.
* Hold repair added 9,399 cells in its three passes (3,814 behind the tree,
  2,523 on global routes and 3,062 in the ECO), 12.7% of the cells. Only the
  first pass was searched for cells that feed macro inputs (67).

After this run the global route's overflow allowance was set to 0 tracks,
which both routes of this run met, so the flow now stops before detailed
routing on any overflow. ``make ci`` then passed all 8 steps in 12.5 minutes
on 8 threads.
