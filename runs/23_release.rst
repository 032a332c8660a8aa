Run 23: release 1.0
===================

Release 1.0 is commit 1f58fc9, tagged ``v1.0``. Everything below comes from
one clean clone of that commit, made beside the locked limits as the
project's own checkout is, and built once with 7 threads. Its final DEFs and
routed netlists are byte for byte those of runs 19 (base) and 20 (narrow).

Steps, in order:

#. ``make signoff THREADS=7``, and ``make signoff REVISION=narrow
   THREADS=7`` beside it once the base floorplan was written. Each builds
   the layout and the views, runs the whole sign-off and then the own
   checks (run 21 gives their detail).
#. ``make handoff THREADS=7`` and ``make handoff REVISION=narrow
   THREADS=7``, which write the remaining views and read every view back.
#. The release run of each revision, the sign-off command with
   ``--release`` and the same ``-D`` settings that make passes, each into a
   folder of its own (``build/flow/release``, ``build/narrow/release``).

Sign-off verdicts
-----------------

.. code-block:: text

   make signoff                    SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels
   make signoff REVISION=narrow    SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels
   signoff run --release           SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels
   signoff run --release, narrow   SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels

The release runs took 61 min (base) and 63 min (narrow) with 7 threads, the
narrow one started nine minutes after the base one and both beside the own
checks. Their figures equal those of the ``make signoff`` runs: setup
+26.7 and +35.9 ps at SS, hold +8.8 and +10.3 ps at FF, static IR drop
1.95% and 2.19%, power 78.0 and 78.2 mW, and 27 of 30 and 18 of 20
mutants caught in both.

``signoff/pending`` is empty, so nothing was open in any of the four runs.

Own checks
----------

.. code-block:: text

   base:
     reset_xcheck rtl: pass
     reset_xcheck broken-gate: pass, the check fails on the copy without the reset in the gate enable
     reset_xcheck netlist: pass
     reset_xcheck routed: pass
     scan_shift: pass, 16 chains
     scan_shift cut chain: pass, exactly the cut chain fails
     slvt_share: 4723 SLVT of 73721 cells, 6.4% (at most 25%)
     start_utilization: 8478.4 um2 of cells over 45436.2 um2 of core less 25248.7 um2 of macros, 42.0% (target 42%)
     port_clocks: insertion 310.7 ps, port register skew 10.8 ps (judged by the sign-off clocks check)
     macro_hold_cells: 627 buffers and delay cells and 1341 inverters ahead of 4368 macro inputs (driven from flops 4368, logic 0, ports 0, undriven 0); ceiling 5400
     idle_power: idle 2.971 mW (cells 0.393, macros' Liberty 2.578, 1876 ns) over busy standard cells 28.475 mW (448 ns), 10.4% (at most 15%)
     targets: 5 passed, 0 failed
   narrow:
     reset_xcheck rtl: pass
     reset_xcheck broken-gate: pass, the check fails on the copy without the reset in the gate enable
     reset_xcheck netlist: pass
     reset_xcheck routed: pass
     scan_shift: pass, 16 chains
     scan_shift cut chain: pass, exactly the cut chain fails
     slvt_share: 3894 SLVT of 73221 cells, 5.3% (at most 25%)
     start_utilization: 8478.4 um2 of cells over 42688.5 um2 of core less 25248.7 um2 of macros, 48.6% (target 48%)
     port_clocks: insertion 300.2 ps, port register skew 21.7 ps (judged by the sign-off clocks check)
     macro_hold_cells: 660 buffers and delay cells and 1321 inverters ahead of 4368 macro inputs (driven from flops 4368, logic 0, ports 0, undriven 0); ceiling 5400
     idle_power: idle 2.898 mW (cells 0.320, macros' Liberty 2.578, 1876 ns) over busy standard cells 28.615 mW (448 ns), 10.1% (at most 15%)
     targets: 5 passed, 0 failed

Hand-off read-back
------------------

.. code-block:: text

   gds: PASS, the hand-off GDS is the layout's final GDS
   lef: PASS, SIZE 313.794 x 147.960 um, 587 signal pins and 2 supply pins as in the DEF
   timing ss: PASS, 587 ports of keflavik_txd, 8 group checks within 1.0 ps or listed
   timing tt: PASS, 587 ports of keflavik_txd, 16 group checks within 1.0 ps or listed
   timing ff: PASS, 587 ports of keflavik_txd, 8 group checks within 1.0 ps or listed
   spef ss: PASS, every driver with a load in the routed netlist is annotated
   spef tt: PASS, every driver with a load in the routed netlist is annotated
   spef ff: PASS, every driver with a load in the routed netlist is annotated
   handoff-check base: 9 passed, 0 failed
   gds: PASS, the hand-off GDS is the layout's final GDS
   lef: PASS, SIZE 294.948 x 147.960 um, 587 signal pins and 2 supply pins as in the DEF; against the base: 81 east, 337 north, 131 south, 38 west pins, APB on the east edge 18.846 um further west
   timing ss: PASS, 587 ports of keflavik_txd, 8 group checks within 1.0 ps or listed
   timing tt: PASS, 587 ports of keflavik_txd, 16 group checks within 1.0 ps or listed
   timing ff: PASS, 587 ports of keflavik_txd, 8 group checks within 1.0 ps or listed
   spef ss: PASS, every driver with a load in the routed netlist is annotated
   spef tt: PASS, every driver with a load in the routed netlist is annotated
   spef ff: PASS, every driver with a load in the routed netlist is annotated
   handoff-check narrow: 9 passed, 0 failed

In both revisions the routed netlist after the ECO and fill was proved
equivalent to the RTL (``equiv-route``, exit 0), and the committed views
under ``views/`` are byte for byte those that this build wrote.

Hand-off files
--------------

The sha256 of every hand-off file, as ``make handoff`` left them in
``build/flow/handoff`` (here ``keflavik_txd/``) and ``build/narrow/handoff``
(here ``keflavik_txd_narrow/``). Each GDS has the checksum of the
``final.gds`` that its sign-off judged.

.. code-block:: text

   e4fce2fc991e6d88f2b6e1c323d21efa7505d5ed5bf7167aee44f0db11a43e80  keflavik_txd/keflavik_txd.gds
   762bd0045c8c5532ade7804e40f332ee1096588e06bc4047e4fa023e7f6349a9  keflavik_txd/keflavik_txd.lef
   272d5c0ca1c569405a8afeb103553a3bab4bb84cd96daf1dfefb89af41f9e746  keflavik_txd/keflavik_txd.v
   c30584e81c6f1d3966cab3567d933c9d370c0a49c2bed75257662d4b5d5d07ff  keflavik_txd/keflavik_txd_ff.lib
   428b9df22a04ff953079bdd65ff0ae59a16964133ccadf8f0c6d19b7a041ebea  keflavik_txd/keflavik_txd_ff.spef
   e76e6b0e50e609e691c53c36677bf78707470c20f5cd9c3c43263a4086347379  keflavik_txd/keflavik_txd_func.sdc
   4e410e0420ba91348550f54932b90960b6a1a9894c62ec3e995254ff75454b00  keflavik_txd/keflavik_txd_shift.sdc
   0d1f5d18a35a33a5871f768a8c3416fc4bb2ed895aab8cdc990774328025b7f8  keflavik_txd/keflavik_txd_ss.lib
   e6342909a5e58bd07c8177e791c1c27565f0c869a4568652f1685643a8ab1577  keflavik_txd/keflavik_txd_ss.spef
   018a3799afae4caba7066fd6c4af25877190ae70d20839eb7a67575da21bd749  keflavik_txd/keflavik_txd_tt.lib
   87ca40dcee0c69ed405a15d00af9c24eaeadf801716854b4207985c6a850c602  keflavik_txd/keflavik_txd_tt.spef
   c283867c58d2bb0f660ab2c021a901a54b93add1bf5da4d56d6140b1437acf49  keflavik_txd_narrow/keflavik_txd.gds
   98d8bc3db54c44182b6ee8504a2d99c680c9b2c6b6eccf0f11f30bc37e466a5e  keflavik_txd_narrow/keflavik_txd.lef
   9b62e0dbbc445bd38b9b59c4d6439f04712202e8cba7750bfff4eb4a23863601  keflavik_txd_narrow/keflavik_txd.v
   b60ba1b86be2a8fada3321f5cb4a8115ed696c1687ddcf395f960f9c84abd198  keflavik_txd_narrow/keflavik_txd_ff.lib
   67b3cd3f435eec5a6a43642419f0527833df1b4377905a813d6332f792c2c7d1  keflavik_txd_narrow/keflavik_txd_ff.spef
   e76e6b0e50e609e691c53c36677bf78707470c20f5cd9c3c43263a4086347379  keflavik_txd_narrow/keflavik_txd_func.sdc
   4e410e0420ba91348550f54932b90960b6a1a9894c62ec3e995254ff75454b00  keflavik_txd_narrow/keflavik_txd_shift.sdc
   4825b4f7c932d7e44e55ddc6aec595e117dd2e4ae80d8b818a7d56e3b17fe19d  keflavik_txd_narrow/keflavik_txd_ss.lib
   a2149b6e35800a7466a131853b4939304e972069aa4b78bab73837bc8ba80894  keflavik_txd_narrow/keflavik_txd_ss.spef
   3f43703886c8eef3f4ed4c1d62cf2e3927e02c5adc877b34427ccc1cd19e1042  keflavik_txd_narrow/keflavik_txd_tt.lib
   7ef1ab73e16deedeae8cf91fcdecf1d9d81ba19fe66d0ce7098e185f459f8824  keflavik_txd_narrow/keflavik_txd_tt.spef

Not checked
-----------

* The release commit's CI run was made on a clean clone of 1f58fc9 with 4
  threads beside these runs (``make ci``: 9 passed, 0 failed). The commits
  after it change documents and run records only.
