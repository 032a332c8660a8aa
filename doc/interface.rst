Keflavik-TXD interface
======================

Keflavik-TXD turns quad requests from the texture unit into decoded RGBA
texels. A quad is a 2x2 texel footprint that touches one, two or four ASTC
blocks. Decoded blocks are kept in a four-bank cache. Blocks that miss are
asked for on a miss stream and arrive from the L1 texture cache on the block
stream. Texels leave on the south edge, one texel pair per clock.

This note gives everything that can be seen at the ports and in the
registers. The parameter ``LANES`` is 2.

Clocks and resets
-----------------

=========== ===== ===================================================
Port        Dir   Function
=========== ===== ===================================================
clk         in    core clock, 800 ps (1.25 GHz)
pclk        in    APB clock, 10 ns, asynchronous to ``clk``
rst_n       in    core reset, active low, may change at any time,
                  synchronized inside the block
presetn     in    APB reset, active low, may change at any time,
                  synchronized inside the block
scan_en     in    scan shift enable, 0 in functional mode
test_mode   in    scan test mode, 0 in functional mode
scan_in     in    [15:0] scan chain inputs, chain 15 on ``pclk``
scan_out    out   [15:0] scan chain outputs
=========== ===== ===================================================

Both resets are synchronized inside the block by two flip-flops. The
synchronized reset is asserted after the second rising edge of its clock
counted from the first that samples the pin low, and released after the
second counted from the first that samples it high, so a pulse that one edge
samples low is a whole reset. In this note "the core is
in reset" means the synchronized ``rst_n`` is asserted, and likewise for the
APB side. With ``test_mode`` at 1 the synchronizers are bypassed and the pins
act directly.

The stream handshake outputs (``req_ready``, ``blk_ready``,
``blk_miss_valid`` and ``tex_valid``) are low while the core is in reset, so
no stream transfer completes then. A transfer completed at the first or
second edge after ``rst_n`` falls is dropped with the core's state.
``blk_ready`` rises at the first edge after the reset ends.

The scan ports are stitched after placement. In the RTL ``scan_out`` is
driven low and ``scan_in`` is not read.

Request stream (north)
----------------------

A request is taken on a rising ``clk`` edge with ``req_valid`` and
``req_ready`` both high. ``req_ready`` comes from a flip-flop, gated by the
synchronized reset. Until a request is taken, ``req_valid`` and the request
fields may change at any edge, and the block takes the fields it sees at the
accepting edge.

=================== ===== ==================================================
Port                Width Function
=================== ===== ==================================================
req_valid           1     request present
req_ready           1     request accepted when high with ``req_valid``
req_tag             144   four block tags, slot s in bits [36s+35:36s]
req_x0              4     in-block column of texels 0 and 2
req_x1              4     in-block column of texels 1 and 3
req_x1_next         1     texels 1 and 3 lie in the next block column
req_y0              4     in-block row of texels 0 and 1
req_y1              4     in-block row of texels 2 and 3
req_y1_next         1     texels 2 and 3 lie in the next block row
req_footprint       4     block footprint code, see below
req_format          1     0: UNORM8 output, 1: FP16 output
=================== ===== ==================================================

A block tag is ``{tag[27:0], index[5:0], bank[1:0]}``. The bank is
``{y[0], x[0]}`` of the block's coordinates and the index comes from the next
three bits of each, but the block only uses the fields as given: bank selects
one of four cache banks, index one of 64 entries, and tag is compared.

Slots 0 to 3 are the top-left, top-right, bottom-left and bottom-right blocks
of the quad. Texel t (0 to 3) lies in column ``t[0] ? x1 : x0`` and row
``t[1] ? y1 : y0`` and in slot ``{t[1] & y1_next, t[0] & x1_next}``. Slot 0 is
always touched, slot 1 when ``x1_next``, slot 2 when ``y1_next`` and slot 3
when both are set. Tags of slots that are not touched are ignored. Slots with
equal 36-bit tags are the same block. Offsets must lie inside the footprint.
All four texels of a request with an offset outside it are unspecified, but
the request still gives its two pairs in order and does not disturb other
requests.

============== ========= ============== =========
req_footprint  Footprint req_footprint  Footprint
============== ========= ============== =========
0              4x4       7              8x8
1              5x4       8              10x5
2              5x5       9              10x6
3              6x5       10             10x8
4              6x6       11             10x10
5              8x5       12             12x10
6              8x6       13             12x12
============== ========= ============== =========

Codes 14 and 15 are decoded as 12x12. A tag names one block of one texture,
so every request that names a tag is expected to give the same footprint. A
block is decoded under the footprint of the request that caused its fill, and
later requests that hit it get that decode.

Miss stream and block stream (north)
------------------------------------

=================== ===== ==================================================
Port                Width Function
=================== ===== ==================================================
blk_miss_valid      1     a miss request is present, from a flip-flop
                          gated by the reset
blk_miss_ready      1     the L1 takes the miss request
blk_miss_tag        36    tag of the block that is wanted
blk_valid           1     a block is present
blk_ready           1     the block is taken, from a flip-flop gated by
                          the reset
blk_data            128   the ASTC block, bit 0 is bit 0 of the block
=================== ===== ==================================================

The L1 returns exactly one block for each miss request, in the order of the
miss requests. At most four miss requests are outstanding (sent and not yet
answered by a block), and the four-entry block FIFO always has room for
them, so ``blk_ready`` is low only from a core reset until the first edge
after it. The block stream
carries nothing else: the intake's clock runs for the block stream only
while a miss request waits or a block is owed, so a block sent with none
owed may be lost. Blocks carry no identifier and are matched to miss
requests by order alone. The L1 is in the ``clk`` domain and is reset by the
same ``rst_n``, and it must drop every block owed for a miss request taken
before or during a core reset. A block delivered after the reset would be
stored under the tag of the next miss request, and every later block would
be one off.

Miss requests are sent in request order, then pass order, then slot order
within a pass. A slot whose block is already in the cache and valid is never
asked for, unless CTRL.BYPASS is set (section Cache bypass).
``blk_miss_valid`` is never high while four miss requests are outstanding,
so the L1 never has to take a fifth, even at an edge at which it delivers a
block.

Texel stream (south)
--------------------

=================== ===== ==================================================
Port                Width Function
=================== ===== ==================================================
tex_valid           1     a texel pair is present, from a flip-flop
                          gated by the reset
tex_ready           1     the filter takes the pair
tex_data            128   lane 0 in [63:0], lane 1 in [127:64]
tex_last            1     this is the second pair of the quad
=================== ===== ==================================================

Each quad leaves as two pairs, texels 0 and 1 then texels 2 and 3, in
request order. Lane 0 carries the even texel. A texel is ``{A, B, G, R}`` with
16 bits a channel (R in [15:0]) for FP16, and ``{32'h0, A, B, G, R}`` with 8
bits a channel for UNORM8. Once ``tex_valid`` is high the pair and
``tex_last`` hold until taken. The output buffer has three entries, and
``tex_ready`` goes only to its read pointer, its entry-valid flops, the
``tex_valid`` flop and a flop that records the transfer for the TEXELS
counter, so the filter may hold it low for any time. ``tex_data`` and
``tex_last`` come from the entry under the read pointer through one
multiplexer a bit. The TEXELS counter counts a pair one clock after it is
taken.

Texel values
------------

Decoding follows the ASTC specification (Khronos Data Format Specification,
ASTC chapter) for 2D blocks with the LDR and HDR profiles, with these
choices:

* Under the LDR profile an HDR void-extent block is an error block. A block
  with HDR endpoint modes is not: the texels of its HDR partitions give the
  error colour and those of its LDR partitions decode as normal, as the ASTC
  specification requires (section Illegal Encodings).
* The error colour is opaque magenta: UNORM8 ``{FF, 00, FF, FF}`` and FP16
  ``{3C00, 0000, 3C00, 3C00}`` for (R, G, B, A), under both profiles.
* A texel with an HDR channel (an HDR endpoint or an HDR void-extent block)
  requested as UNORM8 is returned as the error colour.
* LDR endpoints expand to 16 bits as ``{e, e}`` for both output formats,
  which is the ASTC specification's expansion without sRGB conversion.
* UNORM8 output of an LDR channel follows the decode_unorm8 rule: the
  interpolated value's top 8 bits are returned, and a void-extent colour
  returns its top 8 bits.
* FP16 output of an LDR channel gives 1.0 when the interpolated value C is
  65535 and otherwise C/65536 rounded towards zero to FP16.
* HDR channels interpolate the 12-bit endpoint values shifted left by 4 and
  convert from the logarithmic form to FP16 as the ASTC specification says.
  An HDR void-extent colour is returned as stored.
* sRGB is not supported.

Decoded block record
--------------------

The cache holds each decoded block as a record in the five macros of its
bank. The record is the contract between the unpack engine, the texel lanes
and the reference model.

========= ======== ==================================================
Macro     Bits     Contents
========= ======== ==================================================
tag       28       tag field of the block tag
ep0, ep1  512      endpoints, ep0 holds bits [255:0]
wt0, wt1  512      weights in [447:0], configuration word in [511:448]
========= ======== ==================================================

Endpoint channel c (R, G, B, A) of endpoint e of partition p lies at bit
``((p*2 + e)*4 + c)*16``. An LDR channel holds its 8-bit value as
``{e, e}``. An HDR channel holds its 12-bit value as ``{e, 4'h0}``. A
void-extent block holds its colour in both endpoints of partition 0, as
UNORM16 (LDR) or FP16 (HDR). Unused endpoints are zero.

The record does not depend on the output format. An LDR endpoint is stored
as ``{e, e}``, the expansion that both formats use (section Texel values), so
a block filled by an FP16 request and hit by a UNORM8 one gives the same
texels as the other way round.

Weight i, in the ASTC weight order (plane index fastest), holds the
unquantized value 0 to 64 in bits [7i+6:7i]. Unused weights are zero.

==================== ====================================================
Configuration bits   Field
==================== ====================================================
[31:0]               hash value of the partition seed (rnum), 0 with one
                     partition
[33:32]              partition seed bits 1 and 0
[35:34]              partition count less one
[39:36]              weight grid width
[43:40]              weight grid height
[44]                 dual plane
[46:45]              channel of the second plane (CCS)
[50:47]              HDR colour flag of partitions 3 to 0
[54:51]              HDR alpha flag of partitions 3 to 0
[55]                 void extent
[56]                 error block
[57]                 profile of the decode, 1 for HDR
[63:58]              zero
==================== ====================================================

An error block has every other field zero but the profile. A void-extent
block has a grid of zero by zero and no weights. A texel of a partition whose
HDR colour or alpha flag is set gives the error colour when it is requested
as UNORM8 or when the record was decoded under the LDR profile.

Cache behaviour
---------------

Each bank has 64 direct-mapped entries with a valid bit each. A lookup of a
slot hits when its entry is valid and holds its tag. The cache is blocking
and requests are served in order.

Passes. The touched slots of a request are reduced to distinct blocks (a
slot with the tag of a lower slot is served with that slot). Each block is
given a pass number equal to the number of lower distinct blocks of the
request in the same bank. Passes are served in order. A pass reads its
blocks, asks for those that miss, writes each arriving block into its entry
after decoding, and reads again, and it then hands its texels to the lanes.
Blocks of one pass lie in different banks, so a pass never evicts its own
blocks. A block filled in one pass can be evicted by a later pass of the same
request; that pass does not need it again.

Counting. Each distinct block of each pass counts once, as a hit when its
first read in that pass finds it, and as a miss otherwise.

Replay. After the fills of a pass the pass is read again. It always hits,
since nothing else can write the cache meanwhile.

Invalidate and profile change. Both are events from the APB side. The first
request accepted after an event reaches the core is marked. Before it is
looked up, every valid bit is cleared and the new profile, if any, is
applied. Requests accepted earlier complete under the old state. A profile
change always clears the cache, even if the profile value is unchanged.
Events that arrive with no request following are held and combined, and a
later profile value replaces an earlier one.

A marked request carries the profile value that reached the core before it
was accepted, and lookup applies that value. A request is therefore decoded
under the last profile that reached the core before it was accepted, even
when a later change arrives while it still waits in the queue behind a miss.

Profile after a core reset. The core starts with no profile, and holds
``req_ready`` low until the APB side has sent one, so no request is accepted
under a profile that software did not program. The APB side sends the
profile each time either side leaves reset, so a core reset alone keeps the
programmed profile, and an APB reset alone returns the profile to LDR. When
the two resets overlap, in either order, the core receives LDR once both
have ended. The core's reset state (STATUS[0], section APB register file)
is held after the reset ends for longer than two ``pclk`` periods, so the
APB side sees a core reset of any length and sends the profile again. The
first request after a core reset is accepted some 60 to 75 clocks after the
reset ends at 800 ps (63 after a long reset and at most 73 after short ones
in the testbench run ``reset_profile``), since the profile crosses from
``pclk``. It can be accepted a few clocks after the reset ends when a profile
transfer raised before the APB side saw the reset lands after it (section
Resets alone).

Hit latency. With ``tex_ready`` high and no earlier request in progress, a
request accepted at edge E0 whose blocks all hit in one pass gives its pairs
at E8 and E9, and the filter takes them at E9 and E10. Requests take the
lookup one at a time, at E1 or, if that is later, when the request ahead
releases it. Each pass of a hit holds the lookup for two clocks, and a
one-pass hit gives its pairs 7 and 8 clocks after it takes the lookup.
One-pass hits accepted at E0, E1 and E3, for example, take it at E1, E3 and
E5, so the second and third give their pairs a clock late. A marked request
takes the lookup at E1 or, if that is later, one clock after the request
ahead releases it, because the cache is cleared only once every pass ahead
of it has hit. Hit quads, straddling ones included, follow each other every
two clocks, which is two texels a clock.

APB register file (east)
------------------------

APB3 on ``pclk``, 32-bit data, 12-bit address of which [1:0] are ignored.

=================== ===== ==================================================
Port                Width Function
=================== ===== ==================================================
apb_psel            1     select
apb_penable         1     access phase
apb_pwrite          1     write
apb_paddr           12    byte address
apb_pwdata          32    write data
apb_prdata          32    read data, zero except on a completing read
apb_pready          1     transfer completes
apb_pslverr         1     error, valid with ``apb_pready``
=================== ===== ==================================================

======= ============ ==== ===============================================
Address Name         Kind Function
======= ============ ==== ===============================================
0x000   CTRL         RW   [0] PROFILE: 0 LDR, 1 HDR. [1] BYPASS: 1
                          forces a miss on the first read of every
                          pass (release 1.1). [31:2] read 0, writes
                          ignored. Reset 0
0x004   INVALIDATE   WO   writing [0] = 1 clears the cache; reads 0
0x008   STATUS       RO   [0] core in reset, [1] profile transfer
                          pending, [31:2] read 0
0x010   REQUESTS     RO   requests accepted
0x014   HITS         RO   block lookups that hit
0x018   MISSES       RO   block lookups that missed
0x01C   TEXELS       RO   texels delivered (two a pair)
======= ============ ==== ===============================================

CTRL, STATUS and reads of INVALIDATE complete with no wait state. A CTRL
write stores PROFILE and BYPASS at once and starts a profile transfer to the
core as soon as the previous one has finished. STATUS[1] is high while a
profile transfer is pending, including the one sent after either reset.

A write of INVALIDATE with bit 0 set waits until the core has taken the
event, so once it completes, every request accepted later sees an empty
cache. With bit 0 clear it completes at once and does nothing.

Counters are 32-bit, wrap, and live in the core domain, where a core reset
clears them. A counter read waits while a snapshot of all four counters is
taken across to ``pclk``, then returns the asked one. A counter read that a
core reset cuts completes with ``apb_pslverr`` high and zero data, or
returns the count from before the reset. A counter read or INVALIDATE write
that waits takes at most eight wait states.

A write to a read-only address, and any access to an address not listed,
completes at once with ``apb_pslverr`` high and no effect. Every access that
completes with ``apb_pslverr`` high returns zero data.

STATUS[0] is the core's reset state. It is set at the third ``clk`` edge
counted from the first that samples ``rst_n`` low and cleared at the 34th
counted from the first that samples it high, and reaches the register
through two ``pclk`` flip-flops. While STATUS[0] is 1, counter reads and
INVALIDATE writes with bit 0 set complete at once with ``apb_pslverr`` high
and zero data, and one that is still waiting when it rises completes so.
CTRL writes are stored and sent once STATUS[0] is 0 again.

While the APB side is in reset, ``apb_pready`` is low and no access
completes. An APB reset returns CTRL to 0 and abandons a waiting access.

Cache bypass
------------

CTRL[1] (BYPASS) exists from release 1.1. Release 1.0 reads it as 0 and
ignores writes to it. BYPASS is reset to 0 by the APB reset and kept through
a core reset, as PROFILE is.

Both bits of CTRL go to the core in the same profile transfer, so every CTRL
write is a profile change (section Cache behaviour). The core clears the
cache and applies both bits just before the first request accepted after the
value arrives. A request is served under the bits that reached the core
before it was accepted, even when a later change arrives while it waits
behind a miss or while an earlier pass of it waits for its fills.

With BYPASS at 1 the first read of every pass misses, whatever the valid bits
and tags say. Every distinct block of the pass is then asked for on the miss
stream, in the usual order, decoded, written into its entry and read again by
the replay. The replay is not forced to miss and hits as usual. Each such
block counts once in MISSES and never in HITS, so a request adds to MISSES
the number of distinct blocks of its passes, and HITS does not change. The
texels equal those with BYPASS at 0 for the same requests and blocks.

Every request takes the miss path with BYPASS at 1. The hit latency and
throughput of section Cache behaviour hold with BYPASS at 0.

BYPASS works around faults of the hit decision only (valid bits and tag
compare). The record is still written into the bank macros and read back
from them. A stuck bit in a data macro gives the same wrong texel with BYPASS
at 1. A stuck bit in a tag macro makes the replay miss again, and the pass
then repeats its misses without end whatever BYPASS holds.

Resets alone
------------

================ ==========================================================
Reset            Effect
================ ==========================================================
rst_n            Empties the request queue, block FIFO, passes and output
                 buffer; clears the valid bits and counters; drops owed
                 miss requests. ``req_ready``, ``blk_ready``,
                 ``blk_miss_valid`` and ``tex_valid`` are low in reset.
                 After it ``req_ready`` stays low until the profile
                 arrives from the APB side. CTRL is unchanged.
presetn          Returns CTRL to 0 (LDR, BYPASS off) and abandons a
                 waiting access.
                 After it the profile is sent again, which clears the
                 cache before the next request accepted. Requests and
                 texels keep flowing throughout.
================ ==========================================================

A profile transfer or invalidate raised before the APB side sees a core
reset can land after that reset ends, even when an APB reset has begun
meanwhile. A profile that lands so lets the core take requests at once under
that value, and the profile sent afterwards (the programmed value, or LDR
after an APB reset) clears the cache again. An invalidate that lands so
clears the cache once more before the next request accepted.
