r20 snapshot trial: the stages after routing on round 8 of r20's router
=======================================================================

r20's global routes were routed in detail a second time, on twelve threads
as before, with the router now writing its database after every round
(``flow/route.tcl``, commit 9888f1e). While it went on, the stages after
routing were tried on its snapshot after round 8, which still holds 3,708
router violations. The trial left out the ECO stage: the snapshot went
straight to the fillers, the GDS, the routed IR estimate, the hand-off views,
sign-off's checks of the layout, timing and function, the scan simulation
and the IR drop of the worst shift cycle, all on three threads. The trial
ran in a worktree of commit e30505a whose build folder held hard links to
r20's databases, so every stage before routing was r20's own. None of its
figures is a sign-off figure: the routing is unfinished and the ECO did not
run.

Second routing run
------------------

The violation counts after rounds 0 to 15 equal those of the first run
round for round (69,996, 32,507, 30,711, 11,065, 7,900, 6,120, 5,077, 4,323,
3,708, 3,241, 2,260, 1,484, 1,033, 770, 683, 624; see
:doc:`r20_oldest_stamp_in_the_merge_fence`), so the router repeats itself at
a fixed thread count. Writing the snapshots (158 MB each) and the trial
beside it made the rounds a few minutes slower: round 15 ended after 3 h 22
min against 2 h 36 min.

What the trial found
--------------------

========================================== ==================================================
item                                       result on the round-8 snapshot
========================================== ==================================================
fillers and GDS                            written; 470,520 fillers
hand-off views (``make views``)            all twelve written; ``scripts/check_views.sh``
                                           passed (626 ports, 81,895 nets in the SPEF)
sign-off equiv, structure, placement,      pass
grid, crossings, macros, corners,
parasitics, power
sign-off gatesim                           24 of 24 runs pass, the ``tap`` run's March C-
                                           BIST of the twelve macros and its planted defects
                                           among them
sign-off slack                             setup -89.1 ps in func and mbist at SS (1,221
                                           endpoints, -27.1 ns in all); hold -19.3 ps in func,
                                           capture and mbist at FF (7 endpoints), -2.8 ps at
                                           TT; shift meets setup, and hold to -0.1 ps
sign-off electrical                        slew over 320 ps on 112 pins at SS, 37 at TT, 33
                                           at FF, worst 668.6 ps; no capacitance violation
sign-off ir, functional peak (118 mW)      VDD 2.03% (14.2 mV), worst at the west dependents
                                           macro (124.98, 52.99 um); VSS 1.85% (12.9 mV) at
                                           the east dependents macro (269.81, 52.61 um); worst
                                           standard cells 1.12% (filler at 131.73, 67.77 um)
                                           and 1.23% (clock buffer at 125.71, 34.02 um). The
                                           check fails only because nothing fails under its
                                           pending row any longer.
flow IR estimate, routed (``flow/ir.tcl``) VDD 2.04%, VSS 1.81% at 93.5 mW of cells (after
                                           F13; 1.96% and 1.75% at 78.7 mW before)
scan simulation (``scripts/scan_sim.sh``)  32 chains, 11,766 scan flops, flush, loads,
                                           captures and four-state runs pass
IR of the worst shift cycle                cycle 10 (2,986.5 to 2,987.5 ns), 28.4 mW at 1.25
(``scripts/ir_shift.sh``)                  times; VDD 0.71% (4.99 mV) and VSS 0.72% (5.03
                                           mV), at a tag map 6 macro clock buffer (318.82,
                                           26.19 um); pass against 3.0%
========================================== ==================================================

The functional-peak window is the workload bench's, 323.6 to 2,323.6 ns,
with every macro at its specified power and the 81 VDD and 78 VSS bump
points of the 5:1 outline. The sign-off run on three threads was stopped
after 48 minutes, before its routing, clocks, sdc, constrained, exceptions and
goals checks ended, because free memory beside the router fell under 2.5
GB. Those five were started again on their own on two threads and took 96
minutes: exceptions and constrained pass; sdc passes every item and fails
only because nothing fails under its pending row any longer; clocks passes
the port-register items and fails clock slew at TT, 71.1 ps against 60 ps on
10 of 11,837 clock pins (worst at slice 1's ``look_x_sent`` register), in
every mode; goals stopped with an error at once, since the bench, whose figures its
goals read, was left out of the run.

The ECO stage read no wires (F13)
---------------------------------

The ECO stage's first session (core scope, SS and FF, setup on) was run on
the same snapshot without its detailed route. It read +89.8 ps of setup and
no slew violation where sign-off reads -89.1 ps and 112: ``extract_parasitics``
alone does not annotate the timer. A session that writes the extraction as
SPEF and reads it back reads -89.1 ps and 112 slew violations, as sign-off
does. With that fix and ``repair_design`` ahead of the setup repair
(commit a86f9de), the session gave:

============================================ =================================
step                                         figures (SS and FF together)
============================================ =================================
before                                       setup -89.1 ps (TNS -27,333.3 ps),
                                             hold -19.3 ps (TNS -63.0 ps)
after ``repair_design``                      slew violations 112 to 6
after ``repair_timing -setup``               setup +5.1 ps, TNS 0
after ``repair_timing -hold`` and            hold +5.5 ps, setup +5.1 ps,
legalization, before routing                 5 slew violations
cells                                        120 added, 724 moved or resized,
                                             2,055 nets to route again
============================================ =================================

These figures come before the changed nets are routed again, with the
repaired nets timed on their old or missing wires; the stage's own detailed
route and extraction come after them. The worst path before the repair ran
from ``told_id[0]`` of slice 0 through two BUFx2 repeaters (170 ps slew on
21 fF) to a phase register of slice 2.

Pictures
--------

The layout of the trial's GDS (round 8 of the router, fillers in, no ECO),
drawn by ``flow/route_images.tcl`` and ``scripts/route_images.py``:

.. image:: img/r20s_route.png

Its clock tree: the slice gates (large, red), the functional clock gates
(orange) and the clock buffers (green), each joined to its driver by a blue
line:

.. image:: img/r20s_clock.png
