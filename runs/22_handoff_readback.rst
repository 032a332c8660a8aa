Run 22: the hand-off views read back
====================================

The hand-off views of both revisions were written again from the signed-off
databases of runs 19 (base) and 20 (narrow), and each view was then read
back and compared with the layout it came from. ``make handoff`` now ends
with ``make handoff-check`` (``scripts/handoff.mk``), which runs nine checks
for the revision in hand and fails if any of them fails:

* ``handoff-gds``: the hand-off GDS has the sha256 of the layout's
  ``final.gds``.
* ``handoff-lef``: the abstract's SIZE is the DEF's die, every signal port of
  the DEF has exactly one LEF pin with the same direction, use, layer and
  shapes, and ``VDD`` and ``VSS`` carry the DEF's straps. For the narrow
  revision the pins are also compared with the base ``final.def``: the APB
  pins must stand on the new east edge at their base heights, in their base
  order, and every north, south and west pin at its base position.
* ``handoff-timing-ss``, ``-tt`` and ``-ff``: the corner's Liberty view in a
  wrapper that brings out every port, against the hand-off netlist timed
  flat on the corner's SPEF, both in the layout tool with the same
  constraints and propagated clocks. Setup is compared at SS, hold at FF,
  and both at TT, as the worst slack of each port group and of each port.
  The same script checks that every port of the view has its arcs.
* ``handoff-spef-ss``, ``-tt`` and ``-ff``: the corner's SPEF on the hand-off
  netlist, with no warning while it is read and no unannotated driver whose
  net has a load.
* ``equiv-route``: ``final.v`` of the revision against the RTL.

The checks read what the flow left and name no view or layout file as a
prerequisite, so they cannot start a stage. They run with 4 threads
(``HANDOFF_CHECK_THREADS``).

Writing the views
-----------------

The views were written with the default 8 threads and no layout stage ran:

.. code-block:: text

   make handoff -o build/flow/layout/final.gds
   make handoff REVISION=narrow -o build/narrow/layout/final.def -o build/narrow/layout/final.gds

Two things in that build made the ``-o`` options necessary. The checkout is
newer than both ``final.gds`` files, so make would have streamed each GDS
again from ``flow/stream_gds.py``. The narrow build's floorplan and
placement stamps hold a thread count of 1, from an earlier run with
``THREADS=1``, so a plain ``make handoff REVISION=narrow`` would have run the
narrow floorplan and placement again at 8 threads. Every base stamp matched
its inputs at 8 threads. After both runs the stamps, ``final.def`` and
``final.gds`` of both revisions were as before. Writing the views took 1 min
57 s (base) and 2 min 42 s (narrow).

Timing views
------------

The wrapper reads the view's LEF and Liberty, and the flat side reads the
hand-off netlist, whose taps and fill are left out, with the same cells'
Liberty. Both read the functional SDC less its ``set_driving_cell`` line,
which is the SDC that the views were written from. The clock tree is not
marked built in either session, so ``at_mean_arrival`` gives the plain clock
and the port budgets count from the clock's edge at the port on both sides.
The wrapper has no registers from which to take a mean arrival. The slacks
below are therefore not sign-off's port slacks: setup at the outputs and hold
at the inputs read lower by about the clock insertion, and the other two read
higher by the same amount. Each cell gives view / flat in ps, with the
largest difference of one port in the group in parentheses.

Base revision:

========== ===== ===== ======================= ======================= =======================
Group      Check Ports SS                      TT                      FF
========== ===== ===== ======================= ======================= =======================
north in   setup 298   444.0 / 444.0 (0.0)     478.5 / 478.5 (0.0)
north in   hold  298                           -208.3 / -208.3 (0.0)   -175.4 / -175.4 (0.0)
north out  setup 39    -157.2 / -157.1 (0.4)   -6.1 / -5.9 (0.2)
north out  hold  39                            304.7 / 305.1 (0.4)     242.6 / 242.8 (0.3)
south in   setup 1     375.7 / 375.7 (0.0)     420.6 / 420.6 (0.0)
south in   hold  1                             -123.2 / -123.2 (0.0)   -106.2 / -106.2 (0.0)
south out  setup 130   -156.1 / -156.5 (0.5)   16.7 / 16.4 (0.3)
south out  hold  130                           287.0 / 287.1 (0.5)     228.4 / 228.5 (0.3)
APB in     setup 47    1590.8 / 1591.4 (0.6)   1703.1 / 1703.4 (0.3)
APB in     hold  47                            -125.3 / -125.3 (0.0)   -110.3 / -110.3 (0.0)
APB out    setup 34    1590.8 / 1591.4 (0.6)   1703.1 / 1703.4 (0.4)
APB out    hold  34                            65.0 / 65.1 (0.1)       48.4 / 48.4 (0.1)
resets     setup 2     1000.8 / 794.3 (270.9)  996.6 / 836.4 (206.0)
resets     hold  2                             none / none             none / none
scan       setup 34    159.5 / 482.7 (330.4)   371.2 / 619.5 (252.2)
scan       hold  34                            none / none             none / none
========== ===== ===== ======================= ======================= =======================

Narrow revision:

========== ===== ===== ======================= ======================= =======================
Group      Check Ports SS                      TT                      FF
========== ===== ===== ======================= ======================= =======================
north in   setup 298   381.4 / 381.4 (0.0)     430.1 / 430.1 (0.0)
north in   hold  298                           -178.0 / -178.0 (0.0)   -150.9 / -150.9 (0.0)
north out  setup 39    -147.2 / -146.8 (0.7)   7.3 / 7.7 (0.4)
north out  hold  39                            311.9 / 312.3 (0.4)     246.3 / 246.6 (0.3)
south in   setup 1     349.7 / 349.7 (0.0)     398.2 / 398.2 (0.0)
south in   hold  1                             -101.3 / -101.3 (0.0)   -89.0 / -89.0 (0.0)
south out  setup 130   -118.5 / -118.3 (0.8)   37.1 / 37.4 (0.5)
south out  hold  130                           262.0 / 262.2 (0.4)     208.2 / 208.3 (0.3)
APB in     setup 47    1596.8 / 1597.3 (0.5)   1707.3 / 1707.6 (0.3)
APB in     hold  47                            -99.0 / -99.0 (0.0)     -88.5 / -88.5 (0.0)
APB out    setup 34    1596.8 / 1597.3 (0.5)   1707.3 / 1707.6 (0.3)
APB out    hold  34                            57.7 / 57.7 (0.1)       42.9 / 42.9 (0.1)
resets     setup 2     970.6 / 803.0 (228.0)   973.0 / 843.9 (171.1)
resets     hold  2                             none / none             none / none
scan       setup 34    236.4 / 534.5 (303.5)   430.1 / 657.3 (231.6)
scan       hold  34                            none / none             none / none
========== ===== ===== ======================= ======================= =======================

The tolerance is 1.0 ps on every port. The north, south and APB ports agree
within 0.8 ps at every corner of both revisions, inputs within 0.05 ps. What
remains on the outputs is the interpolation of the views' tables (the 5 fF
load lies between their index points), and the earlier hand-off run agreed
within 1 ps too. A view of another corner parts from flat timing by tens of
ps (compare the SS and TT columns), and a tighter bound would only catch
rounding.

The resets and the scan ports lie outside the tolerance by 130 to 330 ps,
and the check lists them by name. The SDC bounds them with
``set_max_delay -ignore_clock_latency``, whose bound on a view pin cannot
leave out the insertion that the view's arcs already hold, so the parent
constrains these ports itself, as the integration notes say. Only their
presence on both sides is checked.

With the driving cells left in on both sides the comparison parts further,
because the view lumps each input's routed net into one pin capacitance and
the driver on ``clk`` and ``pclk`` sees the same lumping:

=========== ========================== ==========================
Corner      Base: inputs / outputs     Narrow: inputs / outputs
=========== ========================== ==========================
SS          7.2 / 0.8 ps               11.0 / 2.2 ps
TT          6.9 / 0.6 ps               8.6 / 2.1 ps
FF          5.0 / 0.2 ps               5.5 / 1.1 ps
=========== ========================== ==========================

These are the largest differences of one port, north, south and APB ports
only. That variant is not part of the check.

Ports without arcs
------------------

Every one of the 587 signal ports is a pin of each view, and every output
has a delay arc. The inputs without a full pair of checks are the same at
all three corners of both revisions:

========================= ============ ==========================================
Ports                     View arcs    Reason
========================= ============ ==========================================
``scan_en``               none         held at 0 by case analysis
``test_mode``             none         held at 0 by case analysis
``apb_paddr[1:0]``        none         drive nothing in the routed netlist
``apb_pwdata[31:1]``      none         drive nothing in the routed netlist
``scan_in[15:0]``         setup only   the SDC drops their hold check
``rst_n``, ``presetn``    setup only   the SDC drops their hold check
========================= ============ ==========================================

The case values come from the flat session, the hold exemptions from the
SDC's ``set_false_path -hold -from`` lines, and the unloaded inputs from the
netlist. Any other input without setup and hold, or without a combinational
arc, fails.

Parasitics
----------

Every SPEF reads without a warning, and every one leaves the same 28 drivers
unannotated. They are the read bits ``rd_out[255:249]`` of the four
``u_bank*.u_wt1.u_macro`` instances (``fakeram7_64x256``), whose nets have
no load and no wire, so extraction has nothing to write for them. The first
version of the check failed on them at all three corners of both revisions.
The check now fails on any unannotated driver whose net has a load, and lists
each driver without a load by name, so these 28 stand in its output. The
earlier hand-off run counted 58 such drivers. The 30 cells that drove nothing
are gone since unloaded buffers and inverters are removed after each repair.
No partially annotated driver remains.

Equivalence
-----------

``make equiv-route`` runs the placed-netlist job on ``final.v`` with
``scan_out`` taken off both sides and ``scan_en`` held at 0, and a job file
of its own (``tools/equiv_route_job.yaml.in``) that also ignores the four
fill cells. Both revisions were proved equivalent to the RTL (exit 0) in
32 s each with 4 threads. The job dropped 137,171 instances of the base
netlist and 106,553 of the narrow one, exactly its taps and fill cells, and
none of the reference.

Damaged views
-------------

``make handoff-probe`` damages one view at a time in
``build/handoff_check_probe``, beside links to the good ones, and passes only
where the check fails and names the fault. On the base revision:

.. code-block:: text

   damage: byte 57759223 of build/flow/handoff/keflavik_txd.gds inverted
   FAIL gds: the hand-off GDS differs from the layout's final GDS
   damage: pin req_valid moved 0.576 um north
   FAIL lef: pin req_valid: LEF M5 (123.504 148.344 123.528 148.536), DEF M5 (123.504 147.768 123.528 147.960)
   damage: pin req_valid removed
   FAIL lef: DEF port req_valid has no pin in the LEF
   damage: 2 timing groups of pin req_valid removed
   FAIL timing tt: input req_valid: setup False, hold False, no combinational arc
   FAIL timing tt: north in setup: 1 ports timed on one side only (req_valid)
   FAIL timing tt: north in hold: 1 ports timed on one side only (req_valid)
   damage: net _000100_ (*100) removed
   FAIL spef tt: not annotated: u_counters.snapshot\[67\]$_DFFE_PP_/QN cell=SDFHx1_ASAP7_75t_L net=_000100_ loads=3
   damage: output518, which drives tex_valid, is an INVx4_ASAP7_75t_L in place of a buffer

The SPEF probe lists the 28 macro bits as well, and passes because the
removed net, which has three loads, is named as a failure. The last probe failed ``equiv-route`` with
a difference at ``tex_valid`` (exit 1) after 4 min 47 s. A first netlist
probe, one ``AND2x2`` turned into an ``OR2x2``, ended without an answer once
the search had used its share of the budget (24 min). That fails the target
too, but it is no counterexample, so the probe inverts an output instead. On
the narrow revision, an APB pin moved in its LEF failed both the DEF and the
base comparison:

.. code-block:: text

   FAIL lef: pin apb_psel: LEF M4 (294.756 78.096 294.948 78.120), DEF M4 (294.756 77.520 294.948 77.544)
   FAIL lef: east pin apb_psel: LEF M4 (294.756 78.096 294.948 78.120), base position M4 (294.756 77.520 294.948 77.544)

Results
-------

.. code-block:: text

   gds: PASS, the hand-off GDS is the layout's final GDS
   lef: PASS, SIZE 313.794 x 147.960 um, 587 signal pins and 2 supply pins as in the DEF
   lef: PASS, SIZE 294.948 x 147.960 um, 587 signal pins and 2 supply pins as in the DEF; against the base: 81 east, 337 north, 131 south, 38 west pins, APB on the east edge 18.846 um further west
   timing ss: PASS, 587 ports of keflavik_txd, 8 group checks within 1.0 ps or listed
   timing tt: PASS, 587 ports of keflavik_txd, 16 group checks within 1.0 ps or listed
   timing ff: PASS, 587 ports of keflavik_txd, 8 group checks within 1.0 ps or listed
   spef ss: 28 of the 28 unannotated drivers have no load on their net
   spef ss: PASS, every driver with a load in the routed netlist is annotated
   handoff-check base: 9 passed, 0 failed
   handoff-check narrow: 9 passed, 0 failed

The first version of the SPEF check gave 6 passed and 3 failed in each
revision, on the 28 macro bits alone. The counts above are from ``make
handoff-check`` run again on the same views after the change. The GDS hashes are:

.. code-block:: text

   0fe65fb2577c78556dcf25649d466c686038e73aea49fcdc679c214f260b75ac  base
   bd278156cc5c05a7a2e998927bac43ce7e8eb24424720fda0564ec70b5568443  narrow

With the views up to date, ``make handoff`` took
1 min 10 s (base) and 1 min 3 s (narrow): about 6 s for each corner's timing
check, 4 s for each SPEF check, 2 s for the GDS and LEF, and the rest in the
equivalence job.

Not checked
-----------

* The budgets were not compared with sign-off's reference to the mean
  register arrival, so no figure here is a sign-off port slack.
* The resets and scan ports are listed, not compared, and the views'
  internal figures (minimum period, pulse width, clock tree paths) were not
  compared with flat timing.
* The LEF's blockages and the SPEF's values were not compared with anything,
  only the SPEF's annotation.
* The narrow pins were compared with the base DEF, not the base LEF, which
  equals that DEF by its own check.
* The damaged views were tried on the base revision, and on the narrow one
  only for a moved APB pin.
* The 28 macro read bits without a SPEF entry were found to have no load in
  the netlist. That they carry no wire rests on the router's DEF and was
  not checked by the script.
