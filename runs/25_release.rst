Run 25: release 1.1
===================

Release 1.1 is commit aac1717. Everything below comes from one clean clone of
the repository, made beside the locked limits as the project's own
checkout is, and built once with 7 threads. The clone was made at 810932c
and brought forward by fast-forward pulls while its runs went on. No pull
changed an input of the 1.0 build or of the ECO stage. The commits after
810932c changed the ECO's sign-off configuration, the testbench patch, the
reference model's cases, documents and ``runs/signoff.csv``, and each run
below names the commit it started from.

Its 1.0 final DEFs and netlists are byte for byte those of runs 19 and 20,
and its ECO final DEFs and netlists byte for byte those of run 24's second
build (checked with sha256). The GDS files differ only in the time stamp
that the stream writes.

Steps, in order:

#. ``make signoff THREADS=7`` at 810932c, the 1.0 base revision, which
   built its layout from the RTL.
#. ``make signoff REVISION=narrow THREADS=7`` beside it once the base
   floorplan was written, which built the 1.0 narrow layout.
#. ``make eco-layout``, ``make eco-layout REVISION=narrow``, ``make
   eco-synth`` and ``make eco-handoff`` for both revisions, at 35f92b0.
#. ``make eco-signoff SIGNOFF_FLAGS=--release THREADS=7`` at 8111aaf, and
   ``make eco-signoff REVISION=narrow SIGNOFF_FLAGS=--release THREADS=7`` at
   aac1717, which differs from 8111aaf only in the narrow rows of
   ``runs/signoff.csv``. Each streamed the GDS anew and rebuilt nothing
   else, ran the release run into ``build/eco/flow/signoff`` or
   ``build/eco/narrow/signoff``, and then the own checks.
#. ``make eco-handoff`` for both revisions again, which copied the new GDS
   and read every view back.
#. ``make signoff REVISION=narrow THREADS=7`` again for the 1.0 narrow
   revision (below).
#. Further DRC draws on both ECO layouts, in the project's own checkout,
   whose ECO DEFs and netlists are those of the clone byte for byte.

Sign-off verdicts
-----------------

.. code-block:: text

   make signoff                                      SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels
   make eco-signoff SIGNOFF_FLAGS=--release          SIGNOFF PASS keflavik_txd_eco: 32 passed; not applicable: antenna, levels
   make eco-signoff REVISION=narrow ... --release    SIGNOFF PASS keflavik_txd_eco_narrow: 32 passed; not applicable: antenna, levels

The whole run of the 1.0 narrow revision did not complete in this clone.
The machine's out-of-memory killer stopped ``make signoff REVISION=narrow``
three times while other whole runs went on beside it: after 9 checks at
21:25, after 32 of its 34 checks at 22:34 (every one of them passed), and
after 9 checks at 23:14, when it had been marked as the first to go so that
the ECO release runs were spared. The two checks that the second attempt
had not reached were then run alone (``--only faults,record``): ``faults``
passed 6 of 6, and ``record`` cannot run without the figures of the other
checks. A fourth whole run was still going when this record was written. It
was later stopped unfinished; run 26 then completed the whole run in this
clone (``SIGNOFF PASS``, 32 checks).
The 1.0 narrow layout of the clone is byte for byte that of release 1.0, for
which run 23 gave ``SIGNOFF PASS`` with the same configuration.

Frozen figures
--------------

Against the 1.0 final DEF of the same revision, judged in the release runs:

==================== ====== ============ ============
Figure               Bound  Base         Narrow
==================== ====== ============ ============
``cells_added``      70     51           50
``cells_removed``    0      0            0
``cells_resized``    0      0            0
``cells_moved``      0      0            0
``nets_rerouted``    400    171          224
==================== ====== ============ ============

``frozen`` kept pins, outline and placement with no change, and ``goals``
passed 8 of 8 in both (the three locked goals and the five of the ECO).

Release 1.0 against release 1.1
-------------------------------

================================= ============ ============ ============ ============
Figure                            Base 1.0     Base 1.1     Narrow 1.0   Narrow 1.1
                                  (run 23)                  (run 23)
================================= ============ ============ ============ ============
Setup, SS, func                   +26.7 ps     +25.6 ps     +35.9 ps     +34.4 ps
Hold, SS / TT / FF                +29.7 /      +28.7 /      +28.1 /      +27.8 /
                                  +17.4 /      +17.4 /      +16.4 /      +16.2 /
                                  +8.8 ps      +9.5 ps      +10.3 ps     +10.3 ps
Static IR drop, worst rail        1.95%        1.95%        2.19%        2.19%
Power, workload's hit window      78.0 mW      78.1 mW      78.2 mW      78.2 mW
``clk`` insertion, SS             310.7 ps     311.5 ps     300.2 ps     301.6 ps
``clk`` port skew, func, SS       5.6 ps       5.4 ps       8.5 ps       8.9 ps
Mutants, all / control            27/30, 18/20 27/30, 18/20 27/30, 18/20 27/30, 18/20
================================= ============ ============ ============ ============

Setup stays on the 1.0 path from ``tex_ready`` to the output stage's clock
gate, and hold on the 1.0 path from ``req_tag[23]`` into the request queue.
The mutant figures of 1.1 are those of the patched design and its bench.

Own checks
----------

.. code-block:: text

   base (keflavik_txd_eco):
     reset_xcheck routed: pass
     SCAN chain 7: latency 800, not inverting, 256 bits compared, 0 wrong
     SCAN chain 15: latency 58, not inverting, 998 bits compared, 0 wrong
     scan_shift: pass, 16 chains
     scan_shift cut chain: pass, exactly the cut chain fails
     slvt_share: 4723 SLVT of 73772 cells, 6.4% (at most 25%)
     start_utilization: 8478.4 um2 of cells over 45436.2 um2 of core less 25248.7 um2 of macros, 42.0% (target 42%)
     port_clocks: insertion 311.5 ps, port register skew 13.9 ps (judged by the sign-off clocks check)
     macro_hold_cells: 627 buffers and delay cells and 1341 inverters ahead of 4368 macro inputs (driven from flops 4368, logic 0, ports 0, undriven 0); ceiling 5400
     idle_power: idle 2.972 mW (cells 0.394, macros' Liberty 2.578, 1876 ns) over busy standard cells 28.502 mW (448 ns), 10.4% (at most 15%)
     targets: 5 passed, 0 failed
   narrow (keflavik_txd_eco_narrow):
     reset_xcheck routed: pass
     SCAN chain 7: latency 800, not inverting, 256 bits compared, 0 wrong
     SCAN chain 15: latency 58, not inverting, 998 bits compared, 0 wrong
     scan_shift: pass, 16 chains
     scan_shift cut chain: pass, exactly the cut chain fails
     slvt_share: 3894 SLVT of 73271 cells, 5.3% (at most 25%)
     start_utilization: 8478.4 um2 of cells over 42688.5 um2 of core less 25248.7 um2 of macros, 48.6% (target 48%)
     port_clocks: insertion 301.6 ps, port register skew 22.9 ps (judged by the sign-off clocks check)
     macro_hold_cells: 660 buffers and delay cells and 1321 inverters ahead of 4368 macro inputs (driven from flops 4368, logic 0, ports 0, undriven 0); ceiling 5400
     idle_power: idle 2.899 mW (cells 0.321, macros' Liberty 2.578, 1876 ns) over busy standard cells 28.646 mW (448 ns), 10.1% (at most 15%)
     targets: 5 passed, 0 failed

The power windows ran from ``make eco-signoff``. In the base revision its
next step failed before any check ran: a rule that ties the 1.0 netlist to its DEF
also applied in the own checks' sub-make, where the layout folder is the
ECO's, so the scan shift's inputs started the ECO plan on the ECO netlist,
which stopped at once (``u_apb.bypass$_DFFE_PP_ is already in the
netlist``). Commit 131687a keeps the rule out of that sub-make, and ``make
eco-layout-checks`` at 131687a ran the remaining base checks above. The
clone was brought to 131687a while the narrow revision's power windows ran,
and the sub-makes of its later steps read the corrected rule, so the narrow
own checks above all ran from ``make eco-signoff``. The
failed step had rewritten the plan stage's stamp in the clone, so the
clone's next ``make eco-layout`` writes ``edits.tcl`` again, with the same
content.

Hand-off read-back
------------------

``make eco-handoff`` after the release runs (at aac1717) copied the new GDS
and read every view back:

.. code-block:: text

   handoff-check base: 9 passed, 0 failed
   handoff-check narrow: 9 passed, 0 failed

The timing views differ from flat timing per port group as in release 1.0
(integration notes, section Release 1.1), and the equivalence step proved
each routed netlist equal to the patched RTL.

DRC windows
-----------

The sign-off's deck runs on a fifth of the windows of 10 um in each run, by
its seed. One more draw ran on both ECO layouts, with ``--seed 11``, each
into a folder of its own:

.. code-block:: text

   signoff run ... --only drc --seed 11 (base)     PASS  drc  3 of 3 items passed
   signoff run ... --only drc --seed 11 (narrow)   PASS  drc  3 of 3 items passed

``scripts/drc_windows.py`` then counted the windows over the release run,
the whole run of run 24's build (same seed as the release run) and the
seed 11 run of each revision:

.. code-block:: text

   base:   96 windows, 96 not seen before (release run); 96, 0 (whole run);
           96 windows map to 95 places, 45 not seen before (seed 11)
           distinct windows at least 141 of 480
   narrow: 90, 90 (release run); 90, 0 (whole run);
           90 windows map to 89 places, 43 not seen before (seed 11)
           distinct windows at least 133 of 450

The draw favours windows with more wires, so seed 11 repeated about half of
the default draw. The script places each window by the span of the small
cells in it, and in each seed 11 run two windows fell on one place, so the
counts are lower bounds. It fails on a folder with no window layouts.

Hand-off files
--------------

sha256 of every 1.1 hand-off file, from ``build/eco/flow/handoff`` and
``build/eco/narrow/handoff`` of the clone:

.. code-block:: text

   367e9283c9ac6e9209e1deddc0fb05f9f856236b0e24b341e9bdaf8e26791154  flow/handoff/keflavik_txd.gds
   79289c92e9f460d426762e3fa62104f5f11f3ed0fbbe1f6626891af7d789e0e6  flow/handoff/keflavik_txd.lef
   1e71b9103f40b9f206f354450f9a2b85f510ef0a9d4708027ea838682f14bb8b  flow/handoff/keflavik_txd.v
   0603f55b67a99b4641f8262f47c6b955cfebfb9879ab0a10ccb3dab55e076fd0  flow/handoff/keflavik_txd_ff.lib
   ebb2f7f3540a2365b4ed36728af789ccfc03e5788f8d842df9a2c8f9a36fb4c9  flow/handoff/keflavik_txd_ff.spef
   e76e6b0e50e609e691c53c36677bf78707470c20f5cd9c3c43263a4086347379  flow/handoff/keflavik_txd_func.sdc
   4e410e0420ba91348550f54932b90960b6a1a9894c62ec3e995254ff75454b00  flow/handoff/keflavik_txd_shift.sdc
   2b04a87852a6a65110ac850986aeb41daf10c4512a630b11cbcedecff83c7e99  flow/handoff/keflavik_txd_ss.lib
   5871b1ff08d8d301fd68d3539d7945f8507250d8c3991eb9463f00f2fdd8cde9  flow/handoff/keflavik_txd_ss.spef
   86492da0fba8d6f075cf539f04ff9a07ed208a51545310eea7bf15bd5b8fe95f  flow/handoff/keflavik_txd_tt.lib
   45ee82f1b62799147cb4f033a692ae66696cdd817f338249890a58aaf9ce5880  flow/handoff/keflavik_txd_tt.spef
   59f78e8201b974ade7f63600d9e140f79d59ad6f5e7f0b40528fbbfc3300ed52  narrow/handoff/keflavik_txd.gds
   5b74954c5d03d1ec63d9b075dcfdcd3f25e808065669e7d27c8e46ad6aad7979  narrow/handoff/keflavik_txd.lef
   be1304a786138767aa10a8f016aa67c9e5bf0b6ba0742a86c5dc8670b93eeb00  narrow/handoff/keflavik_txd.v
   2ecad4d1fa420f9cbaae151df9a7e8f843b69afb127703f351b9a7f22796baec  narrow/handoff/keflavik_txd_ff.lib
   bb7c42cdeab48cf5865ea5a6faad628667ef637c3ea8362e0417bef8a31fca07  narrow/handoff/keflavik_txd_ff.spef
   e76e6b0e50e609e691c53c36677bf78707470c20f5cd9c3c43263a4086347379  narrow/handoff/keflavik_txd_func.sdc
   4e410e0420ba91348550f54932b90960b6a1a9894c62ec3e995254ff75454b00  narrow/handoff/keflavik_txd_shift.sdc
   25565d5bd40c131cdad96fdd8e0cc838268c5a6f7c166131bbb0f71d6f4ca722  narrow/handoff/keflavik_txd_ss.lib
   9ec9be8b2275338a2861251c78f28f7d7b4fae7f0625e1d1b9c277397bf97aa4  narrow/handoff/keflavik_txd_ss.spef
   ea7fdfcb2010103447a891b9fddd2bde0fdde781e919cac03e986cf01dcdac0a  narrow/handoff/keflavik_txd_tt.lib
   8cd7d48452d9dec6b1502ce95f5dfa8d262141a5609d6b174beb482147d23e2f  narrow/handoff/keflavik_txd_tt.spef

What failed or went unchecked
-----------------------------

* The 1.0 narrow revision's whole run from this clone did not complete
  (section Sign-off verdicts).
* The own checks of the 1.0 narrow revision were not repeated in this clone.
  Those of the 1.0 base revision passed after its whole run, as in run 23.
* A command that prepared the ECO stages in the clone was started twice, so
  for a while two makes built the same ECO stages at once. The ECO DEFs and
  netlists still equal run 24's byte for byte. The GDS files were deleted
  and streamed again by ``make eco-signoff``. The base read-back's
  equivalence step, whose folder the two makes shared, gave INCONCLUSIVE
  once (its certificate could not be written) and passed, with 9 of 9
  checks, when the read-back ran alone.
* The first ``make eco-handoff REVISION=narrow`` after the release runs
  stopped on a stamp of the base floorplan, which the 1.0 narrow run beside
  it was writing at the same moment. Run again, it passed.
* The further DRC draws ran in the project's own checkout, on ECO layouts
  whose DEFs equal the clone's. Its GDS files differ from the clone's only
  in the stream's time stamp.
