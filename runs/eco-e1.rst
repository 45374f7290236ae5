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
