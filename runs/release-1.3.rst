Release 1.3
===========

Release 1.3 is commit 56808d8.
Its run is ``make signoff SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with an empty ``HOME``, from 07:29 to 08:31 UTC (3,690 s), beside a CI clone and a DRC draw.
It laid the block out from ``rtl/`` (synthesis to GDS with the ECO stage on the routed database), ran the project's own checks, the routed equivalence, the hand-off views with the timing model check, and the whole sign-off command at the release bars.

The sign-off command gave SIGNOFF PASS at the release bars: 30 checks passed; lock (the clone has no locked limits beside it), frozen (no ``[frozen]`` table), antenna and levels had nothing to judge.
``signoff lock`` passes in the working checkout.
``runs/release-1.3-excerpts.txt`` holds the check lines and notes.

- The clone rebuilt run p9's layout byte for byte: ``13_fill.def`` sha256 ``72f22d67``, ``violet_host.gds`` ``dc1efc0d``, the same 2 inverters made stronger by the ECO stage.
- Setup +33.7 ps at SS (``u_sched.runnable[92]`` to ``group_index[11]``), hold +8.7 ps at FF, power 115.8 mW, IR drop 0.48%.
- The record check held the run's 19 figures to run s5's (``runs/signoff.csv``).
- Faults, 3 of 3 caught:

  .. code-block:: text

     ft_third_station: caught by bench:run/test=latency: BENCH FAIL at cycle 8 (9000): ft_out in cycle 8 differs from ft_in of cycle 6
     wake_three_stages: caught by bench:run/test=latency: BENCH FAIL at cycle 790 (878000): release to fetch took 13 cycles, more than 12 (channel 3)
     dr1_last_trial_unwaited: caught by bench:run/test=dr1_dr2: BENCH FAIL at cycle 18575 (20655000): reset in cycle 18575 with 3 expected methods not dispatched

- Bench: 16 of 16 items; the 12 runs took 45 s of simulation (``rtl_simulation_s`` 44.9 s), over the aim of 40 s.

Not in the run: the models (``make model``, outside CI and the sign-off), ``make park-base`` (``runs/park-p1.rst``), and the DRC windows that the command's one draw does not reach (README, Open).
The bench of the release commit is that of commit 8820859; commit a0dceb3 later moved the parked-wake cases' four waiters to words of their own and their hub round trip to 30 cycles, and CI passed on it.
