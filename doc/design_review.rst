Design review
=============

The plan was reviewed by reading it against the requirements before design work began.
Each finding below has a failing case, a severity, the fix now in the specification, and the test or run that covers it.
DR-1 to DR-11 are the findings of the plan's design review (Violet-HOST design review of the architecture plan), cited by ID.
R2-1 to R2-6 are the cases of a second review of the plan.
The status column gives the run and commit at which the named bench run last passed under the sign-off command.
Since commit b98d71e the runs dr1 and dr2, dr3 and dr4, and dr7 and dr8 run in pairs, each pair under one run name with a reset between its two parts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A release arrives while an acquire read is in flight; the read returns the old value and the channel is inserted after the release, so it never wakes.
     - high
     - Acquire monitor per slot, armed at the read request, compared with every release at the port flops; ``seen`` turns a failed read into a pass.
     - bench ``dr1_dr2`` (first part)
     - pass in run s2 (1c6335d)
   * - DR-2
     - An insertion into set S beside a release of S wakes a stale entry and misses the new waiter.
     - high
     - Valid bits sampled with the way read; no insertion into S while a release of S is between read and wake.
     - bench ``dr1_dr2`` (second part)
     - pass in run s2 (1c6335d)
   * - DR-3
     - A release flood overflows the release queue while insertions steal way cycles.
     - high
     - Releases own the ways; insertions and debug reads take a way cycle only when the queue has room, never two in a row, and the release due in that cycle waits in the queue.
     - bench ``dr3_dr4`` (first part)
     - pass in run s2 (1c6335d)
   * - DR-4
     - Two beats of one slot return back to back and the second overwrites the first; one beat in flight misses the dispatch rate.
     - high
     - Two staging beats per slot, indexed by the tag's sequence; credit in free beats and FIFO room.
     - bench ``dr3_dr4`` (second part), ``workload`` (``FIGURE dispatch_pct``)
     - pass in run s2 (1c6335d)
   * - DR-5
     - A doorbell to a resident channel updates channel state only; the slot never sees it and its save writes the old ``PUT`` back.
     - high
     - Doorbell broadcast to the slots; saves write half lo only; ring empty is a leave cause; a doorbell during a ring-empty leave keeps the channel runnable.
     - bench ``dr5``
     - pass in run s2 (1c6335d)
   * - DR-6
     - The two-stage pick loads one runnable channel into two slots.
     - high
     - ``resident`` set by the final stage; the group stage masks the final stage's chid.
     - bench ``dr6_dr10``
     - pass in run s2 (1c6335d)
   * - DR-7
     - Time-slice expiry inside a packet saves ``GET`` mid-packet.
     - high
     - Expiry acts at the next packet boundary; a packet starts only when its last word lies before ``PUT``.
     - bench ``dr7_dr8`` (first part)
     - pass in run s2 (1c6335d)
   * - DR-8
     - A slot is freed with methods or returns in flight; the channel dispatches out of order or old beats land in the next channel's FIFO.
     - high
     - A slot is freed only when its FIFO and head registers are drained and every request has returned.
     - bench ``dr7_dr8`` (second part)
     - pass in run s2 (1c6335d)
   * - DR-9
     - Watch ways over channel state overfill the west column and cover the west pins.
     - medium
     - Watch ways in a row on the north edge, channel state in a row on the south edge, west pins between them.
     - floorplan and placement run; global route
     - pass: macros legal, global route with no gcell edge short of tracks and 0 router violations in run s2 and release 1.0 (91480f0); release 1.1's ECO route 0 violations (run e1)
   * - DR-10
     - A disabled blocked channel keeps its watch entry and is later woken past an unsatisfied acquire.
     - high
     - The runlist record stores the watch location; disabling a blocked channel clears the entry.
     - bench ``dr6_dr10``
     - pass in run s2 (1c6335d)
   * - DR-11
     - The release loop used all 12 cycles, leaving none for wire distance.
     - medium
     - Recounted at 10 cycles (see the edge table in the design specification).
     - bench ``latency`` (``FIGURE release_to_fetch_cycles``)
     - pass in run s2 (1c6335d)
   * - R2-1
     - A fetched beat holds words beyond ``PUT``; software later writes them and moves ``PUT``; the stale words are dispatched.
     - high
     - A fetch covers only the words before ``PUT`` at its issue; later words are fetched again.
     - bench ``review``
     - pass in run s2 (1c6335d)
   * - R2-2
     - A release reaches the bus before its memory write is readable; an acquire read in between fails and the channel sleeps.
     - high
     - Ordering rule in the interface note: a release is on the bus only when later hub reads see it. The bench's memory model keeps the rule and checks it.
     - bench, every run
     - pass in run s2 (1c6335d)
   * - R2-3
     - A release sets ``seen`` after the read failed but before the insertion is written; the entry stays valid or the wake is lost.
     - high
     - The insertion is decided at its write edge: ``seen`` cancels it and the acquire passes; after the write ``seen`` is ignored.
     - bench ``review``, ``dr1_dr2``
     - pass in run s2 (1c6335d)
   * - R2-4
     - A wake arrives while the blocking slot drains; ``blocked`` set later with the save leaves the channel asleep.
     - high
     - ``blocked`` and ``parked`` are set at the watch write; the save never writes them.
     - bench ``review``
     - pass in run s2 (1c6335d)
   * - R2-5
     - A disabled resident channel that waits at a header is never freed, and its state writes are refused for ever.
     - medium
     - Disable is a leave cause, at the next packet boundary or at once at a header; ``CH_STATUS.resident`` shows when it has left.
     - bench ``review``
     - pass in run s2 (1c6335d)
   * - R2-6
     - A channel disabled while blocked and enabled again either hangs or runs past its unsatisfied acquire.
     - high
     - Every block saves ``GET`` at the acquire header; a wake sets ``satisfied``, which passes the acquire on reload; disable clears the entry, ``blocked`` and ``satisfied``.
     - bench ``review``
     - pass in run s2 (1c6335d)

Model checking added one case, M-1, found by the message and the cycle models of the wake protocol (Specification, Model checking).
Release 1.0 carries it. The RTL of release 1.1 holds the fix, and the bench run that shows the case is in the sign-off list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M-1
     - A ``CH_CTRL`` write that disables a blocked channel meets a wake of that channel in flight (``rel_valid`` 1 to 3 cycles before the runlist write completes). The channel ends disabled and not blocked, with ``satisfied`` set, since the wake's set wins over the disable's clear. Enabled again, it passes its acquire without a semaphore read, the DR-10 failure.
     - high
     - Fixed in ``rtl/`` for release 1.1 (``eco/m1_satisfied.patch``): a wake sets ``satisfied`` only for a channel that is still blocked and not being disabled in ``u_sched``. Release 1.1 adds it to release 1.0's routed database by the ECO stage (``flow/eco.tcl``, run e1), and the sign-off command's ``frozen`` check holds the rest of the layout to release 1.0.
     - Bench ``dr10_race``, in the sign-off list: the release in cycle s - 6 to s + 9 of the write (s: the write seen in ``clk``). Release 1.0's RTL fails for the release in cycles s + 1 to s + 3 (``make bench-m1``: ``CH_STATUS`` 01010001, then 4 methods past a failing acquire). Run ``dr10_race_full`` (``make race-sweeps``, in CI) sweeps offsets 0 to 47, releases in cycles s - 6 to s + 41: all pass on ``rtl/``, and on release 1.0's RTL (``make race-sweeps-base``) only s + 1 to s + 3 fail. ``make model`` checks the fixed rule with the race let in; ``make model-fault`` finds the release 1.0 rule in both models.
     - fixed in RTL; pass under the sign-off command at b98d71e

Release 1.1 adds cases that no run covered before: the three that the list below named, and two outcomes of ``CH_CTRL`` that the interface note now states (Violet-HOST interface, Register port).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - Case
     - Severity
     - Outcome stated
     - Test or run
     - Status
   * - C-1
     - Round robin within one priority across groups of 32, and past chid 511 to chid 0. The earlier cases kept the pointer and the waiting channels in one group.
     - medium
     - The next channel of a priority is the first eligible one above that priority's pointer, up to 511, then from 0 (Channel scheduling).
     - bench ``dr6_dr10``: pointer 70 with channels 200, 480, 20, 64 waiting; pointer 500 with 505, 3, 40, 130.
     - pass under the sign-off command at b98d71e
   * - C-2
     - A doorbell races a ``CH_PUT`` write to the same channel.
     - medium
     - The later to reach channel state stands, whole; the doorbell sets runnable either way; with the block idle a doorbell accepted in cycle s + 3 or earlier goes first (Requests that meet).
     - bench ``regs_race``: doorbell accepted from cycle s - 6 to s + 28, past ``reg_ack`` (s + 24 or s + 25): the write stands up to s + 3, the doorbell from s + 4.
     - pass under the sign-off command at b98d71e
   * - C-3
     - A register write to a channel that a release wakes and the scheduler picks.
     - medium
     - Refused with the state unchanged, or done before the load, which uses the written ``PUT``; with the block idle refused for a release in cycle s - 4 or earlier (Requests that meet).
     - bench ``regs_race``: release from cycle s - 11 to s + 7; refused up to s - 4, done from s - 3, and 3 methods that only the written ``PUT`` shows are dispatched.
     - pass under the sign-off command at b98d71e
   * - C-4
     - A ``CH_CTRL`` disable meets an acquire that fails and is being entered into the watch list or parked.
     - medium
     - Kept (blocked with the entry, or parked) for s <= r + 2, cleared for s >= r + 3, r being the read's return; a second disable clears a kept channel (Disable against a failing acquire).
     - bench ``dr10_park_race``: s from r - 4 to r + 15, with a free way and with a full set; every kept channel taken through the enable, a second disable, or a wake while disabled. Run ``dr10_park_race_full`` (``make race-sweeps``, in CI): s from r - 17 to r + 31, 100 trials, kept for s <= r + 2 and cleared after, on ``rtl/`` and on release 1.0's RTL.
     - pass under the sign-off command at b98d71e
   * - C-5
     - A disable of a parked channel, and the set's parked flag.
     - low
     - The parked bit clears; the set's flag stays until a release of a set with its flag at 1 (Register port).
     - bench ``dr10_park_race``: the flag reads 1 after the disable of the set's only parked channel and 0 after a release of the set that satisfies no waiter; the disabled channel reads nothing.
     - pass under the sign-off command at b98d71e

Two more cases are fixed in the RTL: a lost parked wake in release 1.3 (commit 0883160), and the slots that its fix let waiters hold in release 1.4 (commit 2d937db).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P-1
     - A parked channel loses a release that satisfied it once the semaphore moves on. Four channels fill the four ways of set X, and channel A parks on ``ACQ_EQ`` 90 with the word at 89. A release of 90 wakes every parked channel, and A is loaded and reads again, but a release of 91 one cycle after the 90 makes the new read return 91: A parks again and never passes. Nothing recorded which parked waiters a release satisfied, and the new read's monitor was armed only at its own request.
     - high
     - ``u_park`` (``rtl/vh_park.sv``): 8 parked entries hold the acquire of up to 8 parked channels and a ``seen`` bit that every release from the park on can set. At the load the slot arms its monitor with the entry's acquire and takes ``seen``, so the new read of the same acquire passes when a release since the first read satisfied it. A channel parked while all 8 are in use has no entry (P-2). A disable frees the entry (Specification, Wake).
     - Bench ``dr10_park_race``: the example with the second release 1 to 3 cycles after the first, the satisfying release 0 to 14 cycles after the failing read's return, releases that never satisfy, all 8 entries in use, a kept disable and a second disable. ``make park-base`` runs it on release 1.2's RTL, where it fails with lost wakes. ``make model-fault`` runs both models with ``PARK_FIX`` false (``fault-park``, ``fault-park-watch``), and each finds the lost wake.
     - pass on ``rtl/``, run s5 (``runs/park-p1.rst``); release 1.3
   * - P-2
     - With its set full and all 8 parked entries in use, a failing acquire kept its slot (release 1.3). Twenty channels run ``ACQ_GEQ`` 100 on one word that holds 1: 4 block, 8 park and 6 hold the 6 slots (``STATUS`` 0x003f). A further channel is never loaded, and if its work leads to the release of 100, the block deadlocks.
     - high
     - Such a channel is parked without an entry and leaves its slot (commit 2d937db). A later release of its set wakes it with every parked channel; when loaded it executes its acquire again with a new read, and only that read and the releases from its request on count. No rule keeps every parked wake exact within the listed memories (508 entries would take about 264,000 cells), so the exact rule holds for the 8 channels with an entry (Interface note, Semaphores).
     - Bench ``dr10_park_race``: the twenty waiters with the further channel, the producer case, 48 waiters on three sets, and a ninth parked without an entry that leaves its slot, is woken and goes on after its new read; ``make park-hold-held`` passes only when they fail on release 1.3's RTL. ``make model-hold`` passes on both models, and the variants that keep the held slot fail it (Specification, Model checking).
     - pass on ``rtl/`` (``runs/park-hold.rst``); release 1.4

What the bench does not see
---------------------------

Some of these cases turn on internal timing that the ports do not show.

- DR-2: the insertion edge is not visible, so the run sweeps the release from 2 cycles before to 12 cycles after the semaphore return.
- DR-3: run ``dr3_dr4`` prints 0 watch-list reads done during its release flood, at six and at eight slots, so the register reads that the case names do not meet the flood.
- DR-4: a write into a full staging beat is seen only through the method stream.
- DR-7: the switch time is not measured.
- R2-1: a stale word used as a header shows as a stall that ends in undispatched methods, not as a direct message.
- C-1: no run holds back a group by a register write or a disable while its channels wait; the interface note states that case from the RTL.
- The races of C-2, C-3 and C-4 are swept with the block otherwise idle. Their boundaries under load (queued doorbells, bank traffic, queued location writes, releases that take way cycles) are not swept.

Derivative violet_host8
-----------------------

DR-12 and DR-13 are the findings of the review of the derivative plan (Violet-HOST design review, Review of the derivative plan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-12
     - Setting ``SLOTS`` in ``rtl/`` would move the released design: release 1.0's base and the ECO of release 1.1 would no longer rebuild with their sha256 sums, and no module ``violet_host8`` would exist for the derivative's checks.
     - high
     - ``rtl/vh_pkg.sv`` takes ``SLOTS`` from the define ``VH_SLOTS`` (6 without it), and ``rtl/violet_host.sv`` declares ``violet_host8`` under the define ``VH_TOP_VIOLET_HOST8``; only ``designs/violet_host8.json`` sets them. Release 1.0's base is taken from commit 91480f0.
     - ``make base-check`` in ``make signoff`` (four sums of release 1.0); ``make eco-synth`` gives release 1.1's fixed-RTL netlist (``d9f53e8a``); ``make v8-synth`` reports ``SLOTS`` = 8 with 17 macros (84,293 cells).
     - pass in the release 1.2 run (f9cb0ea) for the sums; ``d9f53e8a`` and the derivative's count at c65132b
   * - DR-13
     - The scheduler does not fit between the west macro rows: at a die of about 270 x 180 um the gap is about 48 x 95 um, and the scheduler at eight slots was taken to need 9,000 to 12,000 um2.
     - high
     - Arrangement B, the scheduler in a near-square region in the centre, is judged against A, release 1.x's arrangement, at placement and global route. At eight slots ``u_sched`` synthesised to 30,503 cells, 4,587 um2 with scan flops, less than the plan assumed (Flow notes, Derivative violet_host8: outline).
     - both arrangements placed and globally routed, with worst setup at SS, the release-loop edges, the bus wire lengths, overflow and congestion maps (Flow notes, Derivative violet_host8: floorplan)
     - A chosen at global route in runs v8a and v8b (c3f5e01); routing not yet run
