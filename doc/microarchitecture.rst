Keflavik-TXD microarchitecture
==============================

This note fixes the units, their instance names and the signals between
them. Port-level behaviour is in the interface note. Every unit is one
module in one file under ``rtl/``, named ``txd_<unit>``; the top is
``keflavik_txd``.

Conventions
-----------

* Verilog-2005 with SystemVerilog ``logic`` allowed, one module per file,
  one statement per line, ``always @(posedge clk)`` registers.
* Every register is reset synchronously by the active-high ``rst`` from the
  domain's reset synchronizer (``txd_reset_sync``). No flip-flop has an
  asynchronous reset. Data registers that a valid bit qualifies need no
  reset.
* Each unit receives the free-running ``clk`` and contains one root clock
  gate (``txd_clock_gate``, instance ``u_clock_gate``) whose enable is
  pending work of the unit or ``rst``, so every register of the unit is
  clocked throughout a reset. The gate's test enable is ``scan_en``.
* Macros, clock gates and synchronizers are used only through
  ``txd_sram_64x256``, ``txd_sram_64x28``, ``txd_clock_gate``, ``txd_sync``
  and ``txd_reset_sync``.
* ``LANES`` (default 2) is a parameter of the top and of the units that
  depend on it. Texel t of a quad is handled by lane ``t % LANES`` in issue
  group ``t / LANES``; a quad takes ``ceil(4 / LANES)`` groups. With 2 lanes
  a group is a texel pair.

Hierarchy
---------

=================== ===================== =====================================
Instance            Module                Function
=================== ===================== =====================================
u_core_reset        txd_reset_sync        ``rst_n`` to ``rst`` on ``clk``
u_apb_reset         txd_reset_sync        ``presetn`` to ``prst`` on ``pclk``
u_intake            txd_intake            request queue, event marks, block
                                          FIFO, miss output register
u_lookup            txd_lookup            passes, macro control, tag compare,
                                          valid bits, misses, fills, issue
u_unpack            txd_unpack            block-mode decode and unpack engine
u_bank0 .. u_bank3  txd_bank              five macros and the bank clock gate
g_lane[i].u_lane    txd_lane              texel lane i
u_output            txd_output            group assembly and output buffer
u_counters          txd_counters          event counters, core side of the
                                          APB crossings
u_apb               txd_apb               APB register file on ``pclk``
=================== ===================== =====================================

Inside ``txd_bank``: ``u_tag`` (``txd_sram_64x28``), ``u_ep0``, ``u_ep1``,
``u_wt0``, ``u_wt1`` (``txd_sram_64x256``), each holding the kit macro as
``u_macro``, and the bank clock gate ``u_clock_gate``.

Signals between units
---------------------

Intake to lookup, a valid/ready queue head:

* ``head_valid``, ``head_ready``
* ``head_tag[143:0]``, ``head_x0[3:0]``, ``head_x1[3:0]``, ``head_x1_next``,
  ``head_y0[3:0]``, ``head_y1[3:0]``, ``head_y1_next``,
  ``head_footprint[3:0]``, ``head_format``
* ``head_clear``: clear the cache before this request
* ``head_profile_load``, ``head_profile``: apply this profile before it

Counters (core side of the crossings) to intake:

* ``event_invalidate``: one-cycle pulse, an invalidate arrived
* ``event_profile``: one-cycle pulse, a profile arrived, value
  ``event_profile_value``
* ``profile_known``: a profile has arrived since the core reset; intake keeps
  ``req_ready`` low until it is set

Lookup to intake, the miss request register:

* ``miss_valid``, ``miss_ready``, ``miss_tag[35:0]``

Intake to unpack, the block FIFO head:

* ``block_valid``, ``block_ready``, ``block_data[127:0]``

Lookup to unpack, level signals held while a pass waits for fills:

* ``decode_footprint[3:0]``, ``decode_profile`` (1 for HDR)

Unpack to lookup, decoded records in miss order:

* ``record_valid``, ``record_ready``, ``record_data[1023:0]``, with the
  endpoints in [511:0] and the weights and configuration word in [1023:512]

Lookup to each bank b:

* ``bank_ce[b]``, ``bank_we[b]``, ``bank_addr[b][5:0]`` from flip-flops
  (these drive the macro pins directly)
* shared write data ``fill_tag[27:0]`` and ``fill_data[1023:0]`` from
  flip-flops, fanned out to all four banks

Each bank to lookup and to every lane:

* ``bank_tag[b][27:0]``, ``bank_data[b][1023:0]`` (macro outputs, held
  between reads)

Lookup to lane i, presented in the cycle before the lane's first register
(the E3 edge) and qualified with the pass's hit:

* ``lane_valid[i]``, ``lane_bank[i][1:0]``, ``lane_x[i][3:0]``,
  ``lane_y[i][3:0]``, ``lane_footprint[3:0]``, ``lane_format``,
  ``lane_group[1:0]`` (issue group of the quad), ``lane_last`` (last group)
* ``lane_busy[i]``: the descriptor's valid bit with the pass in stage 2 and
  not waiting, from flip-flops alone and without the tag compare. It is a
  superset of ``lane_valid[i]`` and opens the lane's clock gate, whose
  enable would otherwise wait for the tag compare (release 2.0).

Lane i to output, combinational from the lane's last register, so that the
output buffer is the E8 register:

* ``texel_valid[i]``, ``texel_data[i][63:0]``, ``texel_group[i][1:0]``,
  ``texel_last[i]``

Output to all pipeline stages:

* ``advance``: from a flip-flop. When low, every stage from the macro
  address registers to the lanes' last register holds, and lookup starts no
  macro access. The output stage raises it only when its buffer can take
  every group that the held pipeline could deliver.
* ``advance_next``: the value that ``advance`` takes at the next edge, which
  lookup needs for an overlapped issue. From release 2.0 it is formed from
  the buffer's entry-valid flops and the group being pushed, without
  ``tex_ready``: the buffer has three entries, so that room for the next
  group is certain whether or not the filter takes a pair in the current
  cycle, and hits still flow at two texels a clock. ``tex_ready`` reaches
  only the read pointer, the entry-valid flops, the ``tex_valid`` flop and
  the transfer flop that feeds ``count_texels`` one clock after the pair is
  taken.

Event pulses to the counters: ``count_request`` (intake), ``count_hit`` and
``count_miss`` (lookup, each up to 4 per cycle as a count), ``count_texels``
(output, texels delivered).

Counters to and from the APB side: the profile and invalidate four-phase
handshakes (``profile_req``, ``profile_ack``, ``profile_data``,
``invalidate_req``, ``invalidate_ack``), the snapshot handshake
(``snapshot_req``, ``snapshot_ack``, ``snapshot_data[127:0]``) and the core
reset state (``core_in_reset``). The receiving side of each crossing uses
``txd_sync``.

Hit pipeline
------------

====== ===========================================================
Edge   Registered
====== ===========================================================
E0     request in the intake queue head
E1     pass split done; bank ``ce`` and ``addr`` flip-flops loaded
E2     macros read (bank clock gates open on the ``ce`` flip-flops)
E3     tag compare and hit; lane's first register takes its bank's
       1,024 bits and the texel descriptor
E4     partition hash, grid position and fractions
E5     four weights per plane and the partition's endpoints
E6     bilinear infill
E7     interpolation
E8     format conversion into the output buffer; first group out
E9     second group out
====== ===========================================================

The record holds each LDR endpoint as ``{e, e}``, the expansion that both
output formats use, so the lanes take the selected endpoints as stored and
one cached record serves both formats (DR-20). The record also keeps the
profile it was decoded under, and a lane gives the error colour to the texels
of HDR partitions of a record decoded under LDR (DR-35).

A quad's macro outputs are held for its second group, so the next quad's
address registers load at E3 of the previous one and its macros are read at
E4: one quad every two clocks.
A missing pass kills its lane descriptors at E3; lookup then requests the
misses, waits for the records, writes them (one bank write per record),
and replays the pass from E1.
