Release 1.4
===========

Release 1.4 is commit c92baa1.
Its run is ``make signoff SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--release`` from a clean clone of that commit, with an empty ``HOME``, from 18:56 to 20:08 UTC (4,280 s), beside two DRC draws of 4 threads for its first 20 minutes and a CI clone for 23 minutes.
It laid the block out from ``rtl/`` (synthesis to GDS with the ECO stage on the routed database), ran the project's own checks, the routed equivalence, the hand-off views with the timing model check, and the whole sign-off command at the release bars.

The sign-off command gave SIGNOFF PASS at the release bars: 30 checks passed; lock (the clone has no locked limits beside it), frozen (no ``[frozen]`` table), antenna and levels had nothing to judge.
``signoff lock`` passes in the working checkout.
``runs/release-1.4-excerpts.txt`` holds the check lines and notes.

- The clone rebuilt run q1's layout byte for byte: ``13_fill.def`` sha256 ``bb7ab05d``, ``violet_host.gds`` ``174226f6``. The ECO stage made no inverter stronger and routed no net again, as in run q1.
- Setup +30.3 ps at SS (``g_slot[0].u_slot.get[0]`` to ``available[23]``), hold +6.4 ps at FF, power 115.3 mW, IR drop 0.48%.
- The record check held the run's 19 figures to run s6's (``runs/signoff.csv``).
- Faults, 3 of 3 caught:

  .. code-block:: text

     ft_third_station: caught by bench:run/test=latency: BENCH FAIL at cycle 8 (9000): ft_out in cycle 8 differs from ft_in of cycle 6
     wake_three_stages: caught by bench:run/test=latency: BENCH FAIL at cycle 790 (878000): release to fetch took 13 cycles, more than 12 (channel 3)
     dr1_last_trial_unwaited: caught by bench:run/test=dr1_dr2: BENCH FAIL at cycle 18575 (20655000): reset in cycle 18575 with 3 expected methods not dispatched

- Bench: 16 of 16 items; the 12 runs took 62 s of simulation (``rtl_simulation_s`` 61.9 s) beside the run's other checks, over the aim of 40 s.

Not in the run: the models (``make model``, outside CI and the sign-off), ``make park-hold-held`` and ``make park-base`` (``runs/park-hold.rst``, ``runs/park-p1.rst``), and the DRC windows that the command's one draw does not reach (README, Open).
