Run 12: first whole sign-off
============================

``make signoff`` ran the whole ``signoff run signoff/keflavik_txd.toml`` (both
modes, SS, TT and FF) on the GDS of run 11. It took 41 minutes with 8 jobs,
while the machine showed up to 24 GB in use. The verdict was a fail:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 95 s
           fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], ...
   FAIL  crossings    6 of 8 items passed, 272 s
           fail unlisted/func: 128 crossings with no [[crossing]] entry: u_counters.snapshot[9] (clk) to u_apb.done_data[9] (pclk). ...
   FAIL  electrical   12 of 13 items passed, 715 s
           fail port_buffers: 7 ports meet logic with no buffer or pad between: blk_valid, scan_in[0], scan_in[1], scan_in[2], scan_in[3] and 2 more
   FAIL  slack        30 of 36 items passed, 722 s
           fail hold/func/FF: -0.010005 ns (at least 0), req_tag[3] to u_intake.entry[0][3]$_DFFE_PP_/D; 10 of 28326 endpoints miss, by 0.04403 ns in all
           fail hold/shift/SS: -0.054456 ns (at least 0), scan_in[2] to g_lane[0].u_lane.record_e3[249]$_DFF_P_/SI; 11 of 28344 endpoints miss, by 0.3278 ns in all
   FAIL  drc          3 of 4 items passed, 2386 s
           fail rule/V1.S.2: 1230 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (140.44, 68.14) ...; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL keflavik_txd (not signed off): 23 passed; failed: structure, crossings, drc, slack, electrical, record; ...

Every other check passed: routing (no router marker, open or short), lvs,
placement, grid, macros, power, ir, clocks, sdc, constrained, exceptions,
equiv, rtl, gatesim, bench, coverage, mutants and goals.

============================== ===================
Figure                         Value
============================== ===================
Setup slack, worst (func, SS)  +49.7 ps
Hold slack, worst (shift, SS)  -54.5 ps
Clock latency                  315.6 ps
Clock skew                     19.4 ps
Port skew                      12.1 ps
Clock slew                     31.0 ps
Power                          46.2 mW (36.2 mW macros)
IR drop                        1.69% (11.8 mV)
Placed cells                   67,855
Signal wire                    781,653 um, 810,123 vias
DRC markers judged             1,230 (96 of 480 windows)
============================== ===================

Causes and fixes
----------------

* ``unread_input``: the APB registers sit on word addresses and only bit 0 of
  CTRL and INVALIDATE is written, so ``apb_paddr[1:0]`` and
  ``apb_pwdata[31:1]`` are read by nothing. They are now listed under
  ``[[allow]]`` with that reason.
* ``crossings``: the APB read register was renamed in the RTL from
  ``read_data`` to ``done_data``, so the counter snapshot's entry matched
  nothing. The entry now names ``u_apb.done_data``.
* ``port_buffers``: repair had taken out the buffers of ``blk_valid``, the
  scan inputs and others. Port buffers are now kept as they are from global
  placement on, and the ECO stage gives a port without one a new buffer.
* Hold in ``func``: input paths from ``req_tag`` into the intake, 10 ps short
  at FF on the sign-off's extraction, which the flow's own extraction put at
  -4.9 ps. The ECO repairs hold with a 10 ps margin on extracted wires.
* Hold in ``shift``: the scan inputs and the reset's bypass, which the flow
  never timed in shift mode. The ECO now times both modes at both corners in
  one session and repairs hold in both.
* ``V1.S.2``: every marker looked at (246 of 1,230) lies between a router via
  and the inner V1 of a ``FAx1`` full adder, whose LEF leaves its inner M2 and
  V1 out, so the router cannot see them. ``FAx1`` is now barred in synthesis
  and layout, which costs 3,350 cells and 392 um2 of cell area.
* ``record``: ``runs/signoff.csv`` does not exist yet. It needs a run with
  ``--record`` on a layout that is meant to stand.

Barring ``FAx1`` raised the synthesized cell area to 8,478 um2. The floorplan
then rounded its rows up to the next count of 8k+4, which would have left the
starting utilization at 40.9%, outside the floorplan check's 1% band around
42%. It now takes the nearer such count, which gives 42.0%.
