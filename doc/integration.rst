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
