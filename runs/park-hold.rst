P-2: slots held by waiters beyond the parked entries
====================================================

On release 1.3's RTL a failing acquire whose watch set was full and all 8 parked entries in use kept its channel in its slot.
The insertion was not decided (``ins_drop``), the slot stayed in ``ACQ_INSERT``, and neither slice expiry nor eviction applied there.
From the thirteenth waiter on full sets, each one held a slot, so waiters could hold every slot while runnable channels waited.
Release 1.4 (commit 2d937db) parks such a waiter without an entry (section "Fix").

Case, run ``park_hold``: twenty channels at priority 1 with a 64-cycle slice run ``ACQ_GEQ`` 100 on one word that holds 1, then ``INCR`` of 2 methods, at a 30-cycle hub round trip.
Once the block is quiet, a further channel with ``INCR`` of 4 methods is rung.
In the first case its methods must come within 150 cycles.
In the second, 100 is released only after its methods, as if it produced the release, and it gets 20,000 cycles.

Runs before the fix
-------------------

The bench of commit 13d2c88, RTL as listed (``rtl/`` of release 1.3).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make park-hold``
     - ``rtl/`` at 6 slots
     - fails: 4 blocked, 8 parked, 6 resident, ``STATUS`` 0x003f; the further channel has 4 of 4 methods left after 150 cycles, and after 20,000 in the second case
   * - ``make park-hold PARK_HOLD_SLOTS=8``
     - ``rtl/`` at 8 slots
     - fails: 4 blocked, 8 parked, 8 resident, ``STATUS`` 0x00ff; as at 6 slots
   * - ``make park-hold-base``
     - release 1.2, commit 32136e8
     - passes: 4 blocked, 16 parked, ``STATUS`` 0; the further channel's methods in 55 cycles in both cases
   * - ``make model-hold``
     - both models, one way, ``ENTRIES=0``, ``INPUTS_STOP`` true
     - fails: ``wake-hold`` with "every slot can go idle" violated after 458,732 states, ``watch-hold`` with "every failing acquire leaves its slot" violated after 162,076 states
   * - ``make model-stop``
     - both models, one way, entries free, ``INPUTS_STOP`` true
     - passes: 1,684,930 and 271,744 states

.. code-block:: text

   vh_tb: park hold: 4 blocked, 8 parked, 6 resident, STATUS 0000003f
   BENCH FAIL at cycle 13245 (14729000): park hold: 4 waiters blocked, 8 parked and 6 resident
     with STATUS 0000003f; each must block or park and leave its slot
   BENCH FAIL at cycle 13814 (15361000): park hold: channel 200 has 4 of 4 methods left 150 cycles
     after its doorbell, with no release
   BENCH FAIL at cycle 47823 (53179000): park hold, release after the further channel: channel 200
     has 4 of 4 methods left 20000 cycles after its doorbell, with no release

Diagnosis
---------

A waiter's acquire stays exact only while something compares it with every release.
Three things do: the four ways of its watch set, read once a release; a parked entry; and its slot's acquire monitor.
Reading more than one set a release breaks one release a cycle, since the ways are single-port and releases own them.
Twenty waiters on one word need 16 entries beyond the ways, and 512 channels on one word need 508.
Release 1.3's 8 entries took 4,165 cells; at that rate 508 take about 264,000 cells and about 42,000 um2, against the ceiling of 100,000 cells and a core of 42,942 um2.
A waiter that leaves without an entry can only read the word again later, and that read misses a release that the word has since passed: P-1 again, as release 1.2 shows (``make park-base``).
Keeping the releases in a log for later compares instead needs a log that grows by one release a cycle.

So no rule within the listed memories frees every slot and keeps every parked wake exact.
Release 1.3 kept the exact wake and held the slot.

Fix
---

The requirements ask that every failed compare block the channel into the watch list and that a block save the slot and switch channels, with no exception for a full set.
The exact wake that they ask for is that of the waiters in the watch list, which the ways give; the parked entries extend it to 8 parked channels.
For a channel that neither a way nor an entry can hold they set no further rule, while a held slot breaks a stated requirement and can stop the block for good.
So release 1.4 takes the other rule: such a channel is parked without an entry and leaves its slot.
A later release of its set wakes it with every parked channel, and when loaded it executes its acquire again with a new read; only that read and the releases from its request on count.
A channel parked with an entry keeps release 1.3's exact rule.

RTL (commit 2d937db): ``u_watch`` no longer counts a free entry as room and no longer gives up an insertion (``ins_room`` and ``ins_drop`` are gone), and ``u_park`` loses ``park_room``.
A park writes the lowest free entry, and none when all 8 are in use; ``u_park``'s assertion states that rule.
Synthesis counts 88 cells fewer, and the block was laid out anew (``runs/layout-q1.rst``).

Runs after the fix
------------------

Run ``park_hold`` holds three cases from commit 85c4415: the two above, the first with 100 and then 1 released in two cycles, and 48 waiters, 16 on each of three words in three sets, with the further channel's methods due within 150 cycles.
Run ``dr10_park_race`` of the sign-off list runs the same three cases after its parked-wake cases.
The bench of commit 75a2add, ``rtl/`` of commit 2d937db.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make park-hold``
     - ``rtl/`` at 6 slots
     - passes: 4 blocked, 16 parked, ``STATUS`` 0, the further channel's methods in 56 cycles, then 12 pass on 100 and 1 and 8 wait again; 55 cycles in the second case; 48 waiters: 12 blocked, 36 parked, ``STATUS`` 0, methods in 55 cycles
   * - ``make park-hold-held``
     - commit 1d05aa5 at 6 slots
     - passes: the 3 cases fail in ``park_hold`` and in ``dr10_park_race`` with 6 resident and ``STATUS`` 0x003f (20 waiters: 4 blocked, 8 parked; 48 waiters: 8 blocked, 8 parked)
   * - ``make park-hold-held PARK_HOLD_SLOTS=8``
     - commit 1d05aa5 at 8 slots
     - passes: as at 6 slots, with 8 resident and ``STATUS`` 0x00ff
   * - ``make park-hold-base``
     - release 1.2, commit 32136e8
     - passes: every waiter leaves its slot in the 3 cases (``STATUS`` 0) and the further channel's methods come in 56, 56 and 55 cycles; on 100 and then 1 only the 4 blocked pass (P-1)

The models (commit 88500b3): ``make model-hold`` passes, ``wake-hold`` with 1,707,634 states and ``watch-hold`` with 227,936; the variants ``model_wake_hold_slot`` and ``model_watch_hold_slot``, which keep the held slot, fail it after 458,732 and 162,076 states (Specification, Model checking).

Not checked: the random traffic form (96 to 512 channels, 8 semaphore words, one packet in ten an acquire) has no run here.
``CH_STATUS`` does not show which parked channel holds an entry, so the bench sees the 8 with an entry and the 8 without in the twenty-waiter case only as the count of 12 that pass on 100 followed by 1.
