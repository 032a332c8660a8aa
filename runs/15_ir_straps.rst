Run 15: M5 straps for the tag macros
====================================

Run 13's whole sign-off failed only on static IR drop: 3.43% on VDD
(24.0 mV at ``u_bank0.u_tag.u_macro``) and 3.30% on VSS, against 2.5%, at
77.9 mW over the workload's steady hit window. The standard cells reached
2.0% and 1.8%. The four tag macros are 14.6 um wide, and with M5 straps every
10.8 um a tag macro's M4 supply bars met a single VDD strap or a single VSS
strap, so each macro's current came in through one strap and its vias.

We halved the M5 strap pitch to 5.4 um (``flow/config.tcl``), which gives
every tag macro at least two strap pairs and takes another 2.9% of the M5
tracks. The run was a clean checkout of commit 3ec7904 with only that setting
changed, built with ``make gds`` on 6 threads, then judged with
``signoff run signoff/keflavik_txd.toml --only power,ir`` on 6 threads.

=============================== ================ ================
Figure                          Run 13           Run 15
=============================== ================ ================
Static IR drop, worst rail      3.43% (24.0 mV)  1.96% (13.7 mV)
Power, steady hit window        77.9 mW          77.9 mW
Global route overflow           0                0
Setup, SS (flow's extraction)   +27.2 ps         +21.7 ps
Hold, FF (flow's extraction)    +10.4 ps         +12.7 ps
Cells                           73,889           73,924
=============================== ================ ================

The ``ir`` check's two drop items passed; it failed only because the pending
rows for them no longer had anything under them, so the rows were removed.
Only ``power`` and ``ir`` were run on this layout. The other checks of the
whole sign-off (timing, DRC, LVS and the rest) were last run on run 13's
layout and have not been repeated on this one.
