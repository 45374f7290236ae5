Violet-HOST interface
=====================

Violet-HOST is the semaphore and channel-switch host engine of a GPU.
It serves 512 time-sliced channels.
It keeps up to ``SLOTS`` channels resident (6 in this build), fetches their pushbuffers over the memory hub's read port, unpacks methods into one FIFO per slot, and dispatches one method per cycle on the east port.
A semaphore acquire that fails blocks its channel in a four-way hashed watch list.
Releases on the release bus wake the satisfied waiters.

This note specifies what is seen at the ports and registers.
It is the reference for the testbench and the reference model.
Internal structure is in the design specification.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz). Every port except the register port is sampled and driven on its rising edge.
   * - ``regclk``
     - in
     - Register-port clock, 5.0 ns (200 MHz), asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Reset, active low, asynchronous at the port.

``rst_n`` resets both clock domains.
Each domain takes the reset through its own two-flop synchronizer, so each domain leaves reset two of its own clock edges after ``rst_n`` rises.
``rst_n`` must be held low for at least 4 cycles of ``regclk`` (20 ns), with both clocks running.
Each domain enters reset at the second of its own clock edges after ``rst_n`` falls.
``db_ready``, ``reg_ack`` and ``reg_err`` are 0 from that edge, ``hub_req_valid`` and ``disp_valid`` from the next.

While a domain is in reset:

- ``hub_req_valid``, ``db_ready`` and ``disp_valid`` are 0 (``clk`` domain).
- ``reg_ack`` and ``reg_err`` are 0 (``regclk`` domain).
- Every input transfer is ignored. A doorbell, release or hub return presented during reset is lost.

After reset every channel is disabled, not runnable, not blocked, not parked, not resident and not satisfied.
Channel state and the runlist memory hold no defined value.
Software must write a channel's state and then enable it.
The watch list is empty.
The memory hub is reset with this block, so no hub return from before the reset arrives after it.
The first transfer on any port but the doorbell may take place in the first cycle after its domain leaves reset.
A doorbell is accepted from the second cycle, since ``db_ready`` is 0 in the first.

A reset of one domain alone does not occur: ``rst_n`` is the only reset and it resets both.
The register port does not acknowledge a request that was raised while its domain was in reset until the request is seen again after reset (see Register port).
A request still held when the domain leaves reset, whenever it was raised, is then performed and acknowledged.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Port
     - Dir
     - Budget
   * - north
     - release bus
     - ``rel_valid``, ``rel_addr[47:0]``, ``rel_value[31:0]``
     - in
     - 600 ps
   * - north
     - feedthrough in
     - ``ft_in[575:0]``
     - in
     - 500 ps
   * - south
     - feedthrough out
     - ``ft_out[575:0]``
     - out
     - 500 ps
   * - west
     - hub read request
     - ``hub_req_valid``, ``hub_req_addr[47:5]``, ``hub_req_tag[7:0]`` (out); ``hub_req_ready`` (in)
     - 
     - 550 ps
   * - west
     - hub read return
     - ``hub_rsp_valid``, ``hub_rsp_tag[7:0]``, ``hub_rsp_data[255:0]``
     - in
     - 550 ps
   * - west
     - doorbell
     - ``db_valid``, ``db_chid[8:0]``, ``db_put[23:0]`` (in); ``db_ready`` (out)
     - 
     - 550 ps
   * - west
     - register port, on ``regclk``
     - ``reg_req``, ``reg_wr``, ``reg_addr[15:0]``, ``reg_wdata[31:0]`` (in); ``reg_ack``, ``reg_rdata[31:0]``, ``reg_err`` (out)
     - 
     - 2.0 ns
   * - east
     - dispatch
     - ``disp_valid``, ``disp_data[63:0]`` (out); ``disp_ready`` (in)
     - 
     - 400 ps
   * - south
     - scan
     - ``scan_en``, ``scan_in[15:0]`` (in); ``scan_out[15:0]`` (out)
     - 
     - 3.0 ns in shift

Budgets are the external delay at each port, counted from the mean clock arrival at the block's registers.
In the functional mode ``scan_en`` is 0 and ``scan_in`` is ignored.
``scan_out`` is 0 in the RTL; the scan chains are stitched in the layout.

Valid/ready transfers
~~~~~~~~~~~~~~~~~~~~~

The hub request, doorbell and dispatch ports use valid/ready.
A transfer takes place on a rising edge of ``clk`` at which both valid and ready are 1.
A sender that raises valid keeps valid and its data unchanged until the transfer.
A receiver may raise or lower ready in any cycle.
The release bus and the hub return have no ready. Each cycle with valid 1 is one transfer.

Feedthrough
-----------

``ft_out`` sampled at rising edge N+2 equals ``ft_in`` sampled at edge N, every cycle, in the functional mode.
The feedthrough has exactly two register stages, no enable, no reset and no logic.
Its value is undefined for the first two cycles after power-up.
It is not reset, so it keeps its two-cycle latency through a reset.

Pushbuffer
----------

A channel's pushbuffer is a ring of 32-bit words in memory.

- The ring starts at byte address ``base[47:8] * 256`` and holds ``limit`` words.
- ``GET`` is the index of the next word to be processed, ``PUT`` the index one past the last word written by software.
- Indices count 32-bit words. Word i lies at byte address ``base * 256 + 4 * i``.
- ``limit`` must be a multiple of 8, from 8 to 16,777,208. ``GET`` and ``PUT`` lie in ``[0, limit)``.
- The index after ``limit - 1`` is 0.
- The ring is empty when ``GET = PUT``. Software never lets ``PUT`` catch up with ``GET`` from behind, so at most ``limit - 1`` words are pending.

The ring holds packets. A packet is a header word and ``count`` data words.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - ``opcode``
   * - 28
     - reserved, ignored
   * - 27:16
     - ``count``, number of data words that follow (0 to 4095)
   * - 15:0
     - ``method``, first method address

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``NOP``
     - The ``count`` data words are skipped. Nothing is dispatched.
   * - 1
     - ``INCR``
     - Each data word is dispatched as one method. Data word k goes to method ``method + k`` (16 bits, wrapping).
   * - 3
     - ``NONINCR``
     - Each data word is dispatched to ``method``.
   * - 4
     - ``ACQ_EQ``
     - Semaphore acquire, equal. ``count`` must be 3.
   * - 5
     - ``ACQ_GEQ``
     - Semaphore acquire, greater or equal with wrap. ``count`` must be 3.
   * - 2, 6, 7
     - reserved
     - Handled as ``NOP``.

An acquire packet's data words are: the semaphore address bits 31:0 (bits 1:0 ignored), the address bits 47:32 in bits 15:0 (bits 31:16 ignored), and the target value.
An acquire packet whose ``count`` is not 3 is handled as ``NOP``.

Packet rules:

- A packet starts only when its last word lies before ``PUT``, that is when ``(PUT - GET) mod limit > count`` with ``GET`` at its header. Until then the channel waits at the header.
- Words at or beyond ``PUT`` are never used, even if they were fetched in a beat. A word is used only if ``PUT`` lay beyond it when its fetch was issued. Words fetched before ``PUT`` moved past them are fetched again.
- Methods of one channel are dispatched in ring order, with none lost or repeated, across any number of switches between slots.

Method entry and dispatch
-------------------------

Each dispatched method is one 64-bit word on ``disp_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - data word
   * - 47:32
     - method address
   * - 56:48
     - channel ID (``chid``)
   * - 63:57
     - 0

The port may dispatch methods of different channels in any interleaving.
Within one channel the order is ring order.
With ``disp_ready`` held at 1 and enough pushbuffer data fetched, the block dispatches at least 98 methods per 100 cycles.

Semaphores
----------

An acquire compares a 32-bit semaphore value ``v`` with the packet's ``target``:

- ``ACQ_EQ`` passes when ``v = target``.
- ``ACQ_GEQ`` passes when ``v - target``, taken as a signed 32-bit number, is 0 or more.

The acquire reads the word at the semaphore address through the hub read port (one 32-byte read, tag kind 1).
If the compare passes, or a release satisfying the acquire was seen on the release bus since the read was requested, the channel goes on with the next packet.
Otherwise the channel blocks: it is entered into the watch list, or parked when its watch set is full, and leaves its slot.
A blocked channel's saved ``GET`` points at the acquire's header.

A release is one cycle of ``rel_valid`` with ``rel_addr`` (byte address; bits 1:0 ignored) and ``rel_value``.
A release satisfies a waiter whose address bits 47:2 equal the release's and whose compare passes with ``v = rel_value``.
Every satisfied waiter is woken.
A blocked or parked channel stays runnable. A wake clears ``blocked`` (a parked wake, ``parked``), so the channel can be picked again.
A blocked channel that is woken passes its acquire without another read when it is loaded again.
A release that satisfies no waiter and no parked entry, and maps to no set with its parked flag at 1, has no effect.

Ordering rule (outside requirement on the memory system): a release appears on the release bus only when every hub read accepted at the port in a later cycle returns the released value or a newer one.
The testbench's memory model updates the semaphore word no later than the cycle in which the release is on the bus, and the bench checks this rule.

Watch sets: the set of an address is the XOR of ``addr[9:2]``, ``addr[17:10]``, ``addr[25:18]``, ``addr[33:26]``, ``addr[41:34]`` and ``{2'b00, addr[47:42]}``.
Each set holds 4 waiters.
A channel that blocks on a full set is parked.
A parked channel's acquire (address, target and operation) is held in one of 8 parked entries when one is free, from the park to the channel's next load or disable, and every release in that time is compared with it.
A later release whose address maps to a set on which a channel was parked wakes every parked channel.
A parked channel that is woken executes its acquire again when it is loaded, with a new read.
If the channel has a parked entry and the acquire at ``GET``, wherever ``GET`` now points, has the entry's address, target and operation, it passes when the new read passes or a release since its first read, the one before the park, satisfied it.
Any other packet at ``GET`` drops the parked entry's record; an acquire there counts its own read and the releases from that read on.
A channel parked while all 8 entries are in use has none: when woken it executes its acquire again with a new read, and only that read and the releases from its request on count.

Latency: with a slot free, ``hub_req_ready`` at 1, and no other activity, a release that wakes a blocked channel gives the woken channel's first pushbuffer fetch on ``hub_req_valid`` at most 12 cycles after the cycle in which ``rel_valid`` is 1.
A channel-state access in the woken channel's bank (a register access, a doorbell, a load or a save) can delay its load, and so its fetch.
Parked wakes are outside this bound.

Hub read port
-------------

A request reads 32 bytes at byte address ``{hub_req_addr, 5'b0}``.
The return carries the same tag on ``hub_rsp_tag`` and the 32 bytes on ``hub_rsp_data``; byte 0 is ``hub_rsp_data[7:0]`` and 32-bit word w is ``hub_rsp_data[32*w +: 32]``.

.. list-table:: Tag
   :header-rows: 1

   * - Bits
     - Field
   * - 7
     - kind: 0 pushbuffer fetch, 1 semaphore read
   * - 6:3
     - slot number
   * - 2:0
     - sequence

Returns may come in any order, at most one a cycle, and with any delay.
The hub returns exactly one response for every accepted request.
At most 16 requests are outstanding per slot (the tag gives each a distinct sequence); the block issues no more.
The testbench's hub model returns after 64 cycles nominally and reorders returns across tags.

Doorbell
--------

A doorbell transfer sets channel ``db_chid``'s ``PUT`` to ``db_put`` and makes the channel runnable.
If the channel is resident, its slot takes the new ``PUT`` and fetches the new words.
A doorbell to a channel that is disabled updates ``PUT`` and marks the channel runnable; it runs when it is enabled.
A doorbell that arrives while its channel is leaving its slot because its ring was empty keeps the channel runnable.
``db_ready`` may be low for some cycles while doorbells queue. Doorbells take effect in the order in which they were accepted.

Channel scheduling
------------------

A channel is picked when it is enabled, runnable, not resident, not blocked and not parked.
Among such channels the highest ``priority`` (3 highest) goes first, and channels of one priority are taken in round-robin order of chid.
Each priority has its own round-robin pointer, the chid loaded last at that priority.
The next channel of the priority is the first eligible one above the pointer, up to chid 511, then from chid 0.
While a register write holds a channel, or a disable of it is in progress, that channel is not picked; in the cycles in which it would be the pick of its group of 32 (chid / 32), no channel of that group is picked.
A picked channel is loaded into a free slot, where it is resident.
It leaves its slot (its state is saved) when:

- it blocks or parks on an acquire;
- its time slice has expired, another channel is waiting to be picked, and it is at a packet boundary;
- its ring is empty (``GET = PUT`` at a packet boundary); it then stops being runnable unless a doorbell arrived;
- it is disabled; it leaves at the next packet boundary or at once while waiting at a header.

A slot is free again only when every method of its channel has left the FIFO and every hub request of the slot has returned.
``CH_STATUS.resident`` falls when the slot is free. Up to two of the channel's methods can then still wait at the dispatch port; they leave before any later method of the channel.
A channel is resident in at most one slot at a time.

``slice`` counts cycles of ``clk``. The count starts when the channel is loaded. 0 means no limit.

Register port
-------------

The port is a four-phase request/acknowledge handshake on ``regclk``:

1. The requester sets ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds all of them until ``reg_ack`` is 1.
2. The block performs the access and raises ``reg_ack``, with ``reg_rdata`` and ``reg_err`` valid while ``reg_ack`` is 1.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request may be raised in the cycle after ``reg_ack`` is seen 0.

``reg_addr`` is a byte address; bits 1:0 are ignored.
``reg_err`` is 1 for an access to an address that is not in the map, and for a refused write.
A refused or erroneous write changes nothing. ``reg_rdata`` is 0 on a write or an error.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x5648_0100 plus ``SLOTS`` in bits 7:0 (0x5648_0106 at ``SLOTS`` = 6)
   * - 0x0004
     - ``STATUS``
     - RO
     - 15:0 slots busy (bit s for slot s); 16 a release was lost? never, reads 0
   * - 0x0010
     - ``CH_SEL``
     - RW
     - 8:0 channel for the registers below
   * - 0x0014
     - ``CH_GET``
     - RW
     - 23:0 ``GET``
   * - 0x0018
     - ``CH_PUT``
     - RW
     - 23:0 ``PUT``
   * - 0x001C
     - ``CH_BASE_LO``
     - RW
     - 31:0 ``base[39:8]``
   * - 0x0020
     - ``CH_BASE_HI``
     - RW
     - 7:0 ``base[47:40]``
   * - 0x0024
     - ``CH_LIMIT``
     - RW
     - 23:0 ``limit``
   * - 0x0028
     - ``CH_SLICE``
     - RW
     - 15:0 ``slice``
   * - 0x002C
     - ``CH_CTRL``
     - RW
     - 0 ``enable``; 2:1 ``priority``
   * - 0x0030
     - ``CH_STATUS``
     - RO
     - 0 runnable; 1 blocked; 2 parked; 3 resident; 4 satisfied; 5 enable; 7:6 priority
   * - 0x0034
     - ``CH_KICK``
     - WO
     - writing 1 to bit 0 makes the channel runnable
   * - 0x0040
     - ``WATCH_SEL``
     - RW
     - 7:0 set; 9:8 way
   * - 0x0044 to 0x0050
     - ``WATCH_DATA0`` to ``WATCH_DATA3``
     - RO
     - the selected watch entry, bits 31:0 to 127:96
   * - 0x0054
     - ``WATCH_STATUS``
     - RO
     - 0 entry valid; 1 the set has parked channels

Bits that the map does not list read as 0 and are ignored on writes.

Writes to ``CH_GET``, ``CH_PUT``, ``CH_BASE_LO``, ``CH_BASE_HI``, ``CH_LIMIT`` and ``CH_SLICE`` are refused with ``reg_err`` while the selected channel is resident.
Software disables a channel and waits until ``CH_STATUS.resident`` is 0 before it writes the channel's state.
A write to ``CH_CTRL`` that clears ``enable``:

- makes a resident channel leave its slot (see Channel scheduling);
- removes the channel's watch entry or parked entry and clears blocked, parked and satisfied, so the acquire is executed again with a read when the channel is enabled and picked;
- leaves ``runnable`` as it is, so a channel with work left runs when it is enabled again.

A disable clears a parked channel's parked bit (``CH_STATUS.parked``) but not the parked flag of its watch set.
``WATCH_STATUS`` bit 1 of the set still reads 1, also when no channel is parked on the set any more.
The flag stays until a release whose address maps to a set with its parked flag at 1.
That release clears the flag of every set and wakes every parked channel, as for any parked wake.
A flag left by a disable thus costs at most one parked wake; it wakes no disabled channel.

Disable against a failing acquire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A disable can meet a resident channel whose acquire has failed and whose slot is entering it into the watch list, or parking it.
The slot takes this insertion decision before it leaves, so there are two outcomes:

.. list-table::
   :header-rows: 1

   * - Outcome
     - When
     - State after the write
   * - kept
     - the disable reaches the scheduler no later than the insertion
     - disabled and blocked with its watch entry, or disabled and parked with its set's parked flag and, if it had one, its parked entry
   * - cleared
     - the insertion reaches the scheduler first
     - disabled; blocked, parked and satisfied 0; no watch entry or parked entry

We count cycle r as the cycle in which ``hub_rsp_valid`` carries the failing read's return, and cycle s as under Watch debug reads: the first cycle in which the ``CH_CTRL`` write is seen in ``clk``.
With no other register access, insertion, watch access or release in flight, the disable reaches the scheduler in cycle s + 4 and the insertion in cycle r + 6.
The outcome is kept for s <= r + 2 and cleared for s >= r + 3.
A location write queued in the runlist delays the disable, and a way cycle taken by a release queue or a watch access delays the insertion, so under load software sees either outcome and cannot choose.

A kept channel stays a waiter while it is disabled:

- enabled again, it waits on without a new semaphore read;
- a satisfying release wakes a kept blocked channel, enabled or not; it then has satisfied 1 and passes its acquire without a read when loaded;
- any parked wake wakes a kept parked channel, enabled or not; it then has parked 0 and keeps its parked entry if it had one, so its new read when loaded passes if a release since its first read satisfied it; without an entry only its new read and the releases from that read's request on count.

Software that disables a channel to change its state waits until ``CH_STATUS.resident`` is 0 and then writes ``CH_CTRL`` with enable 0 once more.
The second write is needed even when blocked, parked and satisfied read 0, because a kept parked channel that a parked wake has reached reads 0 in all three and can still hold a parked entry.
A second disable clears blocked, parked, satisfied, the watch entry and the parked entry, so the acquire at the saved ``GET``, or at a ``GET`` that software writes, is executed again with a read, and releases before that read no longer count.

Reads of the channel-state registers return the saved state. While the channel is resident the saved ``GET`` may be older than the slot's.
Writes to read-only registers and reads of ``CH_KICK`` give ``reg_err``.

Watch entry (``WATCH_DATA``): bits 8:0 chid, 54:9 ``addr[47:2]``, 86:55 target value, 87 op (0 ``ACQ_EQ``, 1 ``ACQ_GEQ``), 127:88 0.

Watch debug reads
~~~~~~~~~~~~~~~~~

A read of ``WATCH_DATA0`` to ``WATCH_DATA3`` or ``WATCH_STATUS`` is a watch access.
Each watch access makes exactly one debug read of the set and way that ``WATCH_SEL`` selects.
The debug read takes one way cycle, a ``clk`` cycle in which the watch ways serve it instead of a release.
No other register access takes a way cycle, and an access to ``WATCH_SEL`` takes none either.

We count ``clk`` cycles from cycle s, the first cycle in which the request is seen in ``clk``.
Cycle s starts at the second rising edge of ``clk`` after the rising edge of ``regclk`` that first samples ``reg_req`` at 1.
While the release queue has a free entry and no insertion goes first, a watch access runs as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - s + 3
     - way cycle of the debug read
   * - s + 6
     - result ready; ``reg_ack`` is 1 from the third rising edge of ``regclk`` after the edge that starts cycle s + 6

The result is the entry, the valid bit and the parked flag as they stand in the way cycle.
A valid bit that a wake clears at the edge ending the way cycle still reads as 1.

A release is due at the watch ways in the cycle after its ``rel_valid`` cycle.
When a debug read or an insertion takes that cycle, the release waits in the release queue, and every later release queues behind it.
The queue has 4 entries and loses one for each cycle without a release.
A debug read thus delays by exactly 1 cycle the release due in its way cycle, the releases then queued, and every later release until the queue has drained.
One watch access adds at most 1 cycle to the wake of any release and to the woken channel's fetch.
With the queue empty, the release due in way cycle s + 3 is the one whose ``rel_valid`` cycle is s + 2.
Without an insertion or a watch access no release waits, so other register accesses never delay a wake.

Releases delay the debug read only through the queue:

- The debug read keeps way cycle s + 3 while the queue has a free entry.
- The queue fills only when releases arrive in every cycle. Each way cycle that an insertion or a debug read takes during such a stream adds one entry. Four of them fill the queue.
- With the queue full, the debug read waits for a cycle c in which ``rel_valid`` is 0. Its way cycle is then c + 3 and its result is ready in cycle c + 6.
- An insertion that waits at the same time goes first at most once, since the two take turns.

A watch access can thus wait as long as releases arrive in every cycle with the queue full.
For example, with four watch accesses served in one unbroken stream and a fifth waiting, the last release before cycle c is due at the ways 5 cycles late, and its fetch comes 15 cycles after its ``rel_valid`` cycle.

Requests that meet
------------------

- A doorbell and a register write of ``CH_PUT`` to the same channel take effect in the order in which they reach channel state; the order between a doorbell and a register write that overlap in time is free.
  The later one's ``PUT`` stands, whole: ``CH_PUT`` then reads one of the two values, never another.
  The doorbell makes the channel runnable in either order.
  Software may rely on two orders only: a doorbell accepted after the write's ``reg_ack`` takes effect after the write, and a doorbell whose ``PUT`` a ``CH_PUT`` read has returned took effect before any later write.
  With cycle s as under Watch debug reads and no other doorbell or channel-state access in flight, a doorbell accepted in cycle s + 3 or earlier goes first, so the write's ``PUT`` stands; one accepted in cycle s + 4 or later goes last, so its own ``PUT`` stands.
  A queued doorbell, or a load or save of the same bank, moves this boundary.
- Two doorbells to one channel take effect in acceptance order; the last ``PUT`` stands.
- A release in the same cycle as a channel's acquire read request is seen by that acquire (through the read or the monitor).
- Several releases that satisfy the same waiter wake it once.
- A register write to a channel that is being picked is either refused (the channel became resident) or completes before the load, which then uses the written state.
  A refused write changes nothing, and the load uses the state from before it.
  From cycle s + 2 the write holds the channel out of the pick until the write is in channel state.
  A channel woken by a release in cycle c is picked in cycle c + 5 when the block is otherwise idle, so its write is refused for c <= s - 4 and completes first for c >= s - 3.
