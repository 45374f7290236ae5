Bus plan
========

This plan gives, for each long bus of ``violet_host``, its ports and edges, width, stations, routing layers and repeaters, the worst setup and hold slack at SS and FF on extracted wires, and the budget of its ports in ``constraints/func.sdc``.
The figures come from run rt, the routed run of the routing notes (Routing notes, section "Run rt").
They will be refreshed from the final run.

``make figures`` makes them.
``flow/figures.tcl`` reads the routed database and its SPEF, times one corner a session, and writes three dumps at each corner: clock arrivals, port registers and long buses.
``scripts/route_figures.py`` reads the dumps of both corners and the routed DEF and prints the figures below.
For run rt we gave ``FIGURES_DB``, ``FIGURES_SPEF`` and ``FIGURES_DEF`` the files of ``build/rt`` and ``FIGURES_SDC`` the ``func.sdc`` of commit 1d304dd.
With these constraints the design's worst slacks are those of run rt's detailed-route stage.
Each corner took 12 to 18 s on 4 threads, and the script 20 to 23 s, most of it reading the DEF.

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
- Scan pins and ``scan_out`` are left out, since ``scan_en`` is 0 in func.
- A hop is the path from a port or station to the next. Its repeaters are the buffers, inverters and hold cells (``HB*xp67``) on its worst setup path. A port that reaches many registers counts that path only.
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
     - S1 ``u_ft.stage1[i]`` (y 161 to 166 um), S2 ``u_ft.stage2[i]`` (y 2 to 7 um); each ``ft_in[i]`` ends at ``ft_out[i]``, through no logic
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
     - 2,948
     - 22,073
     - 4,858
     - 46,785
     - 1,750
     - 32,866
   * - hub return
     - 1,265
     - 918
     - 1,686
     - 183
     - 737
     - 20
   * - hub request
     - 642
     - 285
     - 2,360
     - 250
     - 3,329
     - 284
   * - dispatch
     - 313
     - 300
     - 871
     - 244
     - 1,413
     - 22
   * - release
     - 64
     - 182
     - 35
     - 1,522
     - 53
     - 1,438

The feedthrough runs north to south on M5 and M7, 157 to 174 um a bit from S1 to S2.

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
     - 4,274
     - 2,106
     - 94
     - 2,074
     - 9
   * - hub return
     - 1,216
     - 264
     - 0
     - 952
     - 5
   * - hub request
     - 133
     - 105
     - 28
     - 0
     - 4
   * - dispatch
     - 98
     - 70
     - 1
     - 27
     - 4
   * - release
     - 193
     - 0
     - 0
     - 193
     - 4

The inverters include the one behind each station flop, since the scan flops give QN only.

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
     - 271.5 (in to S1)
     - 81.2 (S2 to out)
     - 443.5 (in to S1)
     - 23.1 (in to S1)
   * - hub return
     - 244.2 (in to S1)
     - 41.0 (in to S1)
     - 398.9 (in to S1)
     - 16.6 (in to S1)
   * - hub request
     - 117.3 (S1 to out)
     - 74.8 (``hub_req_ready``)
     - 316.5 (``hub_req_ready``)
     - 33.0 (``hub_req_ready``)
   * - dispatch
     - 268.2 (``disp_ready``)
     - 85.7 (S1 to out)
     - 455.6 (``disp_ready``)
     - 30.1 (``disp_ready``)
   * - release
     - 217.4
     - 38.7
     - 357.1
     - 8.0

.. list-table:: Feedthrough by hop (ps)
   :header-rows: 1

   * - Hop
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ft_in`` to ``stage1``
     - 271.5
     - 93.2
     - 443.5
     - 23.1
   * - ``stage1`` to ``stage2``
     - 530.7
     - 155.3
     - 826.0
     - 70.4
   * - ``stage2`` to ``ft_out``
     - 327.9
     - 81.2
     - 444.8
     - 42.1

The hub return's S1 to S2 hop has 927.8 ps of setup and 43.6 ps of hold slack at SS, 1,004.0 ps and 18.3 ps at FF.

The design's worst slack in the same sessions is 73.6 ps setup and 17.2 ps hold at SS, 190.6 ps and 1.8 ps at FF.

A session of one corner takes its budget reference, the register nearest the mean arrival, at that corner alone.
At SS every port slack agrees within 0.01 ps with a session of both corners, as the detailed-route stage runs.
At FF the reference is another register, with other clock reconvergence credit: single ports differ by up to 8.8 ps (``hub_req_valid``).
The FF worsts of the buses are then 0.3 ps lower for setup and 1.9 ps lower for hold than in the two-corner session.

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
     - 241.7
     - 251.8
     - 267.8
     - 26.1
   * - SS
     - ``regclk``
     - 86
     - 75.7
     - 77.1
     - 78.3
     - 2.6
   * - FF
     - ``clk``
     - 16,109
     - 139.2
     - 152.1
     - 164.0
     - 24.8
   * - FF
     - ``regclk``
     - 86
     - 43.6
     - 44.6
     - 45.5
     - 1.9

The 21 macro clock pins arrive 0.5 to 34.0 ps after the mean of the ``clk`` flops at SS, and 0.6 to 19.7 ps after it at FF.
The latest is the read clock of ``g_slot[3].u_fifo``.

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
     - -7.0 to +5.5
     - -7.7 to +7.4
   * - all budgeted, ``regclk``
     - 83
     - -1.4 to +1.2
     - -1.0 to +0.9
   * - feedthrough
     - 1,152
     - -7.0 to +3.6
     - -1.6 to +7.4
   * - hub return
     - 265
     - -3.4 to +4.6
     - -3.5 to +1.6
   * - hub request
     - 104
     - -1.7 to +1.0
     - -7.7 to +2.1
   * - dispatch
     - 130
     - -6.2 to +2.1
     - -1.5 to +5.7
   * - release
     - 79
     - -6.0 to +5.5
     - -1.5 to +3.5

The routed DEF of run rt (``12_fill.def``) has 58.4% utilisation against a ceiling of 60%, and SLVT is 8,621 of 92,206 cells (9.3%) against a limit of 32%.

Notes
-----

- The hub request's skid buffer stands 114 to 121 um east of the west pins. ``rtl/vh_hub.sv`` puts it "at the pins". Its outputs carry 123 to 159 um of wire, ``hub_req_ready`` 239 um, and the bus has the least setup slack of the five (117.3 ps at SS).
- ``u_hub.port_valid`` stands 104 um from the west edge and ``u_hub.port_tag`` up to 103 um, while ``port_data`` stands within 13 um. ``hub_rsp_valid`` carries 115 um of wire to S1.
- The release port flops spread from y 74 to 159 um, up to 94 um below the north edge. The release bus carries up to 96 um of wire a bit, on M5 and M7.
- The dispatch output flops stand up to 64 um from the east edge.
- The feedthrough carries 2,074 hold cells, 2,067 of them between ``ft_in`` and ``stage1`` (3.6 a bit). The hub return carries 952 between its ports and S1 (3.6 a bit). Their least hold slack at FF is 23.1 ps and 16.6 ps.
- Seven ``stage2`` flops end a scan chain (bits 11, 76, 192, 285, 390, 494 and 564), so their output net also reaches a ``scan_out`` buffer. It carries up to 70 um of wire, against a median of 14 um for the other bits.
- The release bus has the least hold slack at FF, 8.0 ps, on its way from the ports to ``u_watch``'s port flops.

Open points
-----------

- The figures are those of run rt; the final run will replace them.
- Sign-off has not judged these slacks, skews or the port-register skew.
- Wire lengths count whole nets, with their branches: the chains' SI links and the ``scan_out`` branches above.
