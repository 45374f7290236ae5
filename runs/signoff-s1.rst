Run s1: the whole sign-off
==========================

Run s1 is ``make signoff SIGNOFF_THREADS=10`` on commit ec98bc4, in ``build/flow`` and ``build/signoff/violet_host``.
It rebuilt the layout from synthesis to GDS, ran the project's own checks and the hand-off views, and then the sign-off command in full, with ``--record``.
It took 130 minutes, of which the sign-off command took about 125.

The sign-off command gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
``runs/signoff-s1-excerpts.txt`` holds its printed lines and the worst setup and hold path of each mode and corner, written by ``scripts/signoff_excerpts.py``.
``runs/signoff.csv`` holds the 17 figures that it recorded.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): rtl/vh_regs.sv:255: ... in the logic of u_regs.dbg_req
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS violet_host: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off command
     - Flow's own timing
   * - setup at SS, func (ps)
     - +51.1
     - +43.8
   * - hold at FF, func (ps)
     - +7.5
     - +5.4
   * - setup at SS, shift (ps)
     - +861.3
     - +855.9
   * - hold at FF, shift (ps)
     - +7.5
     - +7.1
   * - static IR drop, VDD and VSS
     - 0.44%
     - not run
   * - power at TT (mW)
     - 112.6
     - not run
   * - cells after synthesis
     - 76,363
     - 76,378
   * - mutants caught
     - 29 of 30, 20 of 20 in control
     - -
   * - coverage, lines and branches
     - 99.5%, 99.6%
     - -

The two counts of synthesised cells differ by 15; each tool counts its own way, and the figure of the flow is the count of the synthesis report.

The project's own checks in the same run:

- ``make xreset xreset-bad``: XRESET PASS, 0 faults on 5 control outputs; the bad wrapper and a zero start fail.
- ``make flush flush-broken``: FLUSH PASS on 16 chains, 0 mismatches; a skipped SI (chain 5, 1,047 mismatches), a crossed SI (chain 11, 1,028) and a chain list short of one flop fail.
- ``make figures``: PASS; ``doc/bus_plan.rst`` carries its figures.
- ``make equiv EQUIV=build/eq-route EQUIV_STAGE=11_route_detail``: equivalent, 27 s.
- ``make handoff``: PASS, 1,772 signal pins in every view.

What the sign-off command leaves out or estimates, from its notes:

- The macros have typical timing views only, so paths through them are estimates, and their power is that of ``[power] macro_mw``.
- The IR drop takes the supplies as ideal at the block's M7 pins.
- The DRC deck ran on 94 of 468 windows; 84,531 markers fall in 12 rules that stock blocks break too.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins.
- Equivalence and the rtl check compare with ``scan_en`` = 0; the scan outputs are left out.
- Crossings are judged by structure; the shift mode was not searched.

Weakness found in this run: the clock ports got a port buffer (``BUFx4_ASAP7_75t_R``) at timing-driven placement, before the clock nets were marked as clocks, and the tree builder kept it inside the clk and regclk trees (``port_buffer1``, ``port_buffer1655``). The worst setup path above shows it in the clk tree. It costs about 80 ps of clk insertion delay, and the timing closes with it. It is not yet mended.
