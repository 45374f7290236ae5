Bus plan
========

This plan gives, for each long bus of ``violet_host``, its hops from register to register, with the stations, wire, routing layers, repeaters and the worst setup and hold slack of each hop.
It covers the three buses that the customer's requirements (Violet-HOST requirements) name as known risks (the hub return into the six slots and their FIFOs, the dispatch gather back to the east edge, and the release loop from the north edge to the hub request on the west edge), and the feedthrough, the hub request and the doorbell.
It also gives the distance from every port pin to its port register, and the layers and cells of each feedthrough bit.

Unless a figure names another run, it comes from the layout of release 1.3, run p9 (Layout of release 1.3): ``make figures`` on the routed database after the routed ECO (``12_route_eco``), its extraction, and the filled DEF (``13_fill.def``).
Run s2 is release 1.0's layout, which release 1.1 and 1.2 carry with an ECO (run e1); run s1 is ``make signoff`` at commit ec98bc4.
Where run s1 differs much, the plan gives both.

Release 1.3 adds ``u_park``, the parked entries (Violet-HOST design specification, section "Units").
It has no port and is no long bus, and no hop of this plan starts or ends in it; the release loop's E7 passes through it (section "Release loop").
Release 1.3 keeps the six slots.

The slack in this plan comes from the flow's own extraction: ``12_route_eco.spef``, written by the routed ECO stage after it routes the nets of its resized inverters again, read by the timer in a session of one corner with ``constraints/func.sdc``.
It is not the sign-off command's slack, which comes from the command's own extraction and its own timing.

``make figures`` makes the figures.
``flow/figures.tcl`` reads the routed database and its SPEF, times one corner a session, and writes four dumps at each corner: clock arrivals, port registers, long buses bit by bit, and the bus plan.
``scripts/route_figures.py`` reads the dumps of both corners and the filled DEF, prints the figures and writes ``feedthrough_bits.txt``.

Buses
-----

Every budget is on ``clk`` and counts from the clock arrival at the register nearest the mean arrival (``at_mean_arrival``). Every minimum is 0 ps.

.. list-table::
   :header-rows: 1

   * - Bus
     - Ports
     - Edge
     - Bits
     - Budget (ps)
   * - feedthrough
     - ``ft_in[575:0]`` in, ``ft_out[575:0]`` out
     - north in, south out
     - 576 in, 576 out
     - 500 in, 500 out
   * - hub return
     - ``hub_rsp_valid``, ``hub_rsp_tag[7:0]``, ``hub_rsp_data[255:0]``
     - west
     - 265 in
     - 550
   * - hub request
     - ``hub_req_valid``, ``hub_req_addr[47:5]``, ``hub_req_tag[7:0]`` out, ``hub_req_ready`` in
     - west
     - 52 out, 1 in
     - 550
   * - dispatch
     - ``disp_valid``, ``disp_data[63:0]`` out, ``disp_ready`` in
     - east
     - 65 out, 1 in
     - 400
   * - release
     - ``rel_valid``, ``rel_addr[47:0]``, ``rel_value[31:0]``
     - north
     - 81 in
     - 600
   * - doorbell
     - ``db_valid``, ``db_chid[8:0]``, ``db_put[23:0]`` in, ``db_ready`` out
     - west
     - 34 in, 1 out
     - 550

How the figures are taken
-------------------------

- A hop runs from one group of registers, macros or ports to the next. ``flow/figures.tcl`` names each hop by its start and its end. The timer gives the worst setup path and the worst hold path to each end of the hop, from any start of the hop.
- A register or macro starts at its clock pins and ends at its data pins, or at the pins that the hop names. The scan pins are left out, since ``scan_en`` is 0 in func.
- The stations of a hop are the registers or macro pins at its end, grouped as the RTL names them. The tables give the count of each group.
- Distance is the largest Manhattan distance on the hop between the centre of the start and the centre of the end, in um. The centre is that of a cell's outline, of a port's pin shapes, or of a macro pin's shapes, since a macro has its pins on one edge. Wire is the largest wire length of one path, over whole nets with their branches.
- Layers give the wire of every net on the hop's worst paths, each net once. M1 carries pins and vias only.
- Repeaters are the buffers, inverters and hold cells on the worst setup paths of the hop, each cell once. A hold cell is an ``HB*xp67`` master; a port buffer that hold repair gave such a master counts as a hold cell. The inverters include the one behind each scan flop, which gives QN only.
- Setup slack is at SS and hold slack at FF, the worst over the hop's ends.
- The script fails on a missing or cut dump, a line it cannot parse, a bus or a hop of the plan missing from the dump, a hop that is not in the plan, a hop without a timed path, an end without timed setup or hold, a wire above M7, and hop ends that differ between the SS and FF dumps.
- It also fails when a port register lies farther from its pin than the bound of its interface (section "Port registers at their pins").
- The per-bit figures of each port (sections "Stations" to "Slack") keep their own checks: a bit count other than the RTL's, a feedthrough bit with other than 2 stations, through logic or to another ``ft_out`` bit.

Hub return
----------

The 256 data bits enter on the west edge, pass the hub's input flops and its re-timing stage, fan out to both staging beats of each of the six slots, and reach each FIFO macro's write data through the unpacker.

.. list-table:: Hub return, run p9 (slack in ps, lengths in um)
   :header-rows: 1

   * - Hop
     - Start
     - End (stations)
     - Distance, wire
     - Wire by layer
     - Repeaters (most a path)
     - SS setup
     - FF hold
   * - pins
     - ``hub_rsp_data``, ``hub_rsp_tag``, ``hub_rsp_valid`` (west pins)
     - ``u_hub.port_data`` (256), ``port_tag`` (8), ``port_valid`` (1)
     - 19.9, 73.8
     - M2 636, M3 692, M4 3,054, M5 1,045, M6 1,318, M7 33
     - 770: 4 buf, 766 hold (4)
     - +210.5
     - +30.3
   * - re-timing
     - ``u_hub.port_*``
     - ``u_hub.rsp_data`` (256), ``rsp_tag`` (8), ``rsp_valid`` (1)
     - 95.0, 122.3
     - M2 1,971, M3 801, M4 3,907, M5 756, M6 5,588, M7 148
     - 266 inv (2)
     - +711.5
     - +17.6
   * - staging
     - ``u_hub.rsp_*``
     - ``g_slot[s].u_slot.g_beat[b].stored`` (3,072), ``semaphore_value`` (192), ``state`` (24), ``beat_arrived`` (12), ``semaphore_pending`` (6), the enables of the beat clock gates ``g_slot[s].u_slot.g_beat[b].u_gate`` (12)
     - 193.6, 331.8
     - M2 3,635, M3 7,753, M4 12,427, M5 12,548, M6 11,645, M7 7,584
     - 881: 314 buf, 567 inv (8)
     - +316.0
     - +29.9
   * - unpacker
     - ``g_slot[s].u_slot.g_beat[b].stored``
     - ``g_slot[s].u_slot.fifo_wdata[31:0]`` (192)
     - 96.3, 147.4
     - M2 1,275, M3 2,389, M4 2,589, M5 3,278, M6 1,622, M7 1,393
     - 131: 12 buf, 118 inv, 1 hold (3)
     - +511.7
     - +36.9
   * - FIFO write
     - ``g_slot[s].u_slot.fifo_wdata``
     - ``g_slot[s].u_fifo.u_macro`` ``wdata_in`` (384 pins on 6 macros)
     - 71.2, 147.2
     - M2 1,890, M3 2,624, M4 2,776, M5 2,745, M6 5,525, M7 596
     - 796: 384 inv, 412 hold (5)
     - +616.9
     - +17.7

- The staging hop's worst setup is ``u_hub.rsp_data[163]`` to ``g_slot[1].u_slot.semaphore_value[3]``, +316.0 ps. The hop has up to 9 logic cells a path. The data bits into the staging beats (``stored``) have +402.4 ps of setup and +29.9 ps of hold slack. The beat clock gates' enables have +444.4 ps, ``state`` +439.0 ps.
- The FIFO write hop counts the whole 64-bit ``fifo_wdata``. Bits 31:0 carry the return word. Its 412 hold cells lie on the paths to the macros' write pins, whose hold time takes the 10% macro derate.
- The re-timing hop has the least hold slack of the bus, +17.6 ps at FF to ``u_hub.rsp_data[164]``.
- The 265 input flops stand within 19.9 um of their pins (``u_hub.port_data[237]``). In run s1 ``u_hub.port_valid`` stood 108.1 um from ``hub_rsp_valid``.
- The input flops stand in the west port region (Flow notes, section "Port registers"). The re-timing hop spans up to 95.0 um (12.0 um in run s1) and keeps +711.5 ps of setup slack.

Dispatch gather
---------------

Each FIFO macro's read port feeds two head registers of its slot in ``u_disp``. The round-robin pick takes one head a cycle into the skid buffer at the east pins.

.. list-table:: Dispatch gather, run p9 (slack in ps, lengths in um)
   :header-rows: 1

   * - Hop
     - Start
     - End (stations)
     - Distance, wire
     - Wire by layer
     - Repeaters (most a path)
     - SS setup
     - FF hold
   * - read address
     - ``u_disp`` registers
     - ``g_slot[s].u_fifo.u_macro`` ``raddr_in`` (42 pins), ``ren_in`` (6)
     - 69.4, 152.0
     - M2 237, M3 514, M4 159, M5 332, M6 262, M7 155
     - 109: 63 inv, 46 hold (6)
     - +434.3
     - +18.0
   * - read data
     - ``g_slot[s].u_fifo.u_macro`` ``rdata_out``
     - ``u_disp.head`` (768)
     - 95.1, 115.4
     - M2 771, M3 1,459, M4 2,170, M5 5,784, M6 7,389, M7 359
     - none
     - +652.8
     - +181.0
   * - pick
     - ``u_disp`` registers
     - ``u_disp.disp_data`` (64), ``spare_data`` (64), ``disp_valid`` (1), ``buffer_full`` (1)
     - 113.6, 303.1
     - M2 268, M3 638, M4 803, M5 505, M6 658, M7 122
     - 103: 11 buf, 84 inv, 8 hold (7)
     - +142.6
     - +27.8
   * - pins
     - ``u_disp.disp_data``, ``disp_valid``
     - ``disp_data``, ``disp_valid`` (east pins, 65)
     - 17.5, 29.2
     - M2 219, M3 436, M4 363, M5 121, M6 66, M7 10
     - 130: 65 buf, 65 inv (2)
     - +444.4
     - +41.7
   * - ready
     - ``disp_ready`` (east pin)
     - ``u_disp.disp_data`` (64), ``spare_data`` (64), ``disp_valid``, ``buffer_full``
     - 17.7, 96.0
     - M2 125, M3 316, M4 95, M5 29
     - 84: 2 buf, 72 inv, 10 hold (5)
     - +205.7
     - +47.4
   * - pop
     - ``u_disp`` registers
     - ``g_slot[s].u_slot.used`` (48)
     - 166.8, 203.4
     - M2 125, M3 110, M4 144, M5 252, M6 426, M7 103
     - 65: 4 buf, 61 inv (9)
     - +125.1
     - +132.2

- The pop has the least setup slack of the gather: ``u_disp.head_valid[2]`` to ``g_slot[0].u_slot.used[7]``, +125.1 ps. The hop has up to 16 logic cells and 203.4 um of wire a path.
- The pick follows: ``u_disp.head_valid[2]`` to ``u_disp.disp_data[2]``, +142.6 ps. The hop has up to 11 logic cells and 303.1 um of wire a path.
- The read address has the least hold slack of the gather, +18.0 ps at FF to ``g_slot[4].u_fifo.u_macro/ren_in``.
- The skid buffer stands within 17.7 um of the east pins (``u_disp.buffer_full``, from ``disp_ready``), and ``disp_ready`` carries up to 96.0 um of wire to its registers. In run s1 they were 147.9 um and 308.6 um.

Release loop
------------

The release loop runs the edges E0 to E9 of the specification (Violet-HOST design specification, section "The release loop"), one cycle a hop, from the release pins on the north edge to the hub request on the west edge.

.. list-table:: Release loop, run p9 (slack in ps, lengths in um)
   :header-rows: 1

   * - Edge
     - Start
     - End (stations)
     - Distance, wire
     - Wire by layer
     - Repeaters (most a path)
     - SS setup
     - FF hold
   * - E0 release port flops
     - ``rel_valid``, ``rel_addr``, ``rel_value`` (north pins)
     - ``u_watch.port_addr`` (46), ``port_value`` (32), ``port_valid`` (1)
     - 48.8, 50.0
     - M2 246, M3 235, M4 772, M5 151, M6 324, M7 22
     - 226: 19 buf, 207 hold (4)
     - +195.8
     - +21.8
   * - E1 way read
     - ``u_watch.port_*``
     - ``u_watch.u_way0`` to ``u_way3`` ``addr_in`` (32 pins), ``ce_in`` (4); ``u_watch.read_addr`` (46), ``read_value`` (32), ``read_set`` (8), ``read_valid_bits`` (4), ``read_valid``, ``read_parked``
     - 137.1, 311.4
     - M2 817, M3 3,255, M4 2,304, M5 4,050, M6 2,421, M7 1,889
     - 242: 93 buf, 147 inv, 2 hold (5)
     - +69.5
     - +53.3
   * - E1 acquire monitors
     - ``u_watch.port_*``
     - ``g_slot[s].u_slot.seen`` (6)
     - 144.7, 211.5
     - M2 56, M3 69, M4 47, M5 121, M6 39, M7 131
     - 5: 2 buf, 3 inv (3)
     - +48.8
     - +126.2
   * - E2 compare
     - ``u_watch.u_way0`` to ``u_way3`` ``rd_out``, ``u_watch.read_*``
     - ``u_watch.wake_valid`` (4), ``wake_chid`` (36), ``wake_parked`` (1)
     - 202.1, 489.6
     - M2 222, M3 278, M4 525, M5 716, M6 1,176, M7 345
     - 23: 3 buf, 20 inv (6)
     - +151.0
     - +44.7
   * - E3 bitmaps
     - ``u_watch.wake_*``
     - ``u_sched.blocked``, ``satisfied``, ``parked`` (512 each)
     - 228.6, 434.6
     - M2 3,328, M3 6,178, M4 4,872, M5 8,073, M6 3,492, M7 1,483
     - 555: 102 buf, 453 inv (8)
     - +151.9
     - +57.5
   * - E4 group pick
     - ``u_sched`` registers
     - ``u_sched.group_valid`` (16), ``group_after`` (16), ``group_level`` (32), ``group_index`` (80)
     - 73.5, 182.5
     - M2 855, M3 1,688, M4 745, M5 529, M6 110, M7 125
     - 170: 3 buf, 165 inv, 2 hold (7)
     - +23.5
     - +51.7
   * - E5 final pick
     - ``u_sched`` registers
     - ``u_sched.load_valid``, ``load_slot`` (3), ``load_chid`` (9), ``load_satisfied``
     - 76.4, 225.5
     - M2 164, M3 280, M4 176, M5 148, M6 63, M7 114
     - 26: 1 buf, 25 inv (6)
     - +56.8
     - +40.3
   * - E6 bank address
     - ``u_sched.load_*``
     - ``u_chst.u_bank0_lo`` to ``u_bank1_hi`` ``addr_in`` (32 pins), ``ce_in`` (4); ``u_chst.fill_valid``, ``fill_bank``, ``fill_slot`` (4), ``fill_chid`` (9), ``fill_satisfied``
     - 229.8, 354.6
     - M2 240, M3 171, M4 666, M5 134, M6 1,653, M7 87
     - 43: 8 buf, 19 inv, 16 hold (6)
     - +116.8
     - +55.6
   * - E7 slot load
     - ``u_chst`` bank macros ``rd_out``, ``u_chst.fill_*``
     - ``g_slot[s].u_slot`` (1,968 flops): ``ins_addr`` (276), ``base`` (240), ``ins_target`` (192), ``fetch``, ``get``, ``limit``, ``position``, ``put`` (144 each), ``method``, ``slice``, ``slice_count`` (96 each), ``remaining`` (72), ``chid`` (54), ``state`` (24), ``opcode`` (18), ``acquire_word`` (12) and 12 one-bit flops a slot (``armed``, ``dispatch``, ``doorbell_seen``, ``increment``, ``ins_geq``, ``ins_req``, ``leave_valid``, ``progress``, ``ring_empty_leave``, ``satisfied``, ``save_req``, ``seen``)
     - 151.3, 543.2
     - M2 3,319, M3 7,070, M4 5,626, M5 6,687, M6 2,957, M7 3,650
     - 357: 144 buf, 213 inv (9)
     - +164.1
     - +41.7
   * - E8 fetch request
     - ``g_slot[s].u_slot`` registers
     - ``g_slot[s].u_slot.req_addr`` (258), ``req_tag`` (48), ``req_valid`` (6)
     - 73.3, 241.7
     - M2 945, M3 999, M4 1,412, M5 171, M6 684, M7 29
     - 151: 11 buf, 140 inv (6)
     - +42.6
     - +30.5
   * - E9 request flops
     - ``g_slot[s].u_slot.req_*``
     - ``u_hub.hub_req_addr`` (43), ``hub_req_tag`` (8), ``hub_req_valid``, ``spare_addr`` (43), ``spare_tag`` (8), ``buffer_full``, ``last_grant`` (5)
     - 103.6, 279.4
     - M2 492, M3 303, M4 1,392, M5 94, M6 549, M7 20
     - 25: 7 buf, 16 inv, 2 hold (8)
     - +213.0
     - +52.4
   * - request pins
     - ``u_hub.hub_req_*``
     - ``hub_req_valid``, ``hub_req_addr``, ``hub_req_tag`` (west pins, 52)
     - 23.6, 61.2
     - M2 134, M3 130, M4 110, M5 279, M6 557, M7 210
     - 104: 52 buf, 52 inv (2)
     - +294.5
     - +45.0

- The least setup slack of the loop is at E4, +23.5 ps: ``u_sched.runnable[74]`` to ``u_sched.group_index[11]``, on a hop of up to 18 logic cells a path. It is also the design's worst setup slack at SS in these sessions.
- Next is E8, +42.6 ps from ``g_slot[5].u_slot.fetch[7]`` to ``g_slot[5].u_slot.req_addr[43]``, on a hop of up to 25 logic cells a path.
- The acquire monitors follow, +48.8 ps from ``u_watch.port_value[0]`` to ``g_slot[5].u_slot.seen``, on a hop of up to 22 logic cells and 144.7 um.
- E5 has +56.8 ps, from ``u_sched.group_index[22]`` to ``u_sched.load_satisfied`` (up to 20 logic cells a path), and E1 +69.5 ps, from ``u_watch.port_addr[24]`` to ``u_watch.read_valid`` (up to 14 logic cells a path).
- The longest hops are E6 (229.8 um from ``u_sched`` to the channel-state banks and ``u_chst.fill_*``), E3 (228.6 um from ``u_watch`` to the bitmaps) and E2 (202.1 um from the watch ways' read pins to ``u_watch.wake_*``). Each meets its cycle at SS, so the loop keeps its 10 edges and its 2 spare cycles.
- E7 also ends at each slot's acquire (``ins_addr``, ``ins_target``, ``ins_geq``) and its monitor flops (``armed``, ``seen``): at a load from a parked entry, ``u_park`` gives the slot the entry's acquire, and the slot arms its monitor with it at E7 (Violet-HOST design specification, section "Wake"). On 660 of the hop's 1,968 worst setup paths the repeaters include cells of ``u_park``.
- E0 has the least hold slack of the loop, +21.8 ps at FF to ``u_watch.port_addr[23]``.

Feedthrough
-----------

.. list-table:: Feedthrough, run p9 (slack in ps, lengths in um)
   :header-rows: 1

   * - Hop
     - Start
     - End (stations)
     - Distance, wire
     - Wire by layer
     - Repeaters (most a path)
     - SS setup
     - FF hold
   * - in to S1
     - ``ft_in`` (north pins)
     - ``u_ft.stage1`` (576)
     - 11.8, 21.1
     - M2 950, M3 2,434, M4 414, M5 1,899, M6 172, M7 1,932
     - 1,704: 19 buf, 1,685 hold (3)
     - +285.9
     - +28.7
   * - S1 to S2
     - ``u_ft.stage1``
     - ``u_ft.stage2`` (576)
     - 168.0, 226.0
     - M2 122, M3 220, M4 222, M5 268, M6 4,907, M7 94,120
     - 1,711: 17 buf, 1,694 inv (3)
     - +471.0
     - +64.0
   * - S2 to out
     - ``u_ft.stage2``
     - ``ft_out`` (south pins, 576)
     - 10.0, 75.6
     - M2 558, M3 2,694, M4 383, M5 2,139, M6 86, M7 552
     - 1,152: 576 buf, 576 inv (2)
     - +323.1
     - +28.9

The feedthrough pins lie on M7, and the nets between the stations route on M6 and M7 only (Routing notes, section "Routing").
The routed ECO stage made the inverters of two station nets between S1 and S2, ``net3847`` and ``net3912``, ``INVx2`` (Layout of release 1.3, section "Runs p6 to p9").
In run s1 the pins lay on M5 and the router chose the layers:

.. list-table:: Feedthrough wire by layer, run s1 and run p9 (um)
   :header-rows: 1

   * - Run
     - Wires
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - s1
     - whole bus
     - 2,548
     - 25,927
     - 1,964
     - 47,257
     - 660
     - 32,811
   * - p9
     - whole bus
     - 1,631
     - 5,349
     - 1,017
     - 4,304
     - 5,154
     - 96,617
   * - s1
     - S1 to S2
     - 860
     - 19,349
     - 952
     - 41,407
     - 542
     - 32,681
   * - p9
     - S1 to S2
     - 122
     - 220
     - 222
     - 268
     - 4,907
     - 94,120

From S1 to S2 the SS setup slack fell from +603.4 ps (run s1) to +471.0 ps (run p9), and the longest path wire rose from 192.6 to 226.0 um.

Hub request
-----------

.. list-table:: Hub request, run p9 (slack in ps, lengths in um)
   :header-rows: 1

   * - Hop
     - Start
     - End (stations)
     - Distance, wire
     - Wire by layer
     - Repeaters (most a path)
     - SS setup
     - FF hold
   * - arbiter
     - ``g_slot[s].u_slot.req_*``
     - ``u_hub.hub_req_*`` (52), ``spare_*`` (51), ``buffer_full``, ``last_grant`` (5)
     - 103.6, 279.4
     - M2 492, M3 303, M4 1,392, M5 94, M6 549, M7 20
     - 25: 7 buf, 16 inv, 2 hold (8)
     - +213.0
     - +52.4
   * - grant
     - ``u_hub.buffer_full``, ``last_grant``
     - ``g_slot[s].u_slot.req_valid`` (6)
     - 80.9, 101.9
     - M2 88, M3 81, M4 185, M5 36, M6 91, M7 0
     - 13: 5 buf, 8 inv (3)
     - +493.0
     - +92.3
   * - skid
     - ``u_hub.spare_*``, ``buffer_full``
     - ``u_hub.hub_req_addr`` (43), ``hub_req_tag`` (8), ``hub_req_valid``
     - 12.3, 232.7
     - M2 407, M3 311, M4 1,493, M5 107, M6 770, M7 10
     - 20: 7 buf, 12 inv, 1 hold (4)
     - +326.0
     - +44.0
   * - pins
     - ``u_hub.hub_req_*``
     - ``hub_req_valid``, ``hub_req_addr``, ``hub_req_tag`` (west pins, 52)
     - 23.6, 61.2
     - M2 134, M3 130, M4 110, M5 279, M6 557, M7 210
     - 104: 52 buf, 52 inv (2)
     - +294.5
     - +45.0
   * - ready
     - ``hub_req_ready`` (west pin)
     - ``u_hub.hub_req_*`` (52), ``spare_*`` (51), ``buffer_full``
     - 27.6, 117.4
     - M2 180, M3 127, M4 242, M5 22, M6 10
     - 11: 4 buf, 5 inv, 2 hold (4)
     - +145.2
     - +40.0

The arbiter hop is the release loop's E9, and the pins hop its last hop.
The ready hop has the least setup slack of the bus: ``hub_req_ready`` to ``u_hub.buffer_full``, +145.2 ps.
It also has the least hold slack of the bus, +40.0 ps at FF to ``u_hub.buffer_full``.

Doorbell
--------

.. list-table:: Doorbell, run p9 (slack in ps, lengths in um)
   :header-rows: 1

   * - Hop
     - Start
     - End (stations)
     - Distance, wire
     - Wire by layer
     - Repeaters (most a path)
     - SS setup
     - FF hold
   * - pins
     - ``db_valid``, ``db_chid``, ``db_put`` (west pins)
     - ``u_db.port_chid`` (9), ``port_put`` (24), ``port_valid``, ``used`` (3), ``ready_flop``
     - 21.0, 58.0
     - M2 112, M3 175, M4 303, M5 234, M6 280, M7 12
     - 86 hold (4)
     - +117.1
     - +33.2
   * - queue
     - ``u_db.port_*``
     - ``u_db.entry_chid`` (36), ``entry_put`` (96), ``count`` (3), ``tail`` (2)
     - 23.4, 101.5
     - M2 118, M3 212, M4 93, M5 5, M6 15
     - 13 inv (4)
     - +470.7
     - +30.3
   * - ready
     - ``u_db.ready_flop``, ``u_reset_core.stage2``
     - ``db_ready`` (west pin)
     - 26.4, 336.2
     - M2 13, M3 6, M4 39, M5 15, M6 206, M7 57
     - 6: 2 buf, 4 inv (6)
     - +150.5
     - +52.2
   * - channel state
     - ``u_db`` queue
     - ``u_chst`` bank macros (``addr_in``, ``ce_in``, and ``wd_in``, ``we_in`` of the lo halves, 166 pins) and 176 flops (``bcast_*``, ``fill_*``, ``load_*``, ``order``, ``rmw_*``, ``save_pending``, ``access_pending``, ``cs_done``, ``doorbell_pending``)
     - 143.5, 391.7
     - M2 704, M3 1,064, M4 1,609, M5 1,711, M6 5,481, M7 460
     - 102: 18 buf, 63 inv, 21 hold (7)
     - +62.5
     - +32.8

The doorbell's registers stand within 26.4 um of their pins; in run s1 its port registers stood 99 to 236 um from them.
Its least hold slack at FF is +30.3 ps, on the queue hop, to ``u_db.tail[0]``.
Its least setup slack is on the channel-state hop, +62.5 ps from ``u_db.head[1]`` to ``u_chst.fill_satisfied``.

Port registers at their pins
----------------------------

The distance runs from the centre of a port pin's shapes to the centre of its first register (inputs) or its last register (outputs), Manhattan, in um.
The registers of an input are all that it reaches through logic alone, and those of an output all that reach it, so ``hub_req_ready`` counts the whole skid buffer, and ``db_ready`` and the register port's outputs count their reset synchronizer.
Each interface's registers stand in a region at its pins (Flow notes, section "Port registers").
``figures.mk`` gives the bound of each interface (``PORT_BOUND_RELEASE`` to ``PORT_BOUND_DISPATCH``), the reach of its region: 50 um on the north edge, 52 um on the west edge and 25 um on the east edge.
``make figures`` fails when a register lies farther.

.. list-table:: Port registers, run p9, with the farthest of run s1
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Registers
     - Farthest (um)
     - Farthest register, port
     - Bound (um)
     - Over the bound
     - Farthest in run s1 (um)
   * - release
     - north
     - 79
     - 79
     - 48.8
     - ``u_watch.port_value[26]``, ``rel_value[26]``
     - 50
     - 0
     - 96.7
   * - hub request
     - west
     - 53
     - 156
     - 27.6
     - ``u_hub.spare_addr[34]``, ``hub_req_ready``
     - 52
     - 0
     - 142.1
   * - hub return
     - west
     - 265
     - 265
     - 19.9
     - ``u_hub.port_data[237]``, ``hub_rsp_data[237]``
     - 52
     - 0
     - 108.1
   * - doorbell
     - west
     - 35
     - 40
     - 26.4
     - ``u_reset_core.stage2``, ``db_ready``
     - 52
     - 0
     - 236.1
   * - register port
     - west
     - 82
     - 116
     - 32.9
     - ``u_reset_reg.stage2``, ``reg_rdata[21]``
     - 52
     - 0
     - 62.4
   * - dispatch
     - east
     - 66
     - 195
     - 17.7
     - ``u_disp.buffer_full``, ``disp_ready``
     - 25
     - 0
     - 147.9

Run p9 keeps every port register within the bound of its interface.
The release port flops come closest to their bound, 1.2 um inside it.
Run s1 had no regions, and 369 of its 851 port registers lay more than 25 um from their pins.
The feedthrough stations, which have no bound, stand within 11.8 um of their pins (``u_ft.stage1[574]``), against 10.7 um in run s1.

Feedthrough by bit
------------------

``feedthrough_bits.txt`` in the figures folder gives, for each bit and hop, the buffers, inverters and hold cells, the wire on each layer and the cells by name.
Over the 576 bits of run p9:

.. list-table:: Feedthrough by hop, run p9
   :header-rows: 1

   * - Hop
     - Buffers
     - Inverters
     - Hold cells (port buffers among them)
     - Bits with 0 / 1 / 2 / 3 / 4 or more hold cells
     - Most cells a bit
     - Bits with wire on M2 / M3 / M4 / M5 / M6 / M7
   * - in to S1
     - 19
     - 0
     - 1,685 (557)
     - 0 / 19 / 5 / 552 / 0
     - 3
     - 576 / 576 / 411 / 511 / 487 / 576
   * - S1 to S2
     - 17
     - 1,694
     - 0 (0)
     - 576 / 0 / 0 / 0 / 0
     - 3
     - 555 / 575 / 575 / 576 / 576 / 576
   * - S2 to out
     - 576
     - 576
     - 0 (0)
     - 576 / 0 / 0 / 0 / 0
     - 2
     - 576 / 576 / 404 / 515 / 152 / 576

Every bit from S1 to S2 has at least one inverter behind ``stage1``, and every bit reaches M7 on that hop (501 bits in run s1).
From S1 to S2 a bit carries 163.1 to 226.0 um of wire, 159.4 to 192.5 um of it on M7.

Hold cells between ``ft_in`` and S1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run p9 the hop from ``ft_in`` to S1 has 1,685 hold cells, 557 of them port buffers with an ``HB2xp67`` master, and 19 buffers, the ``BUFx4`` port buffers of the other 19 bits.
In run s1 it had 1,253 hold cells, 233 of them port buffers, and 343 buffers.
Beside its port buffer, each of 552 bits takes two hold cells and each of the other 24 takes one.

We read two of these hold paths at FF on run s2's layout, in a session of one corner as ``make figures`` times it (``constraints/func.sdc``, ``11_route_detail.spef``).
We have not read them on run p9's layout; every figure of this reading is run s2's.

- The input delay of 0 counts from the early clock arrival at the budget reference, ``g_slot[0].u_slot.dispatch``, 143.8 ps.
- ``u_ft.stage1[4]`` captures on its late clock arrival, 165.7 ps, and ``u_ft.stage1[500]`` on 171.9 ps. These stand 21.9 and 28.1 ps after the reference's early arrival.
- The hold check adds 8.0 ps of uncertainty and 6.6 ps of library hold time.
- Input ports get no clock reconvergence credit.
- So data must reach ``stage1[4]`` 36.5 ps and ``stage1[500]`` 42.7 ps after the reference's early arrival. The hold repair keeps a margin of 10 ps beyond that.
- The pin and the port buffer give 17.8 ps on ``ft_in[4]`` and 25.6 ps on ``ft_in[500]``, 18.7 and 17.1 ps short of the check before the margin.

.. list-table:: Two hold paths from ``ft_in`` to S1 at FF, run s2 (arrival after the clock edge, ps)
   :header-rows: 1

   * - Bit
     - Port buffer
     - First hold cell
     - Second hold cell
     - Capture clock (late)
     - Hold slack
   * - ``ft_in[4]``
     - ``BUFx4``, 161.6
     - ``HB3xp67``, 190.8
     - ``HB1xp67``, 205.1
     - 165.7
     - +24.9
   * - ``ft_in[500]``
     - resized to ``HB2xp67``, 169.4
     - ``HB4xp67``, 211.0
     - ``HB1xp67``, 225.9
     - 171.9
     - +39.4

So a bit takes hold cells beside its port buffer.
The budget's minimum of 0 ps, counted from the mean clock arrival, is what asks for them.
In these two paths of run s2 the ``stage1`` flops capture 21.9 and 28.1 ps after the reference's early arrival, and the pin with its port buffer gives less than that gap plus the check and the margin.

Stations
--------

Bit by bit, a station is a register that a port reaches first (inputs) or that drives it (outputs), then each register that a station alone feeds. The chain stops where a station feeds more than one register.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations a bit
     - Registers
   * - feedthrough
     - 2
     - S1 ``u_ft.stage1[i]`` in a band under the north pins, S2 ``u_ft.stage2[i]`` in a band above the south pins (Flow notes, section "Feedthrough stations"); each ``ft_in[i]`` ends at ``ft_out[i]``, through no logic
   * - hub return
     - 2
     - S1 ``u_hub.port_valid``, ``port_tag``, ``port_data``; S2 ``u_hub.rsp_valid``, ``rsp_tag``, ``rsp_data``
   * - hub request
     - 1
     - outputs from ``u_hub.hub_req_valid``, ``hub_req_addr``, ``hub_req_tag``; ``hub_req_ready`` reaches the 104 registers of the skid buffer (those and ``spare_addr``, ``spare_tag``, ``buffer_full``)
   * - dispatch
     - 1
     - outputs from ``u_disp.disp_valid``, ``disp_data``; ``disp_ready`` reaches 130 registers (those and ``spare_data``, ``buffer_full``)
   * - release
     - 1, 0 for ``rel_addr[1:0]``
     - ``u_watch.port_valid``, ``port_addr``, ``port_value``; ``rel_addr[1:0]`` are byte address bits, unread by design
   * - doorbell
     - 1
     - ``u_db.port_valid``, ``port_chid``, ``port_put``; ``db_valid`` also reaches ``u_db.used`` and ``ready_flop``; ``db_ready`` comes from ``u_db.ready_flop`` and ``u_reset_core.stage2``

Layers
------

Wire length in um on each layer, over the nets of the ports' hops, bit by bit, in run p9.
No bus has wire above M7.

.. list-table::
   :header-rows: 1

   * - Bus
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - feedthrough
     - 1,631
     - 5,349
     - 1,017
     - 4,304
     - 5,154
     - 96,617
   * - hub return
     - 2,606
     - 1,492
     - 6,962
     - 1,799
     - 6,906
     - 181
   * - hub request
     - 144
     - 150
     - 119
     - 301
     - 567
     - 210
   * - dispatch
     - 236
     - 478
     - 393
     - 124
     - 66
     - 10
   * - release
     - 246
     - 235
     - 772
     - 151
     - 324
     - 23
   * - doorbell
     - 117
     - 178
     - 339
     - 249
     - 486
     - 69

The feedthrough runs north to south on M7.

Repeaters
---------

.. list-table:: Repeaters, run p9
   :header-rows: 1

   * - Bus
     - Repeaters
     - Inverters
     - Buffers
     - Hold cells
     - Most a bit
   * - feedthrough
     - 4,567
     - 2,270
     - 612
     - 1,685
     - 8
   * - hub return
     - 1,036
     - 266
     - 4
     - 766
     - 6
   * - hub request
     - 108
     - 53
     - 54
     - 1
     - 4
   * - dispatch
     - 135
     - 67
     - 66
     - 2
     - 5
   * - release
     - 226
     - 0
     - 19
     - 207
     - 4
   * - doorbell
     - 89
     - 4
     - 2
     - 83
     - 6

Every switching port has a buffer at its pin, and the counts include it.
A port buffer of an ``HB*xp67`` master counts as a hold cell: 557 of the 576 ``ft_in`` port buffers, and 60 of the 79 port buffers on the release bus's paths.
The other 19 release port buffers are ``BUFx4``, the bus's only buffers.

Slack
-----

Worst slack in ps over the ports' hops, bit by bit, and the hop where it lies, in run p9.

.. list-table::
   :header-rows: 1

   * - Bus
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - feedthrough
     - 285.9 (in to S1)
     - 60.4 (in to S1)
     - 436.0 (in to S1)
     - 28.7 (in to S1)
   * - hub return
     - 210.5 (in to S1)
     - 43.6 (S1 to S2)
     - 375.2 (in to S1)
     - 17.6 (S1 to S2)
   * - hub request
     - 145.2 (``hub_req_ready``)
     - 88.9 (``hub_req_ready``)
     - 323.8 (``hub_req_ready``)
     - 40.0 (``hub_req_ready``)
   * - dispatch
     - 205.7 (``disp_ready``)
     - 106.0 (``disp_ready``)
     - 434.1 (``disp_ready``)
     - 41.7 (S1 to out)
   * - release
     - 195.8
     - 55.5
     - 338.5
     - 21.8
   * - doorbell
     - 117.1 (in to S1)
     - 88.2 (in to S1)
     - 320.6 (S1 to out)
     - 33.2 (in to S1)

The design's worst slack in the same sessions is 23.5 ps setup and 26.0 ps hold at SS, 320.6 ps setup and 8.7 ps hold at FF.

A session of one corner takes its budget reference, the register nearest the mean arrival, at that corner alone.
The routed ECO stage times both corners in one session (``12_route_eco_report.txt``; Layout of release 1.3, section "Runs p6 to p9").
At SS the design's worst slacks of the figures sessions equal those of the stage's report, 23.5 ps setup and 26.0 ps hold.
At FF hold is equal, 8.7 ps, and setup is 14.2 ps higher (320.6 against 306.4 ps).
The FF setup worst of the figures sessions lies on ``db_ready``, from ``u_reset_core.stage2``. The FF hold worst lies on none of the hops of this plan, whose least FF hold slack is +17.6 ps (hub return, re-timing).

Port registers and clocks
-------------------------

Clock arrival at the flops, midway between early and late arrival, in ps, in run p9.
The skew is the spread of these arrivals.
Clock gates are no registers and are left out; the lockup latch is left out too.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Flops
     - Least
     - Mean
     - Most
     - Skew
   * - SS
     - ``clk``
     - 16,837
     - 295.9
     - 304.4
     - 317.2
     - 21.3
   * - SS
     - ``regclk``
     - 86
     - 65.2
     - 65.7
     - 66.3
     - 1.2
   * - FF
     - ``clk``
     - 16,837
     - 174.9
     - 182.2
     - 191.1
     - 16.3
   * - FF
     - ``regclk``
     - 86
     - 38.3
     - 39.1
     - 39.7
     - 1.4

The port-buffer stage gives the clock ports no port buffer (Routing notes, section "Clock trees").

The 21 macro clock pins arrive from 6.4 to 29.0 ps after the mean of the ``clk`` flops at SS, and from 4.2 to 15.0 ps after it at FF.

The port registers are the registers next to the budgeted ports, every port but ``rst_n`` and the scan ports.
Their clock arrival stands off the mean of their clock's flops as follows (ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - SS
     - FF
   * - all budgeted, ``clk``
     - 1,769
     - -8.3 to +12.8
     - -5.6 to +7.7
   * - all budgeted, ``regclk``
     - 83
     - -0.3 to +0.6
     - -0.7 to +0.6
   * - feedthrough
     - 1,152
     - -8.3 to -1.6
     - -5.6 to +1.8
   * - hub return
     - 265
     - -1.7 to +1.6
     - +0.4 to +3.5
   * - hub request
     - 104
     - -3.1 to -1.0
     - -1.2 to +1.7
   * - dispatch
     - 130
     - +4.1 to +5.5
     - +1.3 to +2.9
   * - release
     - 79
     - -6.5 to +12.8
     - -2.5 to +7.7
   * - doorbell
     - 39
     - -2.4 to +0.6
     - -0.3 to +2.7

The release port registers hold the widest spread at both corners; the most, +12.8 ps at SS, stands within the 30 ps bound of the clock tree's skew (Routing notes, section "Clock trees").

The filled DEF of run p9 (``13_fill.def``) has 57.6% utilisation (cells, taps and macros) against a ceiling of 60%, and SLVT is 7,363 of 98,977 cells (7.4%) against a limit of 32%.

Notes
-----

- ``rtl/vh_hub.sv`` puts the hub request's skid buffer "at the pins"; in run p9 it stands within 27.6 um of them (142.1 um in run s1), and ``hub_req_ready`` carries up to 117.4 um of wire (186.9 um in run s1).
- The release port flops stand within 48.8 um of their pins, and the release bus carries up to 50.0 um of wire a path, 772 of its 1,751 um on M4.
- On the hop from S2 to ``ft_out`` the median bit carries 10.6 um of wire and the longest, ``ft_in[302]``, 75.6 um. Wire lengths count whole nets, so a ``stage2`` flop that ends a scan chain counts its branch to the ``scan_out`` gate too.

Open points
-----------

- Sign-off judges slack and the port-register skew with its own timing, against its own bars. It has not judged the figures of this plan.
- We have not compared the one-corner slacks of run p9 with a session of both corners hop by hop; only the design's worst slacks are compared above.
- The two hold paths from ``ft_in`` to S1 are read on run s2's layout only.
- Wire lengths count whole nets, with their branches: the chains' SI links and the ``scan_out`` gate branches above.
