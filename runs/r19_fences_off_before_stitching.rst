r19: fences off before the clock-gate copies are legalized
==========================================================

r19 takes r14's global placement (the databases up to ``global.odb`` were
copied and their stamps rewritten; r15 to r18 reuse the same placement) and
runs the stitch stage onwards with commit 74fa7d7: the stitch and place
stages on eight threads, the tree, hold and global-routing stages and
detailed routing on twelve. Detailed routing was stopped after its round 10
to keep the session's time for r20 and the records; it wrote no database.

Cause
-----

r16's detailed router left 9,450 of its 10,329 violations after round 5 in
two patches of the north band (design review F11). Cell area and pins per
5 um bin, read on r16's databases stage by stage, show where the patches
came from: the bin at x 110, y 70 um held 48% cell area and 17.2 pins per
um2 after global placement, and 89% and 30.1 after the stitch stage. The
stitch stage copies the functional clock gates into each slice and sets
each copy among its flip-flops, but the unit fences were still in place when
it legalized, and the copies join no fence group. The legalizer carried every
copy out of its slice's fence onto the free rows along the fence's north
edge and pushed the cells there a further 2.5 to 4.5 um north.

Fix
---

``flow/stitch.tcl`` takes the fences off before it legalizes; the place
stage now fails if a fence is left.

Results
-------

The same global placement after the stitch stage, 5 um bins (cell area
share, pins per um2):

============================== ============== ==============
bin (x, y in um)               r16            r19
============================== ============== ==============
110, 70                        0.89, 30.1     0.49, 17.4
45, 70                         0.88, 24.9     0.55, 19.6
55, 70                         0.89, 26.6     0.60, 21.4
bins above 24 pins per um2     8              3
bins above 75% cell area       26             39
============================== ============== ==============

The bins above 75% cell area now hold the gate copies (ICGx5) inside the
slices: much area, few pins.

================================================ ==================
stage                                            r19
================================================ ==================
place: setup, TNS, hold (ps)                     +0.5, 0, -7.4
tree and its repair: setup, TNS (ps)             -28.9, -36.2
slice means after the tree (ps)                  411.9 to 438.4
port registers after the tree (ps)               north 390.9 to 453.7, south 397.1 to 440.9
hold instances (core SS+FF, cfg FF, cfg SS)      3,540, 395, 0
first global route                               no overflow, 1,142,285 um
slice means on the routes after the balance (ps) 478.3 to 496.4 (62 buffers)
end of the global-routing stage: setup, TNS      -103.9, -1,839.9 ps
hold at the end of the stage (ps)                +17.7
cells (without 4,872 taps)                       81,520
================================================ ==================

The worst path, -103.9 ps, runs from tag map 7 at the east end into
``u_event_path.merge_oldest[0]``, which the placer had left at x 61 um,
110 um west of the other seven bits; r20 takes it into the merge fence.

Detailed routing
----------------

Violations after each round, against r16 (eight threads) on the same
global placement:

===== ======= ======
round r16     r19
===== ======= ======
0     73,828  77,148
1     36,101  37,863
2     35,690  37,686
3     15,749  17,816
4     12,001  14,013
5     10,329  11,805
6     9,312   10,253
7     .       9,153
8     .       8,581
9     .       7,796
10    .       5,366
===== ======= ======

A round took 12 to 17 minutes on twelve threads, with up to 37.6 GB. The
fix did not change the first rounds: after round 5 the violations stand in
the same two patches as r16's (picture, round 5, white where the router's
markers are densest):

.. image:: img/r19_route_round5.png

Of the 11,805 markers after round 5, 4,240 lie in the 10 um bins at
x 40 to 70 um and y 60 to 70 um, and 1,876 at x 100 to 120 um. On M2 to M4
they are end-of-line keep-out (4,535), shorts (2,855), metal spacing (1,060)
and end-of-line spacing (1,017). Across the 2.7 um pitch of the M5 straps,
37% of the markers lie in the 0.81 um of the pitch that begins at a strap
pair, against 30% for an even spread, so the straps' via stacks add little
to the patches. Unlike r16, r19 was run
past round 6, and rounds 7 to 10 went on gaining: 11%, 6%, 9% and 31% a
round. r16 was therefore stopped early; whether the router closes these
patches within its own limit of rounds is not yet known.
