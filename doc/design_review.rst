Copepod-TCT design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan and the requirements added six more cases (S1 to S6), the protocol
models found one (P1, with M1 the same case as S2), the flow's runs found
F1 to F19, and the exception figures of the sign-off run on r07 gave C2. C1
and C5 are faults of CI and of the testbench rather than of the plan. The
table gives each failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are the testbench's ``+test=``
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One eligible ID is picked three times: ID 5, alone eligible in bank 1, is picked in cycles 9, 10 and 11 from eligibility formed before its state changed, so three commit records leave and the later completions release the next life's dependents.
     - high
     - A slice masks the IDs in its pick stages, and the final pick grants only a CLOSING ID.
     - ``depend`` (one eligible ID held behind ``n_crec_ready``, one record per life); pipeline model
   * - R2
     - An ID is freed before its COMMITTED notice: with data count 0 at its completion, ID 7 is freed, reallocated, and the notice picked later names the new generation and requester.
     - high
     - An ID leaves DRAINING only with its data count zero and its notice taken; the requester is kept per ID in flip-flops.
     - ``backpressure`` (``n_note_ready`` low for 300 cycles across completions and BEGINs)
   * - R3
     - A repeated DEPEND counts twice: DEPEND(9, 5) in two consecutive cycles reads row 5 twice before either write, so the count of 9 reaches 2 and never returns to 0. A CLOSE right after a DEPEND can also see the count still 0.
     - high
     - The count is raised at the state check and lowered when the bit is already set or the same pair is in flight.
     - ``depend`` (repeated DEPENDs back to back, CLOSE in the cycle after a DEPEND); pipeline model
   * - R4
     - One commit per cycle cannot be sustained with shared request and response channels and one state-memory access per cycle.
     - high
     - Separate BEGIN and CLOSE/DEPEND channels, separate response and notice channels, two state memories, row-valid bits that skip empty-row reads.
     - ``rate`` (1.000 commits per cycle) and ``workload`` (16.0 events per cycle)
   * - R5
     - The watermark passes before the issue is counted: an issue in transport is outside the stages the watermark covers, so a later close takes effect before the issue's +1 is written.
     - high
     - Stamps are carried through transport and the counter write, and the close is compared with the zero flags of the same cycle.
     - ``contention`` (CLOSE on the edge of the last issue and the next, under bank contention); pipeline model
   * - R6
     - Dependents rows are never cleared: after power-up a row holds random bits, so a DEPEND is taken as a repeat and a release lowers unrelated counts.
     - high
     - Row-valid bits cleared by core reset; a DEPEND to an invalid row writes the whole row.
     - ``reset_core`` (core reset with filled rows, then new dependencies); gate-level runs from random and all-ones starts at sign-off (not yet run)
   * - R7
     - Close stamps wrap while the ID waits: an ID closed at stamp 10 that waits on a dependency until cycle 150 reads "not passed" and idles another 116 cycles.
     - medium
     - A close-counted bit is set once, and the stamp is no longer compared.
     - ``depend`` (a dependency held over 300 cycles)
   * - R8
     - A core reset alone leaves old persists outside: an acknowledgment of a tag of the old ID 0 lowers the new ID 0's count, which commits early and then underflows.
     - high
     - ``up`` and ``n_up`` are link resets that make the partners forget earlier persists and writes; tag-valid bits; generations on the commit record and its completion; unexpected events dropped and flagged.
     - ``reset_core``, ``reset_cfg`` and ``tap`` (each reset alone in mid-traffic, an access in the first cycle after); message model
   * - R9
     - The TAP cannot be reset with TCK stopped: a synchronous reset leaves the instruction register at its power-up value, possibly MBIST.
     - high
     - TAP registers are non-scan flip-flops reset asynchronously by tap_trst_n.
     - ``tap`` (TAP reset with TCK stopped, IDCODE at once after it)
   * - R10
     - The merge accept loop spans the strip: lane 0's FIFO head is about 140 um from the accept logic, which gives about 1,170 ps.
     - high
     - Three-entry head buffers beside the accept logic, refilled over a registered hop; rotated-order prefix acceptance.
     - run r03: accept loop +43.7 ps after placement at SS
   * - R11
     - Static IR at the functional peak concentrates in the middle third, about 4.5% with four 3 mW macros and three tag maps near two bump columns.
     - high
     - North macros at most one per bump column; wide M8 and M9 straps; static IR run at the floorplan with the bump sources.
     - open: the r03 estimate (5.7% VDD and 10.8% VSS) is withdrawn (F2); the shift-cycle drop on the stitched placement is 0.79% and 0.99%
   * - R12
     - The middle third is over-full (about 90% after growth), and a dependents macro cannot stack above a tag map.
     - high
     - Sequencer slices beside their banks; only the sequencer core, row pipeline and north interface in the middle; no dependents macro above a tag map.
     - runs r02 and r03: density picture and the floorplan check
   * - R13
     - Four full-strip group clock trees share no clock path, so neighbouring slices see about 280 ps of unshared tree.
     - medium
     - One balanced trunk to 32 slice taps, with a group gate at each tap.
     - run r05: built, but not yet balanced as planned (slice means 481.7 to 572.0 ps, port registers within 66 and 104 ps)
   * - R14
     - The outline leaves no room for hold repair and the clock tree: at 54% the planned outline holds exactly the synthesized cells.
     - medium
     - Outline sized from the routed estimate; macro clock pins join the register tree after the tree is built.
     - run r05: 53.3% after the tree and electrical repair, before hold repair; routed utilization not measured yet
   * - S1
     - One scan_en cannot serve both the staggered shift and the common capture: in the last shift period groups 2 and 3 shift at 4 and 6 ns, the capture at 8 ns needs scan_en low everywhere, and with a 3.5 ns input delay there is no window. Both modes are timed with scan_en constant, so timing and the chain simulation pass while the patterns fail.
     - high
     - scan_en is registered at the start of each eight-cycle period and drives every scan enable; all group clocks stop for one period after a change.
     - ``tap`` (capture mode: a scan_en pulse between period boundaries reaches no group gate); the chain shift simulation comes with the stitched netlist
   * - S2
     - After a core reset alone, an old CLOSE closes a new transaction: requester X holds ID 0 generation 0, the reset frees it, Y gets ID 0 generation 0 again, and X's CLOSE(0, 0) matches Y's transaction before Y's log persists are issued.
     - high
     - Integration rule: after n_up falls, no BEGIN is sent until every requester has discarded its IDs and every earlier request and tagged persist has drained.
     - ``reset_core`` (case M1: a withdrawn CLOSE never reaches the block, and the new owner commits only after its own log persist)
   * - S3
     - BEGIN is answered full while 127 IDs are free: after reset every first life writes the same state memory, so a BEGIN in the cycle of a pick that reads it finds no ID of the other parity.
     - high
     - A BEGIN writes whichever state memory the pick is not reading, for any free ID, and a flip-flop per ID records which.
     - ``lives`` (BEGIN and commit record in the same cycle over 1,000 times from reset, never full)
   * - S4
     - Resets asserted asynchronously into synchronous logic: cfg_rst_n falling just before a clk_cfg edge can leave a lane-credit limit reading 15 or 0 for a cycle while the core acts on it.
     - high
     - Both edges of core_rst_n and cfg_rst_n pass through the two-flip-flop synchronizers before any use.
     - ``reset_cfg`` (cfg reset in mid-traffic); the synchronizer structure is judged by the sign-off crossings check (not yet run)
   * - S5
     - A dropped issue for a FREE ID leaves a valid tag whose acknowledgment lowers the count of the ID's next transaction, which then commits before its own log persist is durable.
     - high
     - Such an issue is counted and flagged, and a BEGIN allocates only an ID whose two counts are zero.
     - ``lives`` (an unacknowledged issue for a FREE ID keeps it from allocation until its acknowledgment)
   * - S6
     - A 4-bit generation comes round in about 2,000 cycles, so a late DEPEND can match a newer transaction and make a cycle that never resolves.
     - medium
     - The generation is 8 bits, and an integration rule bounds a DEPEND's age to 3,000 cycles, less than 256 of the shortest lives.
     - ``lives`` (one ID through 260 lives, generation wrap, DEPENDs naming earlier generations)
   * - P1
     - A release that ORs in the bits of DEPENDs still in flight loses a count when one of them repeats a pair already in the row: DEPEND(Y, X) twice, three cycles apart, with X's completion one cycle after the repeat, leaves Y waiting for ever (found by the pipeline model).
     - high
     - The request pipeline reads the row and the states in a lookup cycle and corrects both for the last two cycles' changes in a check cycle, so a repeat is found before it is counted.
     - ``depend`` (the model's trace and eleven neighbouring offsets); pipeline model
   * - F1
     - One synchronized core reset cannot reach 14,000 flip-flops across a 448 um strip in one cycle: after placement the path to the far lanes took 1.7 ns through 17 buffers.
     - high
     - Every unit registers the core reset once more, so the reset acts at the fourth edge everywhere.
     - run r03 (reset path after placement); ``reset_core`` (port timing of the reset)
   * - F2
     - The placement IR estimate (``flow/ir.tcl``) sets every instance's power with ``set_pdnsim_inst_power``, which the tool adds to its own, and the repair and tree buffers had no supply connection, so the analysis left their current out. Its figures were wrong in both directions.
     - high
     - The routing stage connects every cell's supplies; the shift-cycle script corrects for the added power and reconnects the supplies it reads. The functional-peak figure is left to the sign-off power and drop checks.
     - ``scripts/ir_shift.sh`` (supply connections counted and printed); sign-off power and ir checks on the routed block (not run yet)
   * - F3
     - Global routing overflowed on the horizontal layers: 311,196 overflows in r05, mostly on M2, M4 and M6. The cause was the fence assignment, not the strip's height. The search that gives each gate a unit walked through registers of no unit and through other units' read multiplexers, so 1,385 counter bits ran from the banks to the west fence and every lane FIFO entry to the merge fence. Slice logic that no fence held spread into the lane band, where its wires crossed the tall macros on M6 alone.
     - high
     - The search stops at registers of no unit and at gates whose nearest fan-in belongs to another unit. The slices are fenced over their banks, and global placement is timing-driven. Overflow fell to 2,060 with placement timing met.
     - run r07 (wire counts, congestion pictures and tables)
   * - F4
     - After scan insertion, the first core reset after power-up takes effect one edge later than in the RTL: each scan flip-flop's enable comes from a register that the reset clears at the third edge, so until then a flip-flop may load its scan input.
     - medium
     - The first core reset after power-up lasts at least five cycles (interface and integration notes).
     - ``scripts/xcheck.sh`` (passes with 16 cycles and fails with 4 on the placed netlist)
   * - F5
     - The tree builder balances the tree below each slice gate but not the 32 slices against one another, so the single balanced trunk of the plan is not what it builds. In r07 the slice means spread over 90.2 ps after the tree, and at sign-off the port registers stood up to 111.0 ps from their mean, against 50 ps.
     - high
     - After the tree, a chain of BUFx2 buffers in front of each early slice's gate brings its mean latency to the latest slice's (``flow/cts_balance.tcl``).
     - run r08 (slice means 442.6 to 470.3 ps, port registers 417.9 to 475.8 ps after the tree); sign-off clocks on a routed run (not run yet)
   * - F6
     - The tag maps farthest from a bump of their own net exceed the static IR limit at the functional peak. Tag map 7 stands 50 um from the nearest VDD bump of its row, and in r07 it dropped 2.83% against 2.4%, through M8 and M9 straps of 1.6 um every 10 um and four 0.12 um M5 straps over the macro.
     - high
     - M8 and M9, which carry no signals, have straps of 2 um every 6 um for each net, and the macro straps are 0.216 um.
     - placement estimate on r08 (tag map 7 from 22.4 to 11.4 mV); sign-off power and ir on a routed run (not run yet)
   * - F7
     - The north macros stand between the sequencer slices over the west banks and the core in the middle. Over a macro only M6 runs east to west, and the nets between slice 1 and the core cross the west dependents macro there: 791 global-route overflows in r08, 692 of them over that macro.
     - high
     - Closed at the global-routing bar; detailed routing is open. Mirroring the macro (r08) moved its pins but not the crossing, and putting the shorter state memories in the outer columns (r09) moved the overflow to their west edge and tripled it. The specification counts the east-west capacity at every cut (``flow/capacity.tcl``). The dependents macros stand 8.64 um below the north edge with a channel free of rows above each, four of the six M6 supply pairs across each are cut, global routing runs 30 rounds of overflow repair, hold is repaired one corner set at a time (F8, about 3,700 hold instances instead of 11,800), and a tenth of M4 to M7 is held back instead of a sixth. The first global route of r16 leaves no overflow; r11 left 802 and r15, with a sixth held back, 42.
     - runs r07 to r16 (congestion pictures and the capacity table); r16's first route
   * - F8
     - With SS and FF loaded in one session, OpenSTA gives clk_cfg, divided from clk_core by the configuration gate, the SS latency up to that gate at FF too. Hold into the clk_cfg registers then reads the fast data against a slow capture clock: -374.2 ps into ``axi_rdata[28]`` on r14's tree, where FF alone reads -118.1 ps and SS alone -199.4 ps. The flow repaired these figures, which sign-off, one corner at a time, does not see, and r11 took about 11,800 hold buffers.
     - high
     - Hold is a stage of its own (``flow/hold.tcl``): every path but clk_cfg's with both corners loaded, so that each buffer is judged against SS setup, then clk_cfg's paths at FF alone and at SS alone, with the hold buffers barred where SS is not loaded. The ECO stage on the routed database (``flow/eco.tcl``) repeats the scopes. A first trial at FF alone for every path took SS setup from -12.6 to -118.2 ps.
     - run r15 (the hold stage's reports: 3,349, 342 and 0 instances, SS setup -14.5 ps after them)
   * - F9
     - The tree builder balances each copy of the configuration clock gate as if it were a flop with no tree below it. In r14 it put six delay buffers in front of slice 1's tree for the copy there, so the clk_cfg registers saw 665.7 ps at SS against clk_core's 475, and the slice balance, which counted them in slice 1, pushed every slice up to match.
     - medium
     - Each copy is fed by a buffer of its own beside its slice gate and the delay buffers on its old path go; the slice balance leaves the clk_cfg registers out and delays each copy on its own. A chain can only add delay, so the clk_cfg registers stay 43 to 56 ps behind clk_core on the routes (r17).
     - runs r15 (flop mean 434.2 ps, 10 balance buffers instead of 67) and r17
   * - F10
     - The slices, balanced to within 24 ps on placement parasitics, spread from 409.5 to 511.7 ps at SS on r16's global routes, the west half late, and the worst setup path after repair lost 132 ps to that skew.
     - medium
     - The slice and configuration-gate balance runs again on the global routes (``flow/grt_route.tcl``), each pass routed incrementally.
     - run r17 (slice means 513.8 to 531.4 ps on the routes, setup after the stage -59.0 ps against r16's -99.5)
   * - F11
     - Detailed routing at the 5:1 outline stalls at the commit path's wide selection logic. r16 routed globally without overflow, but its detailed router went from 73,828 violations to 9,312 in seven rounds, gaining a tenth a round at the end, and 9,450 of the 10,329 left after round 5 stood in two patches of the north band (x 40 to 60 and 105 to 120 um), where OA22x2, AND4x1 and OA33x2 cells abut row after row at 55% density.
     - high
     - Not closed. Padding the many-input cells in every legalization crashed the legalizer in the unit fences (r18) and was taken out again. The stitch stage had legalized the clock-gate copies with the fences still in place, which carried them onto the rows above the slice fences and packed those rows to 89% of their area; the fences now come off first (r19). That took the bins from 30.1 to 17.4 pins per um2 but left the router's first rounds as they were, with the markers after round 5 in the same two patches. r19 was run past r16's round 6 and kept gaining, to 5,366 violations after round 10 (31% in its last round), so r16 had been stopped too early. r20, with F12 fixed, reached 624 violations after round 15 in two runs on twelve threads that gave the same count after every round, 430 of them in the patch at x 40 to 70 um, y 60 to 70 um; routing to the router's own limit has not finished yet. On r20's rebuild the markers after round 5 in that patch name the slices' own nets: the nets of the logic that serves several slices (F14) appear in 18% of them, against 30% in a patch over slice 2, and clock nets in 1% (run r21's record); neither moving that logic out (r21) nor lowering the slices' density (r21b) passed the global-routing bar. Run r22's record found a cause in global placement: its timing-driven rounds kept 6,975 repair buffers that join no fence, so the placer pushed every one of them out of the exclusive unit fences onto the rows along the fence edges. 568 stood in the 5 um above slice 0, 497 of them joined to slice 0's cells, and that band held 86% of its area in cells with 27.7 signal pins per um2; 2,133 of the patch's 2,141 markers after round 5 lie at y 64 to 70 um, in the top rows of slice 0's fence and that band. Undoing the rounds' repair virtually (r22) gave a different placement at -314.5 ps; taking the kept buffers out before legalization and buffering after the fences come off (r22b) emptied the bands (86% to 56% above slice 0, 73% to 51% above slice 2, 42% to 27% between the lanes and the banks) but filled slice 0's top rows more (79% to 85%). r22b routed globally with 6.5% less wire and no overflow, but ended that stage at -65.1 ps of setup against r20's -5.8 ps, and it has not been routed in detail, so whether the router gains is not known; the flow stays r20's.
     - runs r16 and r19 (the router's reports after round 5 and their pictures); run r18
   * - F12
     - Synthesis names the merge network's oldest-stamp output registers after the event path's nets (``u_event_path.merge_oldest``, ``merge_valid``), so no unit pattern matched them and global placement left them free. Bit 0 stood 110 um west of the other seven, and its path from tag map 7 was r19's worst at the end of global routing (-103.9 ps).
     - high
     - The merge fence's pattern names ``u_event_path.merge_*`` as well.
     - run r20 (setup at the end of the global-routing stage -5.8 ps, TNS -28.2 ps, against r19's -103.9 and -1,839.9)
   * - F13
     - The ECO stage and the routed IR estimate called ``extract_parasitics`` but never read the result back, so their timer ran without wire parasitics. On the snapshot of r20's detailed routing after round 8, that session read +89.8 ps of setup and no slew violation at SS, where sign-off reads -89.1 ps (1,221 endpoints) and 112 slew violations; the ECO would have repaired nothing. The routed IR estimate counted 78.7 mW without wire load, against 93.5 mW with it.
     - high
     - Both stages write the extraction as SPEF and read it back, each corner of a session in turn (``flow/eco.tcl``, ``flow/ir.tcl``). The ECO's SS session also runs ``repair_design`` on the extracted wires before its setup repair.
     - r20's round-8 snapshot, ECO stage without its detailed route: setup -89.1 ps before and +5.1 ps after, hold -19.3 ps and +5.5 ps, slew violations 112 and 5, as sign-off's slack and electrical checks read the same database before the repair (``runs/r20_snapshot_trial.rst``)
   * - F14
     - Synthesis names a register after one of the nets that its output drives, so the commit path's registers that feed all four slices (watermark stamp, allocation and lookup requests, ``told_id``) carry slice 0's port names, and slice 0's unit pattern put them into its fence; each slice's output registers towards the state macros also reach the other slices through the commit logic. Gates that several slices reach went to whichever slice's search came first, mostly slice 0 (191, 192 and 186 gates driving slices 1, 2 and 3). Slice 0's fence held 5,624 cells against 4,802 to 4,907 in the others, 74 of those 164 registers stood in the routing patch of F11, and trial r20s's worst setup path (-89.1 ps) ran from ``told_id[0]`` there into slice 2.
     - high
     - Not closed. Run r21 (commit 293f07b) left to the placer the gates that reach the registers of more than one slice, the gates that two units reach in the same round of the fence search, and the slice-named registers whose data reaches another slice. Placement improved (+4.5 ps against r20's +1.8 ps; in the patch of F11, cells from 60.5% to 56.9% of the area and flip-flops from 0.56 to 0.47 per um2), but the freed logic cost 5% of wire length, and the first global route left 41 overflows at the F7 bottleneck and in the middle, so the change was reverted. Lowering the slices' fence density to 0.5 as well (r21b) cost 7.7% of wire length and left 247 overflows. A fix has to keep these cells near the slices' common edge without widening the north band's traffic: for example a fence of their own between slice 1 and the merge fence, or a copy of each register per slice in synthesis.
     - runs r21 and r21a to r21c (placement and first global-route figures; the overflow picture)
   * - F15
     - A detailed route resumed from a snapshot, or run again after the ECO's repair, can stop with DRT-1231, a pin without an access point on a net whose wires the database holds: r20's resume from round 5 stopped so at the end of its first round, on the scan inputs of two flip-flops. Both ``flow/route_resume.tcl`` and ``flow/eco.tcl`` took those nets' wires off and called the router again in the same session, but a second call there keeps the first call's markers and routes: the resume counted 11,518 violations after its first round where the first call had 5,405.
     - medium
     - Closed in the scripts; the ECO's path has not yet met DRT-1231. ``flow/route_resume.tcl`` takes the wires off, writes its start database again and exits with status 3, and ``make route-resume`` starts a fresh session on it, at most three times. The ECO's routing session (``flow/eco_route.tcl``, which only reads a database and routes) does the same with ``ECO_RETRY``, and its make recipe starts a fresh session on it, at most three times.
     - r20's resumed routing (record of r20): the fresh session routed on without an error, 6,113 violations after its first round. The ECO's retry has not yet been exercised: no ECO route has met DRT-1231
   * - F16
     - The floorplan check's chain trace (``scripts/check_floorplan.tcl`` with ``CHECK_CHAINS``) walked from each scan input through BUF cells only. Hold repair puts HB delay cells on shift paths (3,472 of them in r20t), so on the routed r20t it found no scan load after the first HB cell and failed all 32 chains, while the scan simulation passed every chain on the same database. A buffer with an unconnected output also stopped the check with a Tcl error instead of a failure.
     - medium
     - Closed. The trace passes through HB cells as through BUF cells, and a buffer with no output net ends the chain with a failure.
     - On r20t's ``route.odb``: ``chains 32, 11766 flops, lengths 367 to 368``, passed. On a copy with the output of chain 5's first HB cell disconnected: ``chain 5: 0 scan loads after 0 stages`` and three more failures, status 1
   * - F17
     - ``extract_parasitics`` changes the database that it reads. The ECO stage extracted the routed wires, repaired, and then routed the changed nets, in the same session or in a fresh one on the database that it wrote: either way the router's first pass counted 1,813,514 violations by 30% of the block and ran out of the machine's 47 GB. A database written straight after extraction, with no repair (r20t's ``routed.odb``), gave 1,988,273 by 30% in a fresh session, while the same pass on a database that the router itself wrote counted 343 at 30% (r20's round-12 snapshot).
     - high
     - No stage writes a database from a session that has extracted. ``flow/extract_spef.tcl`` extracts in a session of its own and writes only a SPEF; the ECO's repair sessions (``flow/eco.tcl``) and the clock-slew stage (``flow/eco_clock.tcl``) run it on their input database and read the SPEF back. The repair sessions no longer route: they take the changed nets' wires off and write their database, and ``flow/eco_route.tcl`` routes all of them once, in a session that only reads a database.
     - Run r20e (``runs/r20e_eco_on_the_routed_database.rst``): the two failing attempts and the extraction-only database, and the attempt with the fix, whose route started at 28,909 violations instead of millions. That count comes from routing 2,104 nets into a full routing with rows meant for the last few hundred markers, which is open (the route's rows), not from extraction
   * - F18
     - Clock slew at the registers' clock pins breaks 60 ps at TT on one leaf net of slice 1, ``clknet_4_10__leaf_clk_slice12_regs``: its BUFx12 stood 15 um east of its ten registers, which span 20 um from north to south, and the ten pins read 64.7 to 71.2 ps (r20s and r20t, in every mode). The tree builder placed it so; no later stage repairs clock nets.
     - medium
     - Open. ``flow/eco_clock.tcl`` (commit 4208f21) extracts the routed wires at TT and moves the driving buffer of any leaf whose register clock pins exceed 55 ps to the centre of its sinks, legalizing only that buffer; the ECO route then routes its two nets again.
     - Run r20e: the stage found the same ten pins (69.0 ps with the flow's extraction) and moved the buffer from (131.27, 55.08) to (115.67, 53.46) um; the nets were not routed again, so no slew after the move has been measured
   * - F19
     - ``constraints/flow.sdc`` gives core_rst_n the scan modes' 450 ps input delay, so that the flow repairs the single-cycle scan-mode path into the phase counter. That delay also counts against the functional 1 ns bound into the core reset synchronizer, which the functional modes time with an input delay of 0. The flow then reads a path that no sign-off mode has: -115.9 ps after the tree and -229.4 ps at the end of the global-routing stage of r23, where timing repair put a BUFx16f on the pin's net.
     - low
     - ``flow.sdc`` keeps the functional input delay of 0 and bounds the path into the phase counter and the scan enable registers by ``set_max_delay 1450``, the core period plus the tester's 450 ps, from run r24 on.
     - r23's tree and global-routing reports (``runs/r23_rtl_repairs_laid_out.rst``); r24's reports (``runs/r24_registered_lookup_select.rst``)
   * - C1
     - The four-state reset check (``scripts/xcheck.sh``) runs in Icarus Verilog within ``make selftest`` on every landing, but CI neither installed Icarus nor looked for it. On a machine without it both xcheck cases of the self-test would fail with "netlist does not compile", which blames the netlist. The Debian package puts Icarus 12 in /usr/bin, and the machine's own Icarus 13 in /usr/local/bin is picked only while the PATH lists /usr/local/bin first.
     - low
     - ``.ci/run`` installs the Debian package ``iverilog`` with the other packages, puts /usr/local/bin first on the PATH, stops when ``iverilog`` or ``vvp`` is missing and prints the Icarus it uses. ``scripts/xcheck.sh`` and ``scripts/scan_sim.sh`` fail at once and name the missing tool.
     - ``.ci/run`` tool check. Run by hand: ``scripts/xcheck.sh`` with no Icarus on the PATH prints "iverilog not found" and ``XCHECK FAIL``, and on the synthesized netlist it prints the same report and ``XCHECK PASS`` under Icarus 12 and 13. The scan simulation has not been run under Icarus 12.
   * - C2
     - Two thirds of the timed endpoints lie under an exception: sign-off counted 102,176 excepted endpoints of 156,102 timed in the four modes of run r07, and no document said which endpoints each exception covers, so an exception over a real path could not be told from an intended one. One was found: the eight-cycle multicycle through test_en also covered the scan enable register's own hold loop, a single-cycle path.
     - medium
     - The specification lists every exception with the endpoints it covers in each mode and why. The scan enable register is held at 0 by case analysis in func and mbist, and the multicycle ends at the SE pins.
     - ``scripts/exception_endpoints.tcl`` on the r10b databases; ``signoff run --early`` on r10b's placement (51,384 excepted of 130,556 timed)
   * - C5
     - Log-class updates through counter-bank slot 1 had no directed case. A bank uses slot 1 only when two keys of its IDs meet in one cycle, and which ID takes it depends on the lanes and the rotation. With slot 1's log write lost for one ID, that ID commits while its log persist is outstanding, and the bench caught it only because other cases happened to put that ID into slot 1. A lost slot-1 data write freed the ID early, and the bench missed it for eight of the 96 IDs.
     - medium
     - ``every_id`` ends with four rounds in which each ID has one persist, sent in the same cycle as that of another ID of its bank, at one phase of the lane rotation, with the lanes of each pair swapped between rounds. Two rounds carry log persists and two data persists. With the data persists held, every ID must stay outside FREE.
     - ``every_id`` (prints ``CHECKED C5``). On a copy of the RTL with the class of slot 1 forced to data, or with a slot-1 log or data write lost for any one ID, the new rounds fail.
