Keflavik-TXD design review
==========================

The plan was reviewed against the block specification before design work.
Each finding below was shown with a concrete failing case, and the plan was
changed for it. Findings DR-12 to DR-17 came from reading the interface, the
microarchitecture and the plan against each other and from the Murphi models.
Findings DR-19 to DR-22 came from a second reading of the plan against the
requirements after the first full pass. The design already held each of them,
so they were closed by the directed tests named below. Findings DR-23 to DR-25
concern release 1.1, which added CTRL.BYPASS as an ECO on the final databases
of release 1.0. The head folds the bypass into the RTL, and the flow places,
clocks and stitches its registers like every other, so DR-24 and DR-25 hold
for release 1.1's commit (aac1717) alone. Findings DR-26 to DR-30 came from a
reading of the plan for release 1.2 (section Release 1.2: power and area
recovery) against the requirements and the released plan, flow scripts and
run records, looking for faults against the budgets and at mode changes.
Findings DR-31 to DR-34 came from a reading of the plan for release 2.0
(section Release 2.0: 1.25 GHz speed grade) against the requirements, the
release 1.2 layouts timed at 800 ps and the locked limits of that release.
Finding DR-35 is a decode rule of the ASTC specification that the RTL and the
reference model did not follow. Findings DR-36 and DR-37 are failing cases at
the ports of release 2.0's RTL around a core reset.

Testbench runs are named by their ``+test=`` value. Flow runs and checks are
named by what they measure. A row is closed only when its covering run has
passed and is recorded in runs/. A row whose run does not exist yet says
pending.

===== ======== ===================================== ===================================== =================================
ID    Severity Failing case                          Fix, or reason for none               Covering test or run
===== ======== ===================================== ===================================== =================================
DR-1  high     The L1 sent the block of every        The decoder asks the L1 only for      ``test=workload``: its hit
               touched slot, hits included, at one   blocks that miss, on the miss stream  stretch has two- and
               block a clock. Hit quads straddling   ``blk_miss_*``. Hits never touch the  four-block quads and must
               four blocks then ran at one quad per  block stream.                         print 2.0 texels a clock.
               four clocks (one texel a clock), and
               a row along a 4x4 block edge at 1.6.
DR-2  high     Two slots in one bank with the same   A block that shares a bank with a     ``test=seams`` (both seam
               index and different tags (the seam    lower distinct block of the quad      cases and the four-slot
               of a 17-block-wide repeating          goes in a later pass, up to four      corner), and the message
               texture) shared one pass. The second  passes. Each pass looks up, fills     model at 2 banks x 2 tags
               fill evicted the first, the replay    and reads only its own blocks, and    and at 1 bank x 4 tags.
               missed again, and the block was       the output stage assembles the quad.
               already consumed, so the quad hung
               or took the next request's block. A
               25x25-block texture's corner put
               all four slots in bank 0.
DR-3  high     One in-block offset and the           The request carries the in-block      ``test=seams``: the
               footprint cannot describe a wrap      column and row of both texel columns  1024-wide 6x6 seam and a
               seam when the texture width is not    and rows and the next-slot bits.      2x2 mip level inside one
               a multiple of the footprint (1024     Slots with equal tags are one block.  4x4 block.
               texels in 6x6 blocks), nor a mip
               level smaller than a block. The
               decoder read a padding texel.
DR-4  high     Root clock gates opened only on       Every root gate's enable includes     Four-state reset check,
               pending work and no scan flop has a   the domain's synchronized reset.      and ``test=core_reset``
               reset pin, so gated registers saw                                           (core reset in
               no edge in reset. Valid bits and                                            mid-traffic).
               ``tex_valid`` left reset unknown in
               four-state simulation.
DR-5  high     Toggle crossings for profile and      Four-phase handshakes in which only   ``test=core_reset`` and
               invalidate disagreed after a reset    a rising request is an event. The     ``test=apb_reset``, each
               of one domain, depending on whether   APB side sends the profile again      reset alone after one and
               an odd or even number of writes had   when either side leaves reset.        after two profile writes.
               been made, and an APB reset could
               invent an invalidate.
DR-6  medium   A counter read during a core reset    The core's reset state is             ``test=core_reset`` and
               waited for an acknowledge that never  synchronized into ``pclk``. Counter   ``test=apb``: accesses
               came, so ``apb_pready`` could stay    reads and invalidates then complete   during and in the first
               low for the whole reset.              at once with ``apb_pslverr`` and      cycle after a core reset.
                                                     zero data.
DR-7  medium   An invalidate cleared the valid bits  The intake marks the first request    ``test=dr7``: invalidate
               at a quad boundary, but an older      accepted after the event, and lookup  and profile change during
               request's fill then refilled an       clears the cache and applies the      a pending miss. Message
               entry that a later request hit. A     profile just before it. Every         model.
               block decoded to the error colour     profile change clears the cache.
               under LDR kept hitting after a
               switch to HDR.
DR-8  medium   ``LANES`` = 1 puts the last texel at  The plan states that 1 misses both    First synthesis at
               E11 and gives one texel a clock.      targets and that 3 needs cross-quad   ``LANES`` 1, 2 and 3, with
               ``LANES`` = 3 with quad-at-a-time     issue. The value is chosen among      the cell counts and the
               issue still gives two a clock for     those meeting both targets, nearest   decision recorded.
               12,000 more cells. The nearest-       50,000 placed cells, after trial
               50,000 rule could pick either.        synthesis.
DR-9  medium   The 64-bit configuration word was to  The word holds rnum, two seed bits,   ``test=special``: a
               hold derived hash seeds (56 bits)     the partition count, grid width and   four-partition dual-plane
               and scale factors (22 bits) besides   height, dual plane and CCS, HDR,      block with every flag set,
               the flags, 72 to 86 bits.             void-extent, error and profile flags  against the model.
                                                     (58 bits). Lanes square the seeds
                                                     and look up scale factors by
                                                     footprint.
DR-10 medium   The 4,368 macro inputs each need      The estimate carries a hold line.     Hold at FF after the clock
               58 ps of hold at FF against 32 ps of  Hold is taken from clock skew first   tree, with the delay-cell
               flop clock-to-output, two to five     (macro clocks early), then from       count.
               delay cells each, 8,700 to 21,800     delay cells on the shared fill trunk
               cells, and the estimate had 2,000     ahead of the four-bank split.
               for all buffers.
DR-11 medium   North and south pins anywhere in the  North and south pins lie in the       Floorplan check, pin-side
               western 94% of the base edge (up to   western 88% of the base edge, which   rule at both outlines.
               293 um) kept their place in the       lies inside the narrow edge's 94%.
               narrow outline, whose 94% ends at
               276 um.
DR-12 low      The plan listed a lane mask among     None needed, as a design decision.    ``test=workload`` and
               the ``tex_*`` sidebands, but the      With one or two lanes every issue     ``test=seams`` check both
               interface has only ``tex_last``.      group is full once its last pass has  lanes of every pair. At
               With ``LANES`` = 3 the second group   arrived, and three lanes are a        ``LANES`` = 3 the
               of a quad would carry one texel and   redesign (DR-8) that would add the    interface would change,
               a mask would be needed.               mask with it.                         see DR-8.
DR-13 high     The rule that the output stage        A half-assembled group never holds a  ``test=seams``, and the
               raises ``advance`` only when its      buffer entry that ``advance`` counts. pipeline model (merge
               buffer can take every group the       Either the quad is assembled in its   form), whose free-entry
               held pipeline could deliver, read as  own store and only whole groups enter variant deadlocks on the
               a free-entry count, deadlocks a       the buffer, or a group that           two-pass quad.
               two-pass quad whose slots 0 and 1     completes an open entry needs no
               share a bank with different tags      free one.
               if half groups take buffer entries.
               Pass 0 takes both entries,
               ``advance`` stays low, and pass 1
               can never deliver.
DR-14 high     The next request's address flops      The hit of the previous pass gates    ``test=dr7`` (invalidate
               load at E3 of the previous pass. If   the load, and the clear and profile   with the marked request
               the marked request's clear were       are applied only at a load that is    queued behind a miss), and
               applied at that load while the        not squashed.                         the pipeline model.
               previous pass missed, the older
               request's fills would land after the
               clear and the marked request would
               hit them (DR-7 again).
DR-15 medium   The interface has the L1 drop the     None in the block, which cannot tell  ``test=core_reset`` with
               blocks it owes on a core reset. An    a stale block from an answer. The     misses outstanding at the
               L1 that delivers one after the        integration notes make it a rule      reset, and the message
               reset (its own reset late, or not     for the parent. The testbench's L1    model, where an L1 that
               shared) answers the first new miss    must follow it, and a port check      keeps its queue fails.
               with the wrong block, which is then   fails any block taken with no miss    ``test=reset_profile``: a
               cached under the new tag.             request owed since the reset.         block owed at a four-clock
                                                                                           reset, then a miss in the
                                                                                           same entry. Fault
                                                                                           ``l1_keeps_owed.patch``
                                                                                           fails it.
DR-16 low      The plan put banks 0 and 1 in the     Banks 0 and 1 face each other in the  Floorplan check (macro
               north row and also made each bank a   north row and banks 2 and 3 in the    orientation, keep-outs and
               column pair with a facing pair in     south; each column holds one role     pin sides) at both
               each row, and said each bank's 1,040  of all four banks (DR-18). Only the   outlines.
               data pins lie within 12 um of the     512 read pins of a facing pair lie
               band. Only the read pins do. Write    within 12.3 um of the band.
               data lies 19.5 to 31.8 um and
               address and control 39 to 46.6 um
               up the channel.
DR-17 low      After a core reset the block drops    None in the block. The integration    ``test=core_reset``, in
               the quads it had accepted, but the    notes require the texture unit to     which the testbench must
               interface does not say what the       share ``rst_n`` or drop its           drop its expected quads
               texture unit does with the texels it  outstanding quads.                    with the block's reset.
               still expects.
DR-18 high     With the macros in bank order, every  The four columns hold the ``ep0``,    Run 9 (trial global route
               lane gathers each of its 1,017 bits   ``ep1``, ``wt1`` and ``wt0`` macros   of both arrangements from
               from four channels spread over the    of all four banks, west to east, so   one netlist).
               310 um band, and the fill data must   a bit's four-way bank select reads
               reach all eight channels. A trial     one column and each column takes its
               global route put 26.3% of the die     own quarter of the fill data: 0.5%
               over capacity, 170% at worst.         over capacity, 106% at worst.
DR-19 high     A core reset shorter than a ``pclk``  The core reports its reset to the APB ``test=reset_profile``: 24
               period (``rst_n`` low for four        side for 31 clocks after the reset    core resets of one to six
               clocks) fell between two ``pclk``     ends, so every core reset reaches     clocks at stepped ``pclk``
               edges, so the APB side never saw it   ``pclk`` and the profile is sent      phases under HDR, each
               and sent no profile. The core came    again. The core accepts no request    followed by an HDR probe.
               back with its reset profile while     until it arrives (DR-22).             Fault
               CTRL still read HDR.                                                        ``reset_state_not_held.patch``
                                                                                           fails it.
DR-20 high     The plan expanded LDR endpoints by    Without sRGB conversion the ASTC      ``test=unusual``, whose second
               output format (``{e, e}`` for FP16,   specification expands LDR endpoints   case, formats, fills that block
               ``{e, 80}`` for UNORM8), but the      as ``{e, e}`` for both formats        as FP16 and hits it as UNORM8
               format is a request field outside the (``{e, 80}`` is its sRGB rule), which (00), then the reverse, reads a
               tag. A cache that kept endpoints      is how the record holds them. The     mode 9 block as UNORM8 and FP16,
               expanded for the filling request's    lanes take them as stored, so neither and reads random blocks in both
               format gave 0 instead of 1 for a      the record nor the texels depend on   orders under both profiles. Fault
               UNORM8 hit at weight 32 between       the format of the fill, and the       ``unorm8_endpoints_80h.patch``
               endpoints 0 and 1.                    hazard is gone. The reference model   (``{e, 80}`` for UNORM8) fails
                                                     decodes the same way.                 both cases.
DR-21 medium   A marked request carried only the     Each queue entry carries the profile  ``test=reset_profile``: two
               mark. With a request waiting at       value of its mark, and lookup applies changes taken while a miss
               lookup for a slow miss, a change to   that value. A later change marks only is held back, in both
               HDR marked the next request, and a    a later request.                      directions, and three
               change back to LDR arrived before                                           changes with no request
               that request was looked up. Lookup                                          between. Fault
               applied the latest value, LDR, and                                          ``mark_without_value.patch``
               the HDR blocks of a request accepted                                        fails it.
               under HDR gave the error colour.
DR-22 high     After a core reset the core took      The core starts with no profile and   ``test=reset_profile``: HDR
               requests at once, under its reset     holds ``req_ready`` low until the     probes held from the first
               profile, while the APB side was still profile arrives. With both sides in   cycle after short and long
               seeing the release and sending the    reset it waits for the APB reset to   core resets, and after both
               profile back, for about 20 to 30      end and then receives LDR.            resets with the APB side
               clocks. Those requests decoded HDR                                          released 1 us later. Fault
               blocks to the error colour.                                                 ``ready_before_profile.patch``
                                                                                           fails it.
DR-23 high     A bypass meant to work around cache   BYPASS covers faults of the hit       ``test=bypass``: under BYPASS,
               faults still writes each record into  decision only (valid bits and tag     MISSES grows by the distinct
               the bank macros and reads it back.    compare), as the interface note       blocks of every pass and HITS not
               With a stuck bit in a data macro the  states. It forces the first read of   at all, the miss stream and
               replay returns the same wrong texel.  each pass to miss, and the replay is  texels match the model, whose
               With a stuck bit in a tag macro the   never forced to miss.                 texels equal those with BYPASS
               replay misses again, and a replay                                           off. A replay forced to miss
               that the bypass also forced to miss                                         fails it with a wrong miss
               would ask for the same blocks without                                       request (fault
               end.                                                                        ``bypass_replay_forced.patch``,
                                                                                           run 26).
DR-24 high     New flops of a netlist ECO hung on    Each new flop is clocked by its own   Release 1.1 (aac1717): ECO
               the nearest clock leaf. A core-side   clock behind its own unit's root      sign-off of both revisions
               BYPASS flop on the intake's gated     gate, and is joined to a scan chain   (equivalence of the edited
               branch missed the edge at which the   of that clock.                        netlist with the patched RTL,
               value arrived while the intake was                                          hold in mode shift, clocks with
               idle. APB-side flops could land on a                                        the port-register skew) and the
               ``clk`` leaf. A ``pclk`` flop joined                                        scan shift check through the
               to a ``clk`` chain broke shift hold                                         lengthened chains, runs 24 and
               by 38 to 52 ps at FF, hidden by the                                         25.
               clock-to-clock hold exception of the
               shift constraints and by the
               zero-delay scan shift simulation. An
               intake flop on a bank gate's leaf
               broke the port-register skew bound.
DR-25 medium   A bound on rerouted nets taken from   Clock nets are held during the ECO    Release 1.1 (aac1717): trial ECO
               the edited nets alone fails when the  route. The bound on rerouted nets     run for the bound (run 24), then
               router also reroutes untouched        comes from a trial ECO run. Insertion ECO sign-off of both revisions
               neighbours. Rerouted clock trunks     delay and skew are measured again and (frozen goals, clocks, insertion
               move the insertion delay and port     published for release 1.1.            delay and port skew measured
               skew that the integration notes give                                        again), run 25.
               to the parent.
DR-26 high     The register tree is shortened from   The macros' early clock stays, so the Macro clock lead per bank in the
               about 320 ps to 250 ps at SS, but the bank-gate paths are shortened with    clock tree record of release 1.2
               bank-gate paths to the macro clock    the trunk. Before hold repair the     (run 29): at least 37.6 ps at FF
               pins (root net, bank gate, seven      registers that drive a macro's inputs and 108.5 ps at SS in every bank
               buffers, 46 um of channel) are not.   are clocked at least 30 ps after its  of both revisions. 241 (base) and
               The macros then trail the registers   clock pin at FF, or the delay cells   1,045 (narrow) hold cells have a
               by 20 to 37 ps instead of leading by  that a smaller lead costs are counted macro input as their worst
               34 to 60 ps. The 26 ps of hold at     against the area goal.                endpoint, and both revisions meet
               each macro input at FF then comes                                           the area goal with them.
               from delay cells (up to 5,400, about
               345 um2, most of the area goal), and
               the read paths lose 54 to 97 ps of
               setup against +25.6 ps of slack.
DR-27 medium   The lock holds release 1.2's RTL,     A past release is signed off in a     The README's procedure, tried
               testbench and goals. A clone of       clone of its commit with no lock      once on release 1.1 in a clone of
               release 1.0 or 1.1 beside it fails    beside it, where ``lock`` compares    aac1717: the base ECO's release
               sign-off, because ``lock`` differs    nothing and the limits committed with run gave SIGNOFF PASS with
               and 1.1's 10,646 um2 and 28.5 mW      the release apply. The README gives   ``lock`` not applicable (run 30).
               exceed the goals of 10,100 um2 and    the procedure and the make targets of
               25.6 mW.                              each release.
DR-28 high     Folding the bypass patch into         The fold carries the configuration.   The sign-off's crossings,
               ``rtl/`` left the head's              The BYPASS crossing is declared       structure and faults checks alone
               configuration as release 1.0's. The   beside PROFILE's qualified crossing,  (``--only``) on the folded head:
               crossings check met the new           ``apb_pwdata[1]`` leaves the unread   faults caught 13 of 13,
               ``u_apb.bypass_value`` to             inputs, the seven bypass faults       crossings 8 of 8 and structure 7
               ``u_counters.bypass_value`` crossing  become patches on ``rtl/`` under      of 7 passed (run 27).
               undeclared, the unread-input list     tests/faults, and the six 1.0 fault
               still named ``apb_pwdata[1]``, and    patches are rebased onto the folded
               the seven bypass faults left the head RTL.
               with the ECO's configuration, so
               nothing planted a fault in the bypass
               logic.
DR-29 low      10,100 um2 is 5.1% below the base     The goals bind both revisions as      Whole and release runs of both
               revision's 10,646 um2 but only 4.6%   absolute bounds. The 1.1 figures of   revisions of release 1.2 (run
               below the narrow one's 10,589 um2,    both revisions stand beside them in   29): goals 5 of 5 in each, 9,914
               and no narrow power figure was given. the README and the plan (28.5 and     and 10,021 um2, 25.45 and 25.56
                                                     28.6 mW, 10,646 and 10,589 um2).      mW; the README gives the 1.1
                                                                                           figures beside them.
DR-30 low      The goal's power figure leaves out    The block has no pads, so             The goal's figure equals the idle
               ``pad_power_mw``, which the idle      ``power_mw - macro_power_mw`` is the  check's busy standard-cell figure
               check subtracts.                      idle check's busy standard-cell       in the whole runs of release 1.2
                                                     figure. The plan says so.             (run 29): pad_power_mw is 0 in
                                                                                           both.
DR-31 high     In release 1.2 ``tex_ready`` reached  A three-entry output buffer:          Run 31: 274 and 273 failing
               the output buffer's data registers    ``tex_ready`` drives only the read    endpoints from ``tex_ready`` at
               and the texel counter. At 800 ps      pointer, entry-valid, ``valid_flop``  800 ps. Run 33: ``tex_ready``
               those paths missed by 92 to 97 ps;    and transfer flops, placed at its     reaches 8 endpoints, +60.0 ps
               registering ``tex_ready`` would show  pin; the entries and the counters     (base) and +27.6 ps (narrow);
               a taken pair twice, and the           load from registered state; the read  ``tex_data`` paths +64.3 and
               ``tex_data`` pins lie up to 268 um    multiplexer into ``tex_data`` is      +66.8 ps; the locked bench's
               west of ``tex_ready``.                timed as an output path.              back-pressure runs passed in the
                                                                                           whole and release runs (runs 33,
                                                                                           34).
DR-32 high     The bench runs at design.json's       design.json gives ``clk`` 0.800 ns.   The power check's own line in
               period, so at 0.938 ns power, idle    The M6 strap pairs moved so that one  runs 33 and 34: the workload runs
               and IR drop were judged at 1.066 GHz  crosses each tag macro, where the     ``clk`` at 0.8 ns. IR drop 1.88%
               activity, and the narrow revision's   drop was worst (run 32); the M9       (base) and 1.97% (narrow) in the
               drop on the 1.2 grid reaches about    supply pins stay.                     whole runs of run 33 and the
               2.51% at 1.25 GHz.                                                          release runs of run 34.
DR-33 medium   The lock held release 1.2's RTL,      The lock keeps the limits, the top-   ``lock`` passed with the 2.0 RTL
               which every 2.0 timing change edits,  level testbench, its models, the      in the base revision's whole run
               so ``lock`` would fail beside it;     cases and the pending row ``*``. A    of run 33 and in the release runs
               with the testbench locked, a new      new survivor gets its analysis, and a of run 34. Mutants on the 2.0
               survivor of the 2.0 RTL could get no  missed mutants floor stands in the    RTL: 27 of 30 and 18 of 20, the
               better test.                          pending list.                         same five survivors as release
                                                                                           1.0, no new one (Top-level
                                                                                           testbench, section Surviving
                                                                                           mutants).
DR-34 medium   One netlist serves both revisions, so One allowance of 198 um2: the netlist The 2.0 netlist has 8,418.0 um2;
               growth allowed for the base outline   at most 8,545 um2, each RTL addition  starting utilization 41.7% (base)
               (about 330 um2) fails the narrow      costed against it (run 32).           and 48.3% (narrow), within one
               starting utilization check.                                                 point of 42% and 48%, in the own
                                                                                           checks of runs 33 and 34.
DR-35 high     Under the LDR profile a block with    Under LDR only an HDR void-extent     ``test=special``: under LDR, that
               HDR and LDR endpoint modes in         block is an error block, as the ASTC  block and 12 random blocks that
               different partitions was an error     specification's section Illegal       mix HDR and LDR partitions, each
               block. The block                      Encodings says. Other blocks are      read in both formats at a quad
               ``16c642d99e07bcee921a16aa9693b74d``  decoded, the record keeps the profile inside LDR partitions and at one
               (modes 7, 7 and 0) read as FP16 at    in configuration bit 57, and the      that touches an HDR partition.
               texel (0, 0), which lies in its LDR   lanes give the error colour to the    ``test=random``,
               partition, gave the error colour      texels of HDR partitions of a record  ``test=workload`` and
               instead of 3C00 3169 30C7 3169 (A, B, decoded under LDR. The reference      ``test=unusual`` read such blocks
               G, R).                                model decodes the same way.           under LDR too.
DR-36 high     With ``rst_n`` falling between edges  The four outputs are their flops      The port checks of every run, at
               L-1 and L, the synchronized reset is  ANDed with the synchronized reset,    every edge: ``test=core_reset``
               asserted before edge L+2, where       so they are low in every cycle in     (and with ``+test_mode``),
               ``req_ready``, ``blk_ready``,         which it is asserted. ``blk_ready``   ``test=reset_profile`` and
               ``blk_miss_valid`` and ``tex_valid``  rises at the first edge after the     ``test=apb`` fail on release
               were still high from their flops, so  reset ends.                           2.0's RTL. Fault
               a request, block, miss request or                                           ``request_port_open_in_reset``
               texel pair completed in reset.                                              fails ``test=reset_profile``.
DR-37 medium   A core reset during a waiting counter The core sets the snapshot flag in    ``test=apb``: 26 REQUESTS reads
               read cleared the snapshot flag. The   reset, as it does for the profile and each cut by a core reset of 1 to
               request, still raised, was taken      invalidate requests, and raises the   12 clocks 26 to 51 ns into the
               again after the reset, and the        acknowledge only while the request is access. Release 2.0's RTL
               snapshot loaded the cleared counters  up. The snapshot changes only at a    returns OKAY with 0 on 12 of
               while the APB side still held the     new request, which the APB side       them. Fault
               acknowledge from before the reset:    raises only once it has seen the      ``snapshot_taken_again_after_reset``
               OKAY with 0, and in silicon possibly  acknowledge low.                      fails ``test=apb``.
               a mix of old and new bits.
===== ======== ===================================== ===================================== =================================

Results of the model runs are given in Murphi models of the cache rules.
Every testbench run named above passed in the function checks at commit
36ea969 and again in the whole sign-off of run 13. The runs added for DR-19
to DR-22 (``reset_profile``, and case formats within ``unusual``) passed in
the whole sign-offs of runs 17 and 19, on the RTL and on the netlists. The first synthesis at
``LANES`` 1, 2 and 3 is run 8, the trial routes of both macro arrangements are
runs 7 and 9, hold at FF after the tree with the count of delay cells at the
macro inputs is runs 10 and 13, the four-state reset check runs in CI
(``make reset-xcheck``), and the floorplan check holds the pin-side rule at
the base outline in CI, and at the narrow outline too since run 18, whose
record shows it failing on a moved north pin and on APB pins out of order.

Each fault named in the table is a patch under tests/faults that puts the
finding's hazard into the RTL or, for DR-15, into the testbench's L1. The
sign-off's faults check applies each patch to a copy of the project and
passes only when the covering run goes from pass to fail. A sixth patch,
``request_port_open_in_reset.patch``, keeps ``req_ready`` high through a
core reset, and ``test=reset_profile`` must fail on it too. DR-37's patch
sets the snapshot flag low again in reset, and ``test=apb`` must fail on it. The check is
part of the function checks (``make bench``), so it runs in CI. The first
error that each fault gives is listed in Top-level testbench, section
Faults that the review runs must catch.

For release 1.1, ``test=bypass`` and the other eleven runs passed in the
function checks of the patched design, with 6 of 6 faults caught
(Top-level testbench, section Coverage and mutants), and again in the
release runs of both ECO revisions (run 25). In run 26 the seven bypass
faults, then patches on release 1.1's patched copy, each failed
``test=bypass``, and ``faults`` passed 13 of 13. At the head they are
``tests/faults/bypass_*.patch``, patches on the folded RTL. The trial ECO (run 24) set the bound on rerouted nets. The release
runs of run 25 judged equivalence, shift-mode hold, the clocks with their
port-register skew and the frozen goals on both revisions, and the scan
shift check ran through the lengthened chains of both.
