Bus plan
========

This plan gives, for each long bus of ``violet_host``, its hops from register to register, with the stations, wire, routing layers, repeaters and the worst setup and hold slack of each hop.
It covers the three buses that the customer's requirements (Violet-HOST requirements) name as known risks (the hub return into the six slots and their FIFOs, the dispatch gather back to the east edge, and the release loop from the north edge to the hub request on the west edge), and the feedthrough, the hub request and the doorbell.
It also gives the distance from every port pin to its port register, and the layers and cells of each feedthrough bit.

Unless a figure names another run, it comes from run q1, the layout of release 1.4 (commit 2e51264, GDS sha256 ``174226f6``): ``make figures`` on the routed database after the routed ECO (``12_route_eco``), its extraction, and the filled DEF (``13_fill.def``).
Run q1 is ``make gds FLOW_THREADS=8`` from the RTL of commit 2d937db, with the flow and floorplan of release 1.3, whose layout is run p9 (Layout of release 1.3).
Only the RTL changed, so synthesis and placement moved.
Run s2 is release 1.0's layout, which release 1.1 and 1.2 carry with an ECO (run e1); run s1 is ``make signoff`` at commit ec98bc4.
Where run s1 differs much, the plan gives both.

Release 1.3 adds ``u_park``, the parked entries (Violet-HOST design specification, section "Units").
It has no port and is no long bus, and no hop of this plan starts or ends in it; the release loop's E7 passes through it (section "Release loop").
In release 1.4 a failed acquire on a full watch set is parked and leaves its slot also when all 8 parked entries are in use.
``u_park`` loses its ``park_room`` output, and ``u_watch`` the signals ``ins_room`` and ``ins_drop``.
Release 1.4 keeps the six slots.

The slack in this plan comes from the flow's own extraction: ``12_route_eco.spef``, written by the routed ECO stage, read by the timer in a session of one corner with ``constraints/func.sdc``.
It is not the sign-off command's slack, which comes from the command's own extraction and its own timing.
On run q1 the routed ECO stage resized no inverter and routed no net again (``12_route_eco_report.txt``).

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

.. list-table:: Hub return, run q1 (slack in ps, lengths in um)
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
     - 21.0, 59.1
     - M2 581, M3 552, M4 3,269, M5 831, M6 1,129, M7 16
     - 668: 1 buf, 667 hold (4)
     - +242.2
     - +19.2
   * - re-timing
     - ``u_hub.port_*``
     - ``u_hub.rsp_data`` (256), ``rsp_tag`` (8), ``rsp_valid`` (1)
     - 110.3, 139.3
     - M2 1,861, M3 1,147, M4 4,186, M5 1,715, M6 7,338, M7 364
     - 266 inv (2)
     - +718.8
     - +25.0
   * - staging
     - ``u_hub.rsp_*``
     - ``g_slot[s].u_slot.g_beat[b].stored`` (3,072), ``semaphore_value`` (192), ``state`` (24), ``beat_arrived`` (12), ``semaphore_pending`` (6), the enables of the beat clock gates ``g_slot[s].u_slot.g_beat[b].u_gate`` (12)
     - 186.4, 275.2
     - M2 3,141, M3 5,870, M4 11,292, M5 8,082, M6 10,535, M7 2,838
     - 636: 265 buf, 371 inv (7)
     - +230.0
     - +28.3
   * - unpacker
     - ``g_slot[s].u_slot.g_beat[b].stored``
     - ``g_slot[s].u_slot.fifo_wdata[31:0]`` (192)
     - 123.4, 151.0
     - M2 1,161, M3 3,160, M4 2,574, M5 3,824, M6 2,483, M7 2,462
     - 195: 8 buf, 186 inv, 1 hold (4)
     - +453.5
     - +38.9
   * - FIFO write
     - ``g_slot[s].u_slot.fifo_wdata``
     - ``g_slot[s].u_fifo.u_macro`` ``wdata_in`` (384 pins on 6 macros)
     - 65.5, 168.7
     - M2 1,581, M3 2,669, M4 2,595, M5 3,098, M6 4,766, M7 708
     - 805: 386 inv, 419 hold (5)
     - +604.2
     - +19.2

- The staging hop's worst setup is ``u_hub.rsp_tag[6]`` to ``g_slot[1].u_slot.semaphore_value[4]``, +230.0 ps. The hop has up to 8 logic cells a path. The data bits into the staging beats (``stored``) have +447.1 ps of setup and +28.3 ps of hold slack. The beat clock gates' enables have +416.9 ps, ``state`` +340.9 ps.
- The FIFO write hop counts the whole 64-bit ``fifo_wdata``. Bits 31:0 carry the return word. Its 419 hold cells lie on the paths to the macros' write pins, whose hold time takes the 10% macro derate.
- The FIFO write hop and the pins hop have the least hold slack of the bus, +19.2 ps at FF each, to ``g_slot[1].u_fifo.u_macro/wdata_in[30]`` and to ``u_hub.port_data[246]``.
- The 265 input flops stand within 21.0 um of their pins (``u_hub.port_data[48]``). In run s1 ``u_hub.port_valid`` stood 108.1 um from ``hub_rsp_valid``.
- The input flops stand in the west port region (Flow notes, section "Port registers"). The re-timing hop spans up to 110.3 um (12.0 um in run s1) and keeps +718.8 ps of setup slack.

Dispatch gather
---------------

Each FIFO macro's read port feeds two head registers of its slot in ``u_disp``. The round-robin pick takes one head a cycle into the skid buffer at the east pins.

.. list-table:: Dispatch gather, run q1 (slack in ps, lengths in um)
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
     - 59.2, 180.5
     - M2 236, M3 552, M4 260, M5 402, M6 371, M7 106
     - 103: 59 inv, 44 hold (7)
     - +388.8
     - +21.4
   * - read data
     - ``g_slot[s].u_fifo.u_macro`` ``rdata_out``
     - ``u_disp.head`` (768)
     - 139.1, 143.4
     - M2 1,400, M3 1,967, M4 4,354, M5 6,472, M6 9,894, M7 531
     - none
     - +658.7
     - +186.1
   * - pick
     - ``u_disp`` registers
     - ``u_disp.disp_data`` (64), ``spare_data`` (64), ``disp_valid`` (1), ``buffer_full`` (1)
     - 100.6, 333.3
     - M2 411, M3 867, M4 1,122, M5 1,029, M6 2,519, M7 300
     - 102: 11 buf, 90 inv, 1 hold (8)
     - +105.1
     - +28.0
   * - pins
     - ``u_disp.disp_data``, ``disp_valid``
     - ``disp_data``, ``disp_valid`` (east pins, 65)
     - 16.3, 29.6
     - M2 231, M3 406, M4 370, M5 106, M6 56, M7 2
     - 130: 65 buf, 65 inv (2)
     - +466.9
     - +53.8
   * - ready
     - ``disp_ready`` (east pin)
     - ``u_disp.disp_data`` (64), ``spare_data`` (64), ``disp_valid``, ``buffer_full``
     - 17.9, 99.3
     - M2 120, M3 317, M4 92, M5 26
     - 77: 2 buf, 74 inv, 1 hold (4)
     - +249.5
     - +23.6
   * - pop
     - ``u_disp`` registers
     - ``g_slot[s].u_slot.used`` (48)
     - 153.1, 214.5
     - M2 122, M3 150, M4 108, M5 125, M6 488, M7 183
     - 52: 1 buf, 51 inv (9)
     - +84.0
     - +99.1

- The pop has the least setup slack of the gather: ``u_disp.head_out[5]`` to ``g_slot[4].u_slot.used[7]``, +84.0 ps. The hop has up to 17 logic cells and 214.5 um of wire a path.
- The pick follows: ``u_disp.head_out[5]`` to ``u_disp.disp_data[45]``, +105.1 ps. The hop has up to 11 logic cells and 333.3 um of wire a path.
- The read address has the least hold slack of the gather, +21.4 ps at FF to ``g_slot[4].u_fifo.u_macro/raddr_in[4]``.
- The skid buffer stands within 17.9 um of the east pins (``u_disp.buffer_full``, from ``disp_ready``), and ``disp_ready`` carries up to 99.3 um of wire to its registers. In run s1 they were 147.9 um and 308.6 um.

Release loop
------------

The release loop runs the edges E0 to E9 of the specification (Violet-HOST design specification, section "The release loop"), one cycle a hop, from the release pins on the north edge to the hub request on the west edge.

.. list-table:: Release loop, run q1 (slack in ps, lengths in um)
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
     - 39.8, 42.2
     - M2 267, M3 216, M4 651, M5 143, M6 307, M7 26
     - 199 hold (4)
     - +215.1
     - +18.8
   * - E1 way read
     - ``u_watch.port_*``
     - ``u_watch.u_way0`` to ``u_way3`` ``addr_in`` (32 pins), ``ce_in`` (4); ``u_watch.read_addr`` (46), ``read_value`` (32), ``read_set`` (8), ``read_valid_bits`` (4), ``read_valid``, ``read_parked``
     - 128.9, 295.2
     - M2 878, M3 2,406, M4 2,341, M5 4,059, M6 2,271, M7 1,578
     - 223: 83 buf, 139 inv, 1 hold (5)
     - +86.8
     - +66.1
   * - E1 acquire monitors
     - ``u_watch.port_*``
     - ``g_slot[s].u_slot.seen`` (6)
     - 149.1, 288.4
     - M2 61, M3 252, M4 148, M5 167, M6 153, M7 421
     - 16: 6 buf, 10 inv (7)
     - +97.1
     - +137.0
   * - E2 compare
     - ``u_watch.u_way0`` to ``u_way3`` ``rd_out``, ``u_watch.read_*``
     - ``u_watch.wake_valid`` (4), ``wake_chid`` (36), ``wake_parked`` (1)
     - 140.2, 396.9
     - M2 103, M3 191, M4 257, M5 263, M6 496, M7 309
     - 24: 5 buf, 19 inv (8)
     - +180.8
     - +42.5
   * - E3 bitmaps
     - ``u_watch.wake_*``
     - ``u_sched.blocked``, ``satisfied``, ``parked`` (512 each)
     - 217.4, 447.0
     - M2 3,247, M3 5,921, M4 5,905, M5 6,228, M6 3,108, M7 1,606
     - 561: 85 buf, 476 inv (8)
     - +141.5
     - +80.8
   * - E4 group pick
     - ``u_sched`` registers
     - ``u_sched.group_valid`` (16), ``group_after`` (16), ``group_level`` (32), ``group_index`` (80)
     - 64.9, 205.5
     - M2 947, M3 1,656, M4 970, M5 743, M6 251, M7 447
     - 183: 1 buf, 181 inv, 1 hold (8)
     - +30.2
     - +58.4
   * - E5 final pick
     - ``u_sched`` registers
     - ``u_sched.load_valid``, ``load_slot`` (3), ``load_chid`` (9), ``load_satisfied``
     - 53.9, 281.7
     - M2 134, M3 185, M4 193, M5 181, M6 140, M7 61
     - 22: 4 buf, 18 inv (6)
     - +73.0
     - +44.4
   * - E6 bank address
     - ``u_sched.load_*``
     - ``u_chst.u_bank0_lo`` to ``u_bank1_hi`` ``addr_in`` (32 pins), ``ce_in`` (4); ``u_chst.fill_valid``, ``fill_bank``, ``fill_slot`` (4), ``fill_chid`` (9), ``fill_satisfied``
     - 160.5, 319.6
     - M2 211, M3 119, M4 460, M5 107, M6 1,624, M7 116
     - 36: 8 buf, 18 inv, 10 hold (6)
     - +161.2
     - +61.3
   * - E7 slot load
     - ``u_chst`` bank macros ``rd_out``, ``u_chst.fill_*``
     - ``g_slot[s].u_slot`` (1,968 flops): ``ins_addr`` (276), ``base`` (240), ``ins_target`` (192), ``fetch``, ``get``, ``limit``, ``position``, ``put`` (144 each), ``method``, ``slice``, ``slice_count`` (96 each), ``remaining`` (72), ``chid`` (54), ``state`` (24), ``opcode`` (18), ``acquire_word`` (12) and 12 one-bit flops a slot (``armed``, ``dispatch``, ``doorbell_seen``, ``increment``, ``ins_geq``, ``ins_req``, ``leave_valid``, ``progress``, ``ring_empty_leave``, ``satisfied``, ``save_req``, ``seen``)
     - 164.8, 438.2
     - M2 3,718, M3 6,723, M4 6,462, M5 6,365, M6 4,157, M7 4,491
     - 432: 186 buf, 246 inv (10)
     - +170.7
     - +40.6
   * - E8 fetch request
     - ``g_slot[s].u_slot`` registers
     - ``g_slot[s].u_slot.req_addr`` (258), ``req_tag`` (48), ``req_valid`` (6)
     - 70.4, 347.5
     - M2 834, M3 1,057, M4 1,472, M5 165, M6 564, M7 49
     - 133: 12 buf, 121 inv (7)
     - +44.9
     - +28.8
   * - E9 request flops
     - ``g_slot[s].u_slot.req_*``
     - ``u_hub.hub_req_addr`` (43), ``hub_req_tag`` (8), ``hub_req_valid``, ``spare_addr`` (43), ``spare_tag`` (8), ``buffer_full``, ``last_grant`` (5)
     - 91.4, 234.4
     - M2 462, M3 288, M4 1,787, M5 104, M6 1,050, M7 14
     - 14: 4 buf, 9 inv, 1 hold (5)
     - +169.3
     - +50.2
   * - request pins
     - ``u_hub.hub_req_*``
     - ``hub_req_valid``, ``hub_req_addr``, ``hub_req_tag`` (west pins, 52)
     - 30.8, 52.4
     - M2 148, M3 116, M4 100, M5 296, M6 530, M7 140
     - 104: 52 buf, 52 inv (2)
     - +314.2
     - +47.5

- The least setup slack of the loop is at E4, +30.2 ps: ``u_sched.runnable[377]`` to ``u_sched.group_index[55]``, on a hop of up to 19 logic cells a path. The design's worst setup slack at SS in these sessions, +17.6 ps, lies on none of the hops of this plan (section "Slack").
- Next is E8, +44.9 ps from ``g_slot[2].u_slot.fetch[6]`` to ``g_slot[2].u_slot.req_addr[46]``, on a hop of up to 25 logic cells a path.
- E5 follows with +73.0 ps, from ``u_sched.group_index[72]`` to ``u_sched.load_satisfied`` (up to 19 logic cells a path), and E1 with +86.8 ps, from ``u_watch.port_addr[24]`` to ``u_watch.read_valid`` (up to 13 logic cells a path).
- The acquire monitors have +97.1 ps, from ``u_watch.port_value[1]`` to ``g_slot[2].u_slot.seen``, on a hop of up to 21 logic cells and 149.1 um.
- The longest hops are E3 (217.4 um from ``u_watch`` to the bitmaps), E7 (164.8 um from the channel-state banks and ``u_chst.fill_*`` to the slots) and E6 (160.5 um from ``u_sched`` to the channel-state banks and ``u_chst.fill_*``). Each meets its cycle at SS, so the loop keeps its 10 edges and its 2 spare cycles.
- E7 also ends at each slot's acquire (``ins_addr``, ``ins_target``, ``ins_geq``) and its monitor flops (``armed``, ``seen``): at a load from a parked entry, ``u_park`` gives the slot the entry's acquire, and the slot arms its monitor with it at E7 (Violet-HOST design specification, section "Wake"). On 746 of the hop's 1,968 worst setup paths the repeaters include cells of ``u_park``, among them the hop's worst, +170.7 ps from ``u_chst.fill_chid[7]`` to ``g_slot[3].u_slot.armed``.
- E0 has the least hold slack of the loop, +18.8 ps at FF to ``u_watch.port_addr[29]``.

Feedthrough
-----------

.. list-table:: Feedthrough, run q1 (slack in ps, lengths in um)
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
     - 12.0, 18.6
     - M2 739, M3 1,830, M4 313, M5 1,693, M6 173, M7 2,109
     - 1,369: 42 buf, 1,327 hold (3)
     - +322.1
     - +11.4
   * - S1 to S2
     - ``u_ft.stage1``
     - ``u_ft.stage2`` (576)
     - 168.9, 229.3
     - M2 124, M3 228, M4 232, M5 285, M6 5,067, M7 94,060
     - 1,713: 15 buf, 1,698 inv (3)
     - +564.3
     - +62.3
   * - S2 to out
     - ``u_ft.stage2``
     - ``ft_out`` (south pins, 576)
     - 10.3, 90.5
     - M2 544, M3 2,871, M4 460, M5 2,093, M6 141, M7 430
     - 1,152: 576 buf, 576 inv (2)
     - +331.0
     - +48.1

The feedthrough pins lie on M7, and the nets between the stations route on M6 and M7 only (Routing notes, section "Routing").
The routed ECO stage made no inverter stronger and routed no net again: the worst of the 2,289 station nets, ``net3374``, has a slew of 225.8 ps against the stage's bound of 290 ps (``12_route_eco_report.txt``).
On release 1.3's run p9 it made 2 inverters ``INVx2`` (Layout of release 1.3, section "Runs p6 to p9").
In run s1 the pins lay on M5 and the router chose the layers:

.. list-table:: Feedthrough wire by layer, run s1 and run q1 (um)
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
   * - q1
     - whole bus
     - 1,409
     - 4,929
     - 1,002
     - 4,070
     - 5,370
     - 96,614
   * - s1
     - S1 to S2
     - 860
     - 19,349
     - 952
     - 41,407
     - 542
     - 32,681
   * - q1
     - S1 to S2
     - 124
     - 228
     - 232
     - 285
     - 5,067
     - 94,060

From S1 to S2 the SS setup slack fell from +603.4 ps (run s1) to +564.3 ps (run q1), and the longest path wire rose from 192.6 to 229.3 um.

Hub request
-----------

.. list-table:: Hub request, run q1 (slack in ps, lengths in um)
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
     - 91.4, 234.4
     - M2 462, M3 288, M4 1,787, M5 104, M6 1,050, M7 14
     - 14: 4 buf, 9 inv, 1 hold (5)
     - +169.3
     - +50.2
   * - grant
     - ``u_hub.buffer_full``, ``last_grant``
     - ``g_slot[s].u_slot.req_valid`` (6)
     - 20.4, 111.6
     - M2 43, M3 39, M4 118, M5 22, M6 97, M7 0
     - 9 inv (3)
     - +497.6
     - +83.1
   * - skid
     - ``u_hub.spare_*``, ``buffer_full``
     - ``u_hub.hub_req_addr`` (43), ``hub_req_tag`` (8), ``hub_req_valid``
     - 16.3, 247.1
     - M2 374, M3 358, M4 1,634, M5 118, M6 1,039, M7 17
     - 10: 6 buf, 4 inv (4)
     - +268.4
     - +43.1
   * - pins
     - ``u_hub.hub_req_*``
     - ``hub_req_valid``, ``hub_req_addr``, ``hub_req_tag`` (west pins, 52)
     - 30.8, 52.4
     - M2 148, M3 116, M4 100, M5 296, M6 530, M7 140
     - 104: 52 buf, 52 inv (2)
     - +314.2
     - +47.5
   * - ready
     - ``hub_req_ready`` (west pin)
     - ``u_hub.hub_req_*`` (52), ``spare_*`` (51), ``buffer_full``
     - 29.5, 66.5
     - M2 186, M3 96, M4 206
     - 8: 3 buf, 3 inv, 2 hold (3)
     - +187.9
     - +27.2

The arbiter hop is the release loop's E9, and the pins hop its last hop.
The arbiter hop has the least setup slack of the bus: ``g_slot[2].u_slot.req_valid`` to ``u_hub.hub_req_tag[0]``, +169.3 ps.
The ready hop has the least hold slack of the bus, +27.2 ps at FF to ``u_hub.hub_req_valid``, and +187.9 ps of setup slack, from ``hub_req_ready`` to ``u_hub.hub_req_addr[14]``.

Doorbell
--------

.. list-table:: Doorbell, run q1 (slack in ps, lengths in um)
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
     - 26.9, 56.2
     - M2 108, M3 156, M4 294, M5 302, M6 315, M7 41
     - 82 hold (3)
     - +79.0
     - +20.0
   * - queue
     - ``u_db.port_*``
     - ``u_db.entry_chid`` (36), ``entry_put`` (96), ``count`` (3), ``tail`` (2)
     - 37.7, 96.4
     - M2 120, M3 296, M4 113, M5 16, M6 6
     - 16: 1 buf, 15 inv (4)
     - +558.9
     - +37.4
   * - ready
     - ``u_db.ready_flop``, ``u_reset_core.stage2``
     - ``db_ready`` (west pin)
     - 24.5, 439.8
     - M2 13, M3 20, M4 82, M5 28, M6 271, M7 25
     - 12: 2 buf, 10 inv (12)
     - +88.0
     - +64.7
   * - channel state
     - ``u_db`` queue
     - ``u_chst`` bank macros (``addr_in``, ``ce_in``, and ``wd_in``, ``we_in`` of the lo halves, 166 pins) and 176 flops (``bcast_*``, ``fill_*``, ``load_*``, ``order``, ``rmw_*``, ``save_pending``, ``access_pending``, ``cs_done``, ``doorbell_pending``)
     - 154.8, 472.4
     - M2 653, M3 1,227, M4 1,277, M5 1,702, M6 5,880, M7 1,166
     - 95: 26 buf, 57 inv, 12 hold (9)
     - +104.5
     - +43.9

The doorbell's registers stand within 26.9 um of their pins; in run s1 its port registers stood 99 to 236 um from them.
Its least hold slack at FF is +20.0 ps, on the pins hop, to ``u_db.port_chid[4]``.
Its least setup slack is on the pins hop too, +79.0 ps from ``db_valid`` to ``u_db.used[2]``.

Port registers at their pins
----------------------------

The distance runs from the centre of a port pin's shapes to the centre of its first register (inputs) or its last register (outputs), Manhattan, in um.
The registers of an input are all that it reaches through logic alone, and those of an output all that reach it, so ``hub_req_ready`` counts the whole skid buffer, and ``db_ready`` and the register port's outputs count their reset synchronizer.
Each interface's registers stand in a region at its pins (Flow notes, section "Port registers").
``figures.mk`` gives the bound of each interface (``PORT_BOUND_RELEASE`` to ``PORT_BOUND_DISPATCH``), the reach of its region: 50 um on the north edge, 52 um on the west edge and 25 um on the east edge.
``make figures`` fails when a register lies farther.

.. list-table:: Port registers, run q1, with the farthest of run s1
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
     - 39.8
     - ``u_watch.port_value[29]``, ``rel_value[29]``
     - 50
     - 0
     - 96.7
   * - hub request
     - west
     - 53
     - 156
     - 30.8
     - ``u_hub.hub_req_tag[5]``, ``hub_req_tag[5]``
     - 52
     - 0
     - 142.1
   * - hub return
     - west
     - 265
     - 265
     - 21.0
     - ``u_hub.port_data[48]``, ``hub_rsp_data[48]``
     - 52
     - 0
     - 108.1
   * - doorbell
     - west
     - 35
     - 40
     - 26.9
     - ``u_db.used[0]``, ``db_valid``
     - 52
     - 0
     - 236.1
   * - register port
     - west
     - 82
     - 116
     - 35.0
     - ``u_reset_reg.stage2``, ``reg_rdata[21]``
     - 52
     - 0
     - 62.4
   * - dispatch
     - east
     - 66
     - 195
     - 17.9
     - ``u_disp.buffer_full``, ``disp_ready``
     - 25
     - 0
     - 147.9

Run q1 keeps every port register within the bound of its interface.
The dispatch registers come closest to their bound, 7.1 um inside it.
``db_ready``'s two registers stand 25.7 um (``u_db.ready_flop``) and 24.5 um (``u_reset_core.stage2``) from its pin.
Run s1 had no regions, and 369 of its 851 port registers lay more than 25 um from their pins.
The feedthrough stations, which have no bound, stand within 12.0 um of their pins (``u_ft.stage1[573]``), against 10.7 um in run s1.

Feedthrough by bit
------------------

``feedthrough_bits.txt`` in the figures folder gives, for each bit and hop, the buffers, inverters and hold cells, the wire on each layer and the cells by name.
Over the 576 bits of run q1:

.. list-table:: Feedthrough by hop, run q1
   :header-rows: 1

   * - Hop
     - Buffers
     - Inverters
     - Hold cells (port buffers among them)
     - Bits with 0 / 1 / 2 / 3 / 4 or more hold cells
     - Most cells a bit
     - Bits with wire on M2 / M3 / M4 / M5 / M6 / M7
   * - in to S1
     - 42
     - 0
     - 1,327 (534)
     - 0 / 42 / 317 / 217 / 0
     - 3
     - 576 / 576 / 369 / 493 / 476 / 576
   * - S1 to S2
     - 15
     - 1,698
     - 0 (0)
     - 576 / 0 / 0 / 0 / 0
     - 3
     - 554 / 576 / 576 / 576 / 576 / 576
   * - S2 to out
     - 576
     - 576
     - 0 (0)
     - 576 / 0 / 0 / 0 / 0
     - 2
     - 576 / 576 / 403 / 509 / 138 / 576

Every bit from S1 to S2 has at least one inverter behind ``stage1``, and every bit reaches M7 on that hop (501 bits in run s1).
From S1 to S2 a bit carries 162.5 to 229.3 um of wire, 159.1 to 198.4 um of it on M7.

Hold cells between ``ft_in`` and S1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run q1 the hop from ``ft_in`` to S1 has 1,327 hold cells, 534 of them port buffers with an ``HB2xp67`` master, and 42 buffers, the ``BUFx4`` port buffers of the other 42 bits.
In run s1 it had 1,253 hold cells, 233 of them port buffers, and 343 buffers.
Beside its port buffer, each of 217 bits takes two hold cells and each of the other 359 takes one.

We read two of these hold paths at FF on run s2's layout, in a session of one corner as ``make figures`` times it (``constraints/func.sdc``, ``11_route_detail.spef``).
We have not read them on run q1's layout; every figure of this reading is run s2's.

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

Wire length in um on each layer, over the nets of the ports' hops, bit by bit, in run q1.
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
     - 1,409
     - 4,929
     - 1,002
     - 4,070
     - 5,370
     - 96,614
   * - hub return
     - 2,441
     - 1,700
     - 7,454
     - 2,547
     - 8,465
     - 380
   * - hub request
     - 160
     - 128
     - 112
     - 296
     - 530
     - 140
   * - dispatch
     - 249
     - 436
     - 398
     - 116
     - 56
     - 2
   * - release
     - 267
     - 216
     - 651
     - 143
     - 307
     - 27
   * - doorbell
     - 118
     - 174
     - 361
     - 330
     - 586
     - 66

The feedthrough runs north to south on M7.

Repeaters
---------

.. list-table:: Repeaters, run q1
   :header-rows: 1

   * - Bus
     - Repeaters
     - Inverters
     - Buffers
     - Hold cells
     - Most a bit
   * - feedthrough
     - 4,234
     - 2,274
     - 633
     - 1,327
     - 8
   * - hub return
     - 934
     - 266
     - 1
     - 667
     - 6
   * - hub request
     - 106
     - 52
     - 53
     - 1
     - 2
   * - dispatch
     - 134
     - 68
     - 66
     - 0
     - 4
   * - release
     - 199
     - 0
     - 0
     - 199
     - 4
   * - doorbell
     - 93
     - 10
     - 2
     - 81
     - 12

Every switching port has a buffer at its pin, and the counts include it.
A port buffer of an ``HB*xp67`` master counts as a hold cell: 534 of the 576 ``ft_in`` port buffers, and all 79 port buffers on the release bus's paths (70 ``HB2xp67``, 9 ``HB1xp67``).
The release bus has no other buffer.

Slack
-----

Worst slack in ps over the ports' hops, bit by bit, and the hop where it lies, in run q1.

.. list-table::
   :header-rows: 1

   * - Bus
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - feedthrough
     - 322.1 (in to S1)
     - 57.4 (in to S1)
     - 452.2 (S2 to out)
     - 11.4 (in to S1)
   * - hub return
     - 242.2 (in to S1)
     - 59.8 (S1 to S2)
     - 401.9 (in to S1)
     - 19.2 (in to S1)
   * - hub request
     - 187.9 (``hub_req_ready``)
     - 89.4 (S1 to out)
     - 368.4 (``hub_req_ready``)
     - 27.2 (``hub_req_ready``)
   * - dispatch
     - 249.5 (``disp_ready``)
     - 82.8 (``disp_ready``)
     - 465.6 (``disp_ready``)
     - 23.6 (``disp_ready``)
   * - release
     - 215.1
     - 79.7
     - 362.1
     - 18.8
   * - doorbell
     - 79.0 (in to S1)
     - 86.0 (in to S1)
     - 247.9 (S1 to out)
     - 20.0 (in to S1)

The design's worst slack in the same sessions is 17.6 ps setup and 24.3 ps hold at SS, 247.9 ps setup and 6.6 ps hold at FF.

A session of one corner takes its budget reference, the register nearest the mean arrival, at that corner alone.
The routed ECO stage times both corners in one session (``12_route_eco_report.txt``).
At SS the design's worst slacks of the figures sessions equal those of the stage's report, 17.6 ps setup and 24.3 ps hold.
At FF hold is equal, 6.6 ps, and setup is 4.3 ps lower (247.9 against 252.2 ps).
The FF setup worst of the figures sessions lies on ``db_ready``, from ``u_reset_core.stage2``.
The SS setup worst and the FF hold worst lie on none of the hops of this plan, whose least SS setup slack is +30.2 ps (release loop, E4) and least FF hold slack +11.4 ps (feedthrough, in to S1).

Port registers and clocks
-------------------------

Clock arrival at the flops, midway between early and late arrival, in ps, in run q1.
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
     - 253.9
     - 261.5
     - 271.4
     - 17.6
   * - SS
     - ``regclk``
     - 86
     - 64.7
     - 65.5
     - 65.9
     - 1.2
   * - FF
     - ``clk``
     - 16,837
     - 151.9
     - 160.9
     - 168.6
     - 16.7
   * - FF
     - ``regclk``
     - 86
     - 37.7
     - 38.8
     - 39.2
     - 1.4

The port-buffer stage gives the clock ports no port buffer (Routing notes, section "Clock trees").

The 21 macro clock pins arrive from 2.4 to 29.1 ps after the mean of the ``clk`` flops at SS, and from 1.4 to 16.3 ps after it at FF.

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
     - -7.4 to +8.6
     - -4.3 to +7.7
   * - all budgeted, ``regclk``
     - 83
     - -0.7 to +0.4
     - -0.9 to +0.4
   * - feedthrough
     - 1,152
     - -7.4 to +4.1
     - -4.3 to +5.4
   * - hub return
     - 265
     - -5.5 to +4.2
     - -0.2 to +5.2
   * - hub request
     - 104
     - -2.5 to +3.1
     - +0.2 to +4.0
   * - dispatch
     - 130
     - -1.6 to +1.4
     - +0.5 to +3.3
   * - release
     - 79
     - +2.4 to +8.6
     - +1.4 to +7.7
   * - doorbell
     - 39
     - -6.1 to +4.1
     - -0.9 to +5.1

The feedthrough stations spread widest at both corners, -7.4 to +4.1 ps at SS and -4.3 to +5.4 ps at FF.
The release port registers stand farthest from the mean, +8.6 ps at SS and +7.7 ps at FF, within the 30 ps bound of the clock tree's skew (Routing notes, section "Clock trees").

The filled DEF of run q1 (``13_fill.def``) has 57.6% utilisation (cells, taps and macros) against a ceiling of 60%, and SLVT is 6,686 of 98,562 cells (6.8%) against a limit of 32%.

Notes
-----

- ``rtl/vh_hub.sv`` puts the hub request's skid buffer "at the pins"; in run q1 it stands within 30.8 um of them (142.1 um in run s1), and ``hub_req_ready`` carries up to 66.5 um of wire (186.9 um in run s1).
- The release port flops stand within 39.8 um of their pins, and the release bus carries up to 42.2 um of wire a path, 651 of its 1,611 um on M4.
- On the hop from S2 to ``ft_out`` the median bit carries 10.6 um of wire and the longest, ``ft_in[390]``, 90.5 um. Wire lengths count whole nets, so a ``stage2`` flop that ends a scan chain counts its branch to the ``scan_out`` gate too; ``u_ft.stage2[390]`` ends chain 13.

Open points
-----------

- Sign-off judges slack and the port-register skew with its own timing, against its own bars. It has not judged the figures of this plan.
- We have not compared the one-corner slacks of run q1 with a session of both corners hop by hop; only the design's worst slacks are compared above.
- The two hold paths from ``ft_in`` to S1 are read on run s2's layout only.
- Wire lengths count whole nets, with their branches: the chains' SI links and the ``scan_out`` gate branches above.
