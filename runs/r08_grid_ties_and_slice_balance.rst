r08: power grid, tie cells, slice balance and the west row macro
================================================================

Run r08 takes the sign-off misses of r07 that the flow can reach before
detailed routing. The netlist is that of r07 (RTL freeze, commit 88986df).
The flow is that of commit f55d02f, run with seven threads from the
floorplan to global routing. It was not routed in detail: global routing
left overflow and -332.7 ps of setup, and the rule is to route only a clean
global route with timing nearly met.

Changes
-------

Static IR. In r07 the tag maps dropped 2.83% (VDD, tag map 7) and 2.76%
(VSS, tag map 4) against 2.4%, while no standard cell dropped more than
2.12%. Tag map 7 stands 50 um from the nearest VDD bump of its row, so its
current runs along M8 and M9, and then up four 0.12 um M5 straps from the
macro's M4 bars. M8 and M9 carry no signals, so their straps are now as
wide as the kit allows (2 um, PDN-0107 refused 3 um) and as close as its
wide-metal spacing (1 um), one pair every 6 um, and the macro straps are
0.216 um (PDN-0114 lists the widths that M5 allows). The bump source points
in ``signoff/copepod_tct.toml`` were written again from ``flow/ir.tcl``.
The placement estimate of ``flow/ir.tcl``, on r08's global placement with
the old and the new grid:

=============================== ========= =========
functional peak, unscaled (mV)  old grid  new grid
=============================== ========= =========
worst tag map, VDD (tag map 7)  22.4      11.4
worst tag map, VSS              17.8      9.1
average drop, VDD               7.7       3.2
average drop, VSS               8.1       2.9
=============================== ========= =========

The worst standard cells in that estimate stay the group gates, where the
estimate puts the ideal clock's whole power (design review F2).

Tie cells. Synthesis leaves one tie cell per value, and in r07 the test
enables of the slice-gate copies shared two of them (2.8 ns of slew at
sign-off). ``repair_tie_fanout`` in the placement stage now gives every load
its own: 62 TIELO and 94 TIEHI cells, each with one load.

West dependents macro. Its pins are on its west edge, and in r07 they faced
the west end, with the densest routing violations in the 10 um west of it.
It is now mirrored, so that its pins face the sequencer in the middle, like
the east one.

Slice balance. The tree builder balances the tree below each slice gate but
not the slices against one another (R13 asks for one balanced trunk).
``flow/cts_balance.tcl`` puts BUFx2 chains in front of the early slices'
gates. Here the tree itself came out closer than r07's, and the step added
eight buffers in three passes (21.9 and 24.2 ps a buffer measured)::

   pass 1: latest slice 493.9 ps, 30.0 ps a buffer, 4 buffers added
   pass 2: latest slice 493.9 ps, 21.9 ps a buffer, 3 buffers added
   pass 3: latest slice 496.0 ps, 24.2 ps a buffer, 1 buffers added
   slice means after: 473.4 to 496.0 ps, 8 buffers

Long wires. Nets of 90 to 140 um failed slew on r07's extracted parasitics,
so the placement and tree repairs cut wires at 50 um (see below: r10 takes
this back).

Results
-------

============================================ =============== ===============
                                             r07             r08
============================================ =============== ===============
setup after placement repair (ps)            +1.3            -61.5
setup after the tree and its repair (ps)     -40.7           -47.3
hold buffers before global routing           10,704 (5.1%)   6,165 (4.6%)
slice means after the tree (ps)              spread 90.2     442.6 to 470.3
port registers after the tree (ps)           .               417.9 to 475.8
global-route overflow                        2,388           791
global-route wire (um)                       1,285,111       1,291,724
setup on global-route parasitics (ps)        -533.3          -332.7
TNS on global-route parasitics (ps)          -283,478.7      -190,817.8
hold on global-route parasitics (ps)         -84.7           -81.2
============================================ =============== ===============

The overflow is now almost all over the west dependents macro (picture
below): 692 of the 791 lie in x 120 to 130 um above y 40 um, on M6 (454)
and on M4 at the macro's south edge (263). A list of the 833 nets in those
cells shows slice 1's flip-flops and gates west of the macro (x 100 to
119 um, the east edge of its fence) joined to logic east of it (x 130 to
165 um). Over a macro, M2 to M4 are blocked, so M6 is the only layer that
runs east to west.

.. image:: img/r08_congestion.png

.. image:: img/r08_density.png

The worst setup path on global-route parasitics ends at a functional clock
gate copy in slice 5, launched in slice 14. Its last net, from a BUFx6f to
four gate copies, has 55.9 fF and 453.7 ps of slew, and the gate's setup
time grows to 114.1 ps with it. Earlier on the path, wire buffers of the
50 um rule add 56 and 86 ps each. The clock gate sees its clock 361 ps after
the edge, the launching flip-flop 552 ps, behind three delay buffers of the
tree::

   wire17499/Y (BUFx6f_ASAP7_75t_SL)        4   55.9   73.0   30.5  1418.4
   _134547__slice5/ENA (ICGx1_ASAP7_75t_R)          453.7  151.8  1570.2
   library setup time                                      -114.1  1237.5
   slack (VIOLATED)                                                -332.7

Of the 2,553 failing endpoints, 1,087 are slice flip-flops, and the clock
gate enables are the worst.

Repair on global-route parasitics
---------------------------------

The flow repaired nothing after global routing since r07, where the
incremental routes of each repair ran for over half an hour. On a copy of
r08's routed database the repairs now finish, in about 25 minutes with six
threads:

================================================ ========== ============= =========
step                                             setup (ps) TNS (ps)      hold (ps)
================================================ ========== ============= =========
r08 after global routing                         -332.7     -190,817.8    -81.2
slew repair, wires cut at 50 um                  -428.3     -323,152.0    -80.3
setup repair (600 moves), incremental routes     -154.0     -81,934.7     -80.3
hold repair, incremental routes                  -154.0     -82,599.8     -4.7
================================================ ========== ============= =========

The 50 um rule made 3,288 routed nets long wires and put 4,083 buffers on
them, and the tool warns that wires under 151 um gain delay from it
(RSZ-0065). So r10 drops the rule, and repairs slew, setup and hold on the
global routes, with a fresh global route at the end for the guides and the
congestion report.

The worst hold paths on r08's global routes ended at the tag maps' inputs
at FF: tag map 3's write clock arrives 405.3 ps after the edge, the flip-flop
that feeds it 251.8 ps, and the macro asks 50 ps of hold.

Not done
--------

r08 was not routed in detail and no sign-off check ran on it. The figures
above are the flow's own, at SS with the global-route or placement
estimates, not extracted.
