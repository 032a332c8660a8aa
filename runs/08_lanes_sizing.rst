Run 8: LANES sizing
===================

The number of texel lanes sets the size of the block. By the rule of the
Keflavik-TXD implementation plan (section LANES), of the values that meet both
the throughput and the latency target we take the one whose placed cell count
is nearest 50,000. We synthesized the RTL at ``LANES`` = 1, 2 and 3 and
took each netlist through floorplan, grid, scan and placement to count its
placed cells.

All three runs come from one copy of the RTL (25 files, sha256 of the files
joined in name order ``fe397a0f929d...``), the committed synthesis script and
functional constraints, and the floorplan, grid, scan and placement scripts of
run 2. Only the top-level parameter differs. It was given to the synthesis
script as a parameter override, so the RTL default stays 2. Each value took
about 20 s of synthesis on three cores and 75 s of layout on three threads.

Cell counts
-----------

=================================== ============== ============== ==============
Figure                              ``LANES`` = 1  ``LANES`` = 2  ``LANES`` = 3
=================================== ============== ============== ==============
Synthesized cells                   44,196         56,040         67,885
Registers                           9,308          11,990         14,674
Standard cells at floorplan (um2)   6,298.2        8,069.0        9,868.5
Die (um)                            312.3 x 137.2  312.3 x 145.8  313.5 x 158.8
Starting utilization                37.9%          41.8%          42.0%
Placed cells                        49,395         61,161         73,675
SLVT share of placed cells          8.5%           8.4%           5.3%
Worst setup slack after placement   +54.1 ps       +50.9 ps       +46.5 ps
Placed utilization                  44.7%          49.3%          48.9%
Placed cells against 50,000         -605 (-1.2%)   +11,161        +23,675
                                                   (+22.3%)       (+47.4%)
=================================== ============== ============== ==============

Placed cells are the standard cells after repair and detailed placement,
without the taps (1,275, 1,531 and 1,915) and the 20 macros. Each lane adds
about 11,850 synthesized cells and 11,800 to 12,500 placed ones, close to the
plan's 12,000. The placement report at ``LANES`` = 2 reads:

.. code-block:: text

   worst_slack_ps 50.9
   total_negative_slack_ps 0.0
   worst_hold_slack_ps 27.9
   cells 61161
   slvt_cells 5130
   cell_area_um2 9504.5
   utilization 0.493

The macro rows set the die width at one and two lanes. With one lane the core
height was also raised, to keep the central band at least 40 um high, so the
start is 37.9% and not 42%. At three lanes the cell area sets the outline.

Decision
--------

``LANES`` stays 2.

* ``LANES`` = 1 is nearest 50,000, but it misses both targets. It gives one
  texel a clock where two are required, and it puts the last texel of a quad
  at E11, past the limit of 10 clocks.
* ``LANES`` = 3 gives no more throughput than 2. With one quad issued at a
  time the lanes still deliver two texels a clock, and the third lane costs
  12,514 more placed cells.
* ``LANES`` = 2 meets both targets. The workload run of the testbench on this
  RTL printed ``FIGURE hit_texels_per_clock 2.0000`` and
  ``FIGURE hit_latency_cycles 10``.

Of the two values that meet both targets, 2 is the nearer to 50,000. The
design is then 61,161 placed cells, 22.3% above 50,000. Nothing is padded or
cut to move the count toward that figure. The clock tree and the hold repair
at the macro inputs (up to 5,400 cells in the plan) are still to come, so the
final count will lie further above it.

Not checked
-----------

* The throughput and latency of one and three lanes come from the plan's
  pipeline (section LANES), not from simulation. The testbench drives exactly
  two lanes (a 128-bit ``tex_data``), so it runs only at the default.
* The netlists at one and three lanes were not checked for equivalence and
  went no further than detailed placement.
* Placement here is the timing-driven global placement of run 2. Counts from
  a later placement setting can differ slightly.
