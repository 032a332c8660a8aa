Run 14: last RTL change and freeze
==================================

The first function checks with mutants (``--only lock,design,bench,coverage,mutants``,
4 threads) could not draw mutants in three modules. The mutant netlist, which
Yosys writes from the RTL, turns a part-select write at a variable offset
into a select with a negative offset, and the bench's simulator then drops
the write. The unmutated netlist failed every run, while the same netlist
passed in the project's simulator. The three writes were:

* ``txd_lookup``: ``addr[fill_block[1:0] * 6 +: 6]``, the fill address;
* ``txd_unpack_endpoints``: ``endpoints[operand_partition * 128 +: 128]``;
* ``txd_unpack_weights``: ``weights[(chunk * 16 + slot) * 7 +: 7]``.

Commit e04c293 writes each as a loop over the constant offsets with a
compare on the index, which is the same logic. Synthesis, placement, the
whole bench, the equivalence check of the synthesized and placed netlists
against the RTL, and the two whole sign-off runs (12 and 13) all ran on the
changed RTL.

==================================== =============== ===============
Function checks                      Before          After
==================================== =============== ===============
Modules kept out of the mutant draw  3               0
Mutants caught, all modules          27 of 30 (1)    27 of 30 (2)
Mutants caught, control logic        19 of 20 (1)    18 of 20 (2)
Lines, branches                      100%, 100%      100%, 100%
==================================== =============== ===============

(1) With the three modules kept out, so a different draw. (2) After the
tests added for the survivors (tb/README.rst, section Surviving mutants), at
commit 36ea969.

No timing, scan, four-state or sign-off finding has called for another RTL
change since, so the RTL is frozen at e04c293.
