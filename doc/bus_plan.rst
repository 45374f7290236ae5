Bus plan
========

This plan gives, for each long bus of ``violet_host``, its ports and edges, width, stations, routing layers and repeaters, the worst setup and hold slack at SS and FF on extracted wires, and the budget of its ports in ``constraints/func.sdc``.
The figures come from run s1 (``make signoff`` at commit ec98bc4), the routed run of the routing notes (Routing notes, section "Run s1").

``make figures`` makes them.
``flow/figures.tcl`` reads the routed database and its SPEF, times one corner a session, and writes three dumps at each corner: clock arrivals, port registers and long buses.
``scripts/route_figures.py`` reads the dumps of both corners and the routed DEF and prints the figures below.
In run s1 they read the files of ``build/flow`` and the committed ``constraints/func.sdc``.
The SS session took 17 s and the FF session 11 s on 4 threads, and the script 17 s, by the file times of run s1.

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

How the figures are taken
-------------------------

- A station is a register on a bit's path at the edge of the block. For an input it is the register that the port reaches first, then each register that a station alone feeds. For an output it is the register that drives the port. The chain stops where a station feeds more than one register. S1 is the station next to the port.
- Scan pins and ``scan_out`` are left out, since ``scan_en`` is 0 in func. Each ``scan_in`` and ``scan_out`` meets an AND gate with ``scan_en``, so in func the scan ports carry no path.
- A hop is the path from a port or station to the next. Its repeaters are the buffers, inverters and hold cells (``HB*xp67``) on its worst setup path. A port that reaches many registers counts that path only.
- Positions are the cells' origins in the routed DEF (``12_fill.def``). The die is 259.20 x 172.80 um, with the pins at its edges.
- The layers are those of the nets on that path, from the database's wires, with their wire length. M1 appears only under the pin vias, with no wire.
- The slack is the worst over the bus's hops, on the extracted wires of ``11_route_detail.spef``.
- The script fails on a missing or cut dump, a line it cannot parse, a missing bus, a bit count other than the RTL's, a feedthrough bit with other than 2 stations, through logic or to another ``ft_out`` bit, a wire above M7, and a hop without timed setup or hold.

Stations
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations a bit
     - Registers
   * - feedthrough
     - 2
     - S1 ``u_ft.stage1[i]`` (y 165.5 to 170.1 um), S2 ``u_ft.stage2[i]`` (y 2.4 to 7.0 um); each ``ft_in[i]`` ends at ``ft_out[i]``, through no logic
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

Layers
------

Wire length in um on each layer, over the nets of the buses' hops.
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
     - 2,548
     - 25,927
     - 1,964
     - 47,257
     - 660
     - 32,811
   * - hub return
     - 1,443
     - 855
     - 1,760
     - 163
     - 265
     - 2
   * - hub request
     - 761
     - 276
     - 1,424
     - 201
     - 3,933
     - 355
   * - dispatch
     - 251
     - 315
     - 141
     - 212
     - 273
     - 29
   * - release
     - 49
     - 1,024
     - 48
     - 1,516
     - 29
     - 1,044

The feedthrough runs north to south on M5 and M7, 160 to 193 um a bit from S1 to S2.

Repeaters
---------

.. list-table::
   :header-rows: 1

   * - Bus
     - Repeaters
     - Inverters
     - Buffers
     - Hold cells
     - Most a bit
   * - feedthrough
     - 4,401
     - 2,152
     - 992
     - 1,257
     - 10
   * - hub return
     - 793
     - 264
     - 219
     - 310
     - 3
   * - hub request
     - 107
     - 52
     - 54
     - 1
     - 3
   * - dispatch
     - 137
     - 70
     - 67
     - 0
     - 5
   * - release
     - 167
     - 0
     - 11
     - 156
     - 3

The inverters include the one behind each station flop, since the scan flops give QN only.
Every switching port has a buffer at its pin, and the counts include it: 1,152 on the feedthrough, 265 on the hub return, 53 on the hub request, 66 on the dispatch and 79 on the release bus.
A port buffer of an ``HB*xp67`` master counts as a hold cell: 233 on the feedthrough, 46 on the hub return and 68 on the release bus.

Slack
-----

Worst slack in ps over each bus, and the hop where it lies.

.. list-table::
   :header-rows: 1

   * - Bus
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - feedthrough
     - 247.5 (in to S1)
     - 60.5 (in to S1)
     - 432.3 (in to S1)
     - 19.7 (in to S1)
   * - hub return
     - 295.6 (in to S1)
     - 43.1 (S1 to S2)
     - 414.2 (in to S1)
     - 10.4 (in to S1)
   * - hub request
     - 143.2 (``hub_req_ready``)
     - 50.8 (``hub_req_ready``)
     - 313.9 (``hub_req_ready``)
     - 20.5 (``hub_req_ready``)
   * - dispatch
     - 184.1 (``disp_ready``)
     - 93.2 (``disp_ready``)
     - 409.8 (``disp_ready``)
     - 39.5 (``disp_ready``)
   * - release
     - 197.1
     - 34.0
     - 350.4
     - 5.9

.. list-table:: Feedthrough by hop (ps)
   :header-rows: 1

   * - Hop
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ft_in`` to ``stage1``
     - 247.5
     - 60.5
     - 432.3
     - 19.7
   * - ``stage1`` to ``stage2``
     - 603.4
     - 128.2
     - 854.2
     - 57.5
   * - ``stage2`` to ``ft_out``
     - 319.8
     - 88.4
     - 450.1
     - 43.3

The hub return's S1 to S2 hop has 909.6 ps of setup and 43.1 ps of hold slack at SS, 994.9 ps and 16.3 ps at FF.

The design's worst slack in the same sessions is 43.8 ps setup and 19.4 ps hold at SS, 279.1 ps and 1.9 ps at FF.

A session of one corner takes its budget reference, the register nearest the mean arrival, at that corner alone.
The detailed-route stage times both corners in one session.
At SS the design's worst slacks of the figures sessions equal those of the stage's report, 43.8 ps setup and 19.4 ps hold.
At FF they are 3.6 ps lower for setup (279.1 against 282.7 ps) and 3.5 ps lower for hold (1.9 against 5.4 ps).
Both FF worsts lie on ports outside the five buses: setup on ``db_ready``, hold on ``db_put[3]``.

Port registers and clocks
-------------------------

Clock arrival at the flops, midway between early and late arrival, in ps.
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
     - 329.2
     - 341.6
     - 354.1
     - 24.9
   * - SS
     - ``regclk``
     - 86
     - 125.0
     - 125.9
     - 126.8
     - 1.8
   * - FF
     - ``clk``
     - 16,109
     - 194.2
     - 203.5
     - 213.8
     - 19.6
   * - FF
     - ``regclk``
     - 86
     - 70.9
     - 72.0
     - 72.6
     - 1.8

The 21 macro clock pins arrive from 8.3 ps before to 6.5 ps after the mean of the ``clk`` flops at SS, and from 9.3 ps before to 5.2 ps after it at FF.
The latest at both corners is the clock of ``u_chst.u_bank1_lo``.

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
     - -11.2 to +7.4
     - -9.0 to +7.5
   * - all budgeted, ``regclk``
     - 83
     - -0.9 to +0.9
     - -1.1 to +0.7
   * - feedthrough
     - 1,152
     - -10.5 to +5.5
     - -9.0 to +7.5
   * - hub return
     - 265
     - -6.4 to -1.2
     - -3.9 to +0.3
   * - hub request
     - 104
     - -6.5 to +2.7
     - -6.7 to +2.2
   * - dispatch
     - 130
     - -5.1 to +6.5
     - -5.8 to +6.9
   * - release
     - 79
     - -11.2 to -0.7
     - -7.7 to -3.3

The routed DEF of run s1 (``12_fill.def``) has 55.4% utilisation against a ceiling of 60%, and SLVT is 6,111 of 91,730 cells (6.7%) against a limit of 32%.

Notes
-----

- The hub request's skid buffer stands 110 to 117 um east of the west pins. ``rtl/vh_hub.sv`` puts it "at the pins". Its outputs carry 119 to 148 um of wire, ``hub_req_ready`` 174 um, and the bus has the least setup slack of the five (143.2 ps at SS).
- ``u_hub.port_valid`` stands 105 um from the west edge, while ``port_tag`` stands within 10 um and ``port_data`` within 20 um. ``hub_rsp_valid`` carries 113 um of wire to S1.
- The release port flops spread from y 78 to 152 um, up to 95 um below the north edge. The release bus carries up to 97 um of wire a bit, on M3, M5 and M7.
- The dispatch output flops stand up to 112 um from the east edge.
- The feedthrough carries 1,257 hold cells, 1,253 of them between ``ft_in`` and ``stage1`` (2.2 a bit), 233 of those port buffers. The hub return carries 310 between its ports and S1 (1.2 a bit), 46 of them port buffers. Their least hold slack at FF is 19.7 ps and 10.4 ps.
- Six ``stage2`` flops end a scan chain (bits 78, 203, 287, 383, 462 and 536), so their output net, or that of the inverter behind them, also reaches a ``scan_out`` gate. Their hop to ``ft_out`` carries 44.8 to 88.6 um of wire, against a median of 12.0 um and at most 41.5 um for the other bits.
- The release bus has the least hold slack at FF, 5.9 ps, on its way from the ports to ``u_watch``'s port flops.

Open points
-----------

- Sign-off judges slack and the port-register skew with its own timing, against its own bars. It has not judged the figures of this plan.
- We have not compared the one-corner port slacks of run s1 with a session of both corners port by port; only the design's worst slacks are compared above.
- Wire lengths count whole nets, with their branches: the chains' SI links and the ``scan_out`` gate branches above.
