DRC windows of release 1.1
==========================

The layout is run e1's ECO layout of release 1.1 (GDS sha256 ``abaccf99``).
The die is 259.2 x 172.8 um.
The sign-off command cuts it into 26 columns of 9.969 um and 18 rows of 9.6 um, 468 windows, and runs the flow's KLayout deck on 94 of them a draw.

Window count
------------

Up to commit 81fdfd1, ``scripts/drc_windows.py`` named a window by its centre divided by 10 um.
Rows are 9.6 um tall, so rows 12 and 13 fell into one and rows 13 to 17 were named one low: 94 window layouts read as 92 to 94 cells.
The 11 draws of release 1.1 read as 294 windows (README and ``runs/release-1.1.rst`` at commit cdf18bd).
The script now names windows on the die's grid, places each window layout by the box of its via cuts, and fails on a layout whose vias do not span one window.
The same 11 draws cover 311 windows.
The counts of release 1.0 (219 windows for run s2 and seeds 2 to 4, ``runs/drc-windows-s2.txt``; 299 with release 1.1's draws) came from the old script; release 1.0's draw folders are not kept, so they are not counted again.

More draws
----------

``make drc-draw SEED=11`` and ``SEED=12`` ran side by side at 6 threads each on that layout, with ``signoff/pending`` holding the row below in an earlier wording.
They took 1,496 s and 1,523 s.

The layout was then rebuilt from committed files at commit a9df815 (``make gds eco-synth``, 6 min), and its GDS has the same sha256 (``abaccf99``).
Seeds 13 to 15 and then seeds 16 to 18 ran three side by side at 5 threads each (``make drc-draw SEED=N DRC_THREADS=5``), in 897 to 955 s and 684 to 719 s.
Each passed; seed 16 printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 719 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 89116 markers lie in 13 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row violet_host:drc:windows in signoff 1.6d: remove the row if its fault is mended

Seeds 19 to 45 then ran the same way, three at a time, in nine rounds of 12 to 13 minutes; each passed with 0 judged violations.

The draw folders of seeds 0 to 12 were gone with the build folder.
``make drc-windows`` now reads the committed list as a record and counts its draws with the folders present, so ``runs/drc-windows-release-1.1.txt`` carries all 46 draws, and the rules of each draw whose folder it read.

New windows by draw, in seed order:

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Covered
   * - 0
     - 94
     - 94
   * - 1
     - 61
     - 155
   * - 2
     - 41
     - 196
   * - 3
     - 38
     - 234
   * - 4
     - 19
     - 253
   * - 5
     - 15
     - 268
   * - 6
     - 16
     - 284
   * - 7
     - 6
     - 290
   * - 8
     - 6
     - 296
   * - 9
     - 10
     - 306
   * - 10
     - 5
     - 311
   * - 11
     - 6
     - 317
   * - 12
     - 5
     - 322
   * - 13
     - 4
     - 326
   * - 14
     - 3
     - 329
   * - 15
     - 3
     - 332
   * - 16
     - 7
     - 339
   * - 17
     - 3
     - 342
   * - 18
     - 6
     - 348
   * - 19
     - 5
     - 353
   * - 20
     - 1
     - 354
   * - 21
     - 1
     - 355
   * - 22
     - 1
     - 356
   * - 23
     - 2
     - 358
   * - 24
     - 2
     - 360
   * - 25
     - 6
     - 366
   * - 26
     - 2
     - 368
   * - 27
     - 2
     - 370
   * - 28
     - 2
     - 372
   * - 29
     - 0
     - 372
   * - 30
     - 0
     - 372
   * - 31
     - 0
     - 372
   * - 32
     - 5
     - 377
   * - 33
     - 0
     - 377
   * - 34
     - 4
     - 381
   * - 35
     - 3
     - 384
   * - 36
     - 3
     - 387
   * - 37
     - 0
     - 387
   * - 38
     - 1
     - 388
   * - 39
     - 1
     - 389
   * - 40
     - 4
     - 393
   * - 41
     - 1
     - 394
   * - 42
     - 0
     - 394
   * - 43
     - 0
     - 394
   * - 44
     - 1
     - 395
   * - 45
     - 3
     - 398

46 draws cover 398 windows; 70 are left.
The command's draw favours windows that hold more wires, so the windows left are the ones that few draws reach.
The last 18 draws added 0 to 5 windows each, 29 in all, and six of them added none.
After 19 draws, 71 of the 120 windows then left lay at least half over a macro, which has no layout in the GDS, and 83 lay in the west half, where the watch ways and the channel-state macros stand (counted once from the DEF's macro places and the LEF sizes; no make target repeats the count). 53 of the 70 left now lie in the west half.
At this rate the command cannot check the 70 in the time of a session.
This is the pending row ``violet_host:drc:windows`` in ``signoff/pending``, whose reason starts with ``tool:``.
The drc check passes with it and notes that nothing fails under it.

The stand-in
------------

``make drc-rest`` (``scripts/drc_rest.py``) runs the flow's deck, ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, on each window that no draw checked:

- The window is cut as the draws' window layouts are: every shape that touches it enlarged by 0.6 um, whole.
- Taps within 30 um, the deck's latch-up distance, come along whole, at their places.
- The macros have no layout; each is drawn as the pins of its LEF.
- The deck runs flat, one window a process.
- A marker counts where it touches its window and is not inside a macro pin on its own layer.
- The check fails on a marker of a rule that none of the draws lists in its ``violations.txt``, since every listed rule passed there; on a deck that did not finish or printed an error; and on a missing folder, file or window.

Its first run, on commit 73f7d16 with 13 draws, covered 146 windows: 78,205 markers in 13 rules, all listed by the draws, and 2,394 left out inside macro pins.
After six more draws it ran on the 120 windows then left (63,347 markers in 12 rules, all listed by the draws, 1,934 left out; PASS).
After all 46 draws it ran again on the 70 windows left (``make drc-rest DRC_THREADS=12``, about 5 min; ``runs/drc-rest-release-1.1.txt``):

.. code-block:: text

   drc_rest: the deck ran on 70 windows of the die's 468; 398 were checked by the 46 draws
     LIG.LISD.S.7: 372 markers in 3 windows (listed by the draws)
     LIG.S.4-5: 4 markers in 1 windows (listed by the draws)
     M1.S.2: 4 markers in 1 windows (listed by the draws)
     M4.S.3: 4 markers in 1 windows (listed by the draws)
     M4.S.5: 38 markers in 6 windows (listed by the draws)
     M5.S.5: 56 markers in 12 windows (listed by the draws)
     V0.S.1: 94 markers in 3 windows (listed by the draws)
     V2.M3.AUX.2: 3836 markers in 28 windows (listed by the draws)
     V4.M5.AUX.2: 16898 markers in 70 windows (listed by the draws)
     V5.M6.AUX.2: 3752 markers in 70 windows (listed by the draws)
     V6.M7.AUX.2: 9413 markers in 70 windows (listed by the draws)
     left out: 921 markers inside a macro pin on their own layer (M4.S.2 314, M4.S.3 607)
   markers in build/drc-rest/markers.txt
   PASS drc_rest: 34471 markers, all in rules that the passing draws list

Every window of the die has now had the flow's deck: 398 in the command's draws, with 0 judged violations in each, and 70 in the stand-in, with no marker of a rule that the draws do not hold as stock.
The stand-in read seed 0 and seeds 13 to 45 from their folders and the other draws from the committed list, so it can run again without the draws of seeds 1 to 12.
The left-out markers are the spacing rules between pins of 24 nm drawn alone on the macros' edges.

Its first full run failed on ``LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing ...``: the deck gives that rule's name twice, run into its description, and the draws list it as ``LIG.LISD.S.7``.
The script now reads a name as the draws' lists give it.

Bad input
---------

``make drc-rest-bad`` adds one M2 wire of 1 um x 10 nm at (133.0, 101.0) um, in window 13,10 (``tests/cases/drc_sliver.py``), and runs the stand-in on that window.
It must fail, on a rule of M2:

.. code-block:: text

   M2.W.1: 1 markers in 1 windows (not in any draw)
   FAIL drc_rest: 1 rules with markers that no passing draw lists: M2.W.1

What was not done
-----------------

- The stand-in's cut and its judgement are the project's, not the command's: a rule that the command holds as stock but that no draw happened to show would fail the stand-in, and a marker within 0.6 um of a window's edge is judged with the shapes of that margin only, as in the draws.
- Release 1.0's layout was not checked again.
- The list of draws carries each draw's rules only from commit b6f8f94 on, so the stand-in now takes its stock rules from seed 0 and seeds 13 to 45, whose folders it read; all 34 list the same 13 rules.
