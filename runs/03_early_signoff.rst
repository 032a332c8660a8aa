Run 3: constraints at the placed layout
=======================================

Before the RTL existed, the constraints were first read on a netlist made only
to exercise the scripts. Two faults were found there and mended before run 2.

* The timer's setup check, now part of the flow, found two unconstrained
  endpoints, the first stages of both reset synchronizers. ``rst_n`` and
  ``presetn`` had only a ``set_max_delay``, and an input with no input delay
  starts no timed path. In functional mode each reset now has a zero input
  delay on its own clock, which only gives it a launch clock, and the bound
  stays as it was.
* ``signoff run --early`` failed the check ``sdc`` on the scan ports in
  functional mode: they had zero port delays, and the limits give no budget for
  them in that mode. The scan ports are now bounded like the resets, with
  ``set_max_delay 938`` and no hold check, so every endpoint stays timed
  without a port budget.

A third fault showed when the placed layout of run 2 was timed in shift mode.
With the synchronizers bypassed, ``presetn`` reaches ``apb_prdata`` through
logic, and the reset's ``set_max_delay 938`` took that path too, against the
port's 2 ns output budget: -1,530 ps. Ending the bound at register data pins
and keeping the zero input delay failed the early run's ``sdc`` check instead,
since in shift mode the limits give every port, resets included, a 2 ns input
budget. In the shift constraints the resets are now ordinary tester inputs
with that budget, and they have no exception. Shift setup then read +624.6 ps
and shift hold -7.4 ps (one scan input, before any hold repair), both with
ideal clocks.

====================================== ========== ==========
Check                                  Before     After
====================================== ========== ==========
Unconstrained endpoints (flow check)   2          0
``sdc`` items passed                   21 of 23   23 of 23
Worst shift setup slack, ideal clocks  -1,530 ps  +624.6 ps
====================================== ========== ==========

``signoff run --early`` (as ``make early`` runs it) on the placed DEF of run 2,
with the constraints as they now stand, then gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed, 221 s
   PASS  constrained  19 of 19 items passed, 222 s
   PASS  sdc          23 of 23 items passed, 222 s
   figures: timed_endpoints=57127 exceptions=18 excepted_endpoints=234 max_delays_ns=0.938
   SIGNOFF PARTIAL keflavik_txd (not signed off): 5 passed

An early run judges both modes with ideal clocks, so the port budgets against
the mean clock arrival and all slack are left to the whole run.
