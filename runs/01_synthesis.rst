Run 1: first synthesis of the RTL
=================================

The RTL of 25 files (sha256 of the files joined in name order
``ed89dc26da3a...``) was synthesized with ``make synth``. At that time
``design.json`` listed 14 of the files, so the list was given on make's command
line. The run takes about 20 s on 8 threads.

========================== ==================================================
Figure                     Value
========================== ==================================================
Cells                      56,728
Registers                  11,986 (all ``DFFHQN``, 11,947 of them x1 LVT)
Clock gates                11 ``ICGx2`` as instantiated
SLVT cells                 3,678 (6.5%)
Area, macros included      32,717.3 um2 (macros 25,248.7 um2)
Estimated slack            +1 ps on 938 ps (synthesis's layout estimate)
Slack by ideal wires       -184.0 ps worst, -75,250 ps total, before repair
========================== ==================================================

The estimate's latest path runs inside the block-mode decoder of the unpack
engine (``u_unpack.u_block_mode.decode4_fits`` to ``colour_bits``). The
synthesis report with ideal clocks and wires by fan-out alone is far more
pessimistic, so it is not used to judge timing.

No flop without a scan twin was used, so every register can be swapped to
``SDFH`` in the layout. Registers keep their RTL names with a suffix for their
kind (``u_counters.reset_state$_DFF_P_``), which the crossing entries rely on.

Outline
-------

The standard cells take 8,137.7 um2 by their LEF outlines, less than the
9,800 um2 of the architecture plan (section Floorplan). At 42% of the core
less the macros, the core would be 44,624 um2, which is 298.7 um wide at twice
its height. The macro rows need
four facing pairs of two 33.25 um macros around an 11 um channel, 310.0 um in
all, so the width is set by the macros and the height by the area. See run 2.
