r23: the RTL and constraint repairs laid out
============================================

r23 is the layout run of the repaired RTL (commit 5d7aba4: the TAP's BIST
start request, the status clears, the inspection lookup under requests and
the ISSUE_FREE window) and of the scan-mode reset constraints (commits
5d7aba4, 311eea5 and 8fb68fc). The machine's build cache was empty, so
every stage ran from synthesis, with the flow of r20 unchanged, on eight
threads to the end of the global-routing stage and on twelve for detailed
routing.

Synthesis and the early checks
------------------------------

The flat synthesis gives 75,834 cells and 12,125 flip-flops, against
74,665 and 11,837 on the frozen RTL. The 288 new flip-flops are the issue
pipeline of the four counter banks (70 each), the last inspected ID in the
commit path (7) and the status clear's edge register (1). Sign-off's early run on the stitched placement first failed
its sdc check: the scan modes now give core_rst_n an input delay, and no
[[timing.port]] entry gave it a budget. The configuration now gives it 0 to
450 ps in shift and capture, and the early run then passed (sdc 39 of 39,
exceptions 3 of 3, constrained 33 of 33). The exception script on the scan
database gives the reset rows of the specification's table: 24 endpoints
under the 4 ns bound in shift and 69 in capture, where there were 75.

Results
-------

================================================ ================== ==================
stage                                            r20                r23
================================================ ================== ==================
place: setup, TNS, hold (ps)                     +1.8, 0, -7.5      -13.8, -522.8, -7.5
slice means after the tree (ps)                  437.4 to 459.7     489.7 to 510.2
hold instances (core SS+FF, cfg FF, cfg SS)      3,481, 317, 0      3,802, 445, 0
first global route                               no overflow        no overflow
resources used by the first route                36.33%             38.86%
wire length of the first route (um)              1,118,103          1,200,344
slice means on the routes after the balance (ps) 466.7 to 494.9     598.8 to 617.9
end of the global-routing stage: setup (ps)      -5.8               -229.4 (see below)
TNS (ps)                                         -28.2              -13,866.7
hold (ps)                                        +13.5              +10.1
cells (without 4,872 taps)                       81,169             83,880
================================================ ================== ==================

The worst endpoint at the end of the global-routing stage, -229.4 ps, is
not a path of any sign-off mode. ``constraints/flow.sdc`` gives core_rst_n
the scan modes' 450 ps input delay, and that delay also counts against the
functional 1 ns bound into the reset synchronizer, which the pin meets
with its functional input delay of 0 (design review F19). The real paths
start at -102.5 ps:

- ``u_commit_path.inspect_id_shown`` to slice 0's ``inspect_word``,
  -102.5 ps. The new compare takes 80 ps of it; the launching register's
  clock arrives at 649.5 ps and the capturing one's at 452.8 ps.
- slice 0's ``commit_valid`` to its ``macro`` registers, -101.3 to
  -83.3 ps, with 612.2 ps of launch and 447.8 ps of capture latency.

``macro[10]`` sits below a leaf clock gate of strip 4, whose group gate
passes the edge at 325 ps, while ``commit_valid`` sits below strip 6's
register tree, whose gate passes it at 454 ps, and ``inspect_id_shown``
below strip 12's tree. The
strips' tree latencies spread from 424 to 511 ps before the balance after
the tree (r20: 437.4 to 459.7 ps after it), and the balance on the global
routes then delayed every strip to the latest, 617.4 ps. The clock tree is
the cause rather than the logic, so detailed routing went ahead, for the
ECO stage's repair on the extracted wires to take these paths; that stage
did not run (below).

Placement (cell density, light is dense) shows the bright band along the
top of the west and east slice fences again, where r20 left most of its
last router violations (design review F11):

.. image:: img/r23_place.png

.. image:: img/r23_place_density.png

Detailed routing
----------------

Detailed routing started from the end of the global-routing stage on twelve
threads, with a snapshot after each round in
``build/flow/route_snapshots``. It starts well behind r20:

===== ======= =======
round r20     r23
===== ======= =======
0     69,996  93,311
1     32,507  51,661
2     30,711  49,256
===== ======= =======

Round 0 took 36 minutes, round 1 44 minutes and round 2 41 minutes, at up
to 34.4 GB, with bench builds and a CI run beside them; round 2 left 49,256.
The machine's session ended in round 3, and the snapshots after rounds 0 to
2 survived in the build cache.

``make route-resume`` from the round-2 snapshot (``flow/route_resume.tcl``
without ``ROUTE_RESUME_ROW``) repeated the router's rows 0 to 2 with the
wires in place: each found 48,667 violations and changed nothing, in 17 to
18 minutes. In row 2 it stopped with DRT-1231 on the scan input of
``u_event_path.g_lane[5].u_lane.arrival[2]``; the script took the wires of
that net (``_008225_``) off and wrote its start database again, as designed
for a fresh session. That fresh session would have repeated the same three
empty rows, so it was stopped, and the database with the net's wires taken
off (``route_snapshots/drt_iter2_pin.odb``) was resumed stepped instead:
``ROUTE_RESUME_ROW=13`` and ``ROUTE_RESUME_UNTIL`` at 18:35 UTC, twelve
threads (``build/flow/route_resume.txt``):

=================================== ========== =========
step                                violations time
=================================== ========== =========
check pass (row 0, missing wires)   48,668     1,100 s
schedule row 13                     23,841     2,724 s
=================================== ========== =========

Row 14 would have ended after the time set, so the session stopped there
and wrote ``routed.odb``. Rows 3 to 12 of the router's schedule did not run
on this database. The router's
report holds 23,767 markers: end-of-line keep-out 10,000, shorts 6,420,
metal spacing 2,797, end-of-line spacing 2,270, cut spacing 1,741, cut
shorts 315; by layer M3 7,075, M2 6,525, M4 5,307 and M5 2,006
(``scripts/drc_markers.py``). 16,687 of them (70%) lie in the band from y =
60 um to the top of the die, 10,988 in its west half and 5,699 in its east
half, and 1,246 in F11's box at the top of slice 0's fence.

.. image:: img/r23_route.png
   :alt: routed layout of r23 with fillers, 394.2 x 78.84 um

.. image:: img/r23_clock.png
   :alt: clock tree of r23, slice gates, functional gates and buffers with their branches

The pictures are drawn by ``flow/route_images.tcl`` and
``scripts/route_images.py`` from the GDS and database, scaled down with
ImageMagick's ``convert``.

Stages after routing, without the ECO stage
-------------------------------------------

As in trial r20t, the ECO stage did not run: its repair takes the changed
nets' wires off, and its route then runs the router's schedule on the whole
block, which with 23,841 violations left would take hours. ``eco.odb``,
``eco_clock.odb`` and ``eco_routed.odb`` were copies of ``routed.odb``,
each written after ``make`` had written its stage's stamp
(``scripts/stamp.sh``), so that the fillers (458,745), the GDS and ``make
signoff RECORD=1 THREADS=12`` ran the committed stages after them unchanged.
The sign-off figures below therefore time the routed block before its ECO,
with the router's violations still in it.

The bench, coverage and mutant checks of that run compiled the tree of
commit 3ba1c7b (its bench files were last changed before the run started),
which adds the ``issue_free_ids`` run to the extra bench.

Sign-off
--------

``make signoff RECORD=1 THREADS=12`` (``build/signoff/copepod_tct.log`` and
``build/signoff/summary.txt``):

========================================== ==================================================
check                                      r23 (routed to 23,841 violations, no ECO stage)
========================================== ==================================================
lock, size, structure, design, placement,  pass
grid, power, macros, rtl, parasitics,
corners, equiv, crossings
bench                                      16 of 16; the six extra-bench runs pass in the
                                           coverage and mutants builds
coverage                                   lines 99.8%, branches 99.6% by the design's own
                                           bench
mutants                                    29 of 30 and 20 of 20; the survivor is mutant 8
                                           (``tct_merge_oldest.sv:112``, README); mutant 3
                                           is caught by ``issue_free_ids``
gatesim                                    24 of 24 on the routed netlist, the ``tap`` run's
                                           March C- BIST of all twelve macros with planted
                                           defects among them
ir (functional peak, unscaled)             VDD 2.05% (14.4 mV) at the west dependents macro
                                           (124.98, 52.99 um), VSS 1.85% (13.0 mV) at the
                                           east one (269.81, 52.61 um)
routing                                    4 of 40 items: 23,664 violations, end-of-line
                                           keep-out 10,079, metal spacing 2,796, shorts on
                                           M2 to M4 5,681
lvs                                        6 of 7 items: 570 shorts between nets, the first
                                           joining VDD, VSS and two signal nets
slack, setup                               -205.4 ps in func and mbist at SS, 2,338 of 26,772
                                           endpoints, -126.5 ns in all
                                           (``inspect_id_shown[4]`` to slice 0's
                                           ``inspect_word[5]``); -2.8 ps at TT (6
                                           endpoints, slice 0 ``commit_valid`` to
                                           ``macro[10]``); shift and capture meet setup
slack, hold                                -54.8 ps at FF in func and capture (353 and 365
                                           endpoints, ``open_addr[36]`` to state macro 0's
                                           ``wd_in[36]``); -35.7 ps in shift at FF (86);
                                           -24.2 ps in capture at SS (10, ``axi_awvalid`` to
                                           a clock gate's enable); -2.7 ps in func at SS (7)
electrical                                 12 of 25 items: slew over 320 ps on 178 pins at
                                           SS, 44 at TT and 37 at FF (worst 595.5 ps at
                                           ``_093520_/B``)
clocks                                     68 of 74 items: port registers up to 74.8 ps
                                           from the mean against 50 ps in func and mbist
                                           (14 of 631 at SS, ``n_crec_addr[22]`` worst);
                                           clock slew passes at every corner
drc                                        3 of 20 items: 1,082 markers in 17 judged rules
                                           on the deck's 64 windows (M4.S.2 421, M5.S.2
                                           166, M4.AUX.3 164 first), most at x 290 to 297
                                           um, y 62 to 70 um, in the band where the
                                           router's markers crowd; 143,051 markers in 17
                                           rules that stock blocks break too, not judged
sdc, constrained, exceptions               39 of 39, 33 of 33, 3 of 3
goals                                      4 of 4
record                                     not applicable: 20 figures written to
                                           ``runs/signoff.csv``, not compared
========================================== ==================================================

The run took 1 h 40 min and ended with SIGNOFF FAIL: 22 checks passed, drc
failed, and routing, lvs, slack, clocks and electrical stay open under
their pending rows. drc has a pending row again (``copepod_tct:drc``),
since the markers come from the unfinished routing.

The project's own checks on the same database all pass: the scan
simulation (32 chains of 376 to 377, 12,054 scan flip-flops, 12,106 flush
bits and two captures compared with the reference), the X check, the IR
drop of the worst shift cycle (cycle 4, 3,052.5 to 3,053.5 ns, 28.5 mW at
1.25 times: VDD 0.53%, VSS 0.57%), the threshold-voltage share (SLVT 3.7%
of 83,880 cells) and the floorplan check.

What follows
------------

- Routing is the first cause of the failures: the LVS shorts, the routing
  and DRC items, and part of the slack and slew figures come from the
  23,841 violations left. 70% of the router's markers lie in the band along
  the top of the slice fences, where r20 left most of its last violations
  (design review F11); r22b's fix there has not been laid out.
- The clock trees of the strips came out later and more spread than r20's
  after the tree (424 to 511 ps before the balance), the balance on the
  global routes delays every strip to the latest, and the worst setup paths
  cross from a leaf-gated register of one strip to a register tree of
  another. The tree, not the repaired logic, is to be mended first.
- F19's fix in ``constraints/flow.sdc`` waits for the next layout run,
  since it changes every stage's inputs. On the worst setup path (sign-off, func at SS)
  the launching register's clock arrives at 675 ps, below a leaf gate of
  strip 12, and the capturing one's at 456 ps, below a leaf gate of strip 4:
  219 ps of skew against a path of 952 ps, of which the compare that the
  repair added takes 78 ps and a row of three placement buffers 246
  ps.
- A round of the router took 36 to 45 minutes here on twelve threads,
  against 10 to 15 minutes for r20's early rounds, so a full detailed route
  of this block does not fit one working day beside the other stages.
