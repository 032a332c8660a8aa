Run 6: clock domain crossings at the placed layout
==================================================

The crossings check of sign-off needs no routing, so it was run on the placed
DEF of run 2 through a copy of ``signoff/keflavik_txd.toml`` whose files point
at that layout (``signoff run COPY --only crossings``). The copy is not kept.

The first attempt, on an earlier placement of the RTL as it stood a few
minutes before run 1, named the crossings by the top's signals
(``profile_req``, ``snapshot_data`` and so on). Those nets do not survive
flattening, so every entry but the resets' matched nothing and 136 crossings
were unlisted. The entries now name the
registers that launch each crossing, as the netlist keeps them, and the
check's own drafts agreed with the handshakes that the Keflavik-TXD
microarchitecture describes (section Signals between units).
An entry for the shift mode was dropped too, because sign-off does not search
a mode that only shifts scan chains.

============================ =========== ===========
Item                         Before      After
============================ =========== ===========
Items passed                 2 of 7      8 of 8
Unlisted crossings           136         0
============================ =========== ===========

The crossings now fall to the entries as follows:

============================================ ======
Entry                                        Paths
============================================ ======
reset: ``rst_n``, ``presetn``                2
synchroniser: APB requests                   3
synchroniser: core acknowledges              3
reset: ``u_counters.reset_state``            1
qualified: ``u_apb.profile_value``           1
qualified: ``u_counters.snapshot``           128
============================================ ======

The check is structural. Gray coding, pulse widths and whether the held data
is stable are left to the testbench, and the shift mode is not searched.
The register names come from the RTL as it stood for run 1, so a renamed
handshake register makes the entries match nothing again.
