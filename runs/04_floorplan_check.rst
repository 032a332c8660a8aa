Run 4: floorplan check and the flow's own checks
================================================

``make check-floorplan`` holds the placed design of run 2 to the floorplan and
scan targets. It passed:

.. code-block:: text

   ok   SLVT cells 7.7% of all cells
   ok   starting utilization 0.420
   ok   core 310.7 x 143.6 um
   ok   placed utilization 0.493
   ok   macro rows, orientations and channels
   ok   no cell in a halo or channel
   ok   pin sides and layers
   ok   signal layers M2-M7
   ok   16 chains hold all 11986 scan flops
   check_floorplan: all passed

To see it fail, a copy of that layout was damaged in three ways: one north
macro turned from R0 to MY, the pin ``tex_data[5]`` moved to x = 300 um, and
two flops of chain 2 swapped in the chain list. The check exited 1:

.. code-block:: text

   FAIL pair u_bank0.u_ep0.u_macro u_bank0.u_ep1.u_macro is MY MY, not MY R0
   FAIL pin tex_data[5] at x 300.01, past 275.33 (base) or 276.46 (narrow)
   FAIL chain 2 is broken at g_lane\[1\].u_lane.record_e3\[205\]$_DFF_P_
   FAIL chain 2 does not reach scan_out[2]
   check_floorplan: 6 failures

The checks inside the flow were each seen to stop it on a bad input, given to
run 2's netlist or database:

=============================== ================================= ===============================================
Check                           Bad input                         Message
=============================== ================================= ===============================================
Constraint that matches nothing a ``set_input_delay`` on a port   ``constraint matches nothing``
                                that does not exist
Unconstrained endpoint          the reset's input delay removed   ``timing setup is not clean``
                                                                  (``u_core_reset.first$_DFF_P_/D``)
Illegal macro                   a macro moved below the core      ``macro u_bank1.u_wt1.u_macro leaves the core``
Unconnected supply              one cell's VDD pin disconnected   ``1 supply pins are unconnected``
=============================== ================================= ===============================================

The narrow outline does not exist yet, so the check compares the north and
south pins with 94% of a width 6% below the base one, as the narrow floorplan
will have. Routing layers are judged on the flow's setting and on any wire
already in the layout, and a placed layout has none.
