Release 1.0: the release run
============================

Release 1.0 is commit 91480f0.
Its run is ``make signoff SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with ``build/`` empty at the start.
The make target rebuilt the layout from synthesis to GDS, ran the project's own checks and the hand-off views, and then ran ``signoff run signoff/violet_host.toml -D layout=12_fill --release -j 11``.
The layout took 4 minutes and the own checks and views 3 minutes more.
The sign-off command took 118 minutes: 88 minutes for the checks and 30 minutes for the two planted faults.
A CI run of commit 0878b95 shared the machine at low priority for its first 75 minutes.

The sign-off command gave SIGNOFF PASS at the release bars: 31 checks passed, and frozen, antenna and levels had nothing to judge.
Its report marks the run as a release.
``runs/signoff-release-1.0-excerpts.txt`` holds its printed lines, the own checks' lines and the worst setup and hold path of each mode and corner, written by ``scripts/signoff_excerpts.py``.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 5 s
   PASS  slack        36 of 36 items passed, 2303 s
   PASS  gatesim      24 of 24 items passed, 4354 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 1813 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS violet_host: 31 passed; not applicable: frozen, antenna, levels

The own checks print one ``FAIL`` line, ``FAIL flush_expect: 1 scan flops in no chain``.
It is one of the bad inputs of ``make flush-broken``, a chain list short of one flop, which must fail, and the target then prints ``PASS flush-broken: every bad input failed``.

Faults
------

The two faults of the configuration are planted only at a release, so this is the first run that judged them.
Each rebuilds the bench with a patch from ``tests/faults/`` and must make the latency run fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Patch
     - Caught by
   * - ``ft_third_station``
     - a third station on the feedthrough
     - latency run: ``BENCH FAIL at cycle 8 (9000): ft_out in cycle 8 differs from ft_in of cycle 6``
   * - ``wake_three_stages``
     - three more stages on the wake path
     - latency run: ``BENCH FAIL at cycle 790 (878000): release to fetch took 13 cycles, more than 12 (channel 3)``

Both were caught by the latency run, not by the latency goals, since the command names a run as the check that catches a fault.

Against run s2
--------------

The record check compared the 19 figures of this run with ``runs/signoff.csv``, written by run s2, and every one is equal to its recorded value.
The worst path of each mode and corner is the same path with the same slack as in run s2.
The GDS, both netlists and the SPEF have the sums that ``doc/handoff.rst`` gives for run s2, so the release layout is the run s2 layout byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - run s2 (1c6335d)
     - release 1.0 (91480f0)
   * - setup at SS, func (ps)
     - +48.3
     - +48.3
   * - hold at FF, func and shift (ps)
     - +8.5
     - +8.5
   * - power at TT (mW)
     - 113.9
     - 113.9
   * - timed endpoints
     - 84,885
     - 84,885
   * - release to fetch, feedthrough, dispatch
     - 10 cycles, 2 cycles, 100 per 100
     - 10 cycles, 2 cycles, 100 per 100
   * - latency faults
     - not judged
     - 2 of 2 caught

Not judged here
---------------

The release bars allow nothing pending, and the project has no pending list (``signoff/pending`` does not exist).
Fault M-1 of the design review (a disable that meets a wake in flight) is not in the sign-off command's list.
Its bench run ``dr10_race``, added after the release in commit 0878b95, fails on the frozen RTL and is kept as a listed miss (``make bench-m1``).
The deck ran on 94 of the die's 468 DRC windows in the release run's own draw.
Seven more draws on the release layout (``--only drc`` with ``--seed`` 5 to 11, 28 minutes each at 2 threads) passed with 0 judged violations.
The eight draws cover 273 windows (``runs/drc-windows-release-1.0.txt``, written by ``scripts/drc_windows.py``).
With the four draws of run s2 on the same layout (``runs/drc-windows-s2.txt``) they cover 293 windows, and 175 windows were not checked by the deck.
