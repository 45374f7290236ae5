Violet-HOST design specification
================================

Violet-HOST is one flat block, ``violet_host``, clocked by ``clk`` at 1.111 ns (900 MHz) with a register port on ``regclk`` at 5.0 ns.
What is seen at the ports and registers is in the interface note (Violet-HOST interface).
This note gives the units, their pipelines, the rules between them, and the floorplan and clocking.
``SLOTS`` is 6 and ``BEATS`` (staging beats per slot) is 2. The first synthesis counted 87,123 cells at ``SLOTS`` = 8, about 4,350 of them per slot, so 6 slots come nearest the planned 50,000 cells.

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
- Each slot's acquire monitor holds {addr, target, op, armed, seen}. It is armed at the edge at which the slot's semaphore read request register is set. Every release valid while armed is compared, and a satisfying one sets ``seen`` at the next edge.
- A read result passes if the compare passes or ``seen`` is 1.

Insertion
~~~~~~~~~

- A slot whose acquire failed raises ``ins_req`` with ``ins_chid``, ``ins_addr``, ``ins_target``, ``ins_geq`` and holds them until one of the pulses ``ins_done``, ``ins_park`` or ``ins_cancel``. ``ins_seen`` is the registered ``seen`` bit.
- ``u_watch`` serves one insertion at a time. It takes a way cycle at edge W only when the release queue has a free entry and the edge before W was not taken; a release due at W then waits in the queue. It never writes into set S while a release of set S is between its way read and its wake.
- At edge W ``u_watch`` decides on ``ins_seen`` as it was in the cycle before W:

  - ``ins_seen`` is 1: nothing is written; ``ins_cancel`` pulses in cycle W and the acquire passes.
  - a way of the set is free: the entry is written at W and its valid bit set at W; ``block_valid``/``block_chid`` and ``loc_*`` are valid in the cycle before W, so ``u_sched`` sets ``blocked`` at W; ``ins_done`` pulses in cycle W.
  - the set is full: the set's parked flag is set at W; ``park_valid``/``park_chid`` are valid in the cycle before W, so ``u_sched`` sets ``parked`` at W; ``ins_park`` pulses in cycle W.

- After ``ins_done`` or ``ins_park`` the slot disarms its monitor and ignores ``seen``.
- Reason: a release whose way read comes after W sees the new entry or flag. A release whose way read came before W reached the port flops at W - 2 or earlier, so it is in ``seen`` by the cycle before W.
- A release whose set has no valid bit and no parked flag at the time of its way read matches nothing. The ways are read for every release, so that their read enable does not wait for the valid bits (a timing choice; the plan let such a release skip the read).

Wake
~~~~

- At E2 ``u_watch`` registers up to 4 wakes (``wake_valid[w]``, ``wake_chid[w]``) and clears the matched valid bits at E2.
- ``u_sched`` clears ``blocked`` and sets ``satisfied`` for each at E3.
- A release that finds the parked flag of its set pulses ``wake_parked`` at E2 and clears every parked flag. ``u_sched`` clears every ``parked`` bit at E3. A park at the same edge wins over the clear.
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
- A blocked or parked slot saves ``GET`` at the acquire's header, so the acquire runs again on reload. With ``fill_satisfied`` 1 the first acquire after the load passes without a read.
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
- ``ctrl_valid`` pulses a runlist write of enable and priority. Clearing ``enable`` of a blocked channel reads its location, pulses ``clear_*`` to ``u_watch``, and clears ``blocked``, ``parked`` and ``satisfied``; ``ctrl_done`` pulses when this is complete.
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
