r24: the state lookup's select and ID registered, and the flow's reset constraint
==================================================================================

r24 lays out commit 8ef9284: the repaired RTL of commit 5d7aba4 with the
state lookup's select and ID registered (``head_valid`` and ``look_a_id``
in ``rtl/tct_commit_path.sv``), and ``constraints/flow.sdc`` timing
core_rst_n as the sign-off modes do (design review F19). The flow is r23's,
unchanged. Every stage ran from synthesis in an empty build folder, on
eight threads to the end of the global-routing stage and on twelve for
detailed routing. That build folder was lost with its machine while the
router was in round 4, so every stage ran again from synthesis in an empty
build folder on 26 December, on the tree of commit 539a4aa (whose flow
scripts up to detailed routing are those of 8ef9284) and the same thread
counts. The rebuild gave the same figures at every stage reported below,
and the same router counts after each round that both runs finished.

Synthesis and the lookup's timing
---------------------------------

The inspection repair of 5d7aba4 put a 7-bit compare and the select in
front of the A lookup of every sequencer slice. The commit path now takes
the next values of the request head's valid and ID (``tct_north_req``), of
the core copy of INSPECT_ID (the configuration register that it copies, in
``tct_regs``) and of the last inspected ID, and registers the select and the
lookup's ID from them.

``scripts/synth_timing.tcl`` times a netlist of ``flow/synth.tcl`` at SS
with an ideal 1 ns clock on clk_core, 30 ps setup uncertainty and the
0.95/1.05 derates, and gives the worst path into each group of registers.
The three netlists were synthesized from the commits' own ``rtl`` and
``flow/synth.tcl``:

=========================== ============== ============== ============== ======
worst path into             88986df        5d7aba4 (r23)  8ef9284 (r24)  unit
=========================== ============== ============== ============== ======
a slice's inspection word   595.5          679.7          476.7          ps
a slice's ``look_a_open``   588.0          668.1          494.2          ps
the row pipeline            556.5          546.6          557.7          ps
cells                       74,665         75,834         75,866
=========================== ============== ============== ============== ======

At 88986df and 5d7aba4 the inspection word's worst path starts at the
request head's valid and at the core copy of INSPECT_ID; at 8ef9284 it
starts at the lookup's ID register (named ``g_slice[0].u_slice.a_index``
after the first net it drives). The row pipeline's +1.2 ps against 88986df
is a different mapping of logic that the change does not touch. The netlist
has 12,133 flip-flops, eight more than r23's: ``head_valid`` and the seven
bits of ``look_a_id``.

The sign-off tool's bench, coverage and mutant checks on 8ef9284
(``signoff run ... --only bench,coverage,mutants``): bench 16 of 16, the six
extra-bench runs pass in the coverage build (``inspect_busy`` prints
``CHECKED INSPECT_STATE under requests``), lines 99.8% and branches 99.6%,
mutants 29 of 30 (survivor 8, as before) and control 20 of 20. CI on
8ef9284 passed (``.ci/run``, empty HOME, six threads, 24 minutes).

Stages to the end of global routing
-----------------------------------

================================================ ==================== ==================== ====================
stage                                            r20                  r23                  r24
================================================ ==================== ==================== ====================
global placement: setup, TNS (ps)                .                    -399.8, -149,868     -452.7, -151,611
place: setup, TNS, hold (ps)                     +1.8, 0, -7.5        -13.8, -522.8, -7.5  -121.1, -28,904, -7.4
slice means after the tree (ps)                  437.4 to 459.7       489.7 to 510.2       437.8 to 458.9
all flops after the tree: spread (ps)            .                    74.3                 59.8
after the tree: setup, hold (ps)                 .                    -115.9, -107.8       -166.7, -95.8
hold instances (core SS+FF, cfg FF, cfg SS)      3,481, 317, 0        3,802, 445, 0        3,729, 437, 0
first global route                               no overflow          no overflow          no overflow
resources used by the first route                36.33%               38.86%               37.56%
wire length of the first route (um)              1,118,103            1,200,344            1,160,940
slice means on the routes after the balance (ps) 466.7 to 494.9       598.8 to 617.9       489.8 to 509.4
end of the global-routing stage: setup (ps)      -5.8                 -229.4 (F19)         -133.9
TNS (ps)                                         -28.2                -13,866.7            -32,835.6
hold (ps)                                        +13.5                +10.1                +11.5
cells (without 4,872 taps)                       81,169               83,880               83,276
================================================ ==================== ==================== ====================

The false reset path of F19 is gone from the flow's reports. The clock tree
came out as early and as even as r20's, and the balance on the global
routes added 34 buffers (r23: 99) and left the slices at 489.8 to 509.4 ps.

Placement is worse than r23's. The worst setup path at placement, and from
the tree on, runs from a slice's ``commit_valid`` through the commit
selection of ``tct_seq_core`` (the round-robin choice of a bank, the
chosen ID's ``macro`` bit and ``alloc_macro``) back to the ``macro``
registers of the slices and to the address of state macro 0. After
placement its gates lie along the top band from x = 62 to 384 um, and the
path crosses the strip four times (x 254, 142, 199, 315, 384, 132, 62, 113,
192, 283 um); one gate placed 250 um from its driver takes 236 ps with its
wire. At the end of the global-routing stage it is the worst path, -133.9
ps into state macro 0's ``addr_in[4]``, with 74.6 ps of clock skew against
it: the launching flop's clock arrives at 505.6 ps and the macro's at 431.0
ps. The tree stage puts each macro's clock one buffer ahead of the flops
around it (``flow/cts.tcl``), where the macro clocks stood at 412.7 to
462.9 ps against a flop mean of 449.8 ps. The balance on the global routes
(``flow/cts_balance.tcl``) then delays slice gates by up to 50.1 ps and
takes no measure of the macros, so on the routes state macro 0's clock
stands 75 ps ahead of the slices' flops.

An STA session on the stage's database (global-route parasitics, the flow's
constraints) gives the worst slack into each group that the RTL change
touched, and 820 violating endpoints in all:

=============================== ================ ==============================================
endpoints                       worst slack (ps) start of the worst path
=============================== ================ ==============================================
slices' ``macro`` registers     -130.2           slice 3 ``commit_valid``
slices' inspection words        -55.3            ``look_a_id`` (``g_slice[0].u_slice.a_index[0]``)
slices' ``look_a_open``         -53.0            ``look_a_id`` (``g_slice[0].u_slice.a_index[4]``)
=============================== ================ ==============================================

r23's inspection path read -102.5 ps at the same stage. The lookup's ID
register now carries slice 0's name and stands in slice 0's fence (design
review F14), and synthesis decodes it there once for all four slices, so the
decoded selects cross the strip to slice 2 through four placement buffers
(122 and 149 ps for two of them) against 59.4 ps of clock skew (launch
494.9 ps, capture 435.5 ps). A copy of the register in each slice would
keep each slice's decode in its own fence; it has not been made.

Placement (cell density, light is dense):

.. image:: img/r24_place.png

.. image:: img/r24_place_density.png

Detailed routing
----------------

The first run's detailed routing started from the end of the
global-routing stage at 23:58 UTC on 25 December, on twelve threads, with
a snapshot after each round in ``build/flow/route_snapshots``. It ran at up
to 38.6 GB, with sign-off's early run on the stitched placement (sdc 39 of
39, constrained 33 of 33, exceptions 3 of 3) beside round 1, and was lost
with its build folder during round 4. The rebuild's detailed routing
(``make routed``, ``flow/route.tcl``, twelve threads) started at 04:27:51
UTC on 26 December with nothing else running beside it, at up to 36 GB.
Its counts equal the first run's in rounds 0 to 3. A round's time runs
from the end of the previous round (round 0's from the start of the stage,
so it includes the pin-access analysis), read from the snapshots' times.

===== ======= ======= ======= ============ ============
round r20     r23     r24     first run    rebuild
===== ======= ======= ======= ============ ============
0     69,996  93,311  84,386  36 min 46 s  23 min 36 s
1     32,507  51,661  46,574  42 min 44 s  23 min 33 s
2     30,711  49,256  42,332  31 min 39 s  21 min 52 s
3     11,065  .       21,497  37 min 36 s  24 min 52 s
4     7,900   .       17,455  .            18 min 23 s
5     6,120   .       15,343  .            16 min 20 s
6     5,077   .       14,316  .            13 min 58 s
7     4,323   .       13,680  .            12 min 9 s
8     3,708   .       12,860  .            16 min 41 s
9     3,241   .       11,554  .            21 min 36 s
10    2,260   .       9,648   .            36 min 34 s
===== ======= ======= ======= ============ ============

The router's report after round 5 (``route_drc.rpt-5.rpt``, read with
``scripts/drc_markers.py``) holds 15,343 markers: end-of-line keep-out
6,623, shorts 4,317, metal spacing 1,579, end-of-line spacing 1,494 and
cut spacing 1,110, on M2 (4,548), M3 (4,187) and M4 (3,682) first. 14,241
of them (93%) lie in the band from y = 60 um to the top of the die, and
in that band 7,907 lie at x = 80 to 120 um and 3,334 at x = 280 to 320 um
(20 um columns). Those are the top edges of the fences of slices 1
(x 62.99 to 118.80 um, up to y = 66.83 um) and 2 (x 275.99 to 334.97 um,
up to y = 65.19 um) at global placement, and the unfenced north logic
above them. On the stage's database (``scripts/patch_density.tcl``) the
cells there fill 70.5% (x 80 to 120 um, y 60 to 70 um) and 69.1% (x 280 to
310 um) of the area, with 16.7 and 18.7 signal pins per um2, where the
middle of the die (x 160 to 240 um, y 30 to 50 um) has 52.6% and 14.4;
their commonest cells are scan flops, OA22x2, BUFx2 and AND3x1, and 305 and
362 of them are buffers that the placement stage's repair inserted (names
``place*``). These are the patches of many-input selection cells that r16
and r20 routed slowest (design review F11); r16's record gives 55% of the
area in cells at its two patches. Markers
after round 5 (cells of 2 um, white at 244 or more):

.. image:: img/r24_route_round5.png

The report after round 10 (``route_drc.rpt-10.rpt``) holds 9,648 markers,
with the same shares by kind; 9,463 of them (98%) lie in the top band,
6,447 at x = 80 to 120 um and 2,167 at x = 280 to 320 um. The router was in
round 11 when this record was written, at 08:40 UTC on 26 December, and went
on; its later rounds are not part of this record.

What follows
------------

- Detailed routing goes on from the last snapshot in
  ``build/flow/route_snapshots``, where the build folder survives; a
  routing run stopped after round k can be stepped on from row k + 1
  (``ROUTE_RESUME_ROW``, rows 3 to 64 of the router's schedule). Then the
  ECO stage, the fillers, the GDS and ``make signoff``. From synthesis to
  the end of detailed routing this takes more than eight hours at the
  rebuild's pace (one hour to the end of global routing, then 12 to
  37 minutes a round, with 9,648 violations left after round 10).
- The router's counts fall more slowly than r20's (by 4 to 17% a round
  from round 5 to round 10, where r20's fell by 13 to 30%), and 89% of its
  markers after round 10 lie in two patches at the top of the die that the
  placement fills to about 70% with many-input selection cells and the
  placement stage's repair buffers (design review F11). The layout does not yet hold those patches
  to a lower density; a run that does would be judged by the pin density
  there at placement and by the router's first rounds.
- The commit selection (``tct_seq_core``, between the four slices) is the
  worst setup path from placement on; its gates lie along the whole top
  band, and state macro 0's clock stands 75 ps ahead of the slices' flops
  once the balance on the global routes has delayed the slice gates. The
  balance takes no measure of the macro clocks.
- The lookup's ID register feeds all four slices from slice 0's fence
  (design review F14), so the inspection paths read -55.3 ps at the end of
  the global-routing stage, where they read -102.5 ps in r23.
