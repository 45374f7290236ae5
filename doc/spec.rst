Violet-HOST design specification
================================

Violet-HOST is one flat block, ``violet_host``, clocked by ``clk`` at 1.111 ns (900 MHz) with a register port on ``regclk`` at 5.0 ns.
What is seen at the ports and registers is in the interface note (Violet-HOST interface).
This note gives the units, their pipelines, the rules between them, and the floorplan and clocking.
``SLOTS`` is 6 and ``BEATS`` (staging beats per slot) is 2. The first synthesis counted 87,123 cells at ``SLOTS`` = 8, about 4,350 of them per slot, so 6 slots come nearest the planned 50,000 cells.
The derivative ``violet_host8`` sets ``SLOTS`` to 8 through the define ``VH_SLOTS`` of its design file. Its first synthesis of the frozen RTL counted 84,293 standard cells and 17 macros (``make v8-synth`` at commit c65132b), about 4,281 cells a slot; that count is the derivative's planned size, against the 50,000 cells of the first estimate and a locked ceiling of 100,000 (Flow notes, Derivative violet_host8: outline).

Conventions
-----------

- Every register of the ``clk`` domain resets synchronously on ``reset`` (active high), the output of the two-flop synchronizer ``u_reset_core``. The ``regclk`` domain uses ``reg_reset`` from ``u_reset_reg``.
- Datapath registers that need no reset have none.
- Edges are counted as in the plan. A signal "valid in cycle t" is driven between edge t and edge t+1, and the receiver samples it at edge t+1.
- A pulse is 1 for exactly one cycle.
- Per-slot signals are packed arrays indexed by slot.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ft``
     - ``vh_ft``
     - Two feedthrough stations of 576 flops (``stage1``, ``stage2``)
   * - ``u_watch``
     - ``vh_watch``
     - Release port flops, release queue, watch ways, compare, wake, insertion, debug reads
   * - ``u_park``
     - ``vh_park``
     - Parked entries: 8 entries of 90 flops (valid, chid, ``addr[47:2]``, target, op, ``seen``), each compared with every release in the port flops; a hand-over register of 8 flops (valid, entry, slot) for the load
   * - ``u_sched``
     - ``vh_sched``
     - Channel bitmaps, two-stage pick, runlist memory, disable handling
   * - ``g_slot[s].u_slot``
     - ``vh_slot``
     - One resident channel: fetch, staging, unpacker, acquire, time slice, save
   * - ``g_slot[s].u_fifo``
     - ``vh_fifo_ram``
     - Method FIFO macro wrapper (``fakeregfile_128x64``)
   * - ``u_chst``
     - ``vh_chst``
     - Channel-state banks (4 x ``fakeram_256x64``), one in-order arbiter per bank
   * - ``u_hub``
     - ``vh_hub``
     - Request arbiter and output skid buffer; return input flops, one retiming stage, fan-out
   * - ``u_disp``
     - ``vh_disp``
     - FIFO read ports, head registers, round-robin pick, output skid buffer
   * - ``u_db``
     - ``vh_db``
     - Doorbell port flops and queue
   * - ``u_regs``
     - ``vh_regs``
     - Register port, request/acknowledge crossing, register map
   * - ``u_reset_core``, ``u_reset_reg``
     - ``vh_reset_sync``
     - Reset synchronizers

Wrappers: ``vh_ram_256x128``, ``vh_ram_256x64``, ``vh_ram_256x32`` and ``vh_fifo_ram`` hold the macros, ``vh_clock_gate`` holds ``ICGx1_ASAP7_75t_R``, ``vh_sync2`` is a two-flop synchronizer.
Every macro read has one cycle of latency: address at edge t, data valid in cycle t (after the macro's 218 ps clock-to-output) and registered at edge t+1.
A read and a write of one address at one edge return the old data.

Memory layouts
--------------

Channel state: bank ``chid[0]``, entry ``chid[8:1]``.

.. list-table::
   :header-rows: 1

   * - Half
     - Bits 63:40
     - Bits 39:16
     - Bits 15:0
   * - lo
     - ``GET[23:0]``
     - ``limit[23:0]``
     - ``slice[15:0]``

Half hi is ``{base[47:8], PUT[23:0]}`` (base in bits 63:24).

Watch entry (128 bits, one per set and way): bits 8:0 chid, 54:9 ``addr[47:2]``, 86:55 target, 87 op (1 for GEQ), 127:88 0.
Valid bits (256 x 4) and the parked flags (256) are flops.

Runlist: one 16-bit record per channel, two per 32-bit word (word ``chid[8:1]``, half ``chid[0]``, low half for even chid).
Record: bit 0 enable, bits 2:1 priority, bit 3 location valid, bits 11:4 set, bits 13:12 way, bits 15:14 0.
Enable and priority are mirrored in flop bitmaps. The location is kept only in the memory.

The release loop
----------------

Planned edges after the release is sampled into the port flops (E0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register written
   * - E0
     - ``u_watch``
     - release port flops; acquire monitors compare in the following cycle
   * - E1
     - ``u_watch``
     - way address (hash of the port flops), valid bits and parked flag sampled
   * - E2
     - ``u_watch``
     - compare result: ``wake_valid``, ``wake_chid``
   * - E3
     - ``u_sched``
     - bitmaps updated (blocked cleared, satisfied set)
   * - E4
     - ``u_sched``
     - group pick (16 groups of 32 channels)
   * - E5
     - ``u_sched``
     - final pick: ``load_valid``, ``load_slot``, ``load_chid``
   * - E6
     - ``u_chst``
     - state address into the bank (macro samples it)
   * - E7
     - ``g_slot[s].u_slot``
     - slot loaded from ``fill_*``
   * - E8
     - ``g_slot[s].u_slot``
     - fetch request register (``req_valid``, ``req_addr``, ``req_tag``)
   * - E9
     - ``u_hub``
     - ``hub_req_valid`` output flop

``rel_valid`` is 1 in cycle c, sampled at E0 = c + 1, and ``hub_req_valid`` is 1 from cycle c + 10. The bound is 12 cycles, so 2 spare cycles are left for wire distance.

Rules between units
-------------------

Release and monitors
~~~~~~~~~~~~~~~~~~~~

- ``u_watch`` drives ``release_valid``, ``release_addr``, ``release_value`` from its port flops (valid in cycle E0).
- Each slot's acquire monitor holds {addr, target, op, armed, seen}. It is armed at the edge at which the slot's semaphore read request register is set, and ``seen`` is cleared there unless the monitor was armed already, at a load from a parked entry (Wake). Every release valid while armed is compared, and a satisfying one sets ``seen`` at the next edge.
- A read result passes if the compare passes or ``seen`` is 1.

Insertion
~~~~~~~~~

- A slot whose acquire failed raises ``ins_req`` with ``ins_chid``, ``ins_addr``, ``ins_target``, ``ins_geq`` and holds them until one of the pulses ``ins_done``, ``ins_park`` or ``ins_cancel``. ``ins_seen`` is the registered ``seen`` bit.
- ``u_watch`` serves one insertion at a time. It takes a way cycle at edge W only when the release queue has a free entry and the edge before W was not taken; a release due at W then waits in the queue. It never writes into set S while a release of set S is between its way read and its wake.
- At edge W ``u_watch`` decides on ``ins_seen`` as it was in the cycle before W:

  - ``ins_seen`` is 1: nothing is written; ``ins_cancel`` pulses in cycle W and the acquire passes.
  - a way of the set is free: the entry is written at W and its valid bit set at W; ``block_valid``/``block_chid`` and ``loc_*`` are valid in the cycle before W, so ``u_sched`` sets ``blocked`` at W; ``ins_done`` pulses in cycle W.
  - the set is full: the set's parked flag is set at W; ``park_valid``, ``park_chid``, ``park_addr``, ``park_target`` and ``park_geq`` are valid in the cycle before W, so ``u_sched`` sets ``parked`` and ``u_park`` writes an entry at W if one is free; ``ins_park`` pulses in cycle W. With all 8 entries in use the channel is parked without an entry.

- After ``ins_done`` or ``ins_park`` the slot disarms its monitor and ignores ``seen``.
- Reason: a release whose way read comes after W sees the new entry or flag. A release whose way read came before W reached the port flops at W - 2 or earlier, so it is in ``seen`` by the cycle before W.
- A release whose set has no valid bit and no parked flag at the time of its way read matches nothing. The ways are read for every release, so that their read enable does not wait for the valid bits (a timing choice; the plan let such a release skip the read).

Wake
~~~~

- At E2 ``u_watch`` registers up to 4 wakes (``wake_valid[w]``, ``wake_chid[w]``) and clears the matched valid bits at E2.
- ``u_sched`` clears ``blocked`` and sets ``satisfied`` for each at E3.
- A release that finds the parked flag of its set pulses ``wake_parked`` at E2 and clears every parked flag. ``u_sched`` clears every ``parked`` bit at E3. A park at the same edge wins over the clear.
- A park writes the lowest free entry of ``u_park`` at W, and none when all 8 are in use. The entry's ``seen`` takes the compare of the release in the port flops in the cycle before W, which ``ins_seen`` does not cover. From W on, a release in the port flops that satisfies a valid entry sets its ``seen`` at the next edge.
- When ``fill_*`` names a chid with a valid entry in cycle E6, ``u_park`` drives ``take_valid`` with the entry's acquire, and the slot named by ``fill_slot`` arms its monitor with it at E7, ``seen`` 0. In cycle E7 the hand-over register gives that slot the entry's ``seen`` (``take_seen``), which covers the release of cycle E6; the slot's monitor covers those from cycle E7 on. The entry is freed at E8.
- The reloaded slot executes the acquire at ``GET`` with a new read. While the header's op, the address words and the target word equal the monitor's acquire, the monitor stays armed and keeps ``seen`` through the read request, so the read passes if its compare passes or ``seen`` is 1. Another packet, the first field that differs, or ``satisfied`` 1 at the target word disarms the monitor and clears ``seen``.
- A disable (``disable_valid`` with ``disable_chid``, from ``ctrl_finish`` with enable 0) frees the chid's entry at the edge at which ``u_sched`` clears ``parked``, ``blocked`` and ``satisfied``. A park of that chid at the same edge wins, as it does for ``parked``.
- A slot keeps its monitor until it has seen ``ins_done``; a wake can arrive before the slot has left. ``blocked`` is then already clear when the slot leaves, and the channel is picked again.

Pick and load
~~~~~~~~~~~~~

- Eligible: ``enable & runnable & ~resident & ~blocked & ~parked`` and not the chid in the final stage and not the chid held by ``hold_*``.
- The group stage picks in each group of 32 the highest priority, and round robin within it. The final stage picks among the 16 group winners the highest priority, and round robin. A pick needs a free slot. The lowest free slot is taken.
- At E5 ``resident`` is set, the slot is marked busy, ``satisfied`` is passed on as ``load_satisfied`` and cleared.
- ``u_chst`` delivers ``fill_*`` in cycle E6 (with ``fill_satisfied`` = ``load_satisfied``), and the slot named by ``fill_slot`` registers it at E7.
- ``u_chst`` replaces ``fill_put`` by the ``bcast_put`` of any doorbell broadcast for the same chid between the bank read and cycle E6, cycle E6 included. The slot takes broadcasts from cycle E7 on.

Slot leaving
~~~~~~~~~~~~

- A slot leaves when its FIFO and its dispatch head registers hold none of its entries (every ``fifo_wen`` matched by a ``fifo_pop``), every request it issued has returned, and its save was acknowledged.
- Save: ``save_req`` with ``save_chid``, ``save_get``, ``save_limit``, ``save_slice``, held until ``save_ack``. It writes half lo only.
- Leave: ``leave_valid`` pulses one cycle. ``u_sched`` clears ``resident`` and the slot's busy bit at the next edge. With ``leave_clear_runnable`` it also clears ``runnable``.
- ``leave_clear_runnable`` is 1 only for a ring-empty leave during which no doorbell broadcast for the chid was seen, from the cycle in which the slot found the ring empty to the leave pulse, both included.
- In ``u_sched`` a set of ``runnable`` (broadcast, kick) in the same cycle as a clear wins.
- A blocked or parked slot saves ``GET`` at the acquire's header, so the acquire runs again on reload. With ``fill_satisfied`` 1 the first acquire after the load passes without a read. A channel loaded with a parked entry reads again, with its monitor armed from the entry (Wake). A parked channel without an entry reads again with its monitor armed at the read request, so only that read and the releases from then on count.
- ``evict`` is 1 while the slot's channel is disabled. The slot then leaves at the next packet boundary, or at once while waiting at a header. A slot that waits for an insertion decision takes the decision first.
- ``waiting_work`` is 1 while an eligible channel is not resident. A slot whose slice has expired leaves at the next packet boundary when ``waiting_work`` is 1.

Doorbells
~~~~~~~~~

- ``u_db`` registers the port, queues up to 4 doorbells and offers them to ``u_chst`` on ``dbq_*`` (valid/ready).
- ``u_chst`` reads half hi and writes it back with the new ``PUT`` two bank cycles later at the latest; ``bcast_valid``, ``bcast_chid``, ``bcast_put`` are valid in the cycle whose closing edge writes the memory.
- ``u_sched`` sets ``runnable`` for ``bcast_chid`` at that edge. A slot holding the chid takes ``bcast_put``.

Register accesses
~~~~~~~~~~~~~~~~~

- Channel-state writes: ``u_regs`` raises ``hold_valid`` with ``hold_chid`` and waits for ``hold_ready``. ``u_sched`` then has the chid out of both pick stages, and ``hold_resident`` tells whether it is resident. A resident channel's write is refused with ``reg_err``. Otherwise ``u_regs`` issues ``cs_req`` (a read-modify-write of one half with ``cs_wmask``) and drops ``hold_valid`` after ``cs_done``.
- Channel-state reads: ``cs_req`` with ``cs_write`` 0 returns both halves on ``cs_rdata`` ({hi, lo}) with ``cs_done``.
- ``ctrl_valid`` pulses a runlist write of enable and priority. Clearing ``enable`` of a blocked channel reads its location, pulses ``clear_*`` to ``u_watch``, and clears ``blocked``, ``parked`` and ``satisfied``; a disable also frees the channel's parked entry (Wake); ``ctrl_done`` pulses when this is complete.
- ``status_bits`` are registered from ``status_chid``; they are valid two cycles after ``status_chid`` is stable.
- Debug reads of the watch ways take a way cycle by the same rule as insertions, in turn with them (``dbg_req`` held until ``dbg_ack``). The interface note (Watch debug reads) gives their timing.

Hub port
~~~~~~~~

- Each slot holds ``req_valid``, ``req_addr``, ``req_tag`` in registers until ``req_grant``. ``u_hub`` picks one slot a cycle in round robin and registers the request into its output skid buffer, whose head drives ``hub_req_valid``, ``hub_req_addr``, ``hub_req_tag`` from flops. ``hub_req_ready`` is registered at the pin. The buffer has 2 entries, so a request is granted only when an entry is free by its registered count.
- Returns pass the west input flops and one retiming stage; ``rsp_valid``, ``rsp_tag``, ``rsp_data`` are valid two cycles after the port cycle.
- Tag: bit 7 kind, bits 6:3 slot, bits 2:0 sequence. A fetch's sequence is its staging beat (0 or 1); a semaphore read's sequence is 0.

Slot datapath
~~~~~~~~~~~~~

- Fetch pointer ``fetch`` (word index). A fetch reads the beat holding ``fetch`` and covers words ``fetch`` to ``min(beat end, PUT) - 1`` with ``PUT`` as it is at issue. The staging beat records its first word and word count. ``fetch`` moves past the covered words, so a beat cut short by ``PUT`` is fetched again for its later words.
- A fetch is issued only for a free staging beat and when the FIFO has room for 8 more entries beyond those written and reserved.
- Staging beats are consumed in issue order. The unpacker takes one word a cycle and writes at most one FIFO entry a cycle.
- ``GET`` is the index of the next header (the packet boundary). It moves when a packet has been consumed.
- Packet start rule and ``PUT`` as in the interface note.
- Time slice: a down-counter loaded with ``slice`` at E7, stopped at 0 (expired). ``slice`` 0 never expires.
- A slot that leaves drops its unconsumed staging beats after their returns have arrived, and saves ``GET``.

Dispatch
~~~~~~~~

- ``u_disp`` counts each FIFO's entries from ``fifo_wen`` pulses. An entry written at edge t may be read from cycle t on.
- Each slot has two head registers fed by the FIFO read port. The pick takes one head a cycle, in round robin over slots with a valid head, into the output skid buffer at the east pins. ``fifo_pop`` pulses for the slot in the cycle of the pick.
- ``disp_ready`` is registered at the pin; ``disp_valid`` and ``disp_data`` come from flops.
- One method a cycle is sustained from one slot or from several.

Floorplan and clocking
----------------------

See the flow notes for the derivation.
The watch ways stand in one row along the north edge (west half), the channel-state macros in one row along the south edge (west half), the FIFOs in two rows in the east centre, the runlist beside the scheduler.
Feedthrough station 1 is a band under the north pins, station 2 a band above the south pins, over the east third.
``clk`` enters on the west edge. Macro clock pins are on the register tree.

Model checking
--------------

We check the semaphore wake protocol with two Murphi models in ``model/``, which Rumur turns into verifiers.
``make model`` runs them outside CI, one thread each.
The message model ``model/wake.m`` takes the protocol as messages between the slots, the watch list and the scheduler, in every order.
The cycle model ``model/watch.m`` takes ``u_watch`` one ``clk`` cycle per step, with its tables and the slot and scheduler signals around it.
An event that a state does not expect stops either model with an error.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Cycle model
   * - No lost wake (DR-1, DR-2, R2-2, R2-3)
     - once every release has passed, no waiting channel is owed a wake, and none waits on a value that satisfies it
     - the same
   * - No wrong wake (DR-2, DR-10)
     - a wake finds its channel blocked and its entry live and unchanged, or cleared by a disable since the way read; a valid entry belongs to a blocked channel; a satisfied channel was woken from an entry written since its last disable
     - a wake finds its channel blocked, or woken and not yet loaded, or cleared by a disable while the wake was in flight; a valid entry belongs to a blocked channel; a disabled channel is never satisfied
   * - One residency (DR-6)
     - a channel is resident in one slot at most
     - not modelled (one slot per channel)
   * - Other checks
     - a woken channel passes its acquire without a read; a channel parked while an entry was free has its parked entry, and a park finds none of its channel's (``PARK_FIX``); once every release has passed, no channel is parked that was parked when a release of its set reached the bus
     - the queue never overflows; the queue head's set matches the head; a debug read takes one way cycle and shows the way as it stood then; a channel parked while an entry was free has its parked entry, and a park finds none of its channel's (``PARK_FIX``); the parked wake as in the message model
   * - No deadlock
     - every slot can go idle and every waiting channel can run again
     - every waiting channel can run again, every failing acquire leaves its slot, and every debug access can complete

A waiting channel is one that is blocked or parked.
A channel is owed a wake when a release that satisfies it reached the bus while its acquire waited, from the read request on.
A channel parked while every parked entry was in use is owed, after its parked wake, only what its new read and the releases from its new read request on give.
In both models a parked wake does not end the wait: it ends when the acquire passes, when a wake from the channel's entry sets ``satisfied``, or when a disable clears the channel.
The no-deadlock checks are Rumur liveness properties: from every reachable state, a state of the kind named can be reached.

Message model
~~~~~~~~~~~~~

The model holds two channels, two slots with their acquire monitors, and one semaphore address in one watch set of two ways.
A second run with one way fills the set and parks the other channel.
A third run with one way has every parked entry in use (``ENTRIES=0``), so a channel on the full set parks without an entry.
Releases carry the value 1 or 2, and the memory starts at 0.
Each acquire is EQ 1, EQ 2 or GEQ 1, chosen when the channel reaches it and kept until it passes. GEQ 2 equals EQ 2 at these values.

A release takes four steps: the memory write, the bus cycle, in which every armed monitor compares it, the way read, and the compare (E2).
The scheduler takes the wakes in a fifth step (E3).
The ordering rule of the interface note puts the memory write before the bus cycle.
A semaphore read samples the memory in a step of its own, at any point after its monitor is armed, and returns in a later step.

We had to decide the following:

- The read stage and the wake register hold one release each, so a release reads the ways only after the release before it has cleared its matches.
- The insertion decision is one step: the ``seen`` check, the way write or park, and the blocked or parked bit. The RTL does all of it at one edge, W.
- The group stage may still hold a channel that the final stage has just loaded. The final stage picks again only after the group stage has looked once more. This is how ``u_sched`` keeps DR-6: it makes no final pick in the cycle after a load, which has the effect of the masking described under Pick and load.
- Every channel stays runnable. A time slice may end at any packet header but the first one after a wake, whose acquire passes first.
- A disable evicts at once at a header. A slot that waits for its insertion decision takes the decision first, so a channel disabled during its acquire can end up blocked and disabled with a live entry. The interface note states this kept outcome (Register port, Disable against a failing acquire). The model accepts it, and a later release wakes the channel as usual.
- A disable of a blocked channel clears its entry unless its wake is in the wake register, as ``u_sched`` does. With the constant ``DISABLE_RACE`` false, no disable starts while a wake of its channel is between way read and scheduler.
- With ``DISABLE_RACE`` true a disable may meet that wake, as in the RTL. An entry that the disable clears after the way read still gives its wake, from the data read. With ``M1_FIX`` true, the rule of release 1.1, the scheduler sets ``satisfied`` only for a channel still blocked, so the wake of a cleared channel changes nothing. With ``M1_FIX`` false, the rule of release 1.0, the wake sets ``satisfied`` (M-1, the known fault below).
- No enable comes while a wake of a cleared channel is in flight. An enable is a register write, and a blocked channel then needs a reload and a semaphore read, while a wake takes 2 cycles from way read to scheduler.
- A cleared entry keeps no data.
- With ``PARK_FIX`` true, the rule of ``u_park``, a park also writes a parked entry with the channel's acquire. The entry compares every release on the bus from the park to the channel's next load, and a satisfying one sets its ``seen`` bit. The slot's monitor covers the releases before the park, since a park needs ``seen`` clear.
- A parked wake clears every parked bit and keeps the entries. The loading slot takes the channel's entry: its monitor is armed with the entry's acquire and ``seen`` bit, and the entry is freed. The acquire at ``GET`` is the parked one, so the monitor stays armed through the new read, and the acquire passes when the read passes or ``seen`` is set.
- A slot loaded with a parked entry leaves at its first header only when the channel is disabled: the acquire is at ``GET``, a time slice waits for a packet after the load, and only a disable evicts. A disable frees the entry, and it drops a monitor taken from the entry by a slot at a header, which is evicted at once.
- A park takes an entry when one is free. With ``ENTRIES=0`` every entry is in use: the channel is parked without an entry, the parked flag is set, and the slot leaves. A release of the set wakes it with every parked channel. The loading slot's monitor is not armed, so the acquire starts again with a new read and ``seen`` clear, and the channel's claim from before the new request ends there.
- With ``PARK_FIX`` false, the rule of release 1.2, there is no entry, and the reloaded channel passes its acquire only on its new read.

The model leaves out doorbells, ring-empty leaves and the runnable bit, and priorities and round robin (any eligible channel may be picked).
It also leaves out fetch, the FIFOs and dispatch, the time-slice counter, and the runlist memory (the location is kept with the channel).
The release queue has one entry, there is one set and one address, debug reads are absent, and the 32-bit wrap of GEQ is not modelled.
The two channels use one parked entry at most, so with the default ``ENTRIES`` of 2 the entries never fill, and with ``ENTRIES=0`` none is ever free. With one way one channel at most is parked, so a parked wake never meets a channel with an entry and one without, and an entry freed while a channel without one is parked is not modelled.
A slot loaded without an entry has no armed monitor, so it may leave at its first header; the time slice's wait for a packet after a load is not modelled.
A release is on the bus before or after a park, in one step, so the release in the port flops in the cycle of the park decision and the cycle in which ``u_park`` hands the ``seen`` bit to the loading slot are not modelled.
``GET`` does not move while a channel waits, so an acquire at ``GET`` that differs from the parked one, which drops the monitor in the RTL, is not modelled.

Cycle model
~~~~~~~~~~~

The model follows ``vh_watch`` register by register:

- the port flops and the 4-entry release queue, with ``queue_head_set`` and its bypass;
- the way-cycle grant: ``steal``, ``steal_write``, ``steal_park``, ``steal_debug``, ``steal_way`` and ``debug_turn``;
- the valid bits, the parked flag, the way memory and the macro outputs, where a read and a write at one edge return the old data;
- the read stage with the valid bits sampled at the way read, and the compare and wake registers;
- the insertion register with its round-robin pointer, and the debug read from its way cycle to ``dbg_ack``.

Two slots hold one channel each.
A slot's monitor is armed at the request edge and sets ``seen`` one cycle after a satisfying release in the port flops.
Its semaphore read reaches the hub one cycle after the request, samples the memory in any later cycle and returns one cycle after that.
``ins_req`` is held until ``ins_done``, ``ins_park`` or ``ins_cancel``.
The scheduler's blocked, parked and satisfied bits change at E3 as in ``vh_sched``, a set winning over a clear.
A woken channel can be loaded again once it has been eligible for one cycle (the group stage), and it takes its ``satisfied`` bit along.

In each cycle the release bus carries nothing, a release of the semaphore with value 1 or 2, or a release of a word in another set.
The memory takes a release's value in its ``rel_valid`` cycle, the latest that the ordering rule allows.
Channel 0 waits on EQ 1 and channel 1 on GEQ 1, so a release of 1 satisfies both and a release of 2 only channel 1.

We had to decide the following:

- Only the semaphore's set holds entries. The other set never has a valid bit or a parked flag, so its releases take queue entries and way cycles but read nothing.
- The data of a cleared way is dropped. A macro output is kept only in the cycle after the read edge that made it, which is where the compare and the debug read use it.
- Debug reads select way 0 of the semaphore's set.
- A release read in the cycle after another release of the same set still sees the valid bits that the first one clears at that edge. It wakes the same channel a second time, one cycle after the first wake. The pick needs two cycles, so the channel is still satisfied and not yet loaded when the second wake arrives, and the check allows this case. At the ports the channel is woken once, as the interface note requires.
- The register port disables only a channel out of its slot, one channel a cycle, when the constant ``DISABLE`` is true. The restriction of the message model applies unless ``DISABLE_RACE`` is true.
- With ``DISABLE_RACE`` true a wake may reach a channel that a disable cleared while the wake was in flight, at the edge of the disable or after it. ``M1_FIX`` chooses the rule for ``satisfied`` at that edge as in the message model; with ``M1_FIX`` true a wake sets it only for a channel blocked before the edge and not cleared at it, as ``u_sched`` does.
- With ``PARK_FIX`` true, the rule of ``u_park``, the park decision edge W also writes the channel's parked entry. Its ``seen`` bit takes the compare of the release in the port flops in cycle W - 1 (``park_hit``), since ``ins_seen_now`` in that cycle holds the releases up to cycle W - 2. From cycle W on, every release in the port flops that satisfies the entry sets ``seen``.
- At the load (``fill_valid`` in cycle F) the slot's monitor is armed at F + 1 with the entry's acquire and ``seen`` clear. In cycle F + 1 the entry hands its ``seen`` bit to the slot (``take_seen``), and the entry is freed at F + 2. A read request sets ``seen`` to ``armed & (seen | release_match | park_seen)``, so a failed read with ``seen`` passes. The model lets the request come as early as cycle F + 1, the cycle of the hand-over; in the RTL the packet's fetch comes first, and the earliest request cycle has not been checked.
- With ``ENTRIES=0`` every entry is in use. With the set full the insertion is granted a park as with a free entry (``ins_room`` and ``ins_drop`` are gone, as in ``u_watch``), and edge W writes no entry. At the load no monitor is armed, so the request clears ``seen``. The channel's claim ends at the request edge: only its new read and the releases in the port flops from the cycle after that edge count, the ones its monitor compares.
- A disable frees the channel's entry at the edge that clears its parked bit.
- With ``PARK_FIX`` false, the rule of release 1.2, there is no entry, the load does not arm the monitor, and a read request clears ``seen``.

The model leaves out the parked flags of other sets. A parked wake in the RTL clears the flag of every set.
Each parked entry is kept with its channel, not in one of 8 entries with a free-entry pick. Its acquire is the channel's, and the acquire at ``GET`` is always the parked one, so the drop of the monitor on a differing acquire (``parked_differs``) is not modelled.
With one way and two channels one entry at most is in use. With the default ``ENTRIES`` of 2 the entries never fill, and with ``ENTRIES=0`` none is ever free, so an entry freed by another channel while a channel without one is parked, and a parked wake that meets a channel with an entry and one without, are not modelled.
It also leaves out the address compare beyond one address per set, the hash, debug reads of other ways and sets, and the register-port crossing before the way cycle.
The 12-cycle latency, wakes of more than two ways, the pick across channels, the slot's drain and save, doorbells and the disable of a resident channel are not modelled.

At full size, with two channels, debug reads and releases of another set, the model ran once to the end: 1,385,146 states, no error, in 381 s.
That is past the five-minute limit, so ``make model`` checks cuts of it: without debug reads, without releases of another set, with one channel, and with one way and no debug reads. A fifth run adds the disable.
A sixth run has one way, no debug reads and every parked entry in use (``watch-entries-full``). A seventh lets a disable meet a parked channel and its entry, with one way and without debug reads and releases of another set (``watch-park-disable``, Parked entries). An eighth does the same with every entry in use, so the disable meets a channel parked without an entry (``watch-park-disable-entries-full``, Slots held by waiters).
Two more runs let the disable meet a wake in flight with the rule of release 1.1: the message model with two ways, and the cycle model with the disable and without debug reads and releases of another set (Changes for release 1.1).

Changes for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.1 holds the M-1 fix, so the models now check the fixed protocol with the disable race let in:

- Both models have the constant ``M1_FIX``, true by default: a wake sets ``satisfied`` only for a channel still blocked and not being disabled. ``M1_FIX`` false gives the rule of release 1.0.
- The message model lets an entry that a disable cleared after the way read give its wake, as the RTL does, and it takes no enable while a wake of a cleared channel is in flight. It checks one more property: a satisfied channel was woken from an entry written since its last disable.
- The cycle model's wake check admits a channel that a disable cleared while its wake was in flight.
- ``make model`` adds two runs with ``DISABLE_RACE`` true: ``wake-disable-race`` and ``watch-disable-race``.
- ``make model-fault`` sets ``M1_FIX`` false. The message model now fails on the new property, not on "wake from an entry that is no longer live"; the cycle model fails as before.
- Two broken variants, ``model_wake_disable_keeps_entry`` and ``model_wake_first_design``, were rewritten to the new text of the disable and compare rules, with the same breaks. They fail as before.

Two race runs stay out of ``make model``, as too near or past the five-minute limit on a shared machine: the message model with one way passed in 291 s (5,022,755 states), and the cycle model with releases of another set explored 1,100,000 states in 291 s and had not finished its liveness proofs at 300 s.

Parked entries
~~~~~~~~~~~~~~

The RTL after release 1.2 keeps the acquire of each parked channel in one of 8 parked entries (``u_park``), so the message model now checks them:

- The message model keeps what a channel is owed across a parked wake, until its acquire passes or a disable clears the channel. A release while the channel waits to be loaded again counts too.
- The constant ``PARK_FIX``, true by default, gives the rule of ``u_park``; false gives the rule of release 1.2. ``ENTRIES`` is the number of entries free for the model's channels, 2 by default.
- The message model checks one more property: a parked channel has its parked entry.
- ``make model`` adds ``wake-entries-full``, with one way and ``ENTRIES=0``: 1,637,558 states, 9,924,428 rules fired, 55 s, pass.
- ``wake-full-set`` now explores 5,311,825 states and fires 33,211,287 rules in 176 s, against 4,640,741 states in the table below. The runs with two ways never park, and their figures are those of the table.
- ``make model-fault`` adds ``fault-park``, with one way and ``PARK_FIX`` false. It must fail with "no lost wake" (Known faults).
- A new broken variant, ``model_wake_park_seen_dropped``, loads the slot without the entry's ``seen`` bit, with one way. It fails with "no lost wake".
- The nine earlier variants of the message model were rewritten to the new text with the same breaks: ``model_wake_satisfied_lost`` no longer applied, and the others applied only at an offset or with fuzz. Each fails after as many states as in release 1.1.

The message model with one way and ``DISABLE_RACE`` true stays out of ``make model``. With parked entries it passed once in 208 s (5,722,093 states), near the limit on a shared machine.
``make model`` took 10 min 35 s, ``make model-bad`` 6 min 41 s and ``make model-fault`` 68 s, at a load of about 3.

The cycle model now checks them cycle by cycle, as ``u_park``, ``u_watch`` and the slot's monitor do (Cycle model):

- It keeps what a channel is owed across a parked wake, until its acquire passes, a wake from its way entry sets ``satisfied``, or a disable clears it. A release while the channel waits to be loaded again counts too.
- It has the constants ``PARK_FIX`` and ``ENTRIES``, with the meaning and defaults of the message model.
- It checks one more property, a parked channel has its parked entry, and one more assertion, a park finds a free entry and none of its channel's.
- ``watch-full-set`` now explores 135,872 states and fires 998,872 rules in 19 s, against 102,024 states in the table below. The runs with two ways never park, and their figures are those of the table.
- ``make model`` adds ``watch-entries-full``, with one way, no debug reads and ``ENTRIES=0``: 81,038 states, 558,488 rules fired, 11 s, pass.
- ``make model`` adds ``watch-park-disable``, with one way, the disable and ``DISABLE_RACE`` true, without debug reads and releases of another set: 32,517 states, 282,402 rules fired, 5 s, pass. A disable meets a parked channel and a channel woken from a park and not yet loaded, each with its entry.
- ``make model-fault`` adds ``fault-park-watch``, with one way, no debug reads and ``PARK_FIX`` false. It must fail with "no lost wake" (Known faults).
- A new broken variant, ``model_watch_park_cycle_missed``, writes the entry with ``seen`` clear, without the release in the port flops in cycle W - 1, with one way and no debug reads. It fails with "no lost wake".
- The eight earlier variants of the cycle model were rewritten to the new text with the same breaks: three no longer applied, and the others applied only at an offset or with fuzz. ``model_watch_no_monitor`` drops the monitor's compare of the port flops and keeps the request's rule; ``model_watch_decide_at_grant_no_hold`` keeps ``ins_room``. Each fails after as many states as before.

Each part of the mend is needed in the model. With one way and no debug reads, three changed copies of the cycle model fail with "no lost wake": without the compare of cycle W - 1 (the variant above) after 44,354 states, with the hand-over dropped (``park_seen`` never set) after 44,606 states, and with a read request that keeps ``seen`` without ``park_seen`` after 43,594 states. That copy fails only with the request in cycle F + 1, which the RTL may not reach.
Two runs of the cycle model stay out of ``make model``. ``watch-park-disable`` with debug reads passed once in 171 s (588,123 states), near the limit on a shared machine. With one way, the disable and releases of another set, without debug reads, it had no result at 300 s.
``make model`` took 12 min 48 s, ``make model-bad`` 7 min 35 s and ``make model-fault`` 88 s, at a load of 7 to 11.

Slots held by waiters
~~~~~~~~~~~~~~~~~~~~~

Both models check that a failing acquire leaves its slot when the inputs stop:

- Both models have the constant ``INPUTS_STOP``, false by default. True lets releases and register writes stop for good at any step, after which the block runs on alone.
- The message model's liveness property "every slot can go idle" then needs every slot to go idle without a release or a disable. Its property "every channel can run again" holds trivially once the inputs stop, since a waiter needs a release.
- The cycle model checks one more liveness property, "every failing acquire leaves its slot": no slot stays in ``INSERT``. A channel whose acquires pass may stay in its slot.
- These runs report a deadlock only in a state with no rule enabled (Rumur's ``stuck`` mode), since a block left quiet repeats its state. The message model's runs hold one slot.
- ``make model-stop`` runs both models with parked entries free, ``make model-hold`` with every entry in use (``ENTRIES=0``). Both must pass.

Until commit 2d937db a failing acquire on a full set kept its slot while every parked entry was in use, and ``make model-hold`` failed on both models. Since that commit the acquire is parked without an entry and leaves its slot (Insertion), and both models follow the rule:

- The message model parks on a full set whether or not an entry is free. The cycle model has no ``ins_room`` or ``ins_drop``, as ``u_watch``; with the set full the insertion is granted a park.
- A park takes an entry when one is free. Without one the channel is parked with the parked flag set, and no entry changes. A release of its set wakes it with every parked channel. The loading slot arms no monitor, so the channel executes its acquire again with a new read and ``seen`` clear.
- A channel parked while an entry was free keeps its claim across the parked wake as before, until its acquire passes or a disable clears it.
- The claim of a channel parked without an entry ends at its new read request. Only the new read and the releases from that request on count: in the message model the releases on the bus after the request, in the cycle model those in the port flops from the cycle after the request edge, which its monitor compares. A release that satisfied it before the new read is not counted, and the channel parks again if the word has moved on.
- Whether an entry was free is taken at the park apart from the design's decision. The property "a parked channel has its parked entry" is now "a channel parked while an entry was free has its parked entry", the same at the default ``ENTRIES`` of 2.
- Both models check one more invariant, "a release of its set wakes a parked channel": once every release has passed, no channel is parked that was parked when a release of its set reached the bus (in the cycle model, was in the port flops from cycle W - 1 on). It holds for channels with an entry and without one, and it adds the releases that do not satisfy the channel to "no lost wake".
- The cycle model's assertion "park without a free parked entry" is now "second parked entry for a channel", as in the message model.

The end of the claim is needed. Copies of the models that keep the claim of a channel without an entry fail with "no lost wake" at the constants of ``wake-entries-full`` after 2,066,340 states and at those of ``watch-entries-full`` after 41,364 states. These are the states of ``fault-park`` and ``fault-park-watch``: without an entry the channel is parked as in release 1.2 (Known faults), which the rule allows for a channel without an entry.

The runs below were made on commit 690c515 at nice 15, one thread each, three jobs at a time at a load of 2 to 5. ``make model`` took 16 min 8 s, ``make model-bad`` 8 min 48 s, ``make model-fault`` 92 s, ``make model-stop`` 83 s and ``make model-hold`` 75 s. Every run passed or failed as it must.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and constants
     - States
     - Rules fired
     - Time
     - Result
   * - ``wake``
     - message, 2 ways
     - 2,107,414
     - 12,564,426
     - 79 s
     - pass
   * - ``wake-full-set``
     - message, ``WAYS=1``
     - 5,357,553
     - 33,492,003
     - 201 s
     - pass
   * - ``wake-entries-full``
     - message, ``WAYS=1 ENTRIES=0``
     - 5,401,905
     - 33,914,971
     - 207 s
     - pass
   * - ``watch-no-debug``
     - cycle, ``DEBUG=false``
     - 92,558
     - 628,456
     - 15 s
     - pass
   * - ``watch-full-set``
     - cycle, ``WAYS=1 DEBUG=false``
     - 135,940
     - 999,240
     - 22 s
     - pass
   * - ``watch-entries-full``
     - cycle, ``WAYS=1 DEBUG=false ENTRIES=0``
     - 113,968
     - 838,544
     - 18 s
     - pass
   * - ``watch-one-set``
     - cycle, ``OTHER_SET=false``
     - 130,699
     - 842,778
     - 26 s
     - pass
   * - ``watch-one-channel``
     - cycle, ``CHANNELS=1``
     - 71,222
     - 465,752
     - 15 s
     - pass
   * - ``watch-disable``
     - cycle, ``DEBUG=false DISABLE=true``
     - 591,830
     - 5,305,080
     - 146 s
     - pass
   * - ``wake-disable-race``
     - message, ``DISABLE_RACE=true``
     - 2,358,644
     - 14,258,074
     - 84 s
     - pass
   * - ``watch-disable-race``
     - cycle, ``DEBUG=false OTHER_SET=false DISABLE=true DISABLE_RACE=true``
     - 20,739
     - 180,330
     - 4 s
     - pass
   * - ``watch-park-disable``
     - cycle, ``WAYS=1 DEBUG=false OTHER_SET=false DISABLE=true DISABLE_RACE=true``
     - 32,517
     - 282,402
     - 5 s
     - pass
   * - ``watch-park-disable-entries-full``
     - the same with ``ENTRIES=0``
     - 30,531
     - 266,094
     - 5 s
     - pass
   * - ``wake-stop``
     - message, ``SLOTS=1 WAYS=1 INPUTS_STOP=true``
     - 1,711,170
     - 9,148,762
     - 39 s
     - pass
   * - ``watch-stop``
     - cycle, ``WAYS=1 DEBUG=false INPUTS_STOP=true``
     - 271,880
     - 1,384,990
     - 24 s
     - pass
   * - ``wake-hold``
     - message, ``SLOTS=1 WAYS=1 ENTRIES=0 INPUTS_STOP=true``
     - 1,707,634
     - 9,153,254
     - 38 s
     - pass
   * - ``watch-hold``
     - cycle, ``WAYS=1 DEBUG=false ENTRIES=0 INPUTS_STOP=true``
     - 227,936
     - 1,162,148
     - 19 s
     - pass
   * - ``fault-wake``
     - message, ``DISABLE_RACE=true M1_FIX=false``
     - 45,372
     - 166,905
     - 1 s
     - fails as it must
   * - ``fault-watch``
     - cycle, ``DEBUG=false DISABLE=true DISABLE_RACE=true M1_FIX=false``
     - 5,023
     - 17,418
     - 0 s
     - fails as it must
   * - ``fault-park``
     - message, ``WAYS=1 PARK_FIX=false``
     - 2,066,340
     - 11,326,330
     - 50 s
     - fails as it must
   * - ``fault-park-watch``
     - cycle, ``WAYS=1 DEBUG=false PARK_FIX=false``
     - 41,364
     - 264,537
     - 4 s
     - fails as it must

``wake-entries-full`` now parks, and took 207 s of its 300; ``wake-full-set`` took 201 s. The two bits added to each channel for the new checks (``entryless``, ``released``) raise the states of the runs that park by 1.6 % at most. The runs with two ways never park, and their states are those of the table under Results. The failing runs of ``make model-fault`` fail with the property of the known faults, after a few more states than before: ``fault-park`` after 2,066,340 states (2,038,211 before) and ``fault-park-watch`` after 41,364 (41,296).

``make model-bad`` has five more variants, 24 in all (Results):

- ``model_wake_hold_slot`` and ``model_watch_hold_slot`` keep the rule before commit 2d937db: the message model parks only with a free entry, the cycle model keeps ``ins_room`` and ``ins_drop``. Each sets the constants of ``make model-hold`` and fails its liveness property, after 458,732 and 162,076 states, the states at which ``make model-hold`` failed before.
- ``model_wake_park_wake_needs_entry`` wakes at a parked wake only the channels with an entry, with one way and ``ENTRIES=0``. It fails with "a release of its set wakes a parked channel" after 294,754 states. ``model_watch_park_wake_needs_entry`` does the same in the cycle model and fails with "no lost wake" after 9,414 states. Its first failing state breaks both invariants, and "no lost wake" is declared first. The cycle model's channels wait on EQ 1 and GEQ 1, so only a release of 2 to a parked channel 0 breaks the new invariant alone, and the search meets a release of 1 first. A copy with the new invariant declared first fails with it at the same state.
- ``model_wake_park_entry_dropped`` takes the last free entry for one in use, with one way and ``ENTRIES=1``. It fails with "a channel parked while an entry was free has its parked entry" after 33,047 states.
- The 19 variants before apply to the new text at their own lines with the same breaks. Three were rewritten: the lines around the removed line of ``model_wake_no_overflow_flag`` changed, and ``model_watch_debug_turn_stuck`` and ``model_watch_decide_at_grant_no_hold`` changed lines next to ``ins_room``; the latter now drops the hold term alone. ``model_wake_no_overflow_flag`` (a park without the parked flag) now fails first with "a release of its set wakes a parked channel", after 211,792 states; with that invariant removed it fails with "no lost wake", its property before, after 226,084 states.

Neither model reaches a parked wake that meets a channel with an entry and one without, nor an entry freed while a channel without one is parked: with two channels and one way one channel at most is parked (Message model, Cycle model).

Results
~~~~~~~

The figures below come from ``make model``, ``make model-bad`` and ``make model-fault`` on the tree of commit 1a1f025 with the model files added, each run on one thread at nice 15.
The run at full size above was made the same way.
The runs of release 1.1 below ran on a shared machine with other jobs at a load of 8 to 13, so their times are longer. With the new constants at their defaults, the seven runs of release 1.0 gave the same states and rules fired as in the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and constants
     - States
     - Rules fired
     - Time
     - Result
   * - ``wake``
     - message, 2 ways
     - 2,107,414
     - 12,564,426
     - 79 s
     - pass
   * - ``wake-full-set``
     - message, ``WAYS=1``
     - 4,640,741
     - 29,107,183
     - 177 s
     - pass
   * - ``watch-no-debug``
     - cycle, ``DEBUG=false``
     - 92,558
     - 628,456
     - 13 s
     - pass
   * - ``watch-full-set``
     - cycle, ``WAYS=1 DEBUG=false``
     - 102,024
     - 724,424
     - 18 s
     - pass
   * - ``watch-one-set``
     - cycle, ``OTHER_SET=false``
     - 130,699
     - 842,778
     - 23 s
     - pass
   * - ``watch-one-channel``
     - cycle, ``CHANNELS=1``
     - 71,222
     - 465,752
     - 15 s
     - pass
   * - ``watch-disable``
     - cycle, ``DEBUG=false DISABLE=true``
     - 591,830
     - 5,305,080
     - 143 s
     - pass
   * - ``wake-disable-race`` (release 1.1)
     - message, ``DISABLE_RACE=true``
     - 2,358,644
     - 14,258,074
     - 101 s
     - pass
   * - ``watch-disable-race`` (release 1.1)
     - cycle, ``DEBUG=false OTHER_SET=false DISABLE=true DISABLE_RACE=true``
     - 20,739
     - 180,330
     - 4 s
     - pass

``make model`` took 9 min 37 s in all, ``make model-bad`` 7 min 47 s. For release 1.1, with the two race runs and at the load above, ``make model`` took 13 min 35 s, of which ``wake-full-set`` took 250 s of its 300, and ``make model-bad`` 7 min 12 s.
In release 1.1 every variant failed with the same property after the same number of states as in release 1.0, except ``model_wake_first_design``, which failed after 2,478,000 states.
Each check can fail. ``make model-bad`` applies each patch ``tests/cases/model_*.patch`` to a copy of the models, and every one of the 24 variants fails with the property that its first line names. The states are those of commit 690c515 (Slots held by waiters):

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule broken
     - Failure
     - States
   * - ``model_wake_no_monitor``
     - no acquire monitor (DR-1)
     - no lost wake
     - 6,599
   * - ``model_wake_release_before_memory``
     - release on the bus before the memory write (R2-2)
     - no waiter sleeps on a satisfying value
     - 8,626
   * - ``model_wake_disarm_at_return``
     - monitor disarmed when the read returns (R2-3)
     - no waiter sleeps on a satisfying value
     - 6,873
   * - ``model_wake_first_design``
     - data from the way read, valid bits at the compare, no insertion hold (DR-2)
     - wake from an entry that is no longer live
     - 2,478,000
   * - ``model_wake_pick_twice``
     - final pick in the cycle after a load (DR-6)
     - a channel is resident in at most one slot
     - 30
   * - ``model_wake_disable_keeps_entry``
     - disable leaves the entry valid (DR-10)
     - a valid entry belongs to a blocked channel
     - 1,108
   * - ``model_wake_satisfied_lost``
     - load drops ``satisfied``
     - a woken channel reads its semaphore again
     - 169,697
   * - ``model_wake_no_overflow_flag``
     - park without the parked flag, one way
     - a release of its set wakes a parked channel
     - 211,792
   * - ``model_wake_no_cancel``
     - no ``ins_cancel``
     - every slot can go idle (liveness)
     - 2,107,414
   * - ``model_wake_park_seen_dropped``
     - load takes the parked entry's acquire without its ``seen`` bit, one way
     - no lost wake
     - 2,070,352
   * - ``model_wake_hold_slot``
     - with every entry in use the slot keeps its channel (before commit 2d937db), one slot, one way, inputs stop
     - every slot can go idle (liveness)
     - 458,732
   * - ``model_wake_park_wake_needs_entry``
     - parked wake only for channels with an entry, one way, every entry in use
     - a release of its set wakes a parked channel
     - 294,754
   * - ``model_wake_park_entry_dropped``
     - park misses the last free entry, one way, one entry free
     - a channel parked while an entry was free has its parked entry
     - 33,047
   * - ``model_watch_no_monitor``
     - ``seen`` never set
     - no lost wake
     - 14,178
   * - ``model_watch_decide_at_grant_no_hold``
     - insertion decided on ``ins_seen`` at the grant, no insertion hold
     - no lost wake
     - 13,854
   * - ``model_watch_park_flag_not_set``
     - park without the parked flag, one way
     - no lost wake
     - 4,902
   * - ``model_watch_park_cycle_missed``
     - parked entry written without the release of the park decision cycle, one way
     - no lost wake
     - 44,422
   * - ``model_watch_hold_slot``
     - ``ins_room`` and ``ins_drop`` kept (before commit 2d937db), one way, every entry in use, inputs stop
     - every failing acquire leaves its slot (liveness)
     - 162,076
   * - ``model_watch_park_wake_needs_entry``
     - parked wake only for channels with an entry, one way, every entry in use
     - no lost wake
     - 9,414
   * - ``model_watch_queue_full_ignored``
     - grant with the queue full
     - release queue overflow
     - 537,446
   * - ``model_watch_grants_back_to_back``
     - grant in a steal cycle
     - second way cycle for one debug access
     - 2,098
   * - ``model_watch_head_set_stale``
     - ``queue_head_set`` not advanced past a pop
     - queue head set matches the head
     - 20,460
   * - ``model_watch_debug_bits_late``
     - debug valid bit taken after the way cycle
     - debug read does not show its way cycle
     - 97,610
   * - ``model_watch_debug_turn_stuck``
     - debug read never granted after an insertion, one channel
     - every debug access completes (liveness)
     - 53,914

Known faults
~~~~~~~~~~~~

In release 1.0 a disable that meets a wake of its channel in flight leaves the disabled channel satisfied (M-1).
The RTL of release 1.1 holds the fix, ``eco/m1_satisfied.patch``: a wake sets ``satisfied`` only for a channel that is still blocked and not being disabled.
``make model-fault`` runs both models with ``DISABLE_RACE`` true and ``M1_FIX`` false, the rule of release 1.0, and must find the fault.
Until release 1.1 the message model failed with "wake from an entry that is no longer live", since it did not let a cleared entry give its wake. Now that it does, it fails after 45,372 states with "a satisfied channel was woken from an entry written since its disable". The cycle model fails after 5,023 states with "a disabled channel is not satisfied".

In the cycle model's trace, channel 1 (GEQ 1) is written into way 0 at the end of cycle 7, the cycle in which a release of 1 is on ``rel_valid``.
The release reads the ways at the end of cycle 8, matches way 0 in cycle 9 and registers the wake at the end of cycle 9.
In cycle 10 ``wake_valid`` names channel 1, and the runlist write of a disable of channel 1 completes (``ctrl_finish``).
``ctrl_woken`` is 1, so no ``clear_valid`` is sent, and the entry was already cleared by the match.
At the end of cycle 10 ``u_sched`` clears enable and blocked, but ``satisfied`` is set, because the wake's set wins over the disable's clear.

A directed simulation of ``u_watch`` and ``u_sched`` alone, outside the bench, shows the same on the RTL.
It swept the release against the disable, with channel 5 blocked on EQ 1 and ``ctrl_finish`` in cycle F.
The releases whose ``rel_valid`` cycle is F - 3, F - 2 or F - 1 leave the channel disabled, not blocked and satisfied. Their way reads fall at the ends of cycles F - 2, F - 1 and F, so their wakes reach ``u_sched`` in cycle F (``ctrl_woken``), F + 1 or F + 2.
The releases before and after that window leave it not satisfied.
``CH_STATUS`` then reads enable 0, blocked 0 and satisfied 1. When the channel is enabled again it is loaded with ``load_satisfied`` and passes the acquire at its saved ``GET`` without a semaphore read, so the disable does not have the effect that the interface note states.
If software moves ``GET`` while the channel is disabled, the first acquire at the new ``GET`` passes unsatisfied. This is the failure of DR-10, in a window of three cycles.

The bench shows this at the ports in run ``dr10_race``, which is in the sign-off list.
For each offset from 0 to 15 it blocks a channel, writes ``CH_CTRL`` to disable it and drives a satisfying release that many ``clk`` cycles after the write is asked for; the release falls in cycles s - 6 to s + 9, s being the first cycle in which the write is seen in ``clk`` (F = s + 4).
It then reads ``CH_STATUS``, sets the semaphore back to a failing value and enables the channel, which must block again.
The run fails unless its releases cover cycles s - 1 to s + 5.
On release 1.0's RTL (``make bench-m1``) the releases in cycles s + 1, s + 2 and s + 3 fail: ``CH_STATUS`` reads 01010001 (enable 0, satisfied 1), and the enabled channel dispatches its 4 methods without a semaphore read.
On the RTL of release 1.1 every offset passes: the channel reads its semaphore again and blocks.
Run ``dr10_race_full`` (``make race-sweeps``, in CI) sweeps offsets 0 to 47 (releases in cycles s - 6 to s + 41). On the RTL of release 1.1 all 48 read the semaphore again and pass; on release 1.0's RTL only offsets 7 to 9 (s + 1 to s + 3) fail.

In release 1.2 a release that finds the parked flag wakes every parked channel, and a woken channel reads its semaphore again with a new monitor. If a later release has changed the word, the read fails and the channel waits again for a release that may not come.
``make model-fault`` runs the message model with one way and ``PARK_FIX`` false, the rule of release 1.2, and must find the fault. It fails after 2,066,340 states with "no lost wake".
In its trace both channels wait on EQ 1 and read 0. Channel 0 is written into the one way, and channel 1 parks.
A release of 1 passes the bus, so both channels are owed a wake, and reads the way: it matches channel 0 and finds the parked flag.
A release of 2 writes the memory before that compare. The compare wakes channel 0 from its entry and every parked channel.
Channel 1 is loaded, reads 2, fails, and is written into the free way: blocked, and owed a wake that no release will give.
With ``PARK_FIX`` true the entry of channel 1 has seen the release of 1, and the new read passes.

``make model-fault`` also runs the cycle model with one way, no debug reads and ``PARK_FIX`` false. It fails after 41,364 states with "no lost wake".
In its trace channel 1 (GEQ 1) reads 0 and is written into the one way at the end of cycle 8. Channel 0 (EQ 1) reads 0, and its insertion is granted a park in cycle 10.
The park decision edge W ends cycle 11, and a release of 1 is in the port flops in cycle 12, so both channels are owed a wake.
Its way read at the end of cycle 12 finds the parked flag and matches channel 1. At the end of cycle 14 ``u_sched`` sets channel 1 satisfied and clears the parked bit of channel 0.
Channel 0 is loaded at the end of cycle 16 and requests its read in cycle 17. A release of 2 writes the memory in cycle 18, before the read samples it in cycle 19.
The read returns 2 and fails, and channel 0 is written into the freed way at the end of cycle 24: blocked, and owed a wake that no release will give.
With ``PARK_FIX`` true the entry of channel 0 compares the release of 1 in cycle 12 and hands ``seen`` to the slot in cycle 17, and the new read passes.
In the trace of ``model_watch_park_cycle_missed`` the release of 1 is in the port flops in cycle W - 1 instead, where only ``park_hit`` counts it.

Findings on the rules
~~~~~~~~~~~~~~~~~~~~~

- The insertion hold and the insertion decision on ``ins_seen`` in the cycle before W cover the same release: the one whose way read comes just before W. The cycle model passes with the hold removed (93,000 states) and with the decision moved to the grant (92,598 states), both at ``DEBUG=false``, and fails with both changes (``model_watch_decide_at_grant_no_hold``).
- Sampling the valid bits at the way read is not needed against DR-2 in this pipeline. A way write needs a steal cycle, in which no release is served, so no write lands between a release's way read and its compare. The cycle model passes with the plan's first design (valid bits at the compare, no hold, stale data kept) in 333,764 states at ``DEBUG=false``. The message model, which has no cycles, fails with it (``model_wake_first_design``). The message model also passes without the hold alone (2,164,346 states).

Derivative violet_host8: bench
------------------------------

The bench in ``tb/`` serves both blocks.
The sign-off command builds the bench with the design file's defines, so the derivative's two defines reach the bench as they reach the RTL:

- ``VH_SLOTS=8``: ``vh_model_pkg`` takes it for ``SLOTS``, as ``vh_pkg`` does; without it ``SLOTS`` is 6.
- ``VH_TOP_VIOLET_HOST8=1``: ``vh_tb`` instantiates ``violet_host8`` as ``dut``; without it ``violet_host``.

``make v8-bench-local TEST=NAME`` builds the bench at the derivative's defines into ``build/v8/bench/`` and makes one run.
``make v8-bench-fault FAULT=NAME TEST=NAME`` plants a patch of ``tests/faults/`` in a copy of ``rtl/`` and ``tb/``, builds the bench at the same defines and passes when the run fails.

What follows ``SLOTS`` in the bench:

- the ``ID`` value, ``0x5648_0100`` plus ``SLOTS`` (``0x5648_0108`` at eight slots), as the RTL gives it;
- the hub model's checks of the tag's slot field and its fetch runs per slot;
- in ``dr6_dr10``, the holders of the priority and round-robin cases, one a slot, and ``STATUS`` with every slot busy;
- in ``dr6_dr10``, the two holders of the watched-wake case take chids 170 + ``SLOTS`` and 171 + ``SLOTS``, past the round-robin holders 170 to 169 + ``SLOTS`` (176 and 177 at six slots, as before; 178 and 179 at eight);
- in ``workload``, twice as many channels as slots, a third of them blocking, chids 5 + 37 k modulo 512: 12 channels and 4 blocking at six slots, as before, 16 and 5 at eight;
- in ``dr7_dr8``, the fairness case with slice 32, twice as many channels as slots (16 at eight);
- in ``regs_reset``, one channel a slot in the traffic that the reset cuts (chids 400 to 407 at eight).

What does not follow ``SLOTS``:

- ``latency``: six trials of one channel each, which the lowest free slot takes;
- ``dr3_dr4``: 12 channels, five of them in one watch set of four ways; ``dr4`` measures slot 4 behind four holders;
- ``dr7_dr8``: the 10 channels of dr7's producers and of dr8; at eight slots 2 of them still wait, so slices end with work waiting;
- the feedthrough check's delays, 0 to 5 edges.

At ``SLOTS`` = 6 the bench prints what it printed before, line for line, in all 12 runs: we built the bench of commit 7b00216 and that of commit a42caa6 with Verilator, as ``make bench-local`` does, and compared the logs; only the line number of ``$finish`` differs.

Staging: ``BEATS`` is 2 in ``vh_pkg`` at any ``SLOTS``, so ``violet_host8`` has B = 2 staging beats a slot, as the derivative's plan sets (Derivative violet_host8: eight slots, 17 macros; Staging).

Results of the sign-off command with ``--only lock,design,bench,coverage,mutants -j 6`` on the tree of commit a42caa6, one run for each configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - ``violet_host8`` (``SLOTS`` = 8)
     - ``violet_host`` (``SLOTS`` = 6)
   * - runs that pass
     - all
     - 12 of 12
     - 12 of 12
   * - ``FIGURE dispatch_pct`` (64-cycle round trip)
     - at least 98
     - 100
     - 100
   * - ``FIGURE release_to_fetch_cycles``
     - at most 12
     - 10
     - 10
   * - ``FIGURE feedthrough_cycles``
     - exactly 2
     - 2
     - 2
   * - ``FIGURE cycles`` (``workload``)
     -
     - 18,529
     - 15,226
   * - lines covered
     - at least 90%
     - 99.5% (1,052 of 1,057)
     - 99.5% (1,052 of 1,057)
   * - branches covered
     - at least 90%
     - 99.6% (461 of 463)
     - 99.6% (461 of 463)
   * - mutants caught
     - 85% of 30
     - 30 of 30 (1 proved equivalent and 2 set aside, each redrawn)
     - 30 of 30 (2 set aside, each redrawn)
   * - control mutants caught
     - 70% of 20
     - 20 of 20
     - 20 of 20
   * - simulation of the 12 runs
     - aim 40 s
     - 42.7 s
     - 40.6 s
   * - simulated cycles of the 12 runs
     -
     - 433,005
     - 422,313
   * - time of the command
     -
     - 10 min 48 s
     - 9 min 22 s

Release 1.x's figures are those of the record (run s4): ``bench_cycles`` 15,226, ``dispatch_pct`` 100, ``release_to_fetch_cycles`` 10, ``feedthrough_cycles`` 2.
At eight slots ``workload`` runs 3,303 more cycles, ``dr6_dr10`` 5,153 more and ``regs_reset`` 2,662 more, for the added channels and holders; ``dr3_dr4`` and ``dr7_dr8`` run 306 and 120 fewer.
Simulation time follows the machine's load; the two runs were made one after the other on the same machine.
The 12 runs of ``violet_host8`` take 42.7 s together, 2.7 s over the command's aim of 40 s.

Faults planted at ``SLOTS`` = 8 with ``make v8-bench-fault`` on commit a42caa6; ``signoff/violet_host8.toml`` lists all three at a release:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Printed
     - Result
   * - ``ft_third_station``
     - ``latency``
     - ``FIGURE feedthrough_cycles 3``, ``FIGURE release_to_fetch_cycles 10``; ``ft_out`` in cycle 8 differs from ``ft_in`` of cycle 6
     - fails
   * - ``wake_three_stages``
     - ``latency``
     - ``FIGURE release_to_fetch_cycles 13``, ``FIGURE feedthrough_cycles 2``; release to fetch 13 cycles in each of the 6 trials
     - fails
   * - ``dr1_last_trial_unwaited``
     - ``dr1_dr2``
     - reset in cycle 18575 with 3 expected methods not dispatched
     - fails
   * - ``dr1_last_trial_unwaited``
     - ``latency``
     - ``FIGURE release_to_fetch_cycles 10``, ``FIGURE feedthrough_cycles 2``
     - passes; the target fails, as it must for a fault outside the run

The three patches apply unchanged to ``rtl/`` and ``tb/`` of commit a42caa6, ``wake_three_stages`` at an offset of 6 lines and ``dr1_last_trial_unwaited`` at an offset of 7.

The wake-protocol models need no run at eight slots: their state bound is two channels in two slots (the constant ``SLOTS`` = 2 of ``model/wake.m`` and ``model/watch.m``), a cut that none of their constants takes from the RTL's ``SLOTS``, so their state spaces and results are the same for ``violet_host8``.
