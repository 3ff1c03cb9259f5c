Runs
====

Every run that decided something, in order. Timing is at the SS corner
(0.63 V, 100 C) with the placed parasitic estimate, ideal clocks, scan
flip-flops, 5% OCV and 30 ps setup uncertainty. Overflow and DRC count are
left empty until the design is routed.

===== ======= ============= ======= ======== ========== ========= ======== ====== ========================
run   commit  stage reached cells   WNS (ps) TNS (ps)   hold (ps) overflow DRC    area
===== ======= ============= ======= ======== ========== ========= ======== ====== ========================
r01   451a988 synthesis     118,256 .        .          .         .        .      17,319 um2 of cells
r02   76018ca placement     103,935 -819.2   -556,254   -7.4      .        .      448.2 x 89.6 um, 45%
r03   d4d6545 placement     74,544  -35.9    -150.8     -7.5      .        .      405.0 x 81.0 um, 50%
r04   d4d6545 synthesis     86,765  .        .          .         .        .      13,631 um2 with macros
r05   d4d6545 global route  92,404  -165.5   -39,837.5  -165.5    311,196  .      405.0 x 81.0 um, 53.3%
r06   d4d6545 global route  .       -393.0   -419,907.7 -119.3    461,909  .      405.0 x 81.0 um
r07   18427bb sign-off      91,206  -720.5   -551,900   -140.3    2,388    25,026 405.0 x 81.0 um, 50.2%
r08   f55d02f global route  96,349  -332.7   -190,817.8 -81.2     791      .      405.0 x 81.0 um, 52%
r09   55b9449 global route  97,323  -409.5   -309,335.2 -63.7     2,394    .      405.0 x 81.0 um, 53%
r10   0df49be global route  92,948  -305.0   -116,439.6 -4.9      579      .      405.0 x 81.0 um, 51%
r10b  7e52fc5 global route  92,948  -233.6   -120,741.9 -8.4      .        .      405.0 x 81.0 um, 51%
r11   d8c46d3 global route  94,110  -275.4   -92,305.4  -6.2      802      .      394.2 x 78.84 um, 54%
r12   5bdacef clock tree    .       -87.5    -2,270.2   .         42       .      394.2 x 78.84 um
r13   b8eb111 clock tree    82,666  -23.7    -199.1     -174.3    .        .      405.0 x 81.0 um
r14   30ed2c6 clock tree    77,386  -72.7    -747.8     -233.7    .        .      394.2 x 78.84 um
r15   283181b global route  81,753  -706.5   -153,597.7 +10.0     42       .      394.2 x 78.84 um
r16   c3bd3a5 detail route  81,279  -99.5    -5,840.5   +10.0     0        9,312  394.2 x 78.84 um
r17   0fe95ae global route  81,338  -59.0    -3,251.2   +11.7     0        .      394.2 x 78.84 um
r18   e4cf8ad floorplan     .       .        .          .         .        .      394.2 x 78.84 um
r19   74fa7d7 detail route  81,520  -103.9   -1,839.9   +17.7     0        5,366  394.2 x 78.84 um
r20   0eb7dfd detail route  81,169  -5.8     -28.2      +13.5     0        624    394.2 x 78.84 um
r20s  e30505a trial         81,169  -89.1    -27,110    -19.3     0        3,708  394.2 x 78.84 um
r21   293f07b global route  81,974  -79.4    -8,455.9   +10.3     41       .      394.2 x 78.84 um
r21a  .       placement     75,630  +3.2     0          -9.4      .        .      394.2 x 78.84 um
r21b  .       global route  82,364  -161.0   -7,308.8   +11.3     247      .      394.2 x 78.84 um
r21c  .       .             .       .        .          .         .        .      394.2 x 78.84 um
r22   .       placement     .       -314.5   -136,123.7 -7.4      .        .      394.2 x 78.84 um
r22b  .       global route  81,009  -65.1    -4,153.5   +10.2     0        .      394.2 x 78.84 um
r20t  ffc71a2 trial         81,169  .        .          .         0        106    394.2 x 78.84 um
r23   8fb68fc sign-off      83,880  -205.4   -126,500   -54.8     0        23,841 394.2 x 78.84 um
r20e  4208f21 ECO trial     81,291  +5.2     0          +5.9      .        28,909 394.2 x 78.84 um
r24   8ef9284 global route  83,276  -133.9   -32,835.6  +11.5     0        .      394.2 x 78.84 um
===== ======= ============= ======= ======== ========== ========= ======== ====== ========================

- r01: first full synthesis at IDS = 128; set IDS to 96 (:doc:`r01_trial_synthesis`).
- r02: first placement; the merge network was spread across the strip
  (:doc:`r02_first_placement`).
- r03: unit fences, repair after placement, local core-reset registers and
  the commit path's area pass (:doc:`r03_fenced_placement`).
- r04: synthesis with the area script, the third attempt at the cell count
  (:doc:`r04_area_mapping`).
- r05: slices, slice gates and chains, the clock tree and global routing;
  stopped at global routing for overflow (:doc:`r05_first_tree_and_global_route`).
  From r05 on, timing is with the propagated tree and cells include the tree.
- r06: placement at a density of 0.50; more wire and more overflow, so the
  flow keeps r05's densities (:doc:`r06_lower_density`).
- r07: the fence assignment fixed, the slices fenced over their banks,
  timing-driven global placement and setup repair after the tree; overflow
  down to 2,388 (:doc:`r07_fence_assignment`). Two detailed-routing rounds
  and the first ``make signoff`` run end to end. Timing in the table is
  sign-off's, extracted (setup in func at SS, hold the worst mode and corner),
  and DRC is the router's violation count. On global-route parasitics after
  hold repair the flow read -533.3 ps (TNS -283,478.7 ps) and -84.7 ps of hold.
- r08: wider M8 and M9 straps and macro straps for the tag maps' IR drop,
  a tie cell per load, the west dependents macro mirrored and the slices
  balanced after the tree; overflow down to 791, over the west dependents
  macro, and repair on the global routes tried on a copy
  (:doc:`r08_grid_ties_and_slice_balance`). Timing in the table is the
  flow's, on global-route parasitics.
- r09: the state memories in the outer columns; overflow rose to 2,394, so
  the macros stay in r08's order (:doc:`r09_state_macros_outside`).
- r10 and r10b: no 50 um wire rule, and slew, setup and hold repaired on the
  global routes; r10 routed afresh at the end, r10b keeps the incremental
  routes, whose overflow is not reported
  (:doc:`r10_repair_on_global_routes`).
- r11: the 5:1 outline of the limits, the dependents macros lowered under a
  channel free of rows, and 30 rounds of overflow repair; placement meets
  setup, and the first global route leaves 802 overflows over and beside
  the west dependents macro (:doc:`r11_five_to_one_outline`). WNS, TNS and
  hold are at the end of the global-route stage, the overflow is the first
  route's.
- r12: four of the six M6 pairs cut over each dependents macro and every pin
  constrained in all four modes; stopped at the tree, where one gate lost its
  clock pin, and in hold repair, where the flow's scan-pin multicycles asked
  for 7 ns of hold (:doc:`r12_grid_gap_and_all_mode_constraints`). Its
  overflow is that of a global route of its tree without hold buffers.
- r13: functional gate copies at the leaves, each driving its own cluster of
  flip-flops, judged at the tree on r10's placement (:doc:`r13_leaf_clock_gates`).
  Cells are those of its tree stage; hold is before hold repair.
- r14: the changes of r11 to r13 together, run to the tree; the slices
  within 18.4 ps, the worst setup path the merge network's oldest-stamp
  selection (:doc:`r14_all_changes_to_the_tree`). Hold is before hold repair.
- r15: the configuration gates fed beside their slice gates, the macro
  clocks one tree level up, and hold repaired in a stage of its own, one
  clock scope and corner set a session, since with SS and FF loaded together
  the timer mixes the corners on clk_cfg; 3,691 hold instances where r11 put
  in about 11,800, and the first route leaves 42 overflows
  (:doc:`r15_clock_fixes_and_hold_by_corner`). WNS and TNS were read in a
  session of their own on the stage's database.
- r16: a tenth of M4 to M7 held back in global routing instead of a sixth;
  no overflow at the first route (:doc:`r16_zero_overflow_and_detailed_route`).
  Timing and cells are at the end of the global-routing stage; DRC is the
  detailed router's violation count after round 6, where the run was stopped.
- r17: the slices balanced again on the global routes, from r16's hold-stage
  database (:doc:`r17_balance_on_global_routes`).
- r18: the many-input cells padded in every legalization; the legalizer
  crashed in the unit fences, so the padding was taken out again and the run
  has no figures (:doc:`r18_padded_selection_logic`).
- r19: the fences taken off before the stitch stage legalizes the clock-gate
  copies, from r14's global placement; detailed routing stopped after round
  10 at 5,366 violations, still gaining (:doc:`r19_fences_off_before_stitching`).
  Timing and cells are at the end of the global-routing stage.
- r20: the merge network's oldest-stamp registers in the merge fence, from
  global placement on (:doc:`r20_oldest_stamp_in_the_merge_fence`). Timing and
  cells are at the end of the global-routing stage; DRC is the detailed
  router's count after round 15, the last that both of its routing runs
  finished.
- r20s: the stages after routing tried on the snapshot of r20's router after
  round 8, without the ECO stage (:doc:`r20_snapshot_trial`). Timing is
  sign-off's, extracted, setup in func at SS and hold at FF; DRC is the
  router's count in the snapshot. It found F13, the ECO stage timing without
  wire parasitics.
- r21: registers and gates that serve several sequencer slices left to the
  placer (design review F14), from the grid of r20's rebuild on a new machine
  (:doc:`r21_shared_logic_left_to_the_placer`). Placement was better than
  r20's, but the first global route left 41 overflows, so the fences were
  reverted (commit dea276a). Timing and cells are at the end of the
  global-routing stage. The same record reads the rebuilt r20's router markers after round 5 by
  net class.
- r21a to r21c: variants of r21 run from uncommitted changes in worktrees
  (no commit),
  described in r21's record: the gate rules alone (stopped after placement;
  cells are standard cells without taps after placement), the gate rules
  with slice fences at a density of 0.5 (rejected at 247 overflows), and
  r21b with the register rule (stopped in global placement).
- r22 and r22b: the buffers that global placement's timing-driven rounds keep
  stood outside every unit fence, piled along the fence edges (design review
  F11; :doc:`r22_repair_buffers_out_of_the_fence_edges`). r22 undid the
  rounds' repair virtually and placed at -314.5 ps (stopped after placement);
  r22b took the kept buffers out before legalization, routed globally with
  6.5% less wire than r20 and no overflow, and ended at -65.1 ps. Both ran
  from uncommitted changes in worktrees (no commit), from the grid of r20's
  rebuild; timing and cells are at the last stage each reached. The flow
  stays r20's.
- r20t: r20's resumed routing stepped on from its round-12 snapshot through
  the router's own repair schedule (rows 13 to 37, ``ROUTE_RESUME_ROW``) to
  106 violations, 74 of them in F11's patch, then the stages after routing
  without the ECO stage (:doc:`r20t_stepped_routing_trial`). Cells are r20's
  at the end of global routing (routing adds none); DRC is the router's
  count in ``routed.odb``. It found F16, the floorplan check's chain trace
  stopping at hold delay cells.
- r20e: the ECO stage on r20t's routed database (:doc:`r20e_eco_on_the_routed_database`).
  Timing is the repair's on the extracted wires before the changed nets were
  routed again (SS and FF); cells are r20t's plus the 122 the repair added;
  DRC is the router's count after its pass over the 2,104 nets whose wires
  the repair and the clock stage took off, where the route was stopped. It
  found F17, extraction changing the database it reads.

- r23: the repaired RTL of commit 5d7aba4 with the scan-mode reset
  constraints, every stage from synthesis on an empty cache, with r20's flow
  (:doc:`r23_rtl_repairs_laid_out`). Detailed routing was resumed from round
  2 and stepped through row 13 of the router's schedule, and stopped at
  23,841 violations (the DRC column); the ECO stage did not run, and ``make
  signoff RECORD=1`` ran on the tree of commit 3ba1c7b. Timing is sign-off's
  on the extracted wires: setup in func and mbist at SS, hold at FF. At the
  end of the global-routing stage the worst path of a sign-off mode read
  -102.5 ps and hold +10.1 ps (the flow's own worst endpoint, -229.4 ps, is
  a flow-only path, design review F19).
- r24: commit 8ef9284, the state lookup's select and ID registered and the
  flow's reset constraint of F19 fixed, every stage from synthesis with
  r20's flow (:doc:`r24_registered_lookup_select`). The table gives the end
  of the global-routing stage (global-route parasitics); detailed routing
  ran on from there, and its record gives the rounds done so far. Every
  stage was run twice from synthesis, the second time on a new machine, with
  the same figures.

The pictures under ``img/`` are made by ``make place`` (``flow/place_images.tcl``
and ``scripts/place_images.py``), from a GDS and its database by
``flow/route_images.tcl`` and ``scripts/route_images.py`` (usage at their
heads) and, for global-route overflow and the detailed
router's markers, by ``scripts/congestion_image.py``, and scaled down with
ImageMagick's ``convert`` for the repository.
