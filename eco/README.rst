Release 1.1 ECO
===============

This folder holds the scripts and patches of release 1.1's ECO, the cache
bypass made on the routed 1.0 databases, as they stood at a14f362, the
last commit that changed them: the release's own commit aac1717 and the
seven planted faults and the bench step added at f65a6f5. The later
releases build the bypass from ``rtl/`` through the whole flow, so no
layout since release 1.2 needs them: nothing at the head includes
``eco/eco.mk``, and neither the build nor CI runs them. They run in a
clone of aac1717 or a14f362, where the make file, the sign-off
configurations and the views they name are in place (README, section
Releases). The text below is that release's description of its testbench
runs.

Testbench runs of release 1.1
=============================

The testbench of release 1.0 stays as it is under tb/. Release 1.1 changes it
through ``eco/tb.patch``, which make applies after ``eco/rtl.patch`` to the
copy under build/eco/src. The patch was written from the interface note
(section Cache bypass), not from the RTL, and it still applies after each of
the six fault patches under tests/faults. The sign-off reads the twelve runs
below from the ECO's design description. The 1.0 list already had twelve, so
the two random runs became one, which frees the slot of ``+test=bypass``.

Runs
----

======================================= ============================================
Plusargs                                What the run does
======================================= ============================================
``+test=workload``                      As in release 1.0, with BYPASS clear
                                        throughout, so the figures are those of
                                        BYPASS at 0.
``+test=random +seed=1``                Case random1 with seed 1, then case random2
                                        with the random sources seeded as for seed
                                        2, after a CTRL write that clears the cache
                                        at a known point (both cases use the same
                                        tags). Knobs as in release 1.0. With
                                        ``+case=NAME`` the run takes that case
                                        alone, as before.
``+test=seams``, ``+test=special``      As in release 1.0.
``+test=dr7``                           As in release 1.0.
``+test=core_reset``,                   As in release 1.0.
``+test=core_reset +test_mode``
``+test=apb_reset``                     As in release 1.0. The CTRL read in the
                                        first ``pclk`` cycle after each APB reset
                                        must give 0 in bits 1 and 0.
``+test=apb``                           As in release 1.0, with the CTRL reads
                                        after reset and after writes to other
                                        addresses checked in bits 1 and 0.
``+test=unusual``                       As in release 1.0.
``+test=reset_profile``                 As in release 1.0.
``+test=bypass``                        The BYPASS run, below.
======================================= ============================================

Every check that release 1.0 makes at every clock and at the end of every
case still holds in every run. The bench accepts operation codes 6 and 7 in
``requests.hex`` (a CTRL write of LDR or HDR with BYPASS set), and each CTRL
write of a case writes both bits.

The BYPASS run
--------------

``+test=bypass`` works through these steps in order:

* Case bypass, with an L1 latency of 1 to 30 cycles, ``tex_ready`` and
  ``blk_miss_ready`` low about 20% of the time and gaps between requests. It
  sets and clears BYPASS among repeated quads, runs the two-pass seam quad
  and the four-pass corner quad under BYPASS, lets BYPASS meet invalidates
  with and without a request between them, writes CTRL twice with no request
  between, uses both profiles and ends with 160 random operations.
* Case bypass_pending, with every L1 answer delayed by 300 cycles, so that
  each CTRL write and invalidate of the case reaches the core while a miss is
  outstanding. A request queued behind the miss, the second pass of a
  two-pass quad and the later passes of a four-pass quad must keep the value
  under which their request was accepted. An invalidate alone must leave
  BYPASS set. The run fails unless at least 7 CTRL writes and 3 invalidates
  were taken while a miss was outstanding.
* CTRL written with 10, 11, 01, 10 and 00 in bits 1 and 0. Each value must
  read back at addresses 000 and 002, and after STATUS[1] falls, an HDR
  void-extent block read twice as FP16 must give the HDR colour or the error
  colour (PROFILE) and miss twice or miss then hit (BYPASS). The counters
  must grow by exactly those requests, hits and misses.
* A stream of quads over two cached blocks in banks 0 and 1 while CTRL
  writes set BYPASS and clear it again. The bench cannot know at which
  request each value takes effect, only that requests accepted before the
  write starts keep the old value and those accepted after STATUS[1] falls
  take the new one. Each miss request must name the two blocks in turn. The
  number of misses gives the number of requests served under BYPASS, which
  must lie between the bounds that those two points set, with one request of
  margin on each side. REQUESTS, HITS, MISSES and TEXELS must grow by the
  requests, by twice the requests less the misses, by the misses and by four
  times the requests.
* The same stream with BYPASS set from the start and an APB reset of eight
  ``pclk`` cycles in it. Texel pairs must be delivered during the reset, a
  CTRL read in the first ``pclk`` cycle after it must give 0, and once the
  profile has been sent again BYPASS is off: the misses must stop after the
  one request that clears the cache, within the same bounds.
* Requests that miss under BYPASS, cut by a core reset after 15 of them have
  completed. Each completed request must have had its miss. CTRL must read
  BYPASS set during the reset. A request held from the first cycle after
  ``rst_n`` rises and the one after it must both miss, so BYPASS was kept and
  sent again, while a MISSES read starts in the first ``pclk`` cycle after
  the release. The counters must then read 2 requests, no hit, 2 misses and
  8 texels.
* Both resets at once under BYPASS. Two requests for one block miss under
  BYPASS, then ``presetn`` and ``rst_n`` fall together; the core is released
  20 ``clk`` cycles later and the APB side 20 ``pclk`` cycles after that. A
  CTRL read in the first ``pclk`` cycle after the APB reset must give 0. A
  request held from the core's release must not be accepted before the APB
  reset ends, and must miss; the next request for the same block must hit,
  so BYPASS was sent again at 0. The counters must then read 2 requests, 1
  hit, 1 miss and 8 texels.
  This step was seen to fail on a broken copy (run 26, not kept): with the
  APB side's sent value made sticky (``bypass_value <= bypass |
  bypass_value``) and the step run first, the second request after both
  resets gave an unexpected miss request and the counters read 0 hits and 2
  misses. In the full run that copy fails earlier, in case bypass.

In both cases the texels expected under BYPASS are those that the reference
model gives for the same requests with BYPASS clear, which the generator
checks. In the streams and reset steps the bench's own void-extent blocks
give a known colour whatever BYPASS holds. A replay that were forced to miss
would ask for the blocks of its pass without end. The first request under
BYPASS then gives unexpected miss requests, the next request is not
accepted, and the run ends with BENCH FAIL at the bench's own limit on
acceptance (40,000 cycles) or drain, or at the watchdog.

Function checks
---------------

The function checks of the patched design were run with ``signoff run`` on
the ECO's sign-off configuration, ``--only
lock,design,bench,coverage,mutants,faults -j 4``, into ``build/eco/function_a``.
Design, bench, coverage, mutants and faults passed (lock passed too):

========================== ============================================
Figure                     Result
========================== ============================================
Bench                      12 runs, all BENCH PASS
Lines                      100% (1736 of 1736)
Branches                   100% (730 of 730)
Mutants over all modules   27 of 30 caught (bar 26)
Mutants in control logic   18 of 20 caught (bar 14)
Faults                     6 of 6 make their named run fail
Workload figures           hit latency 10 cycles, 2.0 texels a clock
========================== ============================================

The workload figures are those of release 1.0, measured with BYPASS clear.
The coverage points excluded are the three of release 1.0.

In run 26 the release runs of both ECO configurations, with the bench's
step of both resets at once and the seven planted faults of the new logic,
gave the same lines, branches and mutant figures, and ``faults`` passed 13
of 13.

Surviving mutants
-----------------

The same run caught 27 of 30 mutants over all modules and 18 of 20 in
control logic, against bars of 26 and 14. Two
control mutants were proved to change no output and replaced, and one was
set aside by the sign-off's rule and replaced (99, the ``~ready`` term of the
intake's gate enable, a survivor of release 1.0). None of the 50 mutants lies
in the logic that release 1.1 adds, which is why faults were planted in it
(section Planted faults in the new logic).

============== ======================================================================
Mutant         Change, and why no port shows it
============== ======================================================================
7 (all)        Bit 119 of ``fields`` in ``txd_unpack_colours``, a survivor of
               release 1.0. The Top-level testbench, section Surviving mutants, gives
               the reason.
19 (all)       Clock of the counters' gate inverted, a survivor of release 1.0, for
               the same reason as there.
23 (all)       ``rst`` inverted in the enable of ``u_bank1``'s gate, a survivor of
               release 1.0, for the same reason as there. The four-state reset check
               fails on it.
90 (control)   ``first_valid`` stuck at 1 in ``second_load``, a survivor of release
               1.0, for the same reason as there.
112 (control)  ``txd_block_mode``: the condition ``run && phase == 2'd3`` inverted for
               ``decode3_profile`` alone, which then loads ``decode0_profile`` at
               every edge but the one of phase 3. ``decode0_profile`` loads only at
               phase 0 of a block's slot, and the phase advances only while ``run``
               is high, so phases 1 and 2 of the same slot come between that load and
               the phase 3 edge. The register therefore holds the profile of the same
               block as without the mutant at the only edge that reads it (phase 0 of
               the next slot, through ``hdr_refused``). It was newly drawn in place
               of mutant 99.
============== ======================================================================

Mutant 112 rests on reading the RTL and on one comparison: with ``+verbose``
the twelve runs printed the same miss requests and texel pairs, at the same
times, with and without it (Verilator, same build options as above).

Planted faults in the new logic
-------------------------------

Seven faults, each a patch in ``eco/faults/`` named by a ``[[fault]]`` entry of
``signoff/keflavik_txd_eco.toml``, break one promise each of the interface
note's section Cache bypass. Six change a line of ``eco/rtl.patch``; one
changes the 1.0 line of ``rtl/txd_lookup.v`` that the patch builds on. The
sign-off's ``faults`` check applies each to a copy of the project, runs
``make eco-src`` and the bench, and passes when ``+test=bypass`` fails.

=================================== ============================================== =============================================
Patch                               Change                                         First error of ``+test=bypass``
=================================== ============================================== =============================================
``bypass_replay_forced``            ``force_miss = bypass``, without               miss request 16 of the run: expected tag
                                    ``~second_replay`` (DR-23)                     00b400003, got 00b400026
``bypass_taken_at_lookup``          the lookup takes the BYPASS value that last    case bypass_pending: 1 expected miss
                                    reached the core, not the marked request's     requests never came
``bypass_cleared_by_invalidate``    a marked INVALIDATE without a profile change   miss request 73 of the run: expected tag
                                    clears BYPASS in the lookup                    00b400003, got 00b40002a
``bypass_cleared_by_core_reset``    the APB side clears BYPASS while it sees the   CTRL in a core reset under BYPASS: read of
                                    core in reset                                  000 gave 00000000, expected 00000002
``bypass_kept_through_apb_reset``   BYPASS keeps its value through the APB reset   CTRL read in the first cycle after the APB
                                                                                   reset gave data=00000002, expected 0
``bypass_mark_dropped``             a profile change that arrives with no request  miss request 17 of the run: expected tag
                                    accepted marks the next request with BYPASS    00b400003, got 00b40002a
                                    cleared
``bypass_misses_not_counted``       MISSES does not count under BYPASS             case bypass: MISSES is 145, expected 341
=================================== ============================================== =============================================

``signoff run signoff/keflavik_txd_eco.toml --only faults -j 4`` (run 26)
gave ``PASS faults 13 of 13 items passed``: the six planted faults of
release 1.0 and these seven, each failing only its named run (15 of the 16
bench items passed in each). The first errors above are from that run's
logs.

Before these were kept, seven copies of the patched RTL were broken by hand
outside the project and each failed ``+test=bypass``. Six of the seven
changes are kept above; the seventh (the lookup loading BYPASS at every edge
from the value that last reached the core) is not, and
``bypass_mark_dropped`` is new.

Runtimes
--------

In the function checks of ``build/eco/function_a`` the twelve runs took
1.09 s of simulator wall time together (``+test=bypass`` 0.27 s, the merged
random run 0.21 s), against the 40 s that the sign-off allows. The bench
check took 454 s and coverage 474 s, nearly all of it compiling, while other
builds of the bench ran beside it. Verilator inlines every task of the bench
into one function, which the added steps made about 12% longer (10.6 MB of
C++ against 9.4 MB). The bench check of release 1.0 took 146 s in a run of
its own on the same machine.

What is not checked
-------------------

* The exact request at which a CTRL write or the resent profile takes effect
  in the streams, which only bounds can check (one request of margin each
  side).
* Two BYPASS changes that reach the core while one miss is pending, with a
  request accepted between them (the BYPASS form of design review DR-21).
  Each pending miss of case bypass_pending sees one change.
* The streams and reset steps use LDR void-extent blocks read as UNORM8
  only. Other block kinds and formats under BYPASS come from the two cases.
* BYPASS with ``test_mode`` high.
* Reserved bits of CTRL, which the interface note does not define.
* Faults of the bank macros under BYPASS (interface note, section Cache
  bypass), which the RTL simulation cannot inject.
