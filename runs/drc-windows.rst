DRC windows of release 1.1
==========================

The layout is run e1's ECO layout of release 1.1 (GDS sha256 ``abaccf99``).
The die is 259.2 x 172.8 um.
The sign-off command cuts it into 26 columns of 9.969 um and 18 rows of 9.6 um, 468 windows.
Its drc check runs the flow's KLayout deck on a fifth of them a run, 94 windows, as its own help states for a die of over 36 windows.
Each run passes when no window of its draw breaks a rule that stock blocks do not break.
Its draw favours windows that hold more wires.
``--seed N`` draws other windows.

Coverage
--------

This is a limitation of the DRC result, not a waiver.
We ran 46 distinct draws on the release 1.1 layout: the release run's (which equals run s3's) and seeds 1 to 45, each with ``make drc-draw SEED=N``.
Every draw passed with 0 judged violations.
``make drc-windows`` (``scripts/drc_windows.py``) lists the windows that each draw checked, the windows that it added, and where the windows that no draw checked lie.
Its output for these draws is ``runs/drc-windows-release-1.1.txt``, written on commit 8d37f6f:

.. code-block:: text

   all draws: 398 of 468 windows (column,row from the die's origin)
   never drawn: 70
     0,0 0,1 0,2 0,3 0,10 0,11 1,0 1,2 1,3 1,11 1,12 1,13 1,15 2,0 2,1 2,2 2,12 2,13 2,16 2,17
     3,0 3,12 3,14 3,15 3,17 4,0 4,1 4,9 4,10 4,11 4,12 4,13 4,14 4,15 4,16 4,17 5,10 5,11 5,12
     5,13 5,14 5,16 6,12 6,15 6,17 7,14 8,2 8,13 8,14 8,15 8,16 9,17 12,0 14,0 15,0 15,1 15,7
     15,11 16,1 17,7 19,15 20,14 20,15 22,15 23,14 23,15 24,1 24,14 25,1 25,15
   windows never drawn, by place:
     over a macro (at least half the window): 45
     in the west half (window centre): 53

- 398 of the 468 windows were checked by the command, and 70 never were.
- 45 of the 70 lie at least half over a macro. The macros have no layout in the GDS.
- 53 of the 70 lie in the west half, over and between the watch ways (north) and the channel-state macros (south).
- The first draw checked 94 windows and the next four added 61, 41, 38 and 19.
- The last 18 draws (seeds 28 to 45) added 28 windows together, 0 to 5 each, and seven of them added none.
- At that rate more draws will not reach the 70 in the time of a session.

No check of the project stands in for the command on the 70 windows.
From commit 73f7d16 to commit e24fbb3 a stand-in (``make drc-rest``) ran the flow's deck on the windows that no draw had checked.
It repeated the command's check, so it was removed with its pending row.
Its last run, on the 70 windows, reported 34,471 markers in 11 rules that the draws also list, and 921 markers inside macro pins.

Markers at the macro pins
-------------------------

The stand-in drew each macro as the pins of its LEF, and 921 of its markers lay inside a pin (314 of M4.S.2, 607 of M4.S.3).
No draw of the command lists M4.S.2.
We read every such marker of the stand-in's last run (1,008 edges, with those in the windows' margins).
Each is an edge of a macro pin with another pin of the same macro less than 40 nm outside it, and no routed M4 there.
In the kit's abstracts of all four macro types, each signal pin is a 24 nm square at the macro's west edge, and the M4 supply stripes start 48 nm from that edge, so a pin and the stripe beside it lie 24 nm apart.

``make macro-pin-spacing`` (``scripts/macro_pin_spacing.py``) repeats this reading on the whole die.
It draws the LEF pins at each placed macro, merges them with the routed M4, and finds the facing edges under 40 nm side by side and tip to tip, as the deck's M4.S.2 and M4.S.3 find them.
It fails on any such edge that lies on routed metal.
On the release 1.1 layout (``runs/macro-pin-spacing-release-1.1.txt``, commit 8d37f6f):

.. code-block:: text

   side by side: 1478 edges within 40 nm of a macro pin, 1478 on the pins, 0 on routed M4
   tip to tip: 2733 edges within 40 nm of a macro pin, 2733 on the pins, 0 on routed M4
   windows (26 columns of 9.969 um, 18 rows of 9.600 um): 86
   PASS macro_pin_spacing: no routed M4 lies closer to a macro pin than the rule allows

- No routed wire lies closer to a macro pin than the rule allows.
- The edges lie at every one of the 15 macros, in 86 windows: columns 1, 3, 6 and 7 at rows 0 to 4 and 9 to 17 (the pin edges of the watch ways and channel-state macros), column 10 at rows 6 to 11 (the runlist), and columns 15 to 17 at rows 5 to 12 (the FIFOs).
- The spacing between a macro's own pins is the abstract's, and the real macro's layout is not known here. This stays open.

Window count
------------

Up to commit 81fdfd1, ``scripts/drc_windows.py`` named a window by its centre divided by 10 um.
Rows are 9.6 um tall, so rows 12 and 13 fell into one and rows 13 to 17 were named one low.
The 11 draws of release 1.1 then read as 294 windows (README and ``runs/release-1.1.rst`` at commit cdf18bd).
The script now names windows on the die's grid, places each window layout by the box of its via cuts, and fails on a layout whose vias do not span one window.
The same 11 draws cover 311 windows.
The counts of release 1.0 (219 windows for run s2 and seeds 2 to 4, ``runs/drc-windows-s2.txt``) came from the old script, and release 1.0's draw folders are not kept.

The draws
---------

Seeds 11 and 12 ran side by side at 6 threads each, in 1,496 s and 1,523 s.
The layout was then rebuilt from committed files at commit a9df815 (``make gds eco-synth``, 6 min), with the same GDS sha256 (``abaccf99``).
Seeds 13 to 45 ran three side by side at 5 threads each (``make drc-draw SEED=N DRC_THREADS=5``), in 684 to 955 s each.
Seed 16 printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 719 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 89116 markers lie in 13 rules that stock blocks break too, and are not judged

The draw folders of seeds 1 to 12 were lost with the build folder.
``make drc-windows`` reads the committed list as a record, so the list carries all 46 draws, and the rules of each draw whose folder it read.
