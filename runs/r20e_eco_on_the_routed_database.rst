r20e: the ECO stage on r20t's routed database
=============================================

Trial r20t (:doc:`r20t_stepped_routing_trial`) left out the ECO stage. Here the
stage ran on r20t's ``routed.odb`` (106 router violations) with ``make eco``
on twelve threads, three times. None of the attempts reached a database
that was worth a sign-off run, so this record has no sign-off figures; the
block's figures stay r20t's. Every stage before the ECO is r20's.

The repair
----------

The repair sessions read the routed wires as sign-off does: extracted, and
read back as SPEF. Their figures were the same in all three attempts
(``build/flow/eco_core_SS_FF.txt`` and ``eco_cfg_FF.txt``, commit 4208f21):

=============================================== =====================================
step (core scope, SS and FF together)           figures
=============================================== =====================================
before                                          setup -94.9 ps (TNS -27,848.8 ps),
                                                hold -20.1 ps (TNS -66.2 ps);
                                                114 slew violations
after ``repair_design``                         6 slew violations
after ``repair_timing -setup``                  setup +5.2 ps, TNS 0
after ``repair_timing -hold`` and legalization  hold +5.9 ps, setup +5.2 ps,
                                                5 slew violations
cells                                           122 added, 748 moved or resized,
                                                2,102 nets to route again
=============================================== =====================================

The "before" figures equal those of sign-off's slack and electrical checks on
the same database (setup -94.9 ps, hold -20.1 ps, 114 slew pins at SS), so the
repair saw what sign-off sees. The figures after the repair are on the
changed nets' old wires, or none; the detailed route and the extraction after
it have not run. The clk_cfg session at FF found nothing to do (hold +10.7
ps). Of the 748 cells, 474 were swaps to another threshold-voltage flavour
(``RSZ-0051``), which change no pin; they are no longer counted since commit
3a02220.

The clock-slew stage (``flow/eco_clock.tcl``) read 10 register clock pins
over 55 ps at TT, all on ``clknet_4_10__leaf_clk_slice12_regs`` (worst 69.0
ps with the flow's extraction; sign-off read 71.2 ps on r20t), and moved that
leaf's BUFx12 from (131.27, 55.08) to (115.67, 53.46) um, into the middle of
its ten registers. The two nets were not routed again, so the effect is not
known.

Routing after the repair
------------------------

First and second attempts (uncommitted versions of ``flow/eco.tcl`` on commit
a57af40: the route bounded and stepped in the repair session, then the same
route in a fresh session on the repaired database): the router's pass over the
missing wires counted 0 violations at 10% and 20% of the block and 1,813,514
at 30%, and the session ran out of the machine's 47 GB both times. A third
session read r20t's ``routed.odb``, ran ``extract_parasitics`` and wrote the
database with nothing else changed; the same pass on that database in a fresh
session counted 1,988,273 at 30%. On r20's round-12 snapshot, which the
router itself wrote, the pass had counted 343 at 30% (:doc:`r20t_stepped_routing_trial`).
So extraction changes the database it reads, and a database written after it
is not fit to route (design review F17). Since commit 4208f21, extraction runs
in a session of its own (``flow/extract_spef.tcl``), the repair sessions only
take the changed nets' wires off, and one session routes them all
(``flow/eco_route.tcl``).

Third attempt (commit 4208f21): the repair took the wires of 2,102 nets off
and the clock stage those of two more. The pass over the missing wires took 1,512
s and left 28,909 violations (``build/flow/eco_route0.log``):

=============== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
rule            M1    M2    V2    M3    V3    M4    V4    M5    V5    M6    M7
=============== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
short           0     4,053 247   2,797 66    3,062 84    755   30    1,072 54
EOL keep-out    0     2,481 0     2,164 0     3,039 0     944   0     442   57
metal spacing   15    523   0     1,088 0     422   0     158   0     85    20
cut spacing     .     .     .     .     1,180 .     774   .     177   .     .
EOL             0     480   0     586   0     547   0     176   0     90    19
recheck         0     314   0     233   0     358   0     122   0     53    4
=============== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

(Cut spacing on V6, 129, shorts on V6, 5, and corner spacing on M3 and M4,
2 each, are left out of the table.) The pass routes only the missing nets and leaves every other wire
where it is, so the new wires short and crowd the old ones wherever the
repair put cells. That is the state of r20's first rounds (32,507 violations
after round 1), which the router's schedule clears with its early, low-cost
rows. The stage then stepped into row 38 of the schedule, one of the rows for
the last few hundred markers: it was 20% through after 4 min 42 s, so rows
38 to 40 would have taken about an hour and could not have cleared 28,909.
It was stopped there, and no database was written.

What follows
------------

- The swaps between threshold-voltage flavours no longer send their nets to
  the router (commit 3a02220): 474 of the 748 cells changed only that.
- The ECO route starts from a state like an early round, so it needs the
  schedule's early rows, not rows 38 to 40. Since commit 3ee12f3,
  ``flow/eco_route.tcl`` runs the router's own schedule, as the routing stage
  does: with wires already in the database its first three rounds route only
  the nets without wires, and its markers are then repaired from row 3's costs
  on, to round 37 at most, with a snapshot after each round. It has not yet
  run.
- The repair itself is in reach: setup and hold met with 5 ps of margin on
  the extracted wires of r20t, before routing.

The logs of the first two attempts and of the extraction test were in the
build folder and are not committed; the counts above are copied from them.
