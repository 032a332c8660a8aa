Keflavik-TXD integration notes
==============================

Keflavik-TXD sits in the texture unit of each shader core, between the L1
texture cache to its north and the texture filter to its south, with the
shader core's load/store cache to its east. It is delivered as one hard block,
``keflavik_txd``, in two outlines: the base outline and a narrow one for the
grown load/store cache. Both have the same ports, and both are delivered
because the top-level floorplan has not been chosen yet. Port behaviour is
given in the Keflavik-TXD interface. This note covers what the parent must
supply, connect and keep clear.

Miss stream and block stream
----------------------------

Compared with a decoder that is handed every block, the block adds a miss
stream to the L1 (``blk_miss_valid``, ``blk_miss_ready``,
``blk_miss_tag[35:0]``). The L1 must follow these rules:

* Answer every miss request with exactly one block on ``blk_*``, in the order
  of the miss requests. The block stream carries nothing else.
* Expect at most four miss requests outstanding (sent and not yet answered).
  The block never sends a fifth, and its block FIFO always has room for the
  four, so ``blk_ready`` is low only while the block is in reset.
* Expect miss requests in request order, then pass order, then slot order. A
  block that is already cached and valid is never asked for. A quad whose
  slots share a cache bank is served in up to four passes, so one request can
  cause up to four misses spread over several passes.
* ``blk_miss_ready`` may be held low for any time. The block holds
  ``blk_miss_valid`` and the tag until the request is taken.

Reset rule for the L1
~~~~~~~~~~~~~~~~~~~~~

The L1 must be reset by the same ``rst_n`` as the block, and blocks owed for
miss requests sent before a core reset must never be delivered. Once
``rst_n`` falls, the L1 must not present a block until the block has sent a
new miss request after leaving reset, and it then answers only the new
requests. The block cannot tell a late block from an answer: a stale block
would be decoded and cached under the tag of the new miss.

Texture unit
~~~~~~~~~~~~

A core reset empties the request queue and drops the quads in progress, so
requests accepted before it return no texels. The texture unit must share
``rst_n`` or drop the quads it still expects. After a core reset
``req_ready`` stays low until the APB side has sent the profile again, which
took 60 to 70 clocks after the end of the reset in the testbench run
``reset_profile``. The texture unit must not count on requests being taken
earlier.

Clocks and resets
-----------------

=========== =============================================================
Pin         The parent supplies
=========== =============================================================
``clk``     938 ps (1.066 GHz), the texture clock of the shader core
``pclk``    10 ns (100 MHz), asynchronous to ``clk``
``rst_n``   core reset, active low, may fall at any time
``presetn`` APB reset, active low, may fall at any time
=========== =============================================================

Each reset is synchronized inside the block by two plain flops and reaches
the registers synchronously, so the clock of the domain must run while its
reset is low. We ask the parent to hold each reset low for at least four
rising edges of its running clock. A shorter pulse that one rising edge
samples low is still a whole reset, and the APB side sees it and sends the
profile again, but a pulse between two edges is missed. Either reset may be
applied alone. The effect of each is given in the interface, section Resets
alone.

In scan shift both clocks are driven at 10 ns.

Scan ports
----------

=============== ===== =======================================================
Pin             Width Use
=============== ===== =======================================================
``scan_en``     1     shift enable, also the test enable of every clock gate.
                      0 in functional mode
``test_mode``   1     bypasses the reset synchronizers. 0 in functional mode
``scan_in``     16    chain inputs. Chains 0 to 14 shift on ``clk``, chain 15
                      on ``pclk``
``scan_out``    16    chain outputs, in the same order
=============== ===== =======================================================

In functional mode the parent ties ``scan_en`` and ``test_mode`` to 0 and may
leave ``scan_in`` at any constant value.

Pins
----

Pins are on the die edge. Positions are measured from the die's lower-left
corner.

====== =========================================== ====== ==================
Edge   Ports                                       Layer  Span
====== =========================================== ====== ==================
North  ``req_*``, ``blk_miss_*``, ``blk_*``        M5     x within the
                                                          western 88% of the
                                                          base die width
South  ``tex_*``                                   M5     x within the
                                                          western 88% of the
                                                          base die width
East   ``apb_*``                                   M4     y within the
                                                          central band
West   ``clk``, ``pclk``, ``rst_n``, ``presetn``,  M4     y within the
       ``scan_en``, ``test_mode``, ``scan_in``,           central band
       ``scan_out``
====== =========================================== ====== ==================

The 88% rule keeps the north and south pins inside the western 94% of the
edge in both outlines (278.0 um against 279.1 um in the narrow die, with the
estimated outline of the implementation plan), so the parent's wiring to
them is the same for either revision.

Narrow revision
~~~~~~~~~~~~~~~

The narrow block is the base block less a strip of 6% of its width on the
east side, at the same height. North, south and west pins keep their
positions. The APB pins move to the new east edge in their original order
and at their original heights. The parent's load/store cache may use the
freed strip.

Power
-----

* The supply pins ``VDD`` and ``VSS`` are on M9. The parent connects its
  grid to them there.
* M8 and M9 inside the block carry power only.
* The block is signed off at a static IR drop of 2.5% per rail within the
  block, counting each 64x256 macro at 1.8 mW and each 64x28 at 0.4 mW. The
  parent's own drop down to the M9 pins adds to this, so the parent's share
  of the chip's drop budget must exclude the block's 2.5%.

Keep-out
--------

* The parent places no cells inside the die outline.
* The parent routes no signal over the block on M1 to M9. M1 to M7 carry the
  block's signals and M8 and M9 its power grid.
* The parent reaches each pin from outside its edge, on the pin's layer.

Hand-off views
--------------

``make handoff`` writes the block's views into the ``handoff`` folder of the
build, from the final routed database of the flow (after the ECO and fill).
The layout steps are ``flow/handoff.tcl`` and ``flow/handoff_timing.tcl``. A
view is written again when the database, the constraints or the scripts
change.

========================== ===================================================
File                       Contents and origin
========================== ===================================================
``keflavik_txd.gds``       The layout, a copy of the flow's final GDS.
``keflavik_txd.lef``       Abstract of class BLOCK, 313.794 x 147.960 um,
                           from ``write_abstract_lef -bloat_occupied_layers``.
                           The 587 signal pins are on the die edge as given
                           under Pins. ``VDD`` and ``VSS`` are 15 M9 straps
                           each, 1.6 um wide, across the core height. Every
                           layer in use (M1 to M9 and the Vt layers) is
                           blocked over the whole die, and the pins lie
                           inside that blockage.
``keflavik_txd.v``         The routed netlist, flat and without supply
                           connections, from ``write_verilog``. It holds the
                           logic, the clock tree, the repair and port buffers
                           and the 20 macros (73,944 instances). Taps and
                           fillers are left out.
``keflavik_txd_ss.lib``    Timing view of the functional mode at SS, one cell
                           ``keflavik_txd``, from ``write_timing_model`` on
                           extracted parasitics. Each view is written in a
                           session of its own, with only its corner's LVT and
                           SLVT Liberty and the macros' typical views loaded.
                           The constraints are the functional SDC less its
                           ``set_driving_cell`` line, whose delay would
                           otherwise enter every arc.
``keflavik_txd_tt.lib``    The same at TT.
``keflavik_txd_ff.lib``    The same at FF.
``keflavik_txd_ss.spef``   Parasitics of the routed nets as the flow extracts
                           them, written in the SS view's session. They hold
                           resistance and grounded capacitance, with no
                           coupling.
``keflavik_txd_tt.spef``   The same, from the TT view's session.
``keflavik_txd_ff.spef``   The same, from the FF view's session.
``keflavik_txd_func.sdc``  The block's own functional constraints, unchanged.
``keflavik_txd_shift.sdc`` The block's own scan shift constraints, unchanged.
========================== ===================================================

============ ================================ ===============================
View         Standard cells                   Macros
============ ================================ ===============================
``ss``       SS, 0.63 V, 100 C                typical
``tt``       TT, 0.70 V, 25 C                 typical
``ff``       FF, 0.77 V, 0 C                  typical
============ ================================ ===============================

The extraction rules of the kit hold one RC model, so the three SPEF files
carry the same total capacitance on every net. They differ only in the
split of a few nets' capacitance between nodes (under 200 of about 2.8 million
lines).

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

* Every arc is taken from the ``clk`` or ``pclk`` pin and includes the
  block's clock tree. The insertion delay of ``clk`` stands in the views as
  a minimum and maximum clock tree path: 189 and 299 ps at SS, 146 and 230 ps
  at TT, 123 and 192 ps at FF, at zero slew on the clock pin. The parent must
  be timed with propagated clocks. With an ideal clock, OpenSTA takes the
  clock pin as the arrival at the block's registers and subtracts these
  insertions from the arcs.
* Setup and hold arcs already hold the block's derates (5% on cells and
  wires, 10% on the macros). The delay arcs (clock to output, and the
  combinational arcs from the APB inputs to the APB outputs) are not derated,
  so the parent's own derate applies to them.
* Each delay arc is given twice, as an early and a late table. The early one
  is the timing group marked ``sdf_cond : "1'b1"``. A timer that takes the
  larger of two parallel arcs on late paths and the smaller on early paths,
  as OpenSTA does, reads them correctly.
* The views are of the functional mode. ``scan_en`` and ``test_mode`` have
  no arcs, since they are held at 0. ``scan_in``, ``rst_n`` and ``presetn``
  have setup arcs only, because the functional constraints drop their hold
  checks. The bounds that the SDC sets on the scan ports, the resets and the
  crossings are not carried into the views, so the parent constrains those
  ports itself. There is no view of the scan shift mode.
* The views hold no power data.
* The macros have a typical view only, so every corner uses their typical
  delays with the 10% derate. Any figure of the views that rests on a path
  through a macro is therefore an estimate. In the run below, the worst SS
  path of every north, south and east port avoided the macros, but the
  views' internal figures, such as the minimum period of ``clk``, also cover
  the paths through them.

Checks of the views
~~~~~~~~~~~~~~~~~~~

The figures in this section come from one hand-off run, ``make gds`` and
then ``make handoff`` with 4 threads, on the frozen RTL. Its layout has the
73,924 placed cells of run 16, and the flow's own SS setup slack is
+21.7 ps. Each view was read back in a fresh session:

* The LEF, read into OpenROAD with the technology LEF, has 589 pins that
  equal the final DEF's ports in name, direction, use and layer.
* Each Liberty view, read into OpenSTA, has 587 pins that equal the block's
  signal ports with their directions, scan ports included. A copy with one
  scan pin renamed failed this comparison.
* The netlist links in OpenSTA against the SS Liberty with its 587 ports.
  The SS SPEF annotates every driver in it except 58 whose nets have no
  load (28 unused macro read bits and 30 cells whose outputs drive nothing).
* Each view was instantiated alone with zero port delays, zero input slew,
  5 fF loads, a 5% derate and the block's clock uncertainty, and compared
  with the routed block timed flat on the same SPEF and SDC. For the 549
  north, south and east ports, setup and hold, the slacks agree within 1 ps
  at every corner (1,032 checks). The same 33 inputs (``apb_paddr[1:0]``
  and ``apb_pwdata[31:1]``) have no timed path in either.
* Clock to output is shorter at FF than at TT, and at TT than at SS, at all
  203 outputs, early and late.

A few arcs, at zero slew, with 5 fF on ``tex_valid`` and no derate or
uncertainty:

================================== ========= ========= =========
Arc                                SS (ps)   TT (ps)   FF (ps)
================================== ========= ========= =========
``req_valid`` setup to ``clk``     99.8      64.4      47.4
``req_valid`` hold to ``clk``      220.3     167.5     137.3
``clk`` to ``tex_valid``, late     524.7     391.1     316.0
``clk`` to ``tex_valid``, early    490.8     371.3     301.9
================================== ========= ========= =========

Builds of commit 8080acf whose final DEFs equal, byte for byte, those of
runs 19 (base) and 20 (narrow) gave their own views with ``make handoff``
and ``make handoff REVISION=narrow``, 589 LEF pins each, with dies of 313.794 and 294.948 by 147.960 um. Those views were
written and their warnings read, but not read back or compared with flat
timing as above.

Not checked: the LEF has not been placed or routed in a parent, so a
parent router's access to pins inside the blockage is untried. The GDS of
this run was not signed off (run 16 signed off the same flow). The scan,
reset and test ports' arcs were not compared with flat timing.
