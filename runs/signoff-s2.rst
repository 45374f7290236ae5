Run s2: the whole sign-off at the locked outline
================================================

Run s2 is ``make signoff SIGNOFF_THREADS=11`` on commit 1c6335d, from a clean checkout, in ``build/flow`` and ``build/signoff/violet_host``.
It rebuilt the layout from synthesis to GDS, ran the project's own checks and the hand-off views, and then the sign-off command in full, with ``--record``.
The layout took 14 minutes and the sign-off command 170 minutes, beside a CI run at low priority.
The placed and filled DEF, the SPEF and the GDS equal those of trial run f4 byte for byte (``runs/closure-trials.rst``).

The sign-off command gave SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and record had nothing to judge.
``runs/signoff-s2-excerpts.txt`` holds its printed lines and the worst setup and hold path of each mode and corner, written by ``scripts/signoff_excerpts.py``.
``runs/signoff.csv`` holds the 17 figures that it recorded.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 14 s
   PASS  slack        36 of 36 items passed, 4797 s
   PASS  clocks       16 of 16 items passed, 8639 s
   PASS  mutants      2 of 2 items passed, 8590 s
   PASS  gatesim      ...                      10049 s
   N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS violet_host: 29 passed; not applicable: frozen, antenna, levels, faults, record

A first attempt ran ``make signoff SIGNOFF_FLAGS="--record --release"`` on the same commit.
The command refused it after the layout and the own checks had passed:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record is written by this run, and a release run on the commit that holds it is a run of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - run s1 (ec98bc4)
     - run s2 (1c6335d)
   * - setup at SS, func (ps)
     - +51.1
     - +48.3
   * - hold at FF, func and shift (ps)
     - +7.5
     - +8.5
   * - setup at SS, shift (ps; the ``rst_n`` path under its ``set_max_delay``)
     - +861.3
     - +1,041.3
   * - clock latency, skew, port skew at SS (ps)
     - 344, 34, 11.3
     - 258, 22, 11.2
   * - clock slew at the registers (ps)
     - 34.3
     - 30.5
   * - static IR drop, VDD and VSS
     - 0.44%
     - 0.48% (3.3 mV)
   * - power at TT (mW)
     - 112.6
     - 113.9
   * - timed endpoints
     - 68,678
     - 84,885 (``scan_en`` timed in shift)
   * - placed cells, utilisation
     - 91,730, 55.4%
     - 93,122, 55.6%
   * - wire (um), of it on M7
     - 859,670, 89,172
     - 917,309, 140,778
   * - mutants caught
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - DRC windows checked, judged violations
     - 94 of 468, 0
     - 94 of 468, 0

Mutant 4 (``u_regs.dbg_req``), the survivor of run s1, is caught by the latency run's timed WATCH debug reads.
The gate simulation ran the bench on the synthesised and the final netlist, from three random starts and from all ones: all 8 latency runs printed ``FIGURE release_to_fetch_cycles 10`` and ``FIGURE feedthrough_cycles 2``.

The deck ran on 94 of the die's 468 windows of 10 um.
Three more draws on the same layout (``--only drc`` with ``--seed`` 2, 3 and 4, 53 to 62 minutes each at 2 threads) passed too, with 0 judged violations.
The four draws cover 219 distinct windows; ``runs/drc-windows-s2.txt`` lists them, written by ``scripts/drc_windows.py``, which places each window by the median centre of its layers, so two neighbours can land in one cell.
The other 249 windows were not checked by the deck.

Not judged here: the two latency faults, which run only at a release (``--release``), and the record, which this run wrote.
