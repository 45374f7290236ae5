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
They took 1,496 s and 1,523 s; seed 11 printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1496 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 87543 markers lie in 13 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row violet_host:drc:windows in signoff 1.6d: remove the row if its fault is mended

New windows by draw, in seed order (``runs/drc-windows-release-1.1.txt``):

.. list-table::
   :header-rows: 1

   * - Draw
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - New windows
     - 94
     - 61
     - 41
     - 38
     - 19
     - 15
     - 16
     - 6
     - 6
     - 10
     - 5
     - 6
     - 5
   * - Covered
     - 94
     - 155
     - 196
     - 234
     - 253
     - 268
     - 284
     - 290
     - 296
     - 306
     - 311
     - 317
     - 322

13 draws cover 322 windows; 146 are left.
The command's draw favours windows that hold more wires, so the windows left are the ones that few draws reach.
At 5 to 6 new windows a draw, and fewer as the windows left grow sparser, the command cannot check the 146 in the time of a session.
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

Run on commit 73f7d16 (``make drc-rest DRC_THREADS=12``), 8 to 10 min:

.. code-block:: text

   drc_rest: the deck ran on 146 windows of the die's 468; 322 were checked by the 13 draws
     GATE.S.1: 11 markers in 1 windows (listed by the draws)
     LIG.LISD.S.7: 740 markers in 7 windows (listed by the draws)
     LIG.S.4-5: 409 markers in 18 windows (listed by the draws)
     M1.S.2: 407 markers in 17 windows (listed by the draws)
     M4.S.3: 15 markers in 7 windows (listed by the draws)
     M4.S.4: 5 markers in 3 windows (listed by the draws)
     M4.S.5: 242 markers in 32 windows (listed by the draws)
     M5.S.5: 318 markers in 46 windows (listed by the draws)
     V0.S.1: 185 markers in 7 windows (listed by the draws)
     V2.M3.AUX.2: 9284 markers in 74 windows (listed by the draws)
     V4.M5.AUX.2: 36136 markers in 146 windows (listed by the draws)
     V5.M6.AUX.2: 10847 markers in 146 windows (listed by the draws)
     V6.M7.AUX.2: 19606 markers in 146 windows (listed by the draws)
     left out: 2394 markers inside a macro pin on their own layer (M4.S.2 830, M4.S.3 1562, M4.S.4 2)
   PASS drc_rest: 78205 markers, all in rules that the passing draws list

Every window of the die has now had the flow's deck: 322 in the command's draws, with 0 judged violations in each, and 146 in the stand-in, with no marker of a rule that the draws do not hold as stock.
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
