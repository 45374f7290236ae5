Hand-off views
==============

Violet-HOST is handed to the top as one hard block, ``violet_host``, with an abstract, timing models at three corners, constraints of both modes, the feedthrough pin order for the north and south neighbours, the GDS and the netlists with their parasitics.
``make handoff`` builds every view from the routed database and checks that they agree.
``make handoff-commit`` runs the same target and then copies the views that the top reads into ``handoff/``.
``handoff.mk`` holds both targets.

The figures in these notes come from the layout of run s2, which ``make signoff`` builds from a clean checkout (``runs/runs.rst``), with the hand-off scripts of this commit, unless they name another run.
Figures that name run s1 (commit ec98bc4) were measured on that layout and have not been measured again.

Changes for the top from release 1.0
------------------------------------

Release 1.1 is release 1.0's layout with the M-1 fix added by an ECO inside the scheduler (routing notes, ECO of release 1.1).
The committed views come from the ECO layout (run e1, ``make handoff-commit`` on commit bf8e8f8).
For the top:

- Outline, pins, pin shapes, pin order and the feedthrough are release 1.0's; the sign-off command's ``frozen`` check holds them.
- The LEF gives ``clk`` and ``regclk`` USE CLOCK; no other line of it changed.
- The Liberty models leave ``rst_n`` out, and the top times it with the hand-off SDC (Timing model check).
- Input hold arcs are 2.0 to 6.0 ps longer, from the models' early derate of 0.93 (Timing model check). Clock-to-output arcs moved by 0.29 ps at most, setup arcs by 0.04 ps at most, and pin capacitances by 0.03 fF at most (``runs/handoff-liberty-changes-1.1.txt``).
- The stand-alone SDCs moved by 0.1 ps: the register at the mean clock arrival is another one, 0.1 ps from release 1.0's.
- The netlist has 1,561 more cells; the GDS, netlists and SPEF have new sums.

Views
-----

The Out of scope paragraph of the Violet-HOST requirements puts netlists, routed databases, GDS, SPEF and logs out of the repository.
We commit the abstract, the models, the constraints and the pin order, and keep the rest as built files.
The committed views in ``handoff/`` come from the layout of run q1, release 1.4's (commit 2e51264). The LEF and the feedthrough pin order are those of run s2 byte for byte, since the outline and pins are release 1.0's.
The sign-off command's ``rebuilt`` check (``[[rebuilt]]`` in ``signoff/violet_host.toml``) holds each committed view equal to the one that ``make handoff`` builds in ``build/handoff/views``.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
     - Kept
   * - ``violet_host.lef``
     - abstract: size, pins, supply straps, obstructions
     - ``flow/handoff_lef.tcl``
     - committed
   * - ``violet_host_ss.lib``, ``violet_host_tt.lib``, ``violet_host_ff.lib``
     - timing models, one cell ``violet_host`` each
     - ``flow/handoff_liberty.tcl``
     - committed
   * - ``violet_host_func_ss.sdc`` and the five others of each mode and corner
     - constraints of ``func`` and ``shift`` with the port budgets counted from the clock pins
     - ``flow/handoff_arrival.tcl``, ``scripts/handoff_sdc.py``
     - committed
   * - ``feedthrough_pin_order.txt``
     - x, layer and width of the north and south pin of each feedthrough bit
     - ``scripts/feedthrough_pin_order.py``
     - committed
   * - ``violet_host.gds``
     - layout, copied from ``make gds``
     - ``scripts/stream_gds.py``
     - built
   * - ``violet_host.v``
     - netlist without supplies, taps and fillers, for timing and simulation
     - ``flow/handoff_netlist.tcl``
     - built
   * - ``violet_host_pg.v``
     - netlist with ``VDD``, ``VSS`` and every cell, for LVS
     - ``flow/handoff_netlist.tcl``
     - built
   * - ``violet_host.spef``
     - parasitics of the routed nets
     - ``flow/handoff_spef.tcl``
     - built

The built views of run q1, the layout of release 1.4 (commit 2e51264):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
   * - ``violet_host.gds``
     - 200,011,430
     - ``174226f61649ad3034ab7bf066d49f795b1882b2993cbea0058a63526664bbb5``
   * - ``violet_host.v``
     - 17,418,078
     - ``3d12d59b4f6d6aa277228a53fbbd0dbaf55ba1b058b3dd57bcf7f42a38621df8``
   * - ``violet_host_pg.v``
     - 57,902,886
     - ``fed2f7e7d57cb391b87862444b2e46b798c5bae3944524a38ee9e4d2b9d568bd``
   * - ``violet_host.spef``
     - 155,366,215
     - ``58638cd47fead849ce8641fc5741d096441ee46579cf90afb692fe43d5e0c4ca``

Release 1.0's layout (run s2) gave the GDS ``a9aa3737``, the netlists ``b324b552`` and ``7a490489`` and the SPEF ``e11e54d7``.

The GDS view is a copy of the GDS that ``make gds`` writes, and its sum is that file's.
The GDS has no time stamp in its header (commit dd2cfa7), so one layout gives one sum.
``make handoff`` prints these sums into ``sha256.txt`` beside its logs.
In run s2 the clean checkout rebuilt the 11 committed views byte for byte from its own layout (the sign-off command's rebuilt check, 11 of 11), and the GDS, netlists and SPEF equal those of trial run f4.
The release 1.0 run (commit 91480f0) rebuilt the GDS, both netlists and the SPEF with the same sums.

Building
--------

The layout stages read ``HANDOFF_DB``, by default ``$(FLOW)/13_fill.odb`` (the filled layout), and the GDS is copied from ``HANDOFF_GDS``, by default ``$(FLOW)/violet_host.gds``.
The views go to ``HANDOFF_DIR``, by default ``build/handoff/views``.
Logs, the DEF of the same database, the clock arrivals and the reports of the checks go to ``HANDOFF_WORK``, by default ``build/handoff/work``.
``HANDOFF_COMMIT`` names the folder of the committed copies, by default ``handoff``.
Each timing session runs on ``HANDOFF_THREADS`` threads (4).

Each step fails when its output is missing or empty.
The LEF and the models drop their first line when it only names the writing tool and its build, so that the committed views carry no tool stamp.

To take the views from a layout that make must not rebuild, we name its database and GDS as old files:

.. code-block:: text

   make handoff-commit -o build/flow/13_fill.odb -o build/flow/violet_host.gds

Outline and pins
----------------

The abstract is 259.200 x 172.800 um, the die of the DEF (run s2).
The core is 254.880 x 168.480 um (floorplan stage, run s2).
The block has 1,772 signal pins on the die's edge and the two supplies ``VDD`` and ``VSS``.

.. list-table:: Signal pins by edge, run s2 (span of the pin centres)
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span (um)
   * - north
     - ``ft_in[575:0]``
     - M7
     - x 165.328 to 251.088
   * - north
     - ``rel_valid``, ``rel_addr[47:0]``, ``rel_value[31:0]``
     - M5 (53), M7 (28)
     - x 96.060 to 140.748
   * - south
     - ``ft_out[575:0]``
     - M7
     - x 165.328 to 251.088
   * - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5 (20), M7 (13)
     - x 96.060 to 164.076
   * - west
     - ``clk``, ``regclk``, ``rst_n``, hub request and return, doorbell, register port
     - M4 (267), M6 (173)
     - y 45.420 to 85.392
   * - east
     - ``disp_valid``, ``disp_ready``, ``disp_data[63:0]``
     - M4 (37), M6 (29)
     - y 66.444 to 70.672

By layer the signal pins are 304 on M4, 73 on M5, 202 on M6 and 1,193 on M7 (run s2).
In run s1, with the feedthrough pins on M5, they were 301 on M4, 1,222 on M5, 205 on M6 and 44 on M7.

Supplies
--------

``flow/pdn.tcl`` builds the grid, with the M7 strap figures from ``flow/settings.tcl``.
Rails run on M1 and M2 along the rows (0.018 um, 0.54 um pitch).
Straps run on M5 (0.120 um wide, 2.16 um pitch), M6 (0.288 um, 4.32 um) and M7 (0.544 um, 8.64 um, 0.128 um between the ``VDD`` and the ``VSS`` strap of a pair).
The block's supply pins are its M7 straps.

.. list-table:: Supply pins, run s2
   :header-rows: 1

   * - Pin
     - Straps on M7
     - Width (um)
     - x span (um)
     - y span (um)
   * - ``VDD``
     - 29
     - 0.544
     - 6.880 to 249.344
     - 2.151 to 170.649
   * - ``VSS``
     - 30
     - 0.544
     - 6.208 to 257.312
     - 2.151 to 170.649

The figures come from the LEF of run s2; they equal those of run s1.
The straps stop 2.151 um short of the north and south edges, so the top joins them from M8 through V7 over the block.
Each strap of a net is 8.64 um from the next.
The feedthrough pins on M7 lie between the straps: the power-grid stage stops if a strap lies within the M7 spacing of a feedthrough pin.

Obstructions
------------

The abstract obstructs each layer that the block uses with one rectangle over the whole die, 0 0 259.2 172.8 (run s2).

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstruction
   * - M1 to M7
     - the whole die
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - the whole die
   * - M8, M9
     - none

The pins and the supply straps stay as pin shapes inside the obstructions of their layers.
The top therefore reaches the signal pins at the die's edge and the straps from M8, and routes over the block on M8 and M9 only.

Timing models
-------------

Each model is written by the timer in a session of its own, with the one corner's cell views loaded.
With SS and FF loaded together, the FF model of run rt took the SS least period of ``clk`` (1,035.2 ps in place of 667.1 ps), which hides hold misses at the top.
The session reads the routed database, the SPEF of the hand-off, and a copy of ``constraints/func.sdc``, and propagates the clocks.

- The copy leaves out ``set_driving_cell``, so that no driving cell counts into an arc.
- The copy leaves out the exceptions that end at a clock, the crossing bounds between ``clk`` and ``regclk``. The model leaves them out in any case.
- The derates of ``func.sdc`` (5%, 10% on the macros) are read. Run rt found them in the setup, hold and pulse-width checks and not in the clock-to-output arcs; we have not checked that again on run s1 or run s2.
- The clock uncertainty (33 ps setup) entered only the least period of each clock in run rt. A hold uncertainty of 10 ps in place of 8 ps changed no arc of the SS model on the release 1.0 layout.
- The early data delays take a derate of 0.93 in place of 0.95, a hold margin for the lumped pin capacitance of the inputs (section "Timing model check").
- The macros have one typical view, which serves all three corners.
- One SPEF from the kit's one set of extraction rules serves every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Run s2 gave these figures at the least clock slew and load.
The least periods and the clock-to-output times are those that the check prints (section "Checks"); the tree paths are read from the three Liberty files.

.. list-table:: Model figures, run s2
   :header-rows: 1

   * - Arc (ps)
     - SS
     - TT
     - FF
   * - least period of ``clk``
     - 1,071.4
     - 770.2
     - 669.5
   * - least period of ``regclk``
     - 486.7
     - 334.2
     - 250.1
   * - ``clk`` tree path, rise, least to most
     - 227.5 to 268.6
     - 170.1 to 203.8
     - 137.1 to 167.8
   * - ``regclk`` tree path, rise, least to most
     - 63.7 to 69.6
     - 49.0 to 54.3
     - 41.0 to 45.9
   * - ``clk`` to ``db_ready``
     - 442.5
     - 322.9
     - 255.3
   * - ``clk`` to ``disp_data[0]``
     - 386.7
     - 284.8
     - 225.6
   * - ``clk`` to ``disp_data[10]``
     - 386.6
     - 284.9
     - 225.9
   * - ``regclk`` to ``reg_rdata[8]``
     - 299.4
     - 212.6
     - 162.9
   * - ``regclk`` to ``reg_rdata[9]``
     - 291.2
     - 205.6
     - 156.8

The clock ports have no port buffer in run s2 (Routing notes, section "Clock trees").
The ``clk`` tree path at SS is 81.2 ps shorter than in run s1 (308.7 to 349.8 ps), and the ``regclk`` tree path 48.0 to 48.5 ps shorter (111.7 to 118.1 ps).
In run s1 ``clk`` to ``db_ready`` took 683.5 ps at SS; its registers then stood up to 214.4 um from the pin, against 24.8 um in run s2, 26.4 um in release 1.3's run p9 and 25.7 um in run q1, the layout of release 1.4 (Bus plan, section "Port registers at their pins").

Each model has 3,472 arcs on 1,772 pins (release 1.0 layout, commit 536e6a3); run s1 and run s2 had 3,474, with the two setup arcs of ``rst_n``.
These pins have no arc: ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, which func holds off by ``scan_en`` = 0, ``reg_addr[1:0]`` and ``rel_addr[1:0]``, which have no loads by design, and ``rst_n``, which the models leave out.

The models leave out:

- The shift mode. The top times shift with ``violet_host_shift_*.sdc`` on the netlist and the SPEF.
- Every exception between ``clk`` and ``regclk``. The top states how its clocks relate.
- ``rst_n``. func.sdc bounds it by ``set_max_delay -ignore_clock_latency``, which no Liberty arc holds (section "Timing model check"). The top times it with the hand-off SDC on the netlist, or restates the bound.
- Power and leakage.
- A macro corner: the fakeram views are typical only, so every path through a macro is an estimate at SS and FF.

Constraints for the top
-----------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` count each port budget from the register whose clock arrival lies nearest the mean, which the sign-off command's own SDC procedure ``at_mean_arrival`` finds in the session.
The hand-off copies must stand alone, so we resolve that register at each corner and write one SDC for each mode and corner.

``flow/handoff_arrival.tcl`` reads the routed database, the hand-off SPEF and the mode's SDC at one corner, asks ``at_mean_arrival`` for the reference register of each clock, and writes its early and late clock arrival.
``scripts/handoff_sdc.py`` then rewrites each budget as a plain delay from the clock port:

.. list-table::
   :header-rows: 1

   * - Budget in the SDC
     - Delay in the hand-off copy
   * - input, ``-max B``
     - B + late arrival
   * - input, ``-min B``
     - B + early arrival
   * - output, ``-max B``
     - B - early arrival
   * - output, ``-min B``
     - B - late arrival

The comment under PORT BUDGETS in each copy names the register and its arrivals.
The rest of the SDC is copied line for line.
The copies name no path of the machine, source no file and call no procedure of the sign-off command.

The reference registers of run s2, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Register clock pin
     - Early (ps)
     - Late (ps)
     - Mean of all registers (ps)
   * - SS
     - ``clk``
     - ``u_watch.parked[81]$_DFFE_PP_/CLK``
     - 239.1
     - 277.4
     - 258.2
   * - SS
     - ``regclk``
     - ``u_reset_reg.stage2$_DFF_P_/CLK``
     - 80.9
     - 94.7
     - 87.8
   * - TT
     - ``clk``
     - ``u_disp.head[107]$_DFFE_PP_/CLK``
     - 179.6
     - 207.4
     - 193.5
   * - TT
     - ``regclk``
     - ``u_regs.rdata_flop[0]$_SDFFE_PP0P_/CLK``
     - 59.6
     - 69.5
     - 64.6
   * - FF
     - ``clk``
     - ``u_hub.port_data[133]$_DFF_P_/CLK``
     - 145.3
     - 168.8
     - 157.0
   * - FF
     - ``regclk``
     - ``u_regs.ack_flop$_SDFFE_PP0P_/CLK``
     - 48.4
     - 56.4
     - 52.4

So the SS copy of ``func`` gives ``ft_in`` an input delay of 239.1 ps (``-min 0``) to 777.4 ps (``-max 500``) after the ``clk`` edge at the pin.

In run s1 the sign-off command took its arrivals from its own extraction and named other registers for ``clk`` at every corner and for ``regclk`` at TT and FF.
At the registers that it named, the hand-off SPEF of run s1 gave arrivals within 1.3 ps of the hand-off's own.
We have not made that comparison on run s2.

The top applies a copy in one of two ways:

- To time the block's netlist with its SPEF at one corner, it reads ``violet_host_MODE_CORNER.sdc`` as it stands, with the clocks propagated.
- To budget its own paths to the block, it counts every delay from the clock edge at the block's ``clk`` or ``regclk`` pin. An input must arrive at the pin between the ``-min`` and the ``-max`` delay after that edge. After an output pin, the ``-max`` delay is the external setup budget and the ``-min`` delay the external hold budget, as ``set_output_delay`` defines them.

In run s1 we timed every port with the copies and with the SDC they came from, on the hand-off SPEF (func at SS, TT and FF, shift at SS and FF).
The data inputs kept their slack within 0.05 ps.
The outputs lost 13.6 to 31.3 ps of slack at SS, 9.4 to 19.4 ps at TT and 6.9 to 18.5 ps at FF.
That loss is the clock reconvergence credit on the part of the clock tree that the reference register shares with the launching flop, which a delay from the clock port cannot carry.
The copies are therefore pessimistic on the outputs by that amount, and exact on the inputs.
These are run s1 figures: we have not repeated the comparison on run s2, whose clock ports have no buffer.
The shift copies at TT were not compared.

The shift copies time ``scan_en`` as an input with the scan budget, as ``constraints/shift.sdc`` does since commit 0962c3e.
``make scan-paths`` times the scan paths of the routed layout with ``constraints/shift.sdc`` and ``11_route_detail.spef``, one corner a session (``scan_paths_ss.txt``, ``scan_paths_ff.txt``):

.. list-table:: Worst scan paths in shift, run s2 (slack in ps)
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``scan_in`` to the first SI
     - 6,683.7
     - 55.4
     - 6,817.7
     - 16.8
   * - ``scan_en`` to the SE pins and clock-gate test enables
     - 4,765.2
     - 88.3
     - 5,941.5
     - 27.8
   * - chain links, QN to SI
     - 4,674.2
     - 22.4
     - 4,800.2
     - 9.1
   * - last QN to ``scan_out``
     - 6,431.0
     - 130.2
     - 6,704.4
     - 63.9
   * - lockup latch
     - 4,867.9
     - 71.2
     - 4,912.3
     - 32.3

The least hold slack in shift, +9.1 ps at FF, lies on the chain link from ``u_watch.dbg_entry[119]`` to ``g_slot[0].u_slot.g_beat[0].stored[105]``.

Feedthrough pin order
---------------------

``scripts/feedthrough_pin_order.py`` reads the pins of the routed DEF, not the floorplan's own list, so the file holds where the pins ended.
Each line gives a bit, then the name, x, layer and width of its north pin (``ft_in``) and of its south pin (``ft_out``):

.. code-block:: text

   # bit north_pin x_um layer width_um south_pin x_um layer width_um
   0 ft_in[0] 165.328 M7 0.032 ft_out[0] 165.328 M7 0.032

In run s2 the 576 bits lie at x 165.328 to 251.088 um on M7, 0.032 um wide.
The pitch is 0.128 um, and the pins skip the M7 straps: of the 575 steps from bit to bit, 565 are 0.128 um and 10 are 1.344 um, one across each strap pair in the span.
The pin order of the floorplan stage gives the same x for every bit (Flow notes, section "Pins").
In run s1 the pins lay on M5, 0.024 um wide, at x 173.244 to 256.044 um and a pitch of 0.144 um.
The north neighbour drives ``ft_in[i]`` at the x of bit i, and the south neighbour takes ``ft_out[i]`` at the same x.

Checks
------

``make handoff`` runs four checks last, each of which fails on any finding:

- ``scripts/check_handoff.py``: each port of the netlist is a pin of the LEF and of the three models, with the same direction and bits; ``clk`` and ``regclk`` are ``USE CLOCK`` in the LEF, and no other pin is; the netlist with supplies has the supplies that the LEF and the models name; the LEF's size equals the DEF's die; the LEF obstructs each of M1 to M7; each line of the pin order matches the LEF pin's x, layer, width and edge; every model has ``clk`` and ``regclk`` with arcs; each clock's least period and each clock-to-output is shorter at TT than at SS, and at FF than at TT.
- ``scripts/check_pin_order.py``: the pin order matches the routed DEF; bit i of ``ft_in`` and of ``ft_out`` sit at the same x; x rises with the bit; ``ft_in[i]`` reaches the first-station flop of bit i (``u_ft.stage1[i]``), which reaches the second-station flop of bit i (``u_ft.stage2[i]``), which drives ``ft_out[i]``, each hop through buffers and inverters only, with an even count of inversions in all. It prints the least and the largest pitch.
- ``scripts/check_portable.py``: no committed view names an absolute path or an environment variable, sources a file or calls a procedure of the sign-off command.
- ``scripts/timing_model_check.py``: the SS, TT and FF models against the routed netlist, arc by arc, by transition and clock edge (section "Timing model check").

``tests/test_handoff.py`` runs them on the small cases in ``tests/cases/handoff/``, each bad case once.

Run s2 gave these lines; the layout of release 1.0 at commit 536e6a3 gives the same, but for ``USE CLOCK on clk, regclk`` in the LEF line and 3,302 and 166 arcs of ``clk`` and ``regclk`` in the Liberty lines:

.. code-block:: text

   handoff: netlist 32 ports, 1772 bits, 2 supplies
   handoff: LEF 259.200 x 172.800 um, 1772 signal pins, 2 supplies, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP
   handoff: DEF die 259.200 x 172.800 um
   handoff: pin order 576 bits
   handoff: SS Liberty 1772 pins, 2 supplies, clocks clk 3303 arcs, regclk 167 arcs, least periods clk 1071.4 ps, regclk 486.7 ps
   handoff: TT Liberty 1772 pins, 2 supplies, clocks clk 3303 arcs, regclk 167 arcs, least periods clk 770.2 ps, regclk 334.2 ps
   handoff: FF Liberty 1772 pins, 2 supplies, clocks clk 3303 arcs, regclk 167 arcs, least periods clk 669.5 ps, regclk 250.1 ps
   handoff: clock-to-output db_ready: SS 442.5 ps, TT 322.9 ps, FF 255.3 ps
   handoff: clock-to-output disp_data[0]: SS 386.7 ps, TT 284.8 ps, FF 225.6 ps
   handoff: clock-to-output disp_data[10]: SS 386.6 ps, TT 284.9 ps, FF 225.9 ps
   handoff: clock-to-output reg_rdata[8]: SS 299.4 ps, TT 212.6 ps, FF 162.9 ps
   handoff: clock-to-output reg_rdata[9]: SS 291.2 ps, TT 205.6 ps, FF 156.8 ps
   PASS handoff
   pin order: 576 bits, x 165.328 to 251.088 um, layers M7
   pin order: pitch 0.128 to 1.344 um
   pin order: stations u_ft.stage1 and u_ft.stage2, at most 4 repeaters on one hop
   PASS pin order
   portable: 11 files
   PASS portable

``make handoff-commit`` took 3 min 18 s on 4 threads from the layout of run s2, with every view built anew.

Timing model check
------------------

``make timing-model-check`` compares each boundary arc of the Liberty model with the routed netlist, at SS, TT and FF, one view and corner a session (``flow/timing_model_check.tcl``).
``make handoff`` runs it as its fourth check.

- Netlist: the routed database ``HANDOFF_DB`` with the hand-off SPEF, timed twice, with ``constraints/func.sdc`` and with the hand-off SDC of the corner (``violet_host_func_CORNER.sdc``).
- Model: a top, ``violet_host_model_top``, that holds the block as one cell of its LEF and Liberty model, each port wired straight to its pin (``scripts/model_wrapper.py``, ports from the hand-off netlist), timed with the hand-off SDC of the corner.
- Both: mode ``func``; the same clocks, port budgets, uncertainty, derates, driving cells and loads; clocks propagated.

What is compared
~~~~~~~~~~~~~~~~

An arc is a port, its check, the data transition at the port, the launching clock edge and the capturing clock edge.
Each session writes the slack of every arc of every port, in ps:

- Input: setup on the late paths and hold on the early paths to the first registers, for a rising and a falling transition at the port apart, against each capturing clock edge. Each endpoint gives its worst path.
- Output: the clock-to-output paths from the last registers, setup on the late paths and hold on the early paths against the output budget, for a rising and a falling output apart, from each launching clock edge.
- An arc takes the least slack of its paths. A port without an arc is written with its logic value.

``scripts/timing_model_check.py`` compares the model with the netlist arc by arc, against each of the two netlist runs.
It fails:

- where the model's slack on an arc exceeds the netlist's by more than 2 ps (``TIMING_MODEL_LIMIT``);
- where an arc or a port is in one report only;
- where a port has no arc in either view and is not listed in ``TIMING_MODEL_UNTIMED``; where a listed port has an arc in either view or in the model's Liberty file; where a listed port has another logic value in the model than in the netlist;
- on a line of a report that it cannot read, on a report without its closing counts or with other counts, and on reports of another corner or mode.

A port that the models leave out on purpose (``TIMING_MODEL_LEFT_OUT``, ``rst_n``) must have no arc in the Liberty file and must be timed with the netlist; its arcs are not compared.
``TIMING_MODEL_UNTIMED`` lists 37 ports, with their reasons in ``handoff.mk``:

- ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``: func holds ``scan_en`` at 0, and the Liberty models carry no arc of them.
- ``reg_addr[1:0]`` and ``rel_addr[1:0]``: no loads, by design.

The scan ports are not compared in mode ``shift`` with ``constraints/shift.sdc``: the models carry no arc of ``scan_en``, ``scan_in`` or ``scan_out``, so no shift arc of the block can be compared.
The check fails if one of them gains an arc in a model's Liberty file.
The top times shift with the netlist, its SPEF and ``violet_host_shift_*.sdc`` (section "Timing models").

Once paths are searched, the layout tool stops a session at an end of a path that no check times.
Two steps keep such ends out, and the report of each view gives the ports concerned no arc:

- Netlist: an input that drives nothing, ``reg_addr[1:0]`` and ``rel_addr[1:0]``, is such an end under func.sdc, whose input delays count from a reference register. The session drops the input delay of an input with no load.
- Model: the model has no logic, so ``scan_out[15:0]``, which func holds at 0 in the netlist, are ends without a path. The session holds them at 0 on the model's pins (``TIMING_MODEL_HELD_LOW``). Both reports give them the value 0, and the check holds the values equal.

The hand-off SDC states func.sdc's budgets as delays from the clock ports (section "Constraints for the top").
func.sdc counts them from a reference register and credits the clock reconvergence on the tree that the register shares with each output's launching flop; a delay from the clock port cannot carry that credit.
Against the netlist with func.sdc the model therefore reads pessimistic on every output, 2.9 to 18.7 ps by port at commit 536e6a3, and that offset would hide an optimistic output arc: the SS model with ``db_ready`` 10 ps faster passed that comparison at commit 536e6a3 (-1.91 ps).
Against the netlist with the same hand-off SDC the two runs differ in model against netlist only.
Both comparisons must pass.

``make timing-model-check-bad`` gives two bad SS models to the comparison with the hand-off SDC, each made by ``scripts/faster_arc.py`` from a case in ``tests/cases/timing_model/``, and passes only if the check fails each on the arcs that it changed:

- ``faster_arc.toml``: the late clock-to-output arc of ``db_ready`` 10 ps faster on both output transitions. It must fail on ``db_ready`` setup rise and setup fall.
- ``faster_fall_arc.toml``: the same arc 10 ps faster on the falling output alone. It must fail on ``db_ready`` setup fall and not on setup rise. The rise arc keeps the least setup slack of the port, so a comparison of the least slack of each port passes this model.

``tests/test_timing_model.py`` runs the comparison on the small reports in ``tests/cases/timing_model/``. Each of these fails it: an optimistic arc, a fall arc alone optimistic, an arc missing from the model, an arc of another clock edge, a port untimed with the model, a missing port, an unfinished report, a wrong count, an unreadable slack, a line that is no arc, an unknown comment line, another logic value, another corner, a missing report, an untimed port that is not listed, a listed port with arcs, a listed port that the reports lack, a scan arc in the Liberty file, and a left-out port with arcs in the Liberty file.
The same tests run ``scripts/timing_model_summary.py`` on the small reports, and a failing comparison writes no summary.

Summaries
~~~~~~~~~

``make timing-model-check`` writes one summary a corner, ``timing-model-CORNER.txt`` in ``TIMING_MODEL_DIR`` (``scripts/timing_model_summary.py``), anew at each call.
Its first line names the make target, the layout with the first 8 digits of its GDS sha256 and the release whose GDS has that sum (``TIMING_MODEL_RELEASES``), and the commit, with the check's files that differ from it.
It then gives the arcs compared, the largest optimism and the largest pessimism with their arcs, the same against the netlist with func.sdc, the counts by mode, the left-out and the untimed ports, and the result.
``make timing-model-record`` copies the summaries into ``runs/``; the copies are generated files.

Figures by arc, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timing-model-check`` on commit e8a7e40, with this check's files changed in the working tree, on release 1.1's layout (``13_eco`` with fill, GDS sha256 ``abaccf99``) and the views that ``make handoff`` built from it (``runs/timing-model-ss.txt``, ``runs/timing-model-tt.txt``, ``runs/timing-model-ff.txt``).
The check passes at all three corners.
Each corner compares 6,928 arcs on 1,732 ports in func: setup and hold, rise and fall, on every timed port but ``rst_n``; each arc has one launching and one capturing clock edge, the rising edge of ``clk`` or of ``regclk``.
Shift: 0 arcs compared, since the models carry no arc of the scan ports.

.. list-table:: Model against netlist by arc, release 1.1 layout, hand-off SDC, func (runs/timing-model-ss.txt, -tt.txt, -ff.txt)
   :header-rows: 1

   * - Corner
     - Largest optimism (ps)
     - Largest pessimism (ps)
     - Largest optimism against func.sdc (ps)
   * - SS
     - +0.54, ``reg_rdata[28]`` hold, rise
     - -20.18, ``hub_req_ready`` setup, rise
     - +0.24, ``rel_addr[26]`` setup, fall
   * - TT
     - +0.52, ``reg_rdata[28]`` hold, fall
     - -12.98, ``hub_req_ready`` setup, rise
     - +0.34, ``hub_rsp_data[252]`` hold, rise
   * - FF
     - +0.77, ``hub_rsp_data[252]`` hold, fall
     - -8.77, ``hub_req_ready`` setup, rise
     - +0.78, ``hub_rsp_data[252]`` hold, fall

The least slack of each port and check, as the check by port compared it, gives +0.53 ps at SS, +0.52 ps at TT and +0.77 ps at FF in the same run.
So the +0.53 ps of commit bf8e8f8 is the SS figure by port, and the +0.77 ps of release 1.1 the FF one.
By arc, ``hub_req_ready`` shows what the port hid: its setup fall arc is 0.41 ps pessimistic at SS and its setup rise arc 20.18 ps.

``make timing-model-check-bad`` on the same commit:

- ``faster_arc.toml``: fails on ``db_ready`` setup rise (+9.73 ps) and setup fall (+10.08 ps).
- ``faster_fall_arc.toml``: fails on ``db_ready`` setup fall (+10.08 ps) alone. By port, its largest optimism is +0.53 ps (``reg_rdata[28]`` hold), and the check as commit 7719482 left it, which compares by port, passes this model (``db_ready`` setup -0.77 ps).

The nine sessions of the three corners, the comparisons and the summaries took 55.6 s on 4 threads, with the views as built (the make call in section "Running on another layout"); ``make timing-model-check-bad`` took 7.6 s.

Model fixes
~~~~~~~~~~~

The first run of the check, on the models of release 1.0 (committed under ``handoff/`` at commit 7ad9a87), failed on two ports:

.. list-table:: Optimistic arcs of the release 1.0 models, layout of release 1.0
   :header-rows: 1

   * - Port
     - Check
     - SS (ps)
     - FF (ps)
     - Cause
   * - ``rst_n``
     - setup
     - +68.96
     - +42.54
     - func.sdc bounds ``rst_n`` by ``set_max_delay -ignore_clock_latency``; the model wrote a setup arc that credits the clock latency to the synchronisers
   * - ``hub_rsp_data[252]``
     - hold
     - +2.11
     - +1.94
     - the model's lumped pin capacitance (9.6 fF): the driver at the top sees the whole pin net at once, and its early delay comes out 1.9 ps too long

``flow/handoff_liberty.tcl`` now writes the models so:

- ``set_false_path -from [get_ports rst_n]``: the models leave ``rst_n`` out, since no Liberty arc holds a bound without clock latency. The top times ``rst_n`` with the hand-off SDC, which keeps the bound.
- ``set_timing_derate -early -data -cell_delay 0.93`` in place of 0.95: the early data delays inside the block are 2% shorter, which moves the input hold arcs only (the setup, clock-to-output, least period and pulse width arcs stay as they were). Input hold at ``hub_rsp_data[252]`` went from +2.11 to -0.05 ps at SS.

The input pin capacitance grows with the pin net's wire; the 15 inputs of most hold optimism before the fix were all ``hub_rsp_data`` bits of 5.3 to 9.6 fF.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Commit 536e6a3 on the layout of release 1.0, rebuilt by ``make gds FLOW_THREADS=4 ROUTE_THREADS=4`` from commit 7ad9a87 (GDS sha256 ``a9aa3737``, equal to the release's; hand-off netlist and SPEF sums equal to run s2's).
Model slack minus netlist slack in ps, the netlist with the hand-off SDC; a positive figure is optimistic.
1,733 of the 1,770 data ports are timed in both views; ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``reg_addr[1:0]`` and ``rel_addr[1:0]`` are timed in neither.

.. list-table:: Model against netlist at SS, release 1.0 layout, commit 536e6a3
   :header-rows: 1

   * - Interface
     - Ports
     - Setup, most optimistic
     - Setup, most pessimistic
     - Hold, most optimistic
     - Hold, most pessimistic
   * - release bus, in
     - 79
     - +0.23
     - -0.27
     - -2.09
     - -3.99
   * - feedthrough, in
     - 576
     - +0.22
     - -0.07
     - -2.49
     - -3.79
   * - feedthrough, out
     - 576
     - -0.35
     - -0.64
     - +0.26
     - -0.06
   * - hub request, in
     - 1
     - -0.41
     - -0.41
     - -2.44
     - -2.44
   * - hub request, out
     - 52
     - -0.42
     - -0.65
     - -0.15
     - -2.04
   * - hub return, in
     - 265
     - +0.01
     - -2.40
     - -0.05
     - -3.94
   * - doorbell, in
     - 34
     - +0.01
     - -4.79
     - -2.61
     - -3.46
   * - doorbell, out
     - 1
     - -0.77
     - -0.77
     - -0.39
     - -0.39
   * - register port, in
     - 48
     - +0.23
     - -0.60
     - -1.18
     - -2.42
   * - register port, out
     - 34
     - -0.64
     - -0.94
     - +0.53
     - +0.40
   * - dispatch, in
     - 1
     - +0.14
     - +0.14
     - -3.44
     - -3.44
   * - dispatch, out
     - 65
     - -0.34
     - -0.64
     - +0.22
     - -0.50

.. list-table:: Model against netlist at FF, release 1.0 layout, commit 536e6a3
   :header-rows: 1

   * - Interface
     - Ports
     - Setup, most optimistic
     - Setup, most pessimistic
     - Hold, most optimistic
     - Hold, most pessimistic
   * - release bus, in
     - 79
     - +0.16
     - -0.25
     - -1.17
     - -2.13
   * - feedthrough, in
     - 576
     - +0.16
     - -0.06
     - -1.45
     - -2.05
   * - feedthrough, out
     - 576
     - -0.36
     - -0.51
     - +0.14
     - +0.04
   * - hub request, in
     - 1
     - -4.89
     - -4.89
     - -1.25
     - -1.25
   * - hub request, out
     - 52
     - -0.14
     - -0.52
     - -0.03
     - -1.25
   * - hub return, in
     - 265
     - +0.03
     - -2.34
     - +0.77
     - -1.83
   * - doorbell, in
     - 34
     - +0.07
     - -1.32
     - -1.19
     - -1.66
   * - doorbell, out
     - 1
     - -0.53
     - -0.53
     - -0.10
     - -0.10
   * - register port, in
     - 48
     - +0.21
     - -0.62
     - -0.35
     - -1.27
   * - register port, out
     - 34
     - -0.61
     - -0.75
     - +0.44
     - +0.32
   * - dispatch, in
     - 1
     - +0.11
     - +0.11
     - -1.78
     - -1.78
   * - dispatch, out
     - 65
     - -0.32
     - -0.51
     - +0.20
     - -0.23

The largest optimism is +0.77 ps (FF, hold, ``hub_rsp_data[252]``); the largest pessimism on setup is 4.89 ps (FF, ``hub_req_ready``) and on hold 3.99 ps (SS, ``rel_value[20]``).
Against the netlist with func.sdc the inputs read within 0.05 ps of these figures. The netlist itself loses 11.6 to 13.8 ps of output slack at SS and 7.2 to 18.1 ps at FF when timed with the hand-off SDC in place of func.sdc, the reconvergence credit above; inputs keep theirs within 0.04 ps.
``rst_n`` has 1,040.39 ps of setup slack with the netlist at SS and 1,074.80 ps at FF; with the model it is timed as a bare pin under the SDC's bound (1,104.85 and 1,108.23 ps) and is not compared.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Run e1 is the ECO layout of release 1.1 (``make gds`` on commit acaf988; ``make handoff`` on commit bf8e8f8).
These figures come from the check by port, with the least setup and hold slack of each port, before it compared arcs; no output of that run is committed (section "Figures by arc, release 1.1" gives the check by arc on the same layout).
The check passes at both corners.
The largest optimism is +0.77 ps (FF, hold, ``hub_rsp_data[252]``) and the largest pessimism 4.89 ps (FF, setup, ``hub_req_ready``), as on release 1.0's layout.
Every figure below lies within 0.05 ps of release 1.0's: the ECO touches no net between a port and its first or last register.

.. list-table:: Model against netlist, release 1.1 layout (run e1), hand-off SDC, ps
   :header-rows: 1

   * - Interface
     - Ports
     - SS setup, opt. / pess.
     - SS hold, opt. / pess.
     - FF setup, opt. / pess.
     - FF hold, opt. / pess.
   * - release bus, in
     - 79
     - +0.23 / -0.27
     - -2.09 / -3.99
     - +0.16 / -0.25
     - -1.17 / -2.13
   * - feedthrough, in
     - 576
     - +0.22 / -0.07
     - -2.49 / -3.79
     - +0.16 / -0.06
     - -1.45 / -2.06
   * - feedthrough, out
     - 576
     - -0.35 / -0.64
     - +0.27 / -0.06
     - -0.37 / -0.51
     - +0.14 / +0.04
   * - hub request, in
     - 1
     - -0.41 / -0.41
     - -2.44 / -2.44
     - -4.89 / -4.89
     - -1.25 / -1.25
   * - hub request, out
     - 52
     - -0.42 / -0.65
     - -0.15 / -2.04
     - -0.14 / -0.52
     - -0.03 / -1.25
   * - hub return, in
     - 265
     - +0.01 / -2.40
     - -0.05 / -3.94
     - +0.03 / -2.34
     - +0.77 / -1.83
   * - doorbell, in
     - 34
     - +0.01 / -4.79
     - -2.61 / -3.46
     - +0.07 / -1.32
     - -1.19 / -1.66
   * - doorbell, out
     - 1
     - -0.77 / -0.77
     - -0.39 / -0.39
     - -0.53 / -0.53
     - -0.10 / -0.10
   * - register port, in
     - 48
     - +0.23 / -0.60
     - -1.18 / -2.42
     - +0.21 / -0.62
     - -0.35 / -1.27
   * - register port, out
     - 34
     - -0.64 / -0.94
     - +0.53 / +0.40
     - -0.61 / -0.75
     - +0.44 / +0.32
   * - dispatch, in
     - 1
     - +0.14 / +0.14
     - -3.44 / -3.44
     - +0.11 / +0.11
     - -1.77 / -1.77
   * - dispatch, out
     - 65
     - -0.35 / -0.64
     - +0.22 / -0.50
     - -0.32 / -0.52
     - +0.20 / -0.23

TT model
~~~~~~~~

``TIMING_MODEL_CORNERS`` holds TT since commit 7719482. On that commit the check, then by port, ran on run e1's layout, with the views that ``make handoff`` built on commit bf8e8f8, and passed at SS, TT and FF.
At TT the largest optimism is +0.52 ps (hold, ``reg_rdata[28]``) and the largest pessimism 2.93 ps on hold (``rel_value[20]``) and 2.49 ps on setup (``db_valid``), against the netlist with the hand-off SDC.
Against the netlist with func.sdc the inputs read within 0.05 ps of these figures, and the outputs 3.8 to 19.7 ps pessimistic, the clock reconvergence credit above.
The SS and FF figures of that run equal the table above.

.. list-table:: Model against netlist at TT, release 1.1 layout (run e1), hand-off SDC, ps
   :header-rows: 1

   * - Interface
     - Ports
     - TT setup, opt. / pess.
     - TT hold, opt. / pess.
   * - release bus, in
     - 79
     - +0.18 / -0.28
     - -1.41 / -2.93
   * - feedthrough, in
     - 576
     - +0.17 / -0.08
     - -1.74 / -2.70
   * - feedthrough, out
     - 576
     - -0.43 / -0.60
     - +0.17 / -0.02
   * - hub request, in
     - 1
     - -0.39 / -0.39
     - -1.65 / -1.65
   * - hub request, out
     - 52
     - -0.21 / -0.65
     - -0.13 / -1.56
   * - hub return, in
     - 265
     - +0.01 / -2.44
     - +0.37 / -2.58
   * - doorbell, in
     - 34
     - +0.05 / -2.49
     - -1.76 / -2.30
   * - doorbell, out
     - 1
     - -0.67 / -0.67
     - -0.22 / -0.22
   * - register port, in
     - 48
     - +0.26 / -0.65
     - -0.69 / -1.75
   * - register port, out
     - 34
     - -0.81 / -0.98
     - +0.52 / +0.44
   * - dispatch, in
     - 1
     - +0.11 / +0.11
     - -2.36 / -2.36
   * - dispatch, out
     - 65
     - -0.38 / -0.58
     - +0.18 / -0.38

Against release 1.0's committed models, the release 1.1 models differ as ``runs/handoff-liberty-changes-1.1.txt`` lists (``make handoff-liberty-changes`` with ``HANDOFF_COMMIT`` holding the models of commit 91480f0):

- input hold arcs move by +2.0 to +6.0 ps, the early derate of 0.93 above;
- clock-to-output arcs move by at most +0.29 ps (SS, ``ft_out``), setup arcs by at most 0.04 ps;
- the four setup arcs of ``rst_n`` are gone, since the models leave ``rst_n`` out;
- pin capacitances move by at most 0.03 fF.

The comparison fails by design on the arcs of ``rst_n`` that only release 1.0's models have.

Running on another layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The check reads ``HANDOFF_DB`` and the views that ``make handoff`` builds from it, so a layout of another stage reruns it unchanged:

.. code-block:: text

   make timing-model-check HANDOFF_DB=build/flow/NEW.odb HANDOFF_GDS=build/flow/NEW.gds
   make timing-model-check-bad HANDOFF_DB=build/flow/NEW.odb HANDOFF_GDS=build/flow/NEW.gds

``TIMING_MODEL_DB``, ``TIMING_MODEL_SPEF`` and ``TIMING_MODEL_VIEWS`` name the database, the SPEF and the folder of the views apart, and ``TIMING_MODEL_DIR`` the folder of the reports and summaries (``build/handoff/timing_model``).
The six sessions of both corners, with the SS and FF models written anew, took 1 min 15 s on 4 threads (check by port).

To check views already built without building them again, we name the database, the GDS and the views as old files, as the run of section "Figures by arc, release 1.1" did:

.. code-block:: text

   make timing-model-check timing-model-check-bad timing-model-record \
       -o build/flow/14_fill.odb -o build/flow/violet_host.gds $(for f in build/handoff/views/*; do echo -o $f; done)

Netlist against the sign-off command's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command exports the layout into its own folder when it runs a check that reads the final netlist: ``signoff run signoff/violet_host.toml -D layout=12_fill --only structure -j 2 --out build/signoff-structure`` (1 min 47 s) writes ``layout/final.v`` and ``layout/final.pg.v`` from ``build/flow/12_fill.def``; ``--only rebuilt`` exports nothing.
``make handoff-netlist-check`` compares ``violet_host.v`` with ``final.v`` and ``violet_host_pg.v`` with ``final.pg.v`` (``scripts/compare_netlists.py``; ``HANDOFF_SIGNOFF_LAYOUT`` names the export's folder).
It compares the ports with their directions and bits, the cell of each instance, and for each net the set of instance pins, port bits and constants that it joins, after the assign statements; names read the same through either escape, ``\u_db.ready`` or ``u_db\.ready``.
Taps and fillers may stand in one netlist only (``HANDOFF_PHYSICAL_ONLY``); any other difference fails it.

.. list-table:: Hand-off netlists against the sign-off command's export, release 1.0 layout, commit 12a308e
   :header-rows: 1

   * - Pair
     - Instances compared
     - Pin connections compared
     - In one only
     - Result
   * - ``violet_host.v``, ``final.v``
     - 93,137
     - 386,341
     - none
     - equal
   * - ``violet_host_pg.v``, ``final.pg.v``
     - 93,137
     - 572,615
     - 608,470 fillers and 6,844 taps in ``violet_host_pg.v``
     - equal

On release 1.1's layout, the netlists of ``make handoff`` against the export of run s3's sign-off command (``make handoff-netlist-check HANDOFF_SIGNOFF_LAYOUT=build/signoff/violet_host/layout``) are equal: 94,698 instances and 391,112 pin connections, and with supplies 580,508 connections, with 604,512 fillers and 6,844 taps in ``violet_host_pg.v`` only.

The two files of each pair differ as text: the sign-off command's export, read from the DEF, declares its wires in another order (``final.v`` is 16,464,683 bytes, as ``violet_host.v``, with another sha256).

Liberty changes
~~~~~~~~~~~~~~~

``scripts/compare_liberty.py`` compares two sets of the models corner by corner and prints, for each kind of arc (setup, hold, clock to output early and late, their transitions, least period, pulse width, clock tree paths) and each interface, the largest change of any table value in ps, new minus old, with the pin capacitances in fF.
It reads each table at the new table's index points, the old one interpolated there, and fails on an arc or a pin that one set lacks.
``make handoff-liberty-changes`` compares the committed models (``HANDOFF_COMMIT``) with the built ones.
On release 1.0's models against themselves every row is 0.00.
Against the fixed models only input hold moves, by at most +3.6 to +5.7 ps by interface at SS and +2.0 to +3.0 ps at FF at the tables' points, and it lists the four setup tables of ``rst_n`` as gone.

Limitations
-----------

- The macros' timing views are typical only, and serve all three corners. Paths through them are estimates.
- The IR drop of the block (0.48% at TT, run s2) was judged with the supplies ideal at the block's own M7 pins. The top's grid and bumps add to it, and the two levels share the 2% limit.
- The sign-off command's DRC deck runs on 94 of the die's 468 windows in a draw. On the release 1.1 layout 46 draws checked 398 windows with no judged violation, and the flow's deck ran on the other 70 as the project's stand-in (``make drc-rest``), with no marker outside the rules that the draws list (``runs/drc-windows.rst``). On release 1.0's layout, run s2 and seeds 2 to 4 were counted as 219 windows (``runs/drc-windows-s2.txt``) by a script with a row pitch of 10 um in place of 9.6 um; those draws are not kept, so that count is not corrected.
- The models hold no exception that ends at a clock, and the top must restate the crossings between ``clk`` and ``regclk``.
- The hand-off SDCs lose the clock reconvergence credit on outputs: 11.6 to 13.8 ps at SS and 7.2 to 18.1 ps at FF on the release 1.0 layout (section "Timing model check"); up to 31.3 ps at SS in run s1.
- The models give each input one lumped pin capacitance; the early data derate of 0.93 covers the error that it makes on input hold, 2.11 ps at most on the release 1.0 layout.
- The macros are empty cells in the GDS, since the kit has no layout for them.
- The LEF has no antenna values, since the kit's LEF has no antenna rules.
- The netlist and the SPEF describe the routed database, whose netlist was proved equal to the RTL at ``11_route_detail`` in run s2. The hand-off netlists equal the sign-off command's export of the filled DEF in ports, cells and connections (release 1.0 layout, section "Timing model check"); they were not proved equal to the RTL themselves.

Open items
----------

- The models' derates were checked on run rt; the timing model check covers their effect on every port's slack at SS and FF on the release 1.0 and 1.1 layouts, and at TT on the release 1.1 layout, and every arc's slack at SS, TT and FF on the release 1.1 layout (``runs/timing-model-ss.txt``, ``-tt.txt``, ``-ff.txt``).
- The arrivals at the sign-off command's reference registers were measured on run s1 only.
