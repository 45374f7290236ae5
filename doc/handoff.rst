Hand-off views
==============

``make handoff`` writes the views of the routed block that the top needs.
``handoff.mk`` holds the target.
The layout stages read ``HANDOFF_DB``, by default ``build/flow/12_fill.odb``.
The views go to ``HANDOFF_DIR``, by default ``build/handoff/views``.
Logs, the constraints of the timing models, the DEF for the check and the check's report go to ``build/handoff/work``.
Each step fails when its output is missing or empty.
The views are built files and are not committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
   * - ``violet_host.gds``
     - layout, copied from ``build/flow/violet_host.gds`` (``make gds``)
     - ``scripts/stream_gds.py``
   * - ``violet_host.lef``
     - abstract: size, pins, supply straps and obstructions
     - ``flow/handoff_lef.tcl``
   * - ``violet_host_ss.lib``, ``violet_host_ff.lib``
     - timing models at SS and FF, one cell ``violet_host``
     - ``flow/handoff_liberty.tcl``
   * - ``violet_host.v``
     - netlist without supplies, taps and fillers, for timing and simulation
     - ``flow/handoff_netlist.tcl``
   * - ``violet_host_pg.v``
     - netlist with ``VDD`` and ``VSS`` and every cell, for LVS
     - ``flow/handoff_netlist.tcl``
   * - ``violet_host.spef``
     - parasitics of the routed nets
     - ``flow/handoff_spef.tcl``
   * - ``violet_host_func.sdc``, ``violet_host_shift.sdc``
     - constraints of the two modes, copies of ``constraints/``
     - ``handoff.mk``
   * - ``feedthrough_pin_order.txt``
     - x position and layer of each feedthrough bit, for the north and the south neighbour
     - ``flow/floorplan.tcl``

Abstract
--------

The block is 252.720 x 168.480 um.
Its 1,772 signal pins lie on the die's edge: 289 on M4, 1,221 on M5, 217 on M6 and 45 on M7.
``VDD`` and ``VSS`` are 29 straps each on M7, 0.544 um wide.
Each of M1 to M7 is one obstruction over the whole die, so the top routes over the block on M8 and M9 only.

Timing models
-------------

- SS is 0.63 V and 100 C; FF is 0.77 V and 0 C.
- Each corner is written in a session of its own. With SS and FF loaded together, the FF model of run ``rt`` took the SS least period of ``clk`` (1,035.2 ps in place of 667.1 ps).
- The models time the func mode on the extracted wires, after the clock tree.
- They are written from a copy of ``func.sdc`` without ``set_driving_cell``, so that no driving cell counts into an arc. Run ``rt`` gave the same SS model with it.
- The copy also leaves out the exceptions that end at a clock, the crossing bounds between ``clk`` and ``regclk``. The model leaves them out in any case; run ``rt`` gave the same file with and without them.
- The block's derates (5%, 10% on the macros) are in the setup, hold and pulse-width checks. The clock-to-output arcs carry none.
- The clock uncertainty (33 ps setup) is only in the least period of each clock.
- The macros have one typical view, which serves both corners.

Run ``rt`` gave these figures at the least clock slew and load:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS (ps)
     - FF (ps)
   * - least period of ``clk``
     - 1,035.2
     - 667.1
   * - least period of ``regclk``
     - 605.2
     - 316.9
   * - ``clk`` to ``db_ready``
     - 570.7
     - 331.6
   * - ``clk`` to ``disp_data[0]``
     - 340.4
     - 200.6
   * - ``clk`` to ``scan_out[9]``
     - 389.9
     - 223.0

Check
-----

``scripts/check_handoff.py`` runs last and fails on any disagreement between the views:

- each port of the netlist is a pin of the LEF and of both models, with the same direction and bits;
- the netlist with supplies has the same ports and the supplies that the LEF and the models name;
- the LEF's size equals the die of the DEF, which the LEF stage writes from the same database;
- the LEF obstructs each of M1 to M7;
- each line of the pin order matches the LEF pin's x, layer and edge;
- both models have the clocks ``clk`` and ``regclk`` with arcs;
- at FF, each clock's least period and each clock-to-output is shorter than at SS.

``tests/test_handoff.py`` runs it on the small cases in ``tests/cases/handoff/``.

Run ``rt``
----------

``make handoff HANDOFF_DB=build/rt/11_route_detail.odb HANDOFF_GDS=build/rt/violet_host.gds HANDOFF_PIN_ORDER=build/rt/feedthrough_pin_order.txt`` took 59 s on 4 threads.
The check passed.
The views took 7 s (LEF and DEF), 11 s (extraction), 16 s (SS), 17 s (FF) and 4 s (netlists).
From ``12_fill.odb`` of the same run it took 68 s, with the same netlist, SPEF and models.

Left out
--------

- No model of the shift mode. ``scan_en`` has no arc in the models, since func holds it at 0. The top times shift with ``violet_host_shift.sdc`` on the netlist and SPEF.
- ``reg_addr[1:0]`` and ``rel_addr[1:0]`` have no arc: they have no loads by design.
- No exception between ``clk`` and ``regclk`` in the models. The top states how its clocks relate.
- No TT corner, no power or leakage in the models, no antenna values in the LEF (the kit's LEF has no antenna rules).
- One SPEF from the kit's one set of extraction rules, for both corners.
- The macros are empty cells in the GDS; the kit has no layout for them.
- The GDS comes from the filled DEF. With another ``HANDOFF_DB`` the GDS is still the one of ``HANDOFF_GDS``.
- The SDC copies source ``/opt/signoff/sdc.tcl`` for the port budgets, which count from the mean clock arrival.
- The netlist of the routed design has not been proved equal to the RTL.
