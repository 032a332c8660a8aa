Run 24: trial of the cache bypass ECO
=====================================

We built the release 1.1 ECO (the Keflavik-TXD implementation plan, section
Release 1.1) twice on the 1.0 final databases of both revisions, the layouts
of runs 19 and 20 that release 1.0 rebuilt byte for byte. The first build is
the trial that sets the bound on rerouted nets. It failed two sign-off
checks, and the second build, with three fixes, is the one that release 1.1
signs off. Both builds used 7 threads. Sign-off ran in parts, with
``--only``, into folders of their own.

Edits
-----

``eco/plan.py`` found the same edit points in both netlists:

.. code-block:: text

   register u_apb.bypass$_DFFE_PP_ beside u_apb.profile$_DFFE_PP_: clock net clknet_leaf_2_pclk, chain 15 (pclk) after it
   register u_counters.bypass_value$_DFFE_PP_ beside u_counters.profile_value$_DFFE_PP_: clock net clknet_leaf_0__016199_, chain 7 (clk) after it
   register u_lookup.bypass$_DFFE_PP_ beside u_lookup.profile$_DFFE_PP_: clock net clknet_leaf_30__016200_, chain 7 (clk) after it
   logic copied from the twins: 25 cells
   bank 0: hit is net _057517_ (true), gated for 2 loads
   bank 1: valid is net _043236_ (true), gated for 1 loads
   bank 2: valid is net _057514_ (inverted), gated for 2 loads
   bank 3: valid is net _051326_ (inverted), gated for 2 loads
   46 cells and 46 nets added

(base revision, three of the seven register lines). The narrow revision
copies 24 cells of logic, one buffer fewer, and hangs the registers on the
leaves of the same units (``clknet_leaf_3_pclk``, ``clknet_leaf_14__016208_``
and ``clknet_leaf_64__016200_`` for the APB, intake and lookup ones).

First build
-----------

Repair at first ran on extracted wires with only the 1.0 cells held. It
inserted 285 hold buffers, at 1.0 paths that the session read below the
10 ps margin, and took the wires of 1,693 nets. We then marked every net
that the edits left alone dont_touch as well, so that repair works on the
new paths alone. That build took the wires of 115 nets (117 narrow), held
451 clock nets (554 narrow) and inserted 7 hold buffers (8 narrow). The
splice found no held clock net changed. It rewired 136 nets of release 1.0
and added 53 in the base revision, and 211 and 53 in the narrow one, which
sets the bound of 400 (plan, section ECO targets).

The sign-off of the base build passed ``equiv`` (the edited netlist against
the resynthesized patched RTL), ``structure``, ``crossings``, ``size``,
``placement``, ``grid``, ``macros``, ``routing``, ``corners`` and
``slack``. It failed three checks:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst eco_bypass_42/C 0.6741 ns (at most 0.32), rebuffer4966/A 0.5115 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed
           fail SS: 8 of 78290 loaded nets have no or partial parasitics (unrouted or open?): _007354_, clknet_leaf_11__016208_, eco_bypass_net_28, eco_bypass_net_29, eco_bypass_net_5 and 3 more

Causes and fixes:

* ``frozen`` does not count fill, so the exception for fill cells matched
  nothing. It was removed.
* The CTRL read gate took the APB reset from the root of its buffer tree
  (``_024144_``), whose rerouted wire then gave 0.67 ns of slew. Repair
  could not see it, because the edited nets had no wires during repair. The
  script now takes the copy of the reset with the fewest loads, and repair
  runs on placement estimates, which give the edited nets their length.
* The new request queue bits were created as ``u_intake.entry[0][170]...``
  while the database holds the 1.0 names with escaped brackets. The timer
  then read the new names as bus bits, and their pins found no parasitics.
  The script now escapes them as the 1.0 names are.

Second build
------------

============================ ============== ==============
Figure                       Base           Narrow
============================ ============== ==============
Cells of the edit list       46             45
Repair and hold buffers      5              5
Nets that lost their wires   113            114
Clock nets held, changed     451, 0         554, 0
1.0 nets rewired             120            174
New nets                     51             50
============================ ============== ==============

The partial sign-off of the base build (``--only
frozen,parasitics,electrical,slack,clocks,routing,equiv``) passed every
check:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   figures: cells_added=51 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=171

The narrow build passed the same checks, ``equiv`` aside, which that run left
out: ``frozen`` gave ``cells_added=50``, nothing removed, resized or moved,
and ``nets_rerouted=224``. Its routed netlist was proved equivalent to the
patched RTL by the read-back below.

========================= ============= ============= ============= =============
Figure                    Base 1.0      Base 1.1      Narrow 1.0    Narrow 1.1
                          (run 19)      (run 24)      (run 20)      (run 24)
========================= ============= ============= ============= =============
Setup, SS, func           +26.7 ps      +25.6 ps      +35.9 ps      +34.4 ps
Hold, FF                  +8.8 ps       +9.5 ps       +10.3 ps      +10.3 ps
``clk`` insertion, SS     310.7 ps      311.5 ps      300.2 ps      301.6 ps
``pclk`` insertion, SS    245.2 ps      246.4 ps      212.2 ps      216.5 ps
Port skew, ``clk``, func, 5.6 ps        5.4 ps        8.5 ps        8.9 ps
SS
Port skew, ``clk``,       10.8 ps       13.9 ps       21.7 ps       22.9 ps
shift, SS
========================= ============= ============= ============= =============

Setup stays on the 1.0 path from ``tex_ready`` to the output stage's clock
gate. The new paths are far from binding: the worst one in shift, the
``pclk`` to ``clk`` crossing of BYPASS, has 642 ps to spare against its
938 ps bound.

The scan shift check through the lengthened chains passed on the base
build's routed netlist: chain 7 shifts through 800 flops and chain 15
through 58, and the copy with chain 5 cut fails on that chain alone.

``make eco-handoff`` wrote the views of each second build and read them
back: 9 of 9 checks passed in each revision, among them the proof that the
routed netlist after the ECO and fill equals the patched RTL. The views of
the first build had been written and read back too (9 of 9 each) and were
replaced. ``make eco-views`` committed the second build's abstract and
timing views under ``views/``.

Not run on these builds: the function checks (the ECO's bench, coverage,
mutants and faults ran on the patched RTL, ``eco/README.rst``), ``power``,
``ir``, ``drc``, ``lvs``, ``gatesim`` and ``rtl``. Run 25 runs every check.
