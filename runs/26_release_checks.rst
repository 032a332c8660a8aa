Run 26: release 1.1 completed and its checks extended
=====================================================

Run 25 left one whole run of release 1.1 undone: ``make signoff
REVISION=narrow`` of the 1.0 narrow revision in the release clone. This run
completes it in the same clone, then adds tests to release 1.1 and signs off
both ECO configurations again with them, in the same clone. The design, the
layouts and the hand-off views of release 1.1 do not change.

Everything below ran in the clone of run 25 (built with 7 threads), brought
forward by fast-forward pulls, except where a step names the project's own
checkout. No pull changed an input of the 1.0 build or of the ECO stage.

Steps, in order:

#. ``make signoff REVISION=narrow THREADS=7`` at 0c0317b, alone but for two
   DRC draws of 3 threads each (below). It rebuilt nothing: the clone's 1.0
   narrow layout is byte for byte that of release 1.0.
#. Further DRC draws on both ECO layouts (``--only drc`` with ``--seed``
   12, then 13, then 14, 3 threads each, each into a folder of its own).
#. In the project's own checkout: the ``faults`` check of the ECO
   configuration with seven new planted faults, and the bench with a new
   step of ``test=bypass``, each seen to fail once on a broken copy.
#. ``make eco-signoff SIGNOFF_FLAGS=--release THREADS=7`` and ``make
   eco-signoff REVISION=narrow SIGNOFF_FLAGS=--release THREADS=7`` at
   f65a6f5, side by side. Each rebuilt nothing but the patched source copy
   (its testbench patch had changed) and the ECO plan's script, which came
   out byte for byte as before.
#. The hand-off read-back's SPEF check and its probes, with a new rule on
   unloaded nets, for all four configurations, at 00359bb.
#. The abstract of each configuration in a parent (``make parent-trial``)
   and its probe, at 1161e3a, the trial again and the probe at the next
   commit, which only changed how a stopped layout run is reported.

1.0 narrow revision
-------------------

.. code-block:: text

   make signoff REVISION=narrow THREADS=7      SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels
   PASS  faults       6 of 6 items passed, 468 s
   PASS  record       21 of 21 items passed, 0 s
   own checks: reset_xcheck rtl, netlist and routed pass; scan_shift pass, 16 chains;
               slvt_share 5.3%; start_utilization 48.6%; port_clocks insertion 300.2 ps and
               port register skew 21.7 ps (the sign-off's clocks figures); macro_hold_cells 660; idle_power 10.1%

Its figures equal those of run 23 and of the README: setup +35.9 ps (SS),
hold +10.3 ps (FF), IR drop 2.19%, power 78.2 mW. With this run, all four
configurations of release 1.1 (both 1.0 revisions and both ECO revisions)
have given ``SIGNOFF PASS`` from the one clone of run 25. The three earlier
attempts of run 25 were stopped by the out-of-memory killer with other whole
runs beside them; this one had only the two DRC draws (about 2 GB each)
beside it.

ECO configurations with the extended checks
-------------------------------------------

.. code-block:: text

   make eco-signoff SIGNOFF_FLAGS=--release                 SIGNOFF PASS keflavik_txd_eco: 32 passed; not applicable: antenna, levels
   make eco-signoff REVISION=narrow SIGNOFF_FLAGS=--release SIGNOFF PASS keflavik_txd_eco_narrow: 32 passed; not applicable: antenna, levels
   both: release=true, nothing open
         PASS  faults   13 of 13 items passed (879 s base)
         PASS  bench    16 of 16 items passed
         PASS  mutants  27 of 30 and 18 of 20 caught; survivors 7, 19, 23, 90, 112 as in run 25
         PASS  goals    8 of 8 items passed
         PASS  record   21 of 21 items passed

=============================== ============ ============
Figure                          Base         Narrow
=============================== ============ ============
Setup slack (SS)                +25.6 ps     +34.4 ps
Hold slack (FF)                 +9.5 ps      +10.3 ps
IR drop                         1.95%        2.19%
Power, workload's hit window    78.1 mW      78.2 mW
``clk`` insertion, SS           311.5 ps     301.6 ps
``cells_added``                 51           50
``cells_removed``, ``resized``, 0            0
``moved``
``nets_rerouted``               171          224
=============================== ============ ============

Every figure equals run 25's: the layouts are the same, and only the
bench's last step and the planted faults are new.

The own checks that ``make eco-signoff`` runs after the release run passed in
both revisions with the same lines as in run 25: the four-state reset check
on the routed netlist, scan shift through all 16 chains (chains 7 and 15 at
800 and 58 flops) and its cut-chain self-test, SLVT 6.4% and 5.3%, starting
utilization 42.0% and 48.6%, port clocks, 627 and 660 macro hold cells, and
idle power 10.4% and 10.1% (``targets: 5 passed, 0 failed`` in each).

DRC windows
-----------

``scripts/drc_windows.py`` counted the windows over the release runs (same
default draw in runs 25 and 26), the whole runs of run 24's second build,
the seed 11 draws of run 25 and the seed 12, 13 and 14 draws of this run:

.. code-block:: text

   signoff run ... --only drc --seed 12 (base)     PASS  drc  3 of 3 items passed, 3133 s
   signoff run ... --only drc --seed 12 (narrow)   PASS  drc  3 of 3 items passed, 2992 s
   signoff run ... --only drc --seed 13 (base)     PASS  drc  3 of 3 items passed, 3060 s
   signoff run ... --only drc --seed 13 (narrow)   PASS  drc  3 of 3 items passed, 2870 s
   signoff run ... --only drc --seed 14 (base)     PASS  drc  3 of 3 items passed, 3017 s
   signoff run ... --only drc --seed 14 (narrow)   PASS  drc  3 of 3 items passed, 2882 s

   base:   release run 96 new; seed 11: 45 new; seed 12: 24; seed 13: 16; seed 14: 15
           distinct windows at least 196 of 480
   narrow: release run 90 new; seed 11: 43 new; seed 12: 21; seed 13: 17; seed 14: 14
           distinct windows at least 185 of 450

Each further seed found fewer new windows, since the draw favours windows
with more wires. About three fifths of the windows of each layout have not
been judged.

Planted faults in the new logic
-------------------------------

Seven faults in the logic that release 1.1 adds are kept in ``eco/faults/``
and named by ``[[fault]]`` entries of the ECO configuration
(``eco/README.rst``, section Planted faults in the new logic). In the
project's own checkout:

.. code-block:: text

   signoff run signoff/keflavik_txd_eco.toml --only faults -j 4
   PASS  faults       13 of 13 items passed, 1511 s

Each of the seven failed ``+test=bypass`` and no other run (15 of 16 bench
items passed on each).

Both resets under BYPASS
------------------------

``test=bypass`` gained a last step, both resets at once under BYPASS
(``eco/README.rst``, section The BYPASS run). In the project's own checkout,
``signoff run signoff/keflavik_txd_eco.toml --only bench -j 4`` passed 16 of
16 items with it; the step printed its CTRL read in the first cycle after
the APB reset and the run ended with 1094 texel pairs and 387 miss requests
checked, 0 errors. On a copy of the patched source (not kept) whose APB side
kept a BYPASS value once sent (``bypass_value <= bypass | bypass_value``),
with the step moved to the start of the run, the bench failed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 163 s
   ERROR unexpected miss request a5c00011d (miss 4 of the run, after request 4)
   ERROR counters after both resets under BYPASS, HITS: read of 014 gave 00000000, expected 00000001
   ERROR counters after both resets under BYPASS, MISSES: read of 018 gave 00000002, expected 00000001

The same copy, with the step in its place at the end, fails earlier in case
bypass.

SPEF entries of unloaded nets
-----------------------------

The hand-off read-back's SPEF check only counted the loads of each driver
that a SPEF leaves out. It now also requires, for each such driver, that its
net in the layout's final DEF holds the driver's pin alone and no wiring,
and ``make handoff-probe-spef-wire`` gives one of those nets (``_013008_``,
``u_bank0.u_wt1.u_macro/rd_out[249]``) a wire in a copy of the DEF and must
see the check fail. In the release clone, with the views of runs 25 and 26,
``handoff-spef-ss``, ``-tt``, ``-ff``, ``handoff-probe-spef`` and
``handoff-probe-spef-wire`` ran for all four configurations (the ECO ones
with the ECO's folders, as ``make eco-handoff-check`` passes them):

.. code-block:: text

   spef ss: 28 of the 28 unannotated drivers have no load on their net
   spef ss: PASS, every driver with a load in the routed netlist is annotated, and every other has no wire
   (the same at tt and ff, in each of the four)
   FAIL spef tt: net _013008_ of u_bank0.u_wt1.u_macro/rd_out[249] cell=fakeram7_64x256 net=_013008_ loads=0 has no load but carries wiring (ROUTED) in the layout
   probe spef-wire: the check failed on net _013008_ , as it must   (in each of the four)
   probe spef: the check failed on net=_000100_ , as it must        (in each of the four)

The whole read-back then ran again with the new rule, at 977ffea:

.. code-block:: text

   make eco-handoff-check                    handoff-check base: 9 passed, 0 failed
   make eco-handoff-check REVISION=narrow    handoff-check narrow: 9 passed, 0 failed
   make handoff THREADS=7                    handoff-check base: 9 passed, 0 failed
   make handoff REVISION=narrow THREADS=7    handoff-check narrow: 9 passed, 0 failed

The first call of ``make handoff-check`` for the 1.0 revisions gave 8
passed and 1 failed each: the clone's 1.0 hand-off folders held no GDS,
since ``make signoff`` writes only the views that the sign-off reads.
``make handoff`` copied the GDS and the SDC files, rebuilt no view, and the
read-back passed.

Abstract in a parent
--------------------

``make parent-trial`` places the revision's hand-off LEF as a hard macro in
a parent that wires each of its 587 signal pins to a port of its own, and
routes them from the parent's edges (integration notes, section Checks of
the views). ``make handoff-probe-parent`` runs it on a copy of the LEF with
``req_valid`` moved 5 um into the block. In the release clone, for the four
configurations (the ECO ones with the ECO's folders):

.. code-block:: text

   base 1.0, base 1.1:     PARENT nets 587 unrouted 0 violations 0
                           detailed-route passes 33, 41, 55, 25, 25, 0, 0 violations; 10,175 um of wire
   narrow 1.0, narrow 1.1: PARENT nets 587 unrouted 0 violations 0
                           detailed-route passes 32, 54, 26, 10, 10, 0, 0 violations; 10,174 um of wire
   each:                   parent-trial ...: pass
   probe, each:            (global routing stopped with an error: no route reaches the buried pin)
                           parent-trial ...: fail, the layout run exited with 1
                           probe parent: the check failed on parent-trial ...: fail, as it must

The 1.0 and 1.1 abstracts of a revision have the same pins, and the two
trials gave the same figures.
