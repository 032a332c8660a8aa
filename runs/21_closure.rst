Run 21: closure against the locked outline, both revisions from one clone
=========================================================================

The locked limits now hold the base outline as a goal, a die of at most
46,429 um2 (313.794 x 147.960 um, the outline of the RTL freeze). This run
closes both revisions against them, with every check that can be judged
judged. The RTL is unchanged (frozen at e04c293), and so are the layouts.

What changed
------------

* The locked limits were copied into ``signoff/`` again. The ``goals`` check
  now judges three goals, the die area among them.
* ``[frozen]`` takes the routed database before the ECO as its start and
  keeps logic, pins and outline. The ECO may only size cells and add or
  remove buffers, so ``frozen`` now judges it instead of standing not
  applicable.
* The six design-review faults are ``[[fault]]`` entries of the
  configuration, each a patch under ``tests/faults/`` that the sign-off's
  own ``faults`` check plants in a copy and that must turn its bench run
  from pass to fail. The project's own runner, its make target and its CI
  step are gone, and CI runs ``faults`` with the bench.
* The abstract and the three timing views of each revision are committed
  under ``views/``, and ``[[rebuilt]]`` entries hold them to the ones that
  ``make signoff`` now writes before the sign-off runs.
* The floorplan check runs in the layout tool (``tools/README.rst``).
* The base rows of ``runs/signoff.csv`` were re-recorded.

Record of the base figures
--------------------------

A whole run with ``--record`` on the final base layout of run 19, before the
fault and view entries were added, wrote the base rows again:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS keflavik_txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================= ============== ==============
Figure            Run 13 row     Run 21 row
================= ============== ==============
Setup slack       +35.4 ps       +26.7 ps
Hold slack        +11.7 ps       +8.8 ps
Power             77.91 mW       78.02 mW
Cell area         10,656.3 um2   10,639.4 um2
Wire length       799,785 um     803,418 um
================= ============== ==============

The narrow rows were written by run 20 from the layout that this run
rebuilt byte for byte, and were left as they are.

Whole runs from one clone
-------------------------

A clean clone of commit 1f58fc9 was made beside the locked limits, as the
project's own checkout is, so that ``lock`` compares the two. It ran ``make
signoff THREADS=7`` and, once the base floorplan was written, ``make signoff
REVISION=narrow THREADS=7`` beside it. Both final DEFs and routed netlists
came out byte for byte those of runs 19 and 20.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  frozen       3 of 3 items passed, 627 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 298 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS keflavik_txd: 32 passed; not applicable: antenna, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 9 s
   PASS  frozen       3 of 3 items passed, 530 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 311 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS keflavik_txd_narrow: 32 passed; not applicable: antenna, levels

The ``frozen`` figures of the base run: 3,156 cells added (the ECO's hold
buffers and the fill), 5 moved, none removed or resized, and 6,295 nets
routed again. The two checks left not applicable have nothing to judge:
ASAP7 has no antenna rules, and there is one level, with the kit's SRAMs as
the only macros.

Both runs then ran the project's own checks (``make own-checks``), which
pass for both revisions:

.. code-block:: text

   base                                        narrow
   reset_xcheck rtl, broken-gate, netlist,     the same, all pass
     routed: pass
   scan_shift: pass, 16 chains                 scan_shift: pass, 16 chains
   scan_shift cut chain: pass                  scan_shift cut chain: pass
   slvt_share: 6.4% (at most 25%)              slvt_share: 5.3%
   start_utilization: 42.0% (target 42%)       start_utilization: 48.6% (target 48%)
   port_clocks: insertion 310.7 ps,            port_clocks: insertion 300.2 ps,
     port register skew 10.8 ps                  port register skew 21.7 ps
   macro_hold_cells: 627 (ceiling 5400)        macro_hold_cells: 660
   idle_power: 10.4% (at most 15%)             idle_power: 10.1%
   targets: 5 passed, 0 failed                 targets: 5 passed, 0 failed

The figures of every check equal those of runs 19 and 20, as the layouts
do.

Worst paths
-----------

The tables are written by ``scripts/worst_paths.py`` from the endpoint
slacks of each run's sign-off folder (``timing/func/CORNER/sta.tsv``).

Base revision
~~~~~~~~~~~~~

Setup at SS, mode func:

======== ============================================= =============================================== =============
Slack    Endpoint                                      Startpoint                                      Class
======== ============================================= =============================================== =============
+26.7 ps ``u_output.u_clock_gate.u_cell/ENA``          ``tex_ready``                                   port
+35.8 ps ``u_counters.u_clock_gate.u_cell/ENA``        ``tex_ready``                                   port
+40.7 ps ``u_output.tail_data[0]$_DFFE_PP_/D``         ``tex_ready``                                   port
+40.7 ps ``u_output.tail_data[10]$_DFFE_PP_/D``        ``tex_ready``                                   port
+40.8 ps ``u_output.tail_data[2]$_DFFE_PP_/D``         ``tex_ready``                                   port
+40.9 ps ``u_output.tail_data[27]$_DFFE_PP_/D``        ``tex_ready``                                   port
+41.0 ps ``u_output.tail_data[20]$_DFFE_PP_/D``        ``tex_ready``                                   port
+41.9 ps ``u_output.tail_data[13]$_DFFE_PP_/D``        ``tex_ready``                                   port
+44.7 ps ``u_counters.texels_counted[1]$_SDFF_PP0_/D`` ``tex_ready``                                   port
+44.8 ps ``g_lane[0].u_lane.weight_e6[27]$_DFF_P_/D``  ``g_lane[0].u_lane.factor_00_e5[2]$_DFF_P_/QN`` lane datapath
======== ============================================= =============================================== =============

Hold at FF, mode func:

======= ===================================== =============== =====
Slack   Endpoint                              Startpoint      Class
======= ===================================== =============== =====
+8.8 ps ``u_intake.entry[1][23]$_DFFE_PP_/D`` ``req_tag[23]`` port
+9.0 ps ``u_intake.entry[0][23]$_DFFE_PP_/D`` ``req_tag[23]`` port
+9.3 ps ``u_intake.entry[1][24]$_DFFE_PP_/D`` ``req_tag[24]`` port
+9.3 ps ``u_intake.entry[0][24]$_DFFE_PP_/D`` ``req_tag[24]`` port
+9.4 ps ``u_intake.entry[1][19]$_DFFE_PP_/D`` ``req_tag[19]`` port
======= ===================================== =============== =====

The base margin is set by the south input ``tex_ready``. Its budget leaves
518 ps of the period after the mean register clock arrival, and nine of the
ten worst endpoints start there. The worst is the enable of the output
stage's clock gate. The gate sits at the top of the branch it gates, so its
clock arrives 141 ps ahead of the mean register arrival, and its setup
time is 84 ps. From the south pin the enable passes two buffers and six
inverters that repair added as repeaters, and three gates of logic. We
would next try a placement region that holds the output and counter clock
gates and the ``tex_ready`` logic next to the south pins, which shortens the
repeater chain. Beyond that, only a smaller input budget for ``tex_ready`` in the
interface would give more.

Hold at FF is set by the north input ``req_tag`` into the request queue's
entries, whose input budget has a minimum of zero. The ECO repairs hold to
10 ps on the flow's own extraction, and the sign-off's extraction reads
8.8 ps. A larger ECO margin on port paths would buy more at the cost of
delay cells on ``req_tag``, whose setup has over 400 ps to spare.

Narrow revision
~~~~~~~~~~~~~~~

Setup at SS, mode func:

======== ==================================================== ====================================================== ================
Slack    Endpoint                                             Startpoint                                             Class
======== ==================================================== ====================================================== ================
+35.9 ps ``u_output.u_clock_gate.u_cell/ENA``                 ``tex_ready``                                          port
+38.6 ps ``u_output.head_data[7]$_DFFE_PP_/D``                ``g_lane[0].u_lane.colour_e7[10]$_DFF_P_/QN``          lane to output
+40.5 ps ``u_output.head_data[6]$_DFFE_PP_/D``                ``g_lane[0].u_lane.colour_e7[10]$_DFF_P_/QN``          lane to output
+41.4 ps ``u_unpack.u_block_mode.colour_bits[4]$_DFFE_PP_/D`` ``u_unpack.u_block_mode.decode4_fits[5]$_DFFE_PP_/QN`` unpack extractor
+44.7 ps ``g_lane[0].u_lane.row_start_lower_e4[3]$_DFF_P_/D`` ``g_lane[0].u_lane.record_e3[1000]$_DFF_P_/QN``        lane datapath
+45.8 ps ``u_output.head_data[100]$_DFFE_PP_/D``              ``tex_ready``                                          port
+46.1 ps ``u_output.head_data[67]$_DFFE_PP_/D``               ``tex_ready``                                          port
+46.2 ps ``u_output.head_data[85]$_DFFE_PP_/D``               ``tex_ready``                                          port
+46.4 ps ``u_output.head_data[66]$_DFFE_PP_/D``               ``tex_ready``                                          port
+46.8 ps ``g_lane[0].u_lane.weight_e6[20]$_DFF_P_/D``         ``g_lane[0].u_lane.factor_00_e5[1]$_DFF_P_/QN``        lane datapath
======== ==================================================== ====================================================== ================

Hold at FF, mode func:

======== ==================================================== ================================================= ==========
Slack    Endpoint                                             Startpoint                                        Class
======== ==================================================== ================================================= ==========
+10.3 ps ``u_unpack.u_endpoints.endpoints[373]$_DFFE_PP_/SI`` ``u_unpack.u_endpoints.value_void$_DFFE_PP_/QN``  scan shift
+10.4 ps ``g_lane[1].u_lane.record_e3[265]$_DFF_P_/SI``       ``g_lane[1].u_lane.endpoints_e4[129]$_DFF_P_/QN`` scan shift
+10.6 ps ``g_lane[0].u_lane.record_e3[394]$_DFF_P_/SI``       ``g_lane[0].u_lane.record_e3[335]$_DFF_P_/QN``    scan shift
+10.6 ps ``g_lane[1].u_lane.endpoints_e4[197]$_DFF_P_/SI``    ``g_lane[1].u_lane.record_e3[321]$_DFF_P_/QN``    scan shift
+11.0 ps ``g_lane[1].u_lane.endpoints_e4[6]$_DFF_P_/SI``      ``g_lane[1].u_lane.endpoints_e4[203]$_DFF_P_/QN`` scan shift
======== ==================================================== ================================================= ==========

The narrow margin is set by the same clock gate enable from ``tex_ready``,
and next by the lanes' colour registers into the output stage's head
registers. That path is logic depth rather than wire: 24 gates after the
flop, five of them majority cells of a carry ripple, 814 ps from the clock
to the data pin. We would try the placement region above for the first,
and a faster adder mapping in synthesis for the second, which the frozen
RTL allows.

Hold at FF is set by scan shift paths between neighbouring flops of a chain
(``SI`` pins, timed in functional mode too), whose short wires leave only
the ECO's margin. Stitching the chains with a minimum distance between
neighbours, or a larger ECO margin on ``SI`` pins, would give more.

Not checked
-----------

* The proposals above for more margin were not tried.
* ``faults`` requires only that the named bench run fails. The patch for
  DR-20 spoils every UNORM8 hit of an LDR block, so case ``unusual`` fails
  before case formats, which fails too, later in the same run.
