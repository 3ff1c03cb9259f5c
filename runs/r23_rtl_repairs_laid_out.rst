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
the cause rather than the logic, so detailed routing went ahead, and the
ECO stage's repair on the extracted wires is to take these paths.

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
===== ======= =======

Round 0 took 36 minutes and round 1 44 minutes, at up to 34.4 GB. The
route was still running when this record was written, so no routed
database, ECO stage or sign-off run of r23 exists yet, and the figures of
the routed checks in the README are of the RTL before the repairs.
