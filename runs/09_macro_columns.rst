Run 9: macro columns by role
============================

Run 7 showed the central band short of horizontal tracks. The congestion map
put the overflow along the whole band, on M2, M4 and M6, and the nets behind it
were the lanes' bank reads and the fill write data. With the macros ordered by
bank (bank 0's endpoint and weight pairs, then bank 1's, along the north row),
each lane gathers the same bit of every bank from four channels spread over the
band's 310 um, for 1,017 bits a lane, and the 1,052-bit fill trunk has to reach
all eight channels.

We kept the outline, the rows, the channel width, the orientations and the
bank-per-row rule (banks 0 and 1 north, 2 and 3 south), and only changed which
macro sits in which column: each facing pair now holds one role of two banks,
and the four columns hold the ``ep0``, ``ep1``, ``wt1`` and ``wt0`` macros of all
four banks, from west to east. A lane's four-way select for a given bit then
reads one column, the endpoint partition select spans the two western columns,
the weight select the two eastern ones, and the configuration word (``wt1``)
lies near the middle. Each column takes only its own quarter of the fill data.
The tag macros moved to the mouths of the two middle channels, next to the
lookup logic.

Both layouts below come from the same netlist (the RTL at commit 3c82910),
the committed placement scripts, and the same scratch global route on M2 to M7
with a layer adjustment of 0.25 and 30 congestion iterations, 4 threads.

================================ ================ ================
Figure                           Bank order       Role order
================================ ================ ================
Worst setup slack, placed (ps)   +53.4            +52.4
Gcell overflow after iterations  96,628 tracks    80 tracks
Share of die above 100%          26.3%            0.5%
Tightest gcell                   170%             106%
Global route wirelength (um)     1,632,607        932,085
================================ ================ ================

The remaining overflow is 79 gcell edges, all with free tracks left. The
change is in ``flow/floorplan.tcl`` (sections Macro rows and Tag macros); the
floorplan check needed no change, since orientations and pin sides are the
same. The clock tree was not built for either trial, so clock nets were routed
as signal nets.
