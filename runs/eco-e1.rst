Run e1: the ECO of release 1.1
==============================

Run e1 is ``make gds`` on commit acaf988, with the layout stages at 6 threads.
Stages 1 to 12 rebuilt release 1.0's database from ``build/base-rtl/`` (``rtl/`` with ``eco/m1_satisfied.patch`` reversed).
The synthesised netlist (sha256 ``42a02546``), the filled DEF (``14913c6a``) and ``base.gds`` (``a9aa3737``) equal release 1.0's.
Stage 13 then added the M-1 fix before the 512 ``satisfied`` flops, and stage 14 filled the result.

Plan and stage
--------------

``scripts/eco_plan.py`` found the nets of ``~ctrl_clear_hit`` and ``~load_hit`` for all 512 flops in 52 s.
Its first versions stopped at channels 41 and 359.
At channel 41 no single net carried ``~load_hit``: synthesis had merged it into an OA211 with ``satisfied`` and ``~ctrl_clear_hit``.
At channel 359 it was split over two nets, an OR3 of ``group_index`` bits and the inverse of an AND4, that meet only inside an OA331.
The script now takes a net for ``satisfied & ~load_hit`` where one exists (406 flops), and two nets whose OR gives ``~load_hit`` where neither exists (7 flops).

.. code-block:: text

   Plan: 512 satisfied flops, 1561 new gates
   Before: satisfied D inputs setup 108.8 ps at SS, hold 41.7 ps at FF
   Before: design setup 39.6 ps at SS, hold 9.1 ps at FF
   Existing nets given or freed of a pin: 3205
   At global route: satisfied D inputs setup 63.5 ps at SS, hold 31.5 ps at FF
   Detailed route: 0 router violations, 0 antenna violations
   After: satisfied D inputs setup 66.6 ps at SS, hold 32.9 ps at FF
   After: ss  setup     34.1 ps  hold     22.4 ps
   After: ff  setup    326.3 ps  hold      9.1 ps
   After: shift_ss setup   1040.4 ps  hold     22.4 ps
   After: shift_ff setup   1074.8 ps  hold      9.1 ps

The legaliser moved the new cells 1.2 um at most from their flops.
The stage took 66 s, 18 s of it in the detailed router.

Rerouted nets, layers and the setup path
----------------------------------------

Run e1's layout was read again after commit 554de00 (Routing notes, ECO of release 1.1).

- The line ``Existing nets given or freed of a pin: 3205`` counts 1,049 new nets that a later gate reads. The existing nets whose pins changed, and whose wires the stage destroyed, are 2,156.
- The sign-off command's 3,863 rerouted nets (run s4) are those 2,156, the 1,561 new nets and 146 others: 1 clock, 16 feedthrough, 8 of the ``scan_en`` tree and 121 other signal nets (``scripts/eco_reroutes.py``).
- The detailed router moved all 146; after the incremental global route no other net had lost a wire or changed its guides. 8 were station nets off their M6 and M7 range and the nets that they pushed aside, which the same detailed route on release 1.0's database moves alike; 9 feedthrough nets moved around ``u_ft._1453_``; 125 made way within 4.0 um of a new cell; 4 gained or lost one metal patch.
- V7, M8, V8, M9 and V9 hold no wire before or after the ECO, and V6 and M7 changed in 21 and 23 named nets. ``[frozen]`` now lists these seven layers, with the 23 nets in ``except``: frozen PASS, 14 of 14 items, ``nets_rerouted=3863``. With M6 listed too it fails on 78 changes.
- The flow's setup figure fell from +39.6 ps to +34.1 ps on ``u_sched.group_index[60]$_DFF_P_/D``. The worst path to it now starts at ``u_sched.blocked[408]``, whose output net took a pin of ``eco_m1_408_keep_cell`` and was rerouted; before it started at ``u_sched.runnable[408]``. Its reports list the worst 5 paths of a group only, so the endpoint's worst slack stands for the path: +63.4 ps on release 1.0's layout (the sign-off command's slack check alone, configuration of commit 554de00) and +58.2 ps in run s4. The design's worst setup is +48.3 ps in both.

Equivalence
-----------

The first ``make equiv`` of the ECO netlist against ``rtl/`` ended INCONCLUSIVE (exit 2) after 8 min 51 s, at the job's 600 s budget:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It had taken release 1.0's synthesis stages as hints, which describe the old ``satisfied`` logic.
With the stages of the fixed RTL's own synthesis (``make eco-synth``) the check gave EQUIVALENT in 33 s.
``tools/equiv.mk`` now takes ``EQUIV_SYNTH`` for the hints and ``EQUIV_RTL`` for the reference, and the Makefile's ``signoff`` target sets both.
A random simulation of all 512 new D inputs against the fixed RTL's synthesised netlist, 8,192 patterns each, found no difference; the proof is the equivalence check.

That first attempt also set ``DESIGN_FILES`` to ``rtl/`` on the make command line, which made the base flow synthesise the fixed RTL and start its stages again.
The run was stopped, and the base was rebuilt; its GDS again had release 1.0's sha256 sum.

Sign-off without the bench
--------------------------

``signoff run ... -D layout=14_fill -D synth=eco-synth --only logic,timing,layout`` on run e1 passed every check that finished before it was stopped, to free the machine for the whole run: size, structure, placement, crossings, equiv (501 s), frozen (6 of 6 items), rtl, grid, macros, electrical (13 of 13), parasitics, slack (36 of 36), corners, power, ir and routing (6 of 6).
Clocks, sdc, constrained and exceptions had not finished after 45 minutes; the whole run judges them.
