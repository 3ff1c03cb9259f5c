r20t: r20's routing stepped on to 106 violations, and the stages after routing on it
====================================================================================

The rebuilt r20's resumed detailed routing (record of r20, "Detailed routing
resumed from round 5") had reached 935 violations after its round 12 when
its session ended with the machine's. Its snapshot after that round was
routed on with ``make route-resume ROUTE_RESUME_ROW=13`` (commit ffc71a2),
on twelve threads, and the stages after routing were then tried on the
result without the ECO stage. The trial is named r20t. Every stage before
detailed routing is r20's own, rebuilt from the committed files with the
same figures (record of r20).

Stepped routing
---------------

A plain resume starts the router's repair schedule again at row 0: three
passes that only check and fill in missing wires, then repair with row 3's
low costs. The resume from round 5 did so, and gained more slowly than the
unbroken run (record of r20). ``flow/route_resume.tcl`` now runs the router
in single steps when ``ROUTE_RESUME_ROW`` is set: one check pass in the mode
that only routes missing wires, which finds the snapshot's markers, and then
the rows of the router's own default schedule from the row given, with that
row's costs. The rows are written out in the script. Two things differ from
an unbroken run: the router's clip-size growth between rows and its
per-region marker history start from zero. The router writes no snapshot
between single steps, so ``ROUTE_RESUME_UNTIL`` ends the session before a
row that, at the length of the row before, would run past a given time; it
was set to 13:30 UTC, so that the stages after routing could run in the
same working day.

Counts after each step, from ``build/flow/route_resume0.log``:

=========== =========== ========  =========== =========== ========
step        violations  seconds   step        violations  seconds
=========== =========== ========  =========== =========== ========
snapshot    935         .         row 26      216         102
check pass  919         1,049     row 27      202         105
row 13      759         908       row 28      170         96
row 14      663         231       row 29      150         101
row 15      623         282       row 30      148         461
row 16      594         250       row 31      133         142
row 17      594         1,200     row 32      127         153
row 18      473         182       row 33      127         401
row 19      343         130       row 34      107         94
row 20      287         118       row 35      107         89
row 21      243         135       row 36      107         110
row 22      236         127       row 37      106         401
row 23      234         498
row 24      224         96
row 25      224         589
=========== =========== ========  =========== =========== ========

Rows 17, 25 and 33 rip up every net in their regions, and rows 23, 30 and
37 the nets near markers; they take the longest. The session stopped before
row 38 and wrote ``routed.odb`` with 106 violations, 958,449 um of wire and
1,212,434 vias. The unbroken run of the first machine had 146 after its
round 23, the last count recorded before that machine was lost (record of
r20). Rows 34 to 37 gained one violation in four rows.

Where the 106 stand (``scripts/drc_markers.py`` on ``route_drc.rpt``):

- by type: end-of-line keep-out 33, metal spacing 32, short 26, end-of-line
  spacing 10, cut spacing 5; by layer: M2 51, M3 42, M4 6, V4 3, M1 2, V3 2;
- 74 of them (70%) in the box x 40 to 64 um, y 60 to 72 um, the patch at the
  top of slice 0's fence and the band of repair buffers above it (design
  review F11; record of r22). Every one of the 74 names a net of the design.

So the steps took the count from 919 to 106 in 1 h 57 min of routing (the session, with reading, pin access and track assignment, took 2 h 22 min), and what is left
is mostly F11's patch, which the router's costs do not clear. Its cause lies
in placement (record of r22), and its fix has not yet been routed.

.. image:: img/r20t_route.png
   :alt: routed layout of r20t with fillers, 394.2 x 78.84 um

.. image:: img/r20t_clock.png
   :alt: clock tree of r20t, slice gates, functional gates and buffers with their branches

The pictures are drawn by ``flow/route_images.tcl`` and
``scripts/route_images.py`` from the trial's GDS and database, scaled down
with ImageMagick's ``convert``.

Stages after routing, without the ECO stage
-------------------------------------------

The ECO stage did not run. Its detailed route starts the router's schedule
at row 0 on the whole block, and with 106 violations left it would run
rows until none are left or the schedule ends, which at the row times above
is several hours; that did not fit the day. ``build/flow/eco.odb`` was
therefore a copy of ``routed.odb``, with the stage's stamp written for it
by ``scripts/stamp.sh``, so that ``make gds``, ``make views`` and ``make
signoff`` ran the committed stages after it unchanged. A real ``make eco``
removes that copy first. The sign-off figures below are therefore not
those of the flow's result: they time the routed block before its ECO.

Fillers: 470,520. The GDS, the routed layout pictures, the hand-off views
and ``make signoff`` (THREADS=12) ran on the result.

Sign-off's checks finished so far (``build/signoff/copepod_tct.log``):
lock, size, structure, design, placement, bench, coverage, grid,
crossings, equiv, gatesim (24 of 24 runs, the ``tap`` run's March C- BIST
of all twelve macros with its planted defects among them), mutants, macros,
power, rtl, parasitics and corners pass. drc passed 3 of its 4 items on 64
of the die's 320 windows: the deck found no marker in a rule that it
judges, and the check failed only because nothing failed under the pending
row ``copepod_tct:drc`` any longer, so that row is removed. The deck also
found 135,731 markers in 18 rules that stock blocks break too, which it
does not judge. A second draw of the deck (``signoff run --only drc --seed
2``, its own output folder) on 64 other windows also passed, with 134,515
markers in 17 rules that it does not judge. ir passed: the functional peak,
with every macro at its specified power and the workload bench's peak
window, reads 2.03% (14.2 mV) on VDD at the west dependents macro (124.98,
52.99 um) and 1.85% (12.9 mV) on VSS at the east one (269.81, 52.61 um),
the figures of trial r20s.

``make signoff`` ended in 1 h 33 min with SIGNOFF FAIL: 22 checks passed,
drc and record failed, and routing, lvs, slack, clocks and electrical stay
open under their pending rows:

========================================== ==================================================
check                                      r20t (routed to 106 violations, no ECO stage)
========================================== ==================================================
routing                                    the router's 106 violations, in 12 rules
lvs                                        16 shorts between nets (VDD to ``_002082_``,
                                           ``_006434_`` and ``_022375_`` first, which the
                                           routing check lists among the router's shorts);
                                           the deck traces metal and vias to the cells' pins
slack, setup                               -94.9 ps in func and mbist at SS, 1,220 of 26,155
                                           endpoints, -27.62 ns in all (worst slice 0
                                           ``b_index[4]`` to slice 3 ``look_b_live``); shift
                                           and capture meet setup
slack, hold                                -20.1 ps at FF in func, capture and mbist (7
                                           endpoints, ``open_addr[0]`` to state macro 0's
                                           ``wd_in[0]``); -2.6 ps at TT (3 endpoints)
clocks                                     port-register items pass; clock slew at TT 71.2
                                           ps against 60 ps on 10 of 11,837 clock pins
                                           (slice 1's ``look_x_sent``), in every mode
electrical                                 slew over 320 ps on 114 pins at SS, 37 at TT and
                                           32 at FF, worst 666.2 ps; no capacitance violation
drc                                        no marker in a judged rule; failed only on its
                                           pending row, now removed
record                                     the figures differ from the recorded run r07's
                                           (this run was not recorded, ``RECORD`` unset)
========================================== ==================================================

The timing, clock and electrical figures are those of trial r20s on the
round-8 snapshot within 6 ps and two pins: the routing between
round 8 and the end moved little that timing sees. They are the figures
that the ECO stage exists to repair; on the round-8 snapshot its repair
took setup to +5.1 ps and hold to +5.5 ps and slew to 6 pins before
re-routing (record of r20s).

``make views`` wrote the twelve hand-off views from ``route.odb``, and
``scripts/check_views.sh`` read them back and passed (626 ports, 81,895
nets in the SPEF).

Of the project's own checks on ``route.odb``: the scan simulation passed
(32 chains of 367 to 368 flops, 11,818 flush bits, two captures of 11,766
flops each), the four-state reset check passed, the threshold-voltage
share read 3.1% SLVT (2,478 of 81,169 cells), the IR drop of the worst
shift cycle read 0.71% on VDD (4.99 mV) and 0.72% on VSS (5.03 mV) at a tag
map 6 macro clock buffer (318.82, 26.19 um), in cycle 10 of the shift
window (2,986.5 to 2,987.5 ns, 28.4 mW at 1.25 times), against 3.0%, and the floorplan check failed all 32 chains because its trace
stopped at the hold stage's HB delay cells (design review F16). With the
trace fixed it passed on the same database: ``chains 32, 11766 flops,
lengths 367 to 368`` (``make floorplan-check``, run again after ``make
signoff``, whose summary still shows the failure).
