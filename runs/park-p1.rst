P-1: the lost parked wake
=========================

Release 1.2's RTL (commit 32136e8) let a parked channel lose a release that satisfied it once the semaphore moved on.
Four channels fill the four ways of a watch set with ``ACQ_EQ`` 80 (words at 79).
Channel A executes ``ACQ_EQ`` 90 on a fifth address of the set, whose word holds 89, and parks.
A release of 90 in cycle c finds the set's parked flag and wakes every parked channel; a release of 91 follows in cycle c + 1.
A is loaded again and reads the word about 50 cycles after c, finds 91 and parks again; no release of 90 comes again, and ``CH_STATUS`` stays 0x65.
The same happens when A's own satisfying release comes 5 to 14 cycles after its failing read's return and the word goes back to 89 a cycle later.

Cause: ``u_watch`` turned a release that found the parked flag into a wake of every parked channel, and ``u_sched`` set ``satisfied`` only for the watch-list matches.
The parked channel re-executed its acquire with a new read, whose monitor was armed only at that request, and nothing recorded which parked waiters a release had satisfied.
The message model cleared ``owed`` for every parked channel at a parked wake, so its property "no lost wake" passed with the fault.

Fix (commit 0883160): ``u_park`` keeps each parked channel's acquire and a ``seen`` bit in one of 8 entries, which compare every release from the park on.
The loading slot arms its monitor with the entry's acquire and takes ``seen``, so the new read of the same acquire passes when a release since the first read satisfied it.
Design review row P-1; the interface note (Semaphores) and the specification (Wake, Slot leaving) give the rules.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make park-base`` (bench of commit a0dceb3)
     - release 1.2, commit 32136e8
     - ``dr10_park_race`` fails: 31 failure lines, 28 of them lost wakes, among them every trial of the example (c + 1 to c + 3) and of the second form for r + 5 to r + 14 (``runs/park-base-release-1.2.txt``); the bench of commit 56808d8 gave 37 lines, 34 lost wakes
   * - ``dr10_park_race`` in the sign-off list, run s5
     - ``rtl/`` at commit 72df670
     - pass; bench 16 of 16 items, coverage 99.6% of lines and branches, mutants 30 of 30 and 20 of 20
   * - ``make model-fault``, ``fault-park`` and ``fault-park-watch``
     - the message and cycle models with ``PARK_FIX`` false
     - each fails with ``invariant "no lost wake" failed`` (Specification, Model checking)
   * - ``make model``
     - both models with ``PARK_FIX`` true, with ``ENTRIES`` 0 as well
     - pass

.. code-block:: text

   BENCH FAIL at cycle 94617 (105214000): lost wake: parked wake, 90 in cycle c and 91 in cycle c + 1:
     channel 511 did not pass its acquire {addr 51e000096240 target 90} after a satisfying release
     (4 methods left, 1 semaphore reads, CH_STATUS 00100101)

Not checked: a run with more waiters on full sets than the slots and entries together, where every slot is held; an entry freed while a slot waits for one, in the models.
