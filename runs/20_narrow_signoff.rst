Run 20: make signoff of the narrow revision
===========================================

The clone of run 19 (commit bce5de6) then built the narrow revision with
``make gds REVISION=narrow THREADS=8``, from the base revision's netlist and
floorplan, with the removal of unloaded cells of run 19 in every stage, and
ran ``make signoff REVISION=narrow``. Both revisions therefore come from one
checkout and one synthesis.

First whole sign-off
--------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 2928 s
   PASS  drc          3 of 3 items passed, 3054 s
   PASS  lvs          7 of 7 items passed, 819 s
   FAIL  record       19 of 21 items passed, 0 s
           fail core_area_um2: 14071, recorded as 14977 (within 300)
           fail die_area_um2: 43641, recorded as 46429 (within 929)
   SIGNOFF FAIL keflavik_txd (not signed off): 27 passed; failed: record

Every check but the record passed. The record check compares a run's main
figures with ``runs/signoff.csv``, whose rows, under the name
``keflavik_txd``, held the base revision's. The narrow die and core are 6%
smaller, as they must be. Commit 8080acf gives the configuration a
``revision`` variable in its name, which make sets to ``_narrow``, so the
narrow revision's figures stand in rows of their own
(``keflavik_txd_narrow``). Those rows were written by a run of the checks
that make the recorded figures, with ``--record``, on this layout.

=================================== ====================== ======================
Figure                              Base, run 19           Narrow, run 20
=================================== ====================== ======================
Die                                 313.794 x 147.960 um   294.948 x 147.960 um
Starting utilization                42.0%                  48.6%
Setup, func SS / TT / FF            +26.7 / +155.4 /       +35.9 / +160.2 /
                                    +219.2 ps              +221.9 ps
Setup, shift SS                     +658.9 ps              +695.3 ps
Hold, func and shift SS / TT / FF   +29.7 / +17.4 / +8.8   +28.1 / +16.4 /
                                    ps                     +10.3 ps
Static IR drop, worst rail          1.95%                  2.19%
Power, steady hit window            78.0 mW                78.2 mW
Clock skew / port register skew     19.8 / 10.8 ps         29.3 / 21.7 ps
Clock insertion at SS               310.7 ps               300.2 ps
Placed cells                        73,721                 73,221
Cell area                           10,639.4 um2           10,582.4 um2
Wire length                         803,418 um             800,470 um
DRC, router violations              0, 0                   0, 0
=================================== ====================== ======================

The narrow grid keeps the base pitches on a die 6% narrower, and its worst
rail drops 2.19%, under the 2.5% limit. Skew is larger in the narrow
revision, within the clocks check's bounds.

Second whole sign-off
---------------------

A fresh clone of commit 8080acf, with the recorded rows that became commit
6f89456, built the narrow revision again with 8 threads. Its ``final.def``
and ``final.v`` came out byte for byte those of the first pass. The whole
sign-off then ran on it with 14 threads, with the same ``-D`` settings as
``make signoff REVISION=narrow``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 831 s
   PASS  ir           2 of 2 items passed, 1944 s
   PASS  drc          3 of 3 items passed, 2042 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS keflavik_txd_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures are those of the table above.

Own checks
----------

``make own-checks REVISION=narrow`` ran on the layout of the first pass, which
the second pass reproduced:

.. code-block:: text

   reset_xcheck rtl: pass
   reset_xcheck netlist: pass
   reset_xcheck routed: pass
   scan_shift: pass, 16 chains
   scan_shift cut chain: pass, exactly the cut chain fails
   slvt_share: 3894 SLVT of 73221 cells, 5.3% (at most 25%)
   start_utilization: 8478.4 um2 of cells over 42688.5 um2 of core less 25248.7 um2 of macros, 48.6% (target 48%)
   port_clocks: insertion 300.2 ps, port register skew 21.7 ps (judged by the sign-off clocks check)
   macro_hold_cells: 660 buffers and delay cells and 1321 inverters ahead of 4368 macro inputs ...; ceiling 5400
   idle_power: idle 2.898 mW (cells 0.320, macros' Liberty 2.578, 1876 ns) over busy standard cells 28.615 mW (448 ns), 10.1% (at most 15%)
   targets: 5 passed, 0 failed

The same clone also wrote the hand-off views of both revisions (``make
handoff`` and ``make handoff REVISION=narrow``).

Not checked: the own checks were not repeated on the second pass's build,
whose DEF and netlist equal the first pass's.
