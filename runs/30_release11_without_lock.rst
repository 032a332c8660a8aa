Run 30: release 1.1 signed off again in a clone without the lock
================================================================

The locked limits now hold release 1.2's RTL, testbench and goals, so a
clone of an earlier release beside them fails ``lock`` and the new goals
(design review DR-27). The README's procedure signs a past release off in a
clone of its commit with no locked limits beside it. It was tried once, on
release 1.1.

The clone was made at aac1717, the commit of release 1.1, in a folder with
no ``shared/lock`` beside it. Its build folder was seeded with a copy of the
release clone's build of runs 25 and 26 (the 1.0 base layout and the base
ECO's layout and views). Make reran no stamped stage; it redid the ECO's
splice, whose rule goes by file dates, the GDS from the unchanged final DEF,
and the patched copy of the sources.
Then::

   make eco-signoff SIGNOFF_FLAGS=--release THREADS=7

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS keflavik_txd_eco: 31 passed; not applicable: lock, antenna, levels

The release run passes with ``lock`` not applicable, and release 1.1's own
limits (its ECO bounds among the goals) apply; its faults are the six of
aac1717, since the seven bypass faults came later (run 26).

The first attempt of this run was stopped after 28 minutes by a command
meant for another job, which matched its command line; the run above is the
second, from the start.

Not done in this run: the own checks after the sign-off (they were stopped
once the verdict stood, to free the machine), the narrow ECO revision, and
release 1.0. The procedure is the same for them.
