r20: the oldest-stamp registers in the merge fence
==================================================

r20 starts from r19's power grid (the databases up to ``pdn.odb`` were
copied; synthesis, floorplan, scan insertion and the grid are unchanged)
and runs global placement onwards with commit 0eb7dfd's fences, on three
threads to the end of the global-routing stage, while r19's detailed router
held twelve. Detailed routing then started on twelve threads.

Cause
-----

r19's worst path at the end of global routing, -103.9 ps, ran from tag map
7 at the east end into ``u_event_path.merge_oldest[0]``, which the placer
had put at x 61 um while the other seven bits stood at x 168 to 171 um next
to the merge network. Synthesis names the merge network's oldest-stamp
output registers after the event path's nets (``u_event_path.merge_oldest``
and ``merge_valid``), so no unit pattern of ``flow/fences.tcl`` matched them
and global placement left them free; bit 0 followed its loads in the west
slices. The other seven bits read -75.3 to -85.7 ps, and the merge network's
``item_stamp`` registers -57.7 ps, since on the global routes the slice
trees are balanced about 35 ps earlier than in r17 while the macro clocks
stay where they were.

Fix
---

The merge fence's pattern also names ``u_event_path.merge_*``.

Results
-------

================================================ ================== ==================
stage                                            r19                r20
================================================ ================== ==================
place: setup, TNS, hold (ps)                     +0.5, 0, -7.4      +1.8, 0, -7.5
tree and its repair: setup, TNS (ps)             -28.9, -36.2       +0.2, 0
slice means after the tree (ps)                  411.9 to 438.4     437.4 to 459.7
port registers after the tree (ps)               north 390.9-453.7  north 419.7-464.3
                                                 south 397.1-440.9  south 433.0-479.7
hold instances (core SS+FF, cfg FF, cfg SS)      3,540, 395, 0      3,481, 317, 0
SS setup after hold repair (ps)                  -31.6              -5.2
first global route                               no overflow        no overflow
wire length of the first route (um)              1,142,285          1,118,103
slice means on the routes after the balance (ps) 478.3 to 496.4     466.7 to 494.9
end of the global-routing stage: setup (ps)      -103.9             -5.8
TNS (ps)                                         -1,839.9           -28.2
hold (ps)                                        +17.7              +13.5
cells (without 4,872 taps)                       81,520             81,169
================================================ ================== ==================

Ten endpoints remain below zero at the end of the stage: a functional clock
gate's enable (``_134835__slice19_1``, -5.8 ps, and the gating check of
``_134835_``, -5.2 ps), six entries of the merge network's head buffer 6
(-0.2 to -3.6 ps), and ``event_bank[5]`` and ``event_key[15]`` (-1.4 and
-1.1 ps). The first global route uses 36.33% of the resources, 49.04% of M6
and 46.73% of M2.

Detailed routing
----------------

Detailed routing ran on r20's global routes on twelve threads. It was still
running at the session's end, which stopped it during round 16 without a
database; its log (``build/flow/route.log`` of that run) gives every round
up to 15. Violations after each round:

===== ======= ======= =======
round r16     r19     r20
===== ======= ======= =======
0     73,828  77,148  69,996
1     36,101  37,863  32,507
2     35,690  37,686  30,711
3     15,749  17,816  11,065
4     12,001  14,013  7,900
5     10,329  11,805  6,120
6     9,312   10,253  5,077
7     .       9,153   4,323
8     .       8,581   3,708
9     .       7,796   3,241
10    .       5,366   2,260
11    .       .       1,484
12    .       .       1,033
13    .       .       770
14    .       .       683
15    .       .       624
===== ======= ======= =======

Rounds 0 to 3 took 10 to 15 minutes each on twelve threads, up to 36.4 GB.
From round 4 a round took 5 to 14 minutes, while the processor time per
round fell to about twice the elapsed time: the rounds then wait on a few
workers in the hot patches. After round 5, 2,139 of the 6,120 markers lie at
x 40 to 70 um, y 60 to 70 um, and 839 at x 100 to 120 um, the same two
patches as in r16 and r19 with half as many markers (picture, round 5):

.. image:: img/r20_route_round5.png

After round 15, 430 of the 624 markers lie at x 40 to 70 um, y 60 to 70 um,
and 54 at x 100 to 120 um; they are end-of-line keep-out (250), spacing
(117), short (112), end-of-line spacing (65) and cut spacing (35), 84% of
them on M2 to M4. That patch is the top of slice 0's fence (x 7.3 to 63.1
um, y 44.1 to 68.8 um) and the east end of slice 1's top, with 151 scan
flip-flops and 252 OA22 cells in 300 um2, 58 to 65% of the area in cells
and 13 to 18 signal pins per um2. The box at x 290 to 310 um over slice 2
has as many pins per um2 and a like share of global-route wire on every
layer, yet left 45 markers: the flip-flop density (0.50 against 0.35 per
um2) is the clearest difference found (picture, round 15):

.. image:: img/r20_route_round15.png

A second routing run of the same global routes, on twelve threads, gave the
same count after each of rounds 0 to 15 (:doc:`r20_snapshot_trial`). It went
on past round 15 and was still running when this record was written, with
the violations after each later round at 493, 558, 345, 255, 208, 153, 141
and 146 (rounds 16 to 23). Round 17 rips up whole workers around the
markers, hence its rise; from round 18 the router weighs the markers more,
and the count fell by a fifth to a quarter a round until round 22. Rounds 16
to 23 took 5 to 17 minutes each.

Rebuild on a new machine
------------------------

r20's build folder was lost with the machine that held it. On a new machine
with an empty cache, ``make grt FLOW_THREADS=3`` from
the committed files of commit 8600936 (whose flow up to global routing is
r20's) rebuilt every stage from synthesis in 2 h 4 min, beside other runs.
Each figure of the table above came out the same: +1.8 ps, TNS 0 and -7.5 ps
of hold after placement; 3,481, 317 and 0 hold instances; 36.33% of the
resources and no overflow at the first global route, 1,118,103 um of wire;
and -5.8 ps of setup, TNS -28.2 ps and +13.5 ps of hold at the end of the
global-routing stage. Its detailed routing, on twelve threads, gave the
same counts as before after rounds 0 to 5 (69,996, 32,507, 30,711, 11,065,
7,900 and 6,120), and it was stopped after round 5. This machine routed more
slowly: round 0 took about 30 minutes beside a CI
run, and rounds 1 to 5 about 36, 26, 20, 14 and 11 minutes beside r21's
stages. Its marker report after round 5 (``route_drc.rpt-5.rpt``) is read by
net class in :doc:`r21_shared_logic_left_to_the_placer`.

Detailed routing resumed from round 5
-------------------------------------

The rebuild's routing was resumed from its snapshot after round 5 with
``make route-resume`` on twelve threads (commit faa4d01 for the third
start). The first start stopped at the end of its first round with DRT-1231,
a pin without an access point, on the scan inputs of two flip-flops
(``u_event_path.u_merge_banks.g_bank[1].u_bank.data_count[0][48]`` and
``u_commit_path.g_slice[3].u_slice.age[0][13]``), whose nets' wires the
snapshot held. The second start took those two nets' wires off and ran the
router again in the same session; that run kept the first one's markers and
counted 11,518 violations after its first round, against 5,405 at the same
point of the first start, so it was stopped. The third start runs every
retry in a fresh session on the start database with those wires taken off
(``flow/route_resume.tcl``, design review F15). The router then raised no
error. Its rounds route the missing wires first and begin the repair costs
again from the start of the router's schedule, so it gains more slowly than
the unbroken run, which stood at 624 after round 15:

========================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
round of the resumed run   0     1     2     3     4     5     6     7     8     9     10
========================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
violations                 6,113 6,095 6,095 5,146 4,269 3,648 3,178 2,778 2,562 2,376 1,670
========================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Each round took 10 to 15 minutes beside r22's stages and a CI run. After round 10 of the resumed run, 16 rounds after the rebuild's first, 1,670 violations were left, where the unbroken run had 624 after round 15; it was still routing when this was written, and no routed database has come from it yet.

It counted 1,184 after round 11 and 935 after round 12, and was ended with
its session during round 13. Its snapshot after round 12 was routed on in
single steps through the router's own schedule from row 13 to 106
violations, and the stages after routing were tried on the result: see
:doc:`r20t_stepped_routing_trial`.

The README's picture is r20's placement:

.. image:: img/layout_small.png
