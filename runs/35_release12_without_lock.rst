Run 35: release 1.2 signed off again in a clone without the lock
=================================================================

From release 2.0 the locked limits give ``clk`` 800 ps and the 2.0 goals, so
a clone of release 1.2 beside them fails ``lock``. As for release 1.1 (run
30), release 1.2 is signed off in a clone of its commit with no locked
limits beside it, where its own committed limits apply.

The clone was made at 04e1855, the commit of release 1.2, in
``/var/cache/rel12b``, a folder with no ``shared/lock`` beside it, with an
empty build folder. Then::

   make signoff THREADS=4

which built the base revision from the RTL to GDS, wrote its views, ran the
whole sign-off and then the own checks.

Excerpt of its log (the rest of its 31 checks passed too):

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  mutants      2 of 2 items passed, 4270 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       13 of 13 items passed, 860 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS keflavik_txd: 31 passed; not applicable: lock, antenna, levels

``record`` held every figure within 2% of release 1.2's
``runs/signoff.csv``.

``rebuilt`` found the rebuilt abstract equal to release 1.2's committed one
and no entry of the three timing views different. The figures are release
1.2's of run 29: setup +33.1 ps at SS, hold +10.3 ps at FF, IR drop 1.93%,
25.45 mW of standard-cell power and 9,914.4 um2 of cells, at 938 ps. The own
checks passed: 5 of 5 targets (SLVT share, starting utilization, port
clocks with 20.2 ps of port-register skew, 312 delay cells at the macro
inputs, idle power 11.5%), the four-state reset check on the RTL,
synthesized and routed netlists and its broken copy, the scan shift of 16
chains and its cut copy, and the scan order (16 chains, 11,997 flops).

The verdict for release 1.2 stands: ``SIGNOFF PASS`` for the base revision
without the lock. The narrow revision was not run here.

The same clone's base layout and sign-off folder also gave release 1.2's
side of the comparison in run 33 (``make recovery-record`` there, and
``make recovery-compare`` against the 2.0 base layout).
