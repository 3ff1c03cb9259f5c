# Copepod-TCT

Copepod-TCT is the persistent-memory transaction commit tracker of one
eight-channel DDR5 half of the server processor. It takes every channel's
persist-issue and persist-acknowledge events each cycle, keeps an outstanding
log count and data count for each transaction ID, and writes a transaction's
commit record once its log persists are durable and every transaction it
depends on has committed. It is one flat block, `copepod_tct`, in ASAP7 at
1.0 GHz, with twelve SRAM macros, full scan in four staggered clock groups and
memory BIST.

![layout of run r23, the repaired RTL: routed in detail to 23,841 router violations, with fillers, without the ECO stage; not signed off](runs/img/r23_route.png)

**Status: not signed off.** The RTL, testbench, protocol models, constraints,
scan stitching, the clock tree and the flow to GDS are in place. The RTL was
repaired once after layout (commit 5d7aba4, see RTL freeze below). Run r23
(`runs/r23_rtl_repairs_laid_out.rst`) lays out the repaired RTL with the
scan-mode reset constraints: every stage from synthesis, detailed routing
stopped at 23,841 router violations, no ECO stage, then the fillers, the
GDS and `make signoff RECORD=1`. That sign-off run gives SIGNOFF FAIL. Every
open item is in `signoff/pending`. Layout figures that name r07 to r22 are
of the RTL before the repairs.

Run r24 (`runs/r24_registered_lookup_select.rst`) lays out commit 8ef9284,
which registers the state lookup's select and ID, so that on the flow's
synthesis the lookup's worst paths (476.7 and 494.2 ps) are shorter than
before the repairs (595.5 and 588.0 ps; RTL freeze below), and takes the
scan-mode input delay of core_rst_n out of the flow's functional reset
bound (design review F19). It ran every stage from synthesis: no overflow
at the first global route, -133.9 ps of setup and +11.5 ps of hold at the
end of the global-routing stage, the worst path from a slice's
`commit_valid` through the commit selection into state macro 0. Its build
folder was lost with its machine during detailed routing, and every stage
was run again from synthesis on a new machine with the same figures. The
rebuild's detailed routing left 84,386 violations after round 0, 21,497
after round 3 and 9,648 after round 10 (r20: 69,996, 11,065 and 2,260),
98% of the last in the band from y = 60 um to the top of the die and 89%
in two patches of it, at the tops of slices 1 and 2 and the north logic
above them, where cells fill about 70% of the area with 17 to 19 signal
pins per um2 (design review F11). It had not finished when this was
written; the ECO stage and sign-off have not run on it.
No sign-off run has been made on r24, so the figures below are r23's where
they name it.

On r23, sign-off's bench, coverage, mutants, gate-level runs (24 of 24, the
`tap` run's March C- BIST of all twelve macros with planted defects among
them), equivalence, crossings, IR drop and the project's own scan
simulation, X check, shift-cycle IR drop, threshold-voltage share and
floorplan check pass. It fails on what the unfinished routing and the
missing ECO stage leave:

- routing: 23,664 violations, 70% of the router's markers in the band from
  y = 60 um to the top of the die; LVS 570 shorts; DRC 1,082 markers in 17
  judged rules on the deck's 64 windows, most of them in that band;
- setup -205.4 ps in func and mbist at SS (2,338 endpoints), the worst from
  the last inspected ID (`inspect_id_shown`) to slice 0's inspection word;
  hold -54.8 ps at FF (353 endpoints), state macro 0's write data worst;
- slew over 320 ps on 178 pins at SS, and port registers up to 74.8 ps
  from the mean clock arrival against 50 ps.

Two causes lie before routing. The strips' clock trees came out later than
r20's (slice means 598.8 to 617.9 ps on the global routes against 466.7 to
494.9), and the worst paths run between a leaf-gated register of one strip
and a register tree of another, with up to 219 ps of skew against them
(sign-off, func at SS); and the router starts from a third more violations
than r20's (93,311 after round 0 against 69,996), and 70% of those left lie
in the top band. r23's flow also timed a path that no sign-off mode has
(design review F19). In r24, with that fixed and the same flow, the slice
means on the global routes came out at 489.8 to 509.4 ps and the router
started from 84,386 violations after round 0, but placement left the commit
selection's gates spread along the top band, and state macro 0's clock 75 ps
ahead of the slices' flops on the global routes.

The runs before r23 (`runs/runs.rst`) fixed the flow's clock, hold,
balance, placement and routing steps (design review F7 to F18). On the RTL
before the repairs, r20 reached -5.8 ps of setup and +13.5 ps of hold at the
end of global routing, and its routing, resumed and stepped through the
router's own schedule, reached 106 violations (trial r20t, SIGNOFF FAIL with
22 checks passing). The ECO stage's repair on r20t's extracted wires
reached setup +5.2 ps and hold +5.9 ps before re-routing (run r20e); the
route of the changed nets has not yet been completed on any database.

## Targets and results

Figures from the testbench and the layout of the repaired RTL come from run
r23's `make signoff RECORD=1` (`runs/r23_rtl_repairs_laid_out.rst`), which
ran on the tree of commit 3ba1c7b; its layout was routed to 23,841 router
violations and had no ECO stage. Other figures from the flow name their
run (`runs/runs.rst`).

| target | specification | measured | source | state |
|---|---|---|---|---|
| events per cycle | at least 16 | 16.0 | bench `workload` | met (RTL) |
| commit decisions per cycle | at least 1.0 | 1.000 | bench `rate` | met (RTL) |
| acknowledgment to commit record | at most 14 cycles | 12 | bench `rate` | met (RTL) |
| line and branch coverage | 90% each | 99.8% and 99.6% by the design's own bench | sign-off coverage in r23's `make signoff`; the same on commit 8ef9284 (`signoff run --only bench,coverage,mutants`) | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants in r23's `make signoff`; the same on commit 8ef9284 | met; one survivor listed below |
| placed setup slack at SS, 1.0 GHz | no worse than -50 ps | +3.0 ps (TNS 0), ideal clocks, at the 5:1 outline | r11 placement | met |
| setup and hold in all four modes, SS and FF, routed | no negative slack | r23 (repaired RTL, routed to 23,841 router violations, no ECO stage), sign-off extracted: setup -205.4 ps in func and mbist at SS (2,338 of 26,772 endpoints, -126.5 ns in all; `inspect_id_shown` to slice 0's `inspect_word` worst), shift and capture meet setup; hold -54.8 ps at FF in func and capture (353 and 365 endpoints; `open_addr` to state macro 0's write data), -35.7 ps in shift at FF, -24.2 ps in capture at SS. At the end of r23's global-routing stage (SS, global-route parasitics): -102.5 ps on sign-off-mode paths, hold +10.1 ps. At the end of r24's (commit 8ef9284, the lookup's select and ID registered): -133.9 ps (820 endpoints; slice 3's `commit_valid` to state macro 0, 74.6 ps of clock skew against it; inspection words -55.3 ps), hold +11.5 ps. On the RTL before the repairs, trial r20t (routed to 106, no ECO): setup -94.9 ps, hold -20.1 ps; the ECO stage's repair on its extracted wires reached setup +5.2 ps and hold +5.9 ps before re-routing (r20e), and its route was not completed | r23 `make signoff`; r23 and r24 global route; r20t, r20e | missed |
| clock skew between slices and at port registers (R13) | port registers within 50 ps of the mean (sign-off clocks, 5% of the period) | r23 (routed to 23,841 router violations, no ECO): port registers up to 74.8 ps from the mean at SS and 75.3 ps at TT, in func and mbist (14 of 631 over at SS, `n_crec_addr[22]` worst); clock slew passes at every corner. Slice means after r23's tree 489.7 to 510.2 ps (placement parasitics), 598.8 to 617.9 ps on the global routes after the balance (r20: 466.7 to 494.9). Trial r20t (RTL before the repairs): the port-register items passed | r23 `make signoff`, tree and global route; r20t | missed on r23 |
| scan chains | 32, within one flip-flop, four groups | 32 chains of 376 to 377 (12,054 scan flip-flops); the floorplan check and the scan simulation (12,106 flush bits, two captures) pass on the routed netlist | r23 routed, `make signoff` | met |
| SLVT share | at most 25% of cells | 3.7% of 83,880 standard cells (3,073) | r23 routed, `scripts/vt_share.tcl` in `make signoff` | met |
| utilization | 54% | 53.8% planned at the 5:1 outline for r10b's 16,456 um2 after global routing; 50.2% routed in r07 at the old outline | floorplan of r11; r07 routed | planned; not routed at the new outline |
| global routing | no overflow before detailed routing | none at the first route of r16, r17, r19 and r20 (5:1 outline); 42 in r15 with a sixth of M4 to M7 held back, 802 in r11 | r16 to r20 | met |
| outline | five to one, die area at most 31,100 um2 (limits) | 394.2 x 78.84 um (31,079 um2), core 393.12 x 77.76 um in 288 rows, from r10b's 16,456 um2 of cells and macros after global routing at 54%; sign-off's goal on r23's routed block reads 31,079 um2 against at most 31,100 | r11 floorplan; r23 `make signoff` | met |
| cells | about 50,000 at up to 128 IDs (requirements' estimate); about 75,000 at 96 IDs (specification, Planned size) | 75,866 synthesized at IDS = 96, 12,133 of them flip-flops, on commit 8ef9284 (75,834 and 12,125 on commit 5d7aba4, 74,665 and 11,837 on the frozen RTL); 83,276 at the end of r24's global routing, with the tree, hold buffers and repairs and without its 4,872 taps (r23: 83,880; r20: 81,169); 87,798 synthesized at IDS = 128 on the frozen RTL | `make synth` in r24 and r23; r24, r23 and r20; 128 IDs on a copy of the package | at the specification's plan; above the estimate after three attempts (r01, r03, r04) |
| static IR, functional peak | 3% at 1.25 times the power (2.4% unscaled) | r23 (routed to 23,841 router violations, no ECO), sign-off power and ir (workload bench's peak window, every macro at its specified power, 81 VDD and 78 VSS bump points): 2.05% (14.4 mV) on VDD at the west dependents macro (124.98, 52.99 um) and 1.85% (13.0 mV) on VSS at the east one (269.81, 52.61 um), unscaled; trial r20t read 2.03% and 1.85% | r23 `make signoff`; r20t | met on r23 before its ECO; not yet on a final database |
| static IR, worst shift cycle | 3% per rail at 1.25 times | r23 (routed, no ECO): 0.53% VDD (3.71 mV) and 0.57% VSS (3.97 mV), cycle 4 of the shift window, 3052.5 to 3053.5 ns, 28.5 mW at 1.25 times, macros at 0.0625 mW each; trial r20t: 0.71% and 0.72% | r23, `scripts/ir_shift.sh` in `make signoff`; r20t | met on r23 before its ECO; not yet on a final database |
| no unknown control output after reset | none | none on the routed netlist | r23, `scripts/xcheck.sh` in `make signoff` | met |
| equivalence and crossings | sign-off checks | pass on the routed database (equiv 6 of 6, crossings 14 of 14) | r23 `make signoff` | met |
| memory BIST on the final netlist | passing | sign-off gatesim passes 24 of 24 runs, including the `tap` run's March C- BIST of all twelve macros with planted macro defects, on r23's routed netlist (23,841 router violations, no ECO stage); on the RTL before the repairs it passed on r07, r17, r20s and r20t. No netlist is final yet | r23 `make signoff` | met on r23; not yet on a final netlist |
| DRC, LVS, antennas | clean | r23 (repaired RTL): detailed routing stopped at 23,841 router violations (resumed from round 2, stepped through schedule row 13, no ECO stage); sign-off routing lists 23,664, LVS 570 shorts between nets, DRC 1,082 markers in 17 judged rules on the deck's 64 windows, most at x 290 to 297 um, y 62 to 70 um. On the RTL before the repairs, r20's routing resumed and stepped through rows 13 to 37 reached 106 router violations (trial r20t), with 16 LVS shorts and no DRC marker in a judged rule on 128 windows. The kit has no antenna rules | r23 `make signoff`; r20t | missed |

The cell count stays above the estimate of about 50,000 after three attempts:
IDS at its smallest (96), an area pass on the sequencer slices that took the
commit path from 44,330 to 35,552 cells, and mapping with the area script,
which gave 16% more cells (r04). The specification therefore plans about
75,000 cells at 96 IDs and derives them unit by unit, in state bits and
cells (`doc/spec.rst`, Planned size). Each ID holds 63 flip-flops in its
slice, bank and row pipeline, and the slices and banks take about 460 cells
an ID. The eight-entry lane FIFOs with their tag-valid bits come next, at
1,552 cells a lane.

## Surviving mutants

One mutant of the default draw survives the bench in r23's `make signoff`
(tree of commit 3ba1c7b), as it survived the benches of commits 159bca9 and
bb06c14: the merge network's stage minimum cleared after reset
(rtl/tct_merge_oldest.sv:112). It only makes commits arrive earlier (the
`depend` run ends at 4,955 cycles instead of 4,971), and the specification
gives no lower bound on commit latency, so no check against it would be
legitimate.

On the repaired RTL, the draw's mutant 3 survived the bench of commit
c0411c0: one comparator of the delayed ISSUE_FREE check stuck at 0
(rtl/tct_counter_bank.sv:169), which loses the report for one ID through
one slot of one bank, where the bench reported ISSUE_FREE for a few IDs
only. The extra-bench run `issue_free_ids` now issues a free tag for every
ID while it is FREE, alone (slot 0) and in same-cycle pairs of one bank with
the lanes swapped between two rounds (slot 1), and checks ERROR_COUNT_2 and
ERROR_FLAGS against the reference model after each. It catches mutant 3,
naming ID 44 through slot 1 of bank 0. On a copy of the RTL outside the
repository, the comparator broken for each of the 192 combinations of bank,
slot and index in turn failed the run each time. It issues one free tag a
slot and only on a quiet block; the race of such an issue against a BEGIN
is run for one ID (`issue_begin`).

Two more, mutants 3 (an ID constant in the row pipeline's request-row match)
and 97 (the log class of one counter-bank slot), survived the bench of commit
4a3b7a0 after the bench of commit f3a551b had caught them. Each touches a
single ID, so random traffic caught them only by chance. The `every_id` run
now opens every ID, holds one data persist per ID through slot 0 of its bank,
and makes every ID the target of two DEPENDs and a waiter, and the sign-off
mutants check catches both. The four BIST mutants that survived earlier
are caught by the `tap` run, which plants defects in the macro models.

A bank uses slot 1 only when two keys of its IDs meet in one cycle, so before
commit 7dcf3ff log updates reached it only where other cases happened to
pair them. The `every_id` run now ends with four rounds in which each ID has
one persist, sent in the same cycle as that of another ID of its bank
(design review C5). Two rounds carry log persists and two data persists.
Every batch leaves at the same phase of the lane rotation, and the lanes of
each pair are swapped between rounds, so each ID takes slot 1 in one of them.
A lost or misfiled log update then makes the ID commit while its log persist
is outstanding, or never, and a lost data update frees it early or never.

On a copy of the RTL outside the repository, with the class of
slot 1 forced to data, ten of the twelve runs fail. With the fault switched
on only for the new rounds, `every_id` fails in them alone (208 failures, the
first being commit records of IDs 3 to 6 with their log persists held). A
slot-1 log or data write lost for any one of the 96 IDs fails the new rounds
too. Without them the bench caught every lost log write, in the earlier
parts of `every_id` and in other runs, but missed eight of the lost data
writes. The sign-off mutants check on the bench of commit bb06c14 catches 29
of 30 and 20 of 20, as before. Its draw holds no slot-1 log mutant, so the
copy is what shows the gain.

## RTL freeze

The RTL was frozen at commit 88986df. The freeze was lifted for the
repairs of commit 5d7aba4, each with a test in the bench that fails on the
RTL before it, and once more for the timing of one of them, and for nothing
else:

| repair | reason | test |
|---|---|---|
| the TAP's BIST start request rises on the falling TCK edge in Update-DR, falls in the next Capture-DR, and the engine starts on its rising edge only; the instruction register is updated on the falling edge too | a TAP reset after an odd number of BIST runs started a run under traffic, and a start with TCK stopped after Update-DR waited for the next TCK edge | `tap_reset`, `tap_update` |
| an ERROR_FLAGS or ERROR_COUNT write clears in one core cycle | with clk_cfg stopped after the write, the clear repeated in every core cycle and errors were lost | `cfg_stop_clear` |
| after INSPECT_ID changes, the inspected ID takes the state lookup from the request head for one cycle | under back-to-back CLOSE or DEPEND requests INSPECT_STATE kept the previous ID's word | `inspect_busy` |
| an issue is flagged ISSUE_FREE only if its ID is still FREE two cycles after the count | a BEGIN in that window got the ID and the issue was flagged as well | `issue_begin` |
| core_rst_n keeps single-cycle setup and hold into the phase counter and scan enable registers in shift and capture | the 4 ns bound without hold, and the case analysis in shift, left the documented shift alignment unconstrained | constraints only |
| the commit path registers the state lookup's select and ID (`head_valid`, `look_a_id`) from the values that the request head, the core copy of INSPECT_ID and the last inspected ID take at the next edge; the request buffer gives those next values | the inspection repair put a 7-bit compare and the select in front of the A lookup of every slice: on the flow's synthesis at SS (ideal 1 ns clock, `scripts/synth_timing.tcl`) the worst path into an inspection word went from 595.5 to 679.7 ps and into the state check from 588.0 to 668.1 ps, and it was the worst sign-off setup path of run r23. With the registers: 476.7 and 494.2 ps. Each new register holds after an edge what the signal that it replaces held after that edge in commit 5d7aba4, so the behaviour is meant to be that commit's, cycle for cycle; the bench is the check, no equivalence proof between the two was run | `inspect_busy` still passes |

The five tests run as a second build of the bench (`[[extra_bench]]` in
`signoff/copepod_tct.toml`), because the sign-off tool allows design.json's
bench twelve runs, with `issue_free_ids` (see Surviving mutants); `make sim
TEST=name` also runs each of them. In r23's `make signoff` all six passed.

Later RTL changes need a reason from a report, a review or a failing test.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: data flow, pipeline, sizes, ordering rules, clocks, test, floorplan and power |
| [doc/interface.rst](doc/interface.rst) | ports, registers and every outcome seen at them |
| [doc/integration.rst](doc/integration.rst) | what the chip around the block must do |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, each case with its fix and test |
| [doc/models.rst](doc/models.rst) | the Murphi protocol and pipeline models and what they found |
| [runs/runs.rst](runs/runs.rst) | every deciding run, with its record |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; `tct_pkg.sv` holds the sizes (`IDS`) |
| tb/ | the self-checking testbench, its reference model, and the macro models |
| model/ | the Murphi models (`make model`, outside CI) |
| constraints/ | SDC by mode (func, shift, capture, mbist) and the flow's own SDC |
| flow/ | the Tcl flow, one script per stage, and its make fragment |
| scripts/ | the floorplan and scan target check and small flow scripts |
| signoff/ | the sign-off configuration, the specification's limits, and open items |
| runs/ | the run table and records |
| tests/ | bad inputs for the project's own checks (`make selftest`) |

## Tools

The project needs the `signoff` command of this machine kind: it is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. It also
uses Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog
(the scan and reset checks, with the Debian package `iverilog` installed by CI
behind the machine's own build in /usr/local/bin), KLayout with its Python module, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and rumur (Debian
package) for `make model`.

## Commands

| command | what it does |
|---|---|
| `make sim` | builds the testbench and runs its runs on the RTL |
| `make model` | runs the protocol models |
| `make synth floorplan place-global stitch place cts hold grt routed eco route gds` | the flow stages; each saves its database in `build/flow`. `hold` repairs hold before global routing, `grt` routes globally and repairs on the routes, `routed` routes in detail, `eco` repairs slew, capacitance and setup (SS) and hold on the extracted wires (extracted in a session of their own, `flow/extract_spef.tcl`, and read back as SPEF; design review F17; a swap between threshold-voltage flavours changes no net), moves the driver of any clock leaf whose register clock pins exceed 55 ps at TT to its sinks (`flow/eco_clock.tcl`), and then routes the changed nets and those of moved or resized cells again in a session of its own (`flow/eco_route.tcl`: the router's own schedule, whose first three rounds route only the nets without wires, to round 37 at most, with a snapshot after each round; after DRT-1231 a fresh session, at most three times; not yet run), and `route` adds the fillers. The stages run on `FLOW_THREADS` threads (12 unless set) |
| `make route-resume ROUTE_SNAPSHOT=build/flow/route_snapshots/drt_iterN.odb` | continues detailed routing from the database that `routed` writes after each round (`build/flow/route_snapshots`), for a routing run that was stopped; it writes `routed.odb` and names its snapshot in `route_resume.txt`. Its rounds begin the router's repair costs again, so its result differs from that of an unbroken `routed`. A session that stops with DRT-1231 (a pin without an access point) takes those nets' wires off its start database and exits with status 3, and a fresh session starts on it, up to three times (design review F15). With `ROUTE_RESUME_ROW=N` (3 to 64) the session runs one check pass that finds the snapshot's violations and then steps through the router's own repair schedule from row N with that row's costs, instead of starting the costs again; with `ROUTE_RESUME_UNTIL` (seconds since 1970) as well, it ends before a row that would run past that time, since the router writes no snapshot between steps. It ran on r20's round-5 snapshot, and stepped from row 13 on the resumed run's round-12 snapshot (record of r20) |
| `make ir ir-routed` | the flow's own static IR estimate of the functional peak, on the placement and on the routed database, to set beside sign-off's ir check |
| `make views` | the hand-off views of the routed block (GDS, LEF, Liberty, SPEF, netlists and SDCs) in `build/flow/views`, checked by `scripts/check_views.sh` and listed in `doc/integration.rst` |
| `make signoff` | the block to GDS, then `signoff run signoff/copepod_tct.toml` (every check, four modes, SS, TT and FF) and the project's own checks: `scan-sim`, `xcheck`, `ir-shift`, `vt-share` and `floorplan-check` on the routed database, summed up in `build/signoff/summary.txt` |
| `scripts/patch_density.tcl`, `scripts/net_classes.tcl`, `scripts/drc_markers.py`, `scripts/buffer_map.tcl` | analysis of routing patches (usage at the head of each): cells, flip-flops and pins per um2 in boxes of a database; the nets of the logic that serves several slices and of the clock; the detailed router's markers by type, layer and net class in boxes; a map of the buffers that global placement's repair inserted, with how many stand in each fence. Each stops with exit status 1 on a missing database, an empty class, an unreadable report line or a database without such buffers (seen once: `MAP_PREFIX=nosuchname` stops with status 1) |
| `make ci` | what CI runs (`.ci/run` calls it): the sign-off tool's lock, design, bench, coverage and mutant checks, and beside them the flow through the stitched placement, then side by side the floorplan and chain check with every mode's constraints, `signoff run --early` and `make selftest` |
| `make selftest` | the project's own checks on bad inputs, each of which must fail (below) |

`build/` is made on first use; a stage is redone when the content of its
inputs changes.

`make selftest` shows that each of the project's own checks fails on a bad
input. Two small netlists in `tests/cases` hold SLVT at a third of the logic
cells and at exactly the limit. The other inputs are made from CI's stitched
placement in `build/flow_ci`: constraints with a misspelt port, free scan
outputs or no core clock, a database with a west pin on the north edge and two
flops swapped between scan groups, a chain table that lost a flop, and a
database whose `axi_bvalid` flop is never reset. Each check must fail with the
message that names the fault, and the unchanged inputs must pass where that is
cheap. CI runs it beside the flow's checks once the stitched placement is built, in about two minutes. The flush of a chain
cut short and the IR drop of the worst shift cycle, held to a limit of 0.1%,
take about 27 minutes more, so they run only with `make selftest
SELFTEST_LONG=1`. With `SELFTEST_VIEWS=1` the views check must pass on the
routed build's views and fail on a copy with one fault in each kind of view.

Two weaknesses of the own checks are known. The constraint check counts an
output with only a hold delay as constrained, so a scan output that lost its
setup delay passes it. The floorplan check traces the chains through the
netlist and does not read the chain table, so two flops swapped inside one
chain pass it; only the scan simulation's load comparison catches that.
