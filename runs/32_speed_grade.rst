Run 32: the speed grade, from the baseline to the first full pass
=================================================================

The changes of release 2.0 in the order in which they were made, each with
the report that called for it and what it gave. Every layout was built in
the own checkout with ``THREADS=7``; the timing census is ``make census``
(run 31 gives its method). The locked testbench passed on every RTL commit
below at 800 ps (``signoff run --only lock,design,bench``), with hit latency
10 clocks and 2 texels a clock.

RTL
---

======== =================================================== ==========================================
Commit   Change                                              Report that called for it, and the result
======== =================================================== ==========================================
70aa60b  Output stage (DR-31): three entries; ``tex_ready``  Run 31: 274 base and 273 narrow endpoints
         reaches only the read pointer, the entry-valid      from ``tex_ready`` (-147 and -165 ps), and
         flops, the ``tex_valid`` flop and the transfer      the lane gates (-57 and -60 ps) and the
         flop; ``advance_next`` from the entry-valid flops;  intake gate (-39 and -57 ps). After it the
         TEXELS from the registered transfer. Lane gates     clock tree stage had no failing endpoint:
         opened by a flop-only superset of ``lane_valid``.   +0.2 ps (base) and +1.4 ps (narrow), with
         Intake gate opened by a count of owed blocks in     9.9% and 6.7% SLVT; the E6, E7 and unpack
         place of ``blk_valid``.                             paths were met by the flow's repair.
c9b67bb  The block FIFO's entry under the write pointer      The routed base layout of 70aa60b missed by
         takes ``blk_data`` at every edge while the FIFO     4.5 ps in sign-off (``--only slack,clocks``)
         has room, so ``blk_valid`` moves only the           on four endpoints, all ``blk_valid`` through
         pointers and counts.                                the 128 enables of a FIFO entry.
7a9b0ea  REQUESTS counts a registered copy of the accept.    The clock tree stage of c9b67bb missed by
                                                             21.1 ps at one endpoint: ``req_valid`` to the
                                                             counters' clock gate.
======== =================================================== ==========================================

The synthesized netlist of 7a9b0ea has 8,418.0 um2 of cells, against the
allowance of 8,545 um2 (DR-34): release 1.2's RTL gave 8,347 um2 at 938 ps
and 8,389.8 um2 at 800 ps, and the three changes add 28.2 um2. The starting
utilization is 41.7% (base) and 48.3% (narrow). No RTL change was made
after 7a9b0ea.

The first narrow layout of 7a9b0ea
----------------------------------

The narrow revision of 7a9b0ea on release 1.2's grid and flow settings,
judged by ``make views REVISION=narrow`` and ``make signoff
REVISION=narrow``: every check passed but ``slack``, which missed by 1.2 ps
on one endpoint, ``tex_ready`` to ``u_output.valid_flop``. The placer had put
the read pointer and the entry-valid flops by the middle of the ``tex_data``
pins that they select, 185 um west of ``tex_ready``. Static IR drop 2.498%
(VDD, tag macro of bank 1), with the four tag macros at 2.18 to 2.50% and the
worst standard cell at 1.88%. Coverage, mutants, the planted faults of the
configuration, gate-level simulation, equivalence, LVS, DRC and the clocks
passed.

Flow changes
------------

=================================== ====================================== ====================================
Change                              Report that called for it              Result
=================================== ====================================== ====================================
M6 strap pairs moved (offset 1.2 to Run 31 and the narrow layout above:    Base layout, sign-off of
7.42 um, same pitch and width), so  the tag macros had the worst drop      bench, power, ir and slack: 1.84% (VSS,
that a pair crosses each 6 um tall  (2.26% base, 2.50% narrow); no M6      tag of bank 3), tag macros 1.52 to
tag macro                           strap crossed them                     1.84%, cells 1.61%
Global route keeps 5% of M2 (both   Four builds stopped on one edge one    Base routes with no overflow
revisions) and M3 (base) instead    track over the reserve, beside the
of 10%                              west channels, with free tracks
tex_ready's registers at its pin    The narrow miss above                  Base, clock tree stage: the read
through global placement                                                   pointer's output path to the
                                                                           farthest ``tex_data`` pin at
                                                                           -1.3 ps before route repair
Route-stage hold margin 6 ps        Spread of the sign-off's FF hold       (``make hold-spread``, below)
(was 7)                             slack below the flow's
Two buffers ahead of the unpack     1,655 of 1,666 hold cells between      Base clock tree stage: hold cells
engine's root gate                  branches in the narrow layout lie on   1,284 to 812, at macro inputs 744
                                    its record's direct paths into the     to 449, setup -0.3 to +10.3 ps
                                    lookup's write data
=================================== ====================================== ====================================

Hold margin
-----------

``make hold-spread`` on two layouts of this run, each against a sign-off of
the same layout: the base layout of 70aa60b (sign-off ``--only
slack,clocks``) and the narrow layout of 7a9b0ea (its whole run). Over every
endpoint that the flow times under 30 ps at FF in either mode:

.. code-block:: text

   base:   endpoints 30,956, in both 30,954; largest spread 4.87 ps, 99th percentile 2.81 ps, median 0.45 ps
   narrow: endpoints 30,431, in both 30,431; largest spread 5.08 ps, 99th percentile 2.20 ps, median 0.46 ps

The sign-off is at most 5.08 ps more pessimistic than the flow's own
extraction, so the ECO's margin becomes 6 ps (run 27's baseline gave 6.07 ps
and 7).

Hold cells between branches
---------------------------

``make recovery-holds`` on the narrow layout of 7a9b0ea: 3,619 hold cells,
1,666 of them between branches (release 1.2: 2,184), 964 ahead of macro
inputs (1.2: 1,045), 858 from input ports, 92 on scan shift and 39 inside one
branch. By root gate, 1,655 of the 1,666 lie between the unpack engine
(launch) and the lookup (capture): the record's bits go from
``u_unpack.u_endpoints.endpoints`` straight into ``u_lookup.write_data``,
register to register. The other 11 are intake to lookup (9) and two into the
counters. The unpack engine's branch is therefore clocked later by two
buffers ahead of its gate; run 33 gives the count on the final layouts.
