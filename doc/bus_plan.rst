Bus plan
========

This plan gives, for each long bus of ``violet_host``, its hops from register to register, with the stations, wire, routing layers, repeaters and the worst setup and hold slack of each hop.
It covers the three buses that the customer's requirements (Violet-HOST requirements) name as known risks (the hub return into the six slots and their FIFOs, the dispatch gather back to the east edge, and the release loop from the north edge to the hub request on the west edge), and the feedthrough, the hub request and the doorbell.
It also gives the distance from every port pin to its port register, and the layers and cells of each feedthrough bit.

Unless a figure names run s1, it comes from the layout of run s2, which ``make signoff`` builds from a clean checkout (``runs/runs.rst``), read by the scripts of this plan.
Where run s1 (``make signoff`` at commit ec98bc4) differs much, the plan gives both.

The slack in this plan comes from the flow's own extraction: ``11_route_detail.spef``, written by the detailed-route stage, read by the timer in a session of one corner with ``constraints/func.sdc``.
It is not the sign-off command's slack, which comes from the command's own extraction and its own timing.

``make figures`` makes the figures.
``flow/figures.tcl`` reads the routed database and its SPEF, times one corner a session, and writes four dumps at each corner: clock arrivals, port registers, long buses bit by bit, and the bus plan.
``scripts/route_figures.py`` reads the dumps of both corners and the routed DEF, prints the figures and writes ``feedthrough_bits.txt``.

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

.. list-table:: Hub return, run s2 (slack in ps, lengths in um)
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
     - 29.9, 73.7
     - M2 597, M3 690, M4 2,790, M5 1,450, M6 1,581, M7 88
     - 603: 2 buf, 601 hold (4)
     - +245.8
     - +23.3
   * - re-timing
     - ``u_hub.port_*``
     - ``u_hub.rsp_data`` (256), ``rsp_tag`` (8), ``rsp_valid`` (1)
     - 120.5, 156.8
     - M2 1,024, M3 522, M4 2,142, M5 324, M6 1,232, M7 69
     - 266 inv (2)
     - +751.4
     - +20.6
   * - staging
     - ``u_hub.rsp_*``
     - ``g_slot[s].u_slot.g_beat[b].stored`` (3,072), ``semaphore_value`` (192), ``state`` (24), ``beat_arrived`` (12), ``semaphore_pending`` (6), the enables of the beat clock gates ``g_slot[s].u_slot.g_beat[b].u_gate`` (12)
     - 187.8, 285.2
     - M2 3,359, M3 6,000, M4 15,378, M5 8,415, M6 14,213, M7 4,324
     - 828: 189 buf, 604 inv, 35 hold (5)
     - +256.8
     - +19.1
   * - unpacker
     - ``g_slot[s].u_slot.g_beat[b].stored``
     - ``g_slot[s].u_slot.fifo_wdata[31:0]`` (192)
     - 163.2, 199.8
     - M2 1,796, M3 2,685, M4 5,634, M5 4,633, M6 5,241, M7 1,738
     - 248: 31 buf, 208 inv, 9 hold (3)
     - +424.8
     - +42.6
   * - FIFO write
     - ``g_slot[s].u_slot.fifo_wdata``
     - ``g_slot[s].u_fifo.u_macro`` ``wdata_in`` (384 pins on 6 macros)
     - 83.4, 133.2
     - M2 1,624, M3 2,715, M4 2,580, M5 2,498, M6 4,667, M7 141
     - 770: 1 buf, 384 inv, 385 hold (5)
     - +661.8
     - +15.5

- The staging hop's worst setup is ``u_hub.rsp_data[238]`` to ``g_slot[2].u_slot.semaphore_value[14]``, +256.8 ps. The hop has up to 7 logic cells a path. The data bits into the staging beats (``stored``) have +382.2 ps of setup and +19.1 ps of hold slack. The beat clock gates' enables have +295.5 ps, ``state`` +363.4 ps.
- The FIFO write hop counts the whole 64-bit ``fifo_wdata``. Bits 31:0 carry the return word. Its 385 hold cells lie on the paths to the macros' write pins, whose hold time takes the 10% macro derate.
- The 265 input flops stand within 29.9 um of their pins (``u_hub.port_data[222]``). In run s1 ``u_hub.port_valid`` stood 108.1 um from ``hub_rsp_valid``.
- The input flops stand in the west port region (Flow notes, section "Port registers"). The re-timing hop spans up to 120.5 um (12.0 um in run s1) and keeps +751.4 ps of setup slack.

Dispatch gather
---------------

Each FIFO macro's read port feeds two head registers of its slot in ``u_disp``. The round-robin pick takes one head a cycle into the skid buffer at the east pins.

.. list-table:: Dispatch gather, run s2 (slack in ps, lengths in um)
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
     - 107.5, 269.5
     - M2 206, M3 337, M4 210, M5 428, M6 490, M7 128
     - 107: 1 buf, 63 inv, 43 hold (8)
     - +491.0
     - +20.9
   * - read data
     - ``g_slot[s].u_fifo.u_macro`` ``rdata_out``
     - ``u_disp.head`` (768)
     - 91.0, 101.5
     - M2 706, M3 1,703, M4 2,148, M5 5,148, M6 7,682, M7 403
     - none
     - +661.0
     - +184.9
   * - pick
     - ``u_disp`` registers
     - ``u_disp.disp_data`` (64), ``spare_data`` (64), ``disp_valid`` (1), ``buffer_full`` (1)
     - 93.9, 375.2
     - M2 363, M3 732, M4 1,222, M5 1,176, M6 2,561, M7 127
     - 112: 10 buf, 101 inv, 1 hold (9)
     - +133.7
     - +28.0
   * - pins
     - ``u_disp.disp_data``, ``disp_valid``
     - ``disp_data``, ``disp_valid`` (east pins, 65)
     - 16.0, 28.5
     - M2 243, M3 412, M4 389, M5 114, M6 34, M7 5
     - 130: 65 buf, 65 inv (2)
     - +452.6
     - +52.1
   * - ready
     - ``disp_ready`` (east pin)
     - ``u_disp.disp_data`` (64), ``spare_data`` (64), ``disp_valid``, ``buffer_full``
     - 17.7, 109.1
     - M2 139, M3 340, M4 113, M5 44, M6 5
     - 82: 4 buf, 75 inv, 3 hold (6)
     - +187.0
     - +31.1
   * - pop
     - ``u_disp`` registers
     - ``g_slot[s].u_slot.used`` (48)
     - 137.5, 252.1
     - M2 89, M3 153, M4 101, M5 208, M6 346, M7 82
     - 50: 1 buf, 49 inv (9)
     - +148.4
     - +88.8

- The pick has the least setup slack of the gather: ``u_disp.head_out[5]`` to ``u_disp.disp_data[33]``, +133.7 ps. The hop has up to 11 logic cells and 375.2 um of wire a path.
- The skid buffer stands within 17.7 um of the east pins (``u_disp.spare_data[50]``, from ``disp_ready``), and ``disp_ready`` carries up to 109.1 um of wire to its registers. In run s1 they were 147.9 um and 308.6 um.

Release loop
------------

The release loop runs the edges E0 to E9 of the specification (Violet-HOST design specification, section "The release loop"), one cycle a hop, from the release pins on the north edge to the hub request on the west edge.

.. list-table:: Release loop, run s2 (slack in ps, lengths in um)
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
     - 45.5, 50.0
     - M2 198, M3 225, M4 739, M5 140, M6 258, M7 22
     - 229: 229 hold (4)
     - +198.1
     - +23.3
   * - E1 way read
     - ``u_watch.port_*``
     - ``u_watch.u_way0`` to ``u_way3`` ``addr_in`` (32 pins), ``ce_in`` (4); ``u_watch.read_addr`` (46), ``read_value`` (32), ``read_set`` (8), ``read_valid_bits`` (4), ``read_valid``, ``read_parked``
     - 127.8, 288.9
     - M2 571, M3 1,888, M4 1,563, M5 3,184, M6 1,743, M7 1,524
     - 178: 32 buf, 143 inv, 3 hold (5)
     - +86.5
     - +49.4
   * - E1 acquire monitors
     - ``u_watch.port_*``
     - ``g_slot[s].u_slot.seen`` (6)
     - 127.2, 164.0
     - M2 36, M3 141, M4 56, M5 161, M6 29, M7 77
     - 11: 3 buf, 8 inv (5)
     - +96.1
     - +114.5
   * - E2 compare
     - ``u_watch.u_way0`` to ``u_way3`` ``rd_out``, ``u_watch.read_*``
     - ``u_watch.wake_valid`` (4), ``wake_chid`` (36), ``wake_parked`` (1)
     - 210.7, 354.4
     - M2 326, M3 365, M4 724, M5 831, M6 1,324, M7 321
     - 31: 7 buf, 24 inv (7)
     - +204.8
     - +34.8
   * - E3 bitmaps
     - ``u_watch.wake_*``
     - ``u_sched.blocked``, ``satisfied``, ``parked`` (512 each)
     - 220.9, 432.1
     - M2 2,906, M3 5,283, M4 6,176, M5 5,930, M6 2,882, M7 824
     - 368: 72 buf, 291 inv, 5 hold (9)
     - +151.2
     - +87.7
   * - E4 group pick
     - ``u_sched`` registers
     - ``u_sched.group_valid`` (16), ``group_after`` (16), ``group_level`` (32), ``group_index`` (80)
     - 83.4, 172.5
     - M2 915, M3 1,544, M4 792, M5 420, M6 175, M7 215
     - 155: 154 inv, 1 hold (6)
     - +39.6
     - +47.2
   * - E5 final pick
     - ``u_sched`` registers
     - ``u_sched.load_valid``, ``load_slot`` (3), ``load_chid`` (9), ``load_satisfied``
     - 79.1, 194.9
     - M2 130, M3 271, M4 146, M5 52, M6 68, M7 6
     - 22: 4 buf, 18 inv (7)
     - +108.9
     - +41.1
   * - E6 bank address
     - ``u_sched.load_*``
     - ``u_chst.u_bank0_lo`` to ``u_bank1_hi`` ``addr_in`` (32 pins), ``ce_in`` (4); ``u_chst.fill_valid``, ``fill_bank``, ``fill_slot`` (4), ``fill_chid`` (9), ``fill_satisfied``
     - 231.1, 343.2
     - M2 250, M3 204, M4 674, M5 166, M6 1,602, M7 268
     - 34: 10 buf, 17 inv, 7 hold (7)
     - +204.7
     - +57.8
   * - E7 slot load
     - ``u_chst`` bank macros ``rd_out``, ``u_chst.fill_*``
     - ``g_slot[s].u_slot`` (1,272 flops): ``base`` (240), ``fetch``, ``get``, ``limit``, ``position``, ``put`` (144 each), ``slice``, ``slice_count`` (96 each), ``chid`` (54), ``state`` (24) and 7 control flops a slot
     - 140.8, 403.5
     - M2 2,681, M3 4,452, M4 4,686, M5 3,440, M6 3,462, M7 809
     - 258: 64 buf, 161 inv, 33 hold (7)
     - +180.1
     - +47.2
   * - E8 fetch request
     - ``g_slot[s].u_slot`` registers
     - ``g_slot[s].u_slot.req_addr`` (258), ``req_tag`` (48), ``req_valid`` (6)
     - 114.0, 287.7
     - M2 846, M3 1,284, M4 986, M5 552, M6 608, M7 84
     - 164: 5 buf, 156 inv, 3 hold (8)
     - +138.1
     - +27.8
   * - E9 request flops
     - ``g_slot[s].u_slot.req_*``
     - ``u_hub.hub_req_addr`` (43), ``hub_req_tag`` (8), ``hub_req_valid``, ``spare_addr`` (43), ``spare_tag`` (8), ``buffer_full``, ``last_grant`` (5)
     - 129.2, 385.4
     - M2 438, M3 412, M4 1,571, M5 192, M6 1,785, M7 38
     - 26: 9 buf, 15 inv, 2 hold (5)
     - +182.1
     - +59.7
   * - request pins
     - ``u_hub.hub_req_*``
     - ``hub_req_valid``, ``hub_req_addr``, ``hub_req_tag`` (west pins, 52)
     - 16.3, 44.8
     - M2 152, M3 88, M4 107, M5 82, M6 514, M7 45
     - 104: 52 buf, 52 inv (2)
     - +291.0
     - +45.2

- The least setup slack of the loop is at E4, +39.6 ps: ``u_sched.runnable[408]`` to ``u_sched.group_index[60]``, on a hop of up to 19 logic cells a path. It is also the design's worst setup slack at SS in these sessions.
- Next are E1, +86.5 ps from ``u_watch.port_addr[4]`` to ``u_watch.read_valid`` (up to 15 logic cells a path), and the acquire monitors, +96.1 ps from ``u_watch.port_value[1]`` to ``g_slot[3].u_slot.seen`` (up to 20 logic cells, 127.2 um).
- The longest hops are E6 (231.1 um from ``u_sched`` to the channel-state banks and ``u_chst.fill_*``), E3 (220.9 um from ``u_watch`` to the bitmaps) and E2 (210.7 um from the watch ways' read pins to ``u_watch.wake_*``). Each meets its cycle at SS, so the loop keeps its 10 edges and its 2 spare cycles.
- E0 has the least hold slack of the loop, +23.3 ps at FF to ``u_watch.port_addr[23]``.

Feedthrough
-----------

.. list-table:: Feedthrough, run s2 (slack in ps, lengths in um)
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
     - 11.6, 21.9
     - M2 982, M3 2,236, M4 426, M5 1,942, M6 171, M7 1,848
     - 1,684: 17 buf, 1,667 hold (4)
     - +291.2
     - +24.9
   * - S1 to S2
     - ``u_ft.stage1``
     - ``u_ft.stage2`` (576)
     - 167.7, 210.6
     - M2 124, M3 206, M4 233, M5 265, M6 2,916, M7 94,076
     - 1,692: 33 buf, 1,656 inv, 3 hold (3)
     - +515.3
     - +57.2
   * - S2 to out
     - ``u_ft.stage2``
     - ``ft_out`` (south pins, 576)
     - 9.9, 89.3
     - M2 572, M3 2,716, M4 363, M5 2,196, M6 141, M7 477
     - 1,152: 576 buf, 576 inv (2)
     - +339.1
     - +45.5

The feedthrough pins lie on M7, and the nets between the stations route on M6 and M7 only (Routing notes, section "Routing").
In run s1 the pins lay on M5 and the router chose the layers:

.. list-table:: Feedthrough wire by layer, run s1 and run s2 (um)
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
   * - s2
     - whole bus
     - 1,679
     - 5,159
     - 1,020
     - 4,402
     - 3,217
     - 96,414
   * - s1
     - S1 to S2
     - 860
     - 19,349
     - 952
     - 41,407
     - 542
     - 32,681
   * - s2
     - S1 to S2
     - 124
     - 206
     - 233
     - 265
     - 2,916
     - 94,076

From S1 to S2 the SS setup slack fell from +603.4 ps (run s1) to +515.3 ps (run s2), and the longest path wire rose from 192.6 to 210.6 um.

Hub request
-----------

.. list-table:: Hub request, run s2 (slack in ps, lengths in um)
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
     - 129.2, 385.4
     - M2 438, M3 412, M4 1,571, M5 192, M6 1,785, M7 38
     - 26: 9 buf, 15 inv, 2 hold (5)
     - +182.1
     - +59.7
   * - grant
     - ``u_hub.buffer_full``, ``last_grant``
     - ``g_slot[s].u_slot.req_valid`` (6)
     - 106.5, 191.0
     - M2 79, M3 94, M4 268, M5 42, M6 119, M7 21
     - 12: 4 buf, 8 inv (5)
     - +468.2
     - +89.9
   * - skid
     - ``u_hub.spare_*``, ``buffer_full``
     - ``u_hub.hub_req_addr`` (43), ``hub_req_tag`` (8), ``hub_req_valid``
     - 18.1, 328.1
     - M2 368, M3 306, M4 1,545, M5 126, M6 1,978, M7 8
     - 15: 4 buf, 10 inv, 1 hold (6)
     - +235.3
     - +34.3
   * - pins
     - ``u_hub.hub_req_*``
     - ``hub_req_valid``, ``hub_req_addr``, ``hub_req_tag`` (west pins, 52)
     - 16.3, 44.8
     - M2 152, M3 88, M4 107, M5 82, M6 514, M7 45
     - 104: 52 buf, 52 inv (2)
     - +291.0
     - +45.2
   * - ready
     - ``hub_req_ready`` (west pin)
     - ``u_hub.hub_req_*`` (52), ``spare_*`` (51), ``buffer_full``
     - 27.3, 90.7
     - M2 172, M3 123, M4 216, M5 27, M6 3
     - 9: 3 buf, 3 inv, 3 hold (3)
     - +112.8
     - +29.3

The arbiter hop is the release loop's E9, and the pins hop its last hop.
The ready hop has the least setup slack of the bus: ``hub_req_ready`` to ``u_hub.spare_addr[13]``, +112.8 ps.

Doorbell
--------

.. list-table:: Doorbell, run s2 (slack in ps, lengths in um)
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
     - 11.0, 40.0
     - M2 105, M3 113, M4 327, M5 149, M6 251, M7 2
     - 80: 1 buf, 79 hold (3)
     - +130.0
     - +21.9
   * - queue
     - ``u_db.port_*``
     - ``u_db.entry_chid`` (36), ``entry_put`` (96), ``count`` (3), ``tail`` (2)
     - 145.3, 212.7
     - M2 159, M3 218, M4 282, M5 38, M6 204, M7 64
     - 27 inv (5)
     - +273.4
     - +45.2
   * - ready
     - ``u_db.ready_flop``, ``u_reset_core.stage2``
     - ``db_ready`` (west pin)
     - 24.8, 104.9
     - M2 2, M3 16, M4 28, M5 3, M6 55, M7 0
     - 3 buf (3)
     - +262.4
     - +51.3
   * - channel state
     - ``u_db`` queue
     - ``u_chst`` bank macros (``addr_in``, ``ce_in``, and ``wd_in``, ``we_in`` of the lo halves, 166 pins) and 176 flops (``bcast_*``, ``fill_*``, ``load_*``, ``order``, ``rmw_*``, ``save_pending``, ``access_pending``, ``cs_done``, ``doorbell_pending``)
     - 123.3, 417.7
     - M2 788, M3 1,253, M4 1,611, M5 1,837, M6 6,057, M7 1,188
     - 90: 24 buf, 56 inv, 10 hold (8)
     - +115.5
     - +42.4

The doorbell's registers stand within 24.8 um of their pins; in run s1 its port registers stood 99 to 236 um from them.
Its least hold slack at FF is +21.9 ps, to ``u_db.port_put[14]``.
Its least setup slack is on the channel-state hop, +115.5 ps from ``u_db.head[1]`` to ``u_chst.u_bank0_lo.u_macro/ce_in``.

Port registers at their pins
----------------------------

The distance runs from the centre of a port pin's shapes to the centre of its first register (inputs) or its last register (outputs), Manhattan, in um.
The registers of an input are all that it reaches through logic alone, and those of an output all that reach it, so ``hub_req_ready`` counts the whole skid buffer, and ``db_ready`` and the register port's outputs count their reset synchronizer.
Each interface's registers stand in a region at its pins (Flow notes, section "Port registers").
``figures.mk`` gives the bound of each interface (``PORT_BOUND_RELEASE`` to ``PORT_BOUND_DISPATCH``), the reach of its region: 50 um on the north edge, 52 um on the west edge and 25 um on the east edge.
``make figures`` fails when a register lies farther.

.. list-table:: Port registers, run s2, with the farthest of run s1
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
     - 45.5
     - ``u_watch.port_value[7]``, ``rel_value[7]``
     - 50
     - 0
     - 96.7
   * - hub request
     - west
     - 53
     - 156
     - 27.3
     - ``u_hub.spare_addr[42]``, ``hub_req_ready``
     - 52
     - 0
     - 142.1
   * - hub return
     - west
     - 265
     - 265
     - 29.9
     - ``u_hub.port_data[222]``, ``hub_rsp_data[222]``
     - 52
     - 0
     - 108.1
   * - doorbell
     - west
     - 35
     - 40
     - 24.8
     - ``u_reset_core.stage2``, ``db_ready``
     - 52
     - 0
     - 236.1
   * - register port
     - west
     - 82
     - 116
     - 32.4
     - ``u_reset_reg.stage2``, ``reg_rdata[21]``
     - 52
     - 0
     - 62.4
   * - dispatch
     - east
     - 66
     - 195
     - 17.7
     - ``u_disp.spare_data[50]``, ``disp_ready``
     - 25
     - 0
     - 147.9

Run s2 keeps every port register within the bound of its interface.
Run s1 had no regions, and 369 of its 851 port registers lay more than 25 um from their pins.
The feedthrough stations, which have no bound, stand within 11.6 um of their pins (``u_ft.stage1[575]``), against 10.7 um in run s1.

Feedthrough by bit
------------------

``feedthrough_bits.txt`` in the figures folder gives, for each bit and hop, the buffers, inverters and hold cells, the wire on each layer and the cells by name.
Over the 576 bits of run s2:

.. list-table:: Feedthrough by hop, run s2
   :header-rows: 1

   * - Hop
     - Buffers
     - Inverters
     - Hold cells (port buffers among them)
     - Bits with 0 / 1 / 2 / 3 / 4 or more hold cells
     - Most cells a bit
     - Bits with wire on M2 / M3 / M4 / M5 / M6 / M7
   * - in to S1
     - 17
     - 0
     - 1,667 (559)
     - 0 / 0 / 132 / 373 / 71
     - 4
     - 576 / 576 / 413 / 519 / 478 / 576
   * - S1 to S2
     - 33
     - 1,656
     - 3 (0)
     - 573 / 3 / 0 / 0 / 0
     - 3
     - 551 / 576 / 574 / 576 / 576 / 576
   * - S2 to out
     - 576
     - 576
     - 0 (0)
     - 576 / 0 / 0 / 0 / 0
     - 2
     - 576 / 576 / 399 / 520 / 140 / 576

Every bit from S1 to S2 has at least one inverter behind ``stage1``, and every bit reaches M7 on that hop (501 bits in run s1).
From S1 to S2 a bit carries 161.6 to 210.6 um of wire, 159.2 to 197.0 um of it on M7.

Hold cells between ``ft_in`` and S1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run s2 the hop from ``ft_in`` to S1 has 1,667 hold cells, 559 of them port buffers with an ``HB`` master, and 17 buffers, the ``BUFx4`` port buffers of the other 17 bits.
In run s1 it had 1,253 hold cells, 233 of them port buffers, and 343 buffers.

We read two of these hold paths at FF on run s2's layout, in a session of one corner as ``make figures`` times it (``constraints/func.sdc``, ``11_route_detail.spef``):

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

So a bit takes hold cells beside its port buffer: 390 of the 576 bits take two, 115 take one and 71 take three.
The budget's minimum of 0 ps, counted from the mean clock arrival, is what asks for them.
In these two paths the ``stage1`` flops capture 21.9 and 28.1 ps after the reference's early arrival, and the pin with its port buffer gives less than that gap plus the check and the margin.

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

Wire length in um on each layer, over the nets of the ports' hops, bit by bit, in run s2.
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
     - 1,679
     - 5,159
     - 1,020
     - 4,402
     - 3,217
     - 96,414
   * - hub return
     - 1,622
     - 1,212
     - 4,932
     - 1,774
     - 2,812
     - 156
   * - hub request
     - 170
     - 118
     - 122
     - 109
     - 518
     - 45
   * - dispatch
     - 255
     - 442
     - 425
     - 140
     - 38
     - 5
   * - release
     - 199
     - 224
     - 738
     - 141
     - 258
     - 22
   * - doorbell
     - 100
     - 128
     - 355
     - 152
     - 306
     - 2

The feedthrough runs north to south on M7.

Repeaters
---------

.. list-table:: Repeaters, run s2
   :header-rows: 1

   * - Bus
     - Repeaters
     - Inverters
     - Buffers
     - Hold cells
     - Most a bit
   * - feedthrough
     - 4,528
     - 2,232
     - 626
     - 1,670
     - 9
   * - hub return
     - 869
     - 266
     - 2
     - 601
     - 6
   * - hub request
     - 107
     - 53
     - 53
     - 1
     - 3
   * - dispatch
     - 136
     - 68
     - 67
     - 1
     - 6
   * - release
     - 229
     - 0
     - 0
     - 229
     - 4
   * - doorbell
     - 81
     - 0
     - 4
     - 77
     - 3

Every switching port has a buffer at its pin, and the counts include it.
A port buffer of an ``HB*xp67`` master counts as a hold cell: 559 of the 576 ``ft_in`` port buffers, and every port buffer of the release bus, which has no other buffer.

Slack
-----

Worst slack in ps over the ports' hops, bit by bit, and the hop where it lies, in run s2.

.. list-table::
   :header-rows: 1

   * - Bus
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - feedthrough
     - 291.2 (in to S1)
     - 76.9 (in to S1)
     - 447.9 (in to S1)
     - 24.9 (in to S1)
   * - hub return
     - 245.8 (in to S1)
     - 51.6 (S1 to S2)
     - 399.3 (in to S1)
     - 20.6 (S1 to S2)
   * - hub request
     - 112.8 (``hub_req_ready``)
     - 75.6 (``hub_req_ready``)
     - 325.9 (``hub_req_ready``)
     - 29.3 (``hub_req_ready``)
   * - dispatch
     - 187.0 (``disp_ready``)
     - 96.5 (``disp_ready``)
     - 436.6 (``disp_ready``)
     - 31.1 (``disp_ready``)
   * - release
     - 198.1
     - 72.9
     - 350.2
     - 23.3
   * - doorbell
     - 130.0 (in to S1)
     - 76.5 (in to S1)
     - 334.1 (in to S1)
     - 21.9 (in to S1)

The design's worst slack in the same sessions is 39.6 ps setup and 22.4 ps hold at SS, 325.9 ps setup and 9.1 ps hold at FF.

A session of one corner takes its budget reference, the register nearest the mean arrival, at that corner alone.
The detailed-route stage times both corners in one session (``11_route_detail_report.txt``).
At SS the design's worst slacks of the figures sessions equal those of the stage's report, 39.6 ps setup and 22.4 ps hold.
At FF hold is equal, 9.1 ps, and setup is 0.4 ps lower (325.9 against 326.3 ps).
The FF setup worst lies on ``hub_req_ready``. The FF hold worst lies on none of the hops of this plan, whose least FF hold slack is +15.5 ps (FIFO write).

Port registers and clocks
-------------------------

Clock arrival at the flops, midway between early and late arrival, in ps, in run s2.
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
     - 16,109
     - 248.8
     - 258.2
     - 270.4
     - 21.6
   * - SS
     - ``regclk``
     - 86
     - 86.2
     - 87.8
     - 88.7
     - 2.4
   * - FF
     - ``clk``
     - 16,109
     - 146.9
     - 157.0
     - 164.4
     - 17.6
   * - FF
     - ``regclk``
     - 86
     - 50.6
     - 52.4
     - 53.3
     - 2.8

The clock ports have no port buffer in run s2 (Routing notes, section "Clock trees").
In run s1, with a ``BUFx4`` on each clock port, the mean arrival of the ``clk`` flops was 341.6 ps at SS and 203.5 ps at FF, and that of the ``regclk`` flops 125.9 and 72.0 ps.

The 21 macro clock pins arrive from 1.0 to 19.9 ps after the mean of the ``clk`` flops at SS, and from 3.7 ps before to 13.8 ps after it at FF.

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
     - -7.1 to +6.3
     - -4.7 to +6.8
   * - all budgeted, ``regclk``
     - 83
     - -1.0 to +0.9
     - -0.9 to +0.9
   * - feedthrough
     - 1,152
     - -6.3 to +5.6
     - -2.9 to +6.8
   * - hub return
     - 265
     - -2.7 to +3.6
     - -1.4 to +2.4
   * - hub request
     - 104
     - -2.9 to +3.5
     - -1.6 to +2.4
   * - dispatch
     - 130
     - +1.8 to +4.6
     - +4.1 to +6.7
   * - release
     - 79
     - -7.1 to +6.3
     - -4.7 to +5.4
   * - doorbell
     - 39
     - +1.8 to +3.3
     - +1.0 to +2.5

In run s1 the ``clk`` port registers stood -11.2 to +7.4 ps off the mean at SS and -9.0 to +7.5 ps at FF.

The routed DEF of run s2 (``12_fill.def``) has 55.6% utilisation against a ceiling of 60%, and SLVT is 7,156 of 93,122 cells (7.7%) against a limit of 32%.

Notes
-----

- ``rtl/vh_hub.sv`` puts the hub request's skid buffer "at the pins"; in run s2 it stands within 27.3 um of them (142.1 um in run s1), and ``hub_req_ready`` carries up to 90.7 um of wire (186.9 um in run s1).
- The release port flops stand within 45.5 um of their pins, and the release bus carries up to 50.0 um of wire a path, 739 of its 1,582 um on M4.
- On the hop from S2 to ``ft_out`` the median bit carries 10.8 um of wire and the longest, ``ft_in[572]``, 89.3 um. Wire lengths count whole nets, so a ``stage2`` flop that ends a scan chain counts its branch to the ``scan_out`` gate too.

Open points
-----------

- Sign-off judges slack and the port-register skew with its own timing, against its own bars. It has not judged the figures of this plan.
- We have not compared the one-corner slacks of run s2 with a session of both corners hop by hop; only the design's worst slacks are compared above.
- Wire lengths count whole nets, with their branches: the chains' SI links and the ``scan_out`` gate branches above.
