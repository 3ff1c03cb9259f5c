# Copepod-TCT

Copepod-TCT is the persistent-memory transaction commit tracker of one
eight-channel DDR5 half of the server processor. It takes every channel's
persist-issue and persist-acknowledge events each cycle, keeps an outstanding
log count and data count for each transaction ID, and writes a transaction's
commit record once its log persists are durable and every transaction it
depends on has committed. It is one flat block, `copepod_tct`, in ASAP7 at
1.0 GHz, with twelve SRAM macros, full scan in four staggered clock groups and
memory BIST.

![layout of trial r20t, on the RTL before the repairs: r20 routed in detail to 106 router violations, with fillers, without the ECO stage; not signed off](runs/img/r20t_route.png)

**Status: not signed off.** The RTL, testbench, protocol models, constraints,
scan stitching, the clock tree and the flow to GDS are in place. The RTL was
repaired once after layout (commit 5d7aba4, see RTL freeze below), and run
r23 lays out the repaired RTL (`runs/r23_rtl_repairs_laid_out.rst`). It ran
every stage from synthesis on an empty build cache to the end of global
routing, with no overflow, and its detailed routing was still running when
this was written. No database of the repaired RTL has been routed to the
end, repaired by the ECO stage or signed off. Layout figures below that name
r07 to r22 are of the RTL before the repairs. Every open item is in
`signoff/pending`.

At the end of r23's global-routing stage the worst path of a sign-off mode
reads -102.5 ps at SS, and hold +10.1 ps. The strips' clock trees came out
about 50 ps later than r20's after the tree and 120 ps later on the global
routes, and the worst paths run between a leaf-gated register of one strip
and a register tree of another, with 150 to 200 ps of skew against them.
The flow's own SDC also makes a path that no sign-off mode has (-229.4 ps,
design review F19), whose fix waits for the next layout run.

On the RTL before the repairs, runs r15 to r20 (`runs/runs.rst`) fixed five faults in the flow's clock,
hold and placement steps: hold is repaired in a stage of its own, one clock
scope and corner set per session (design review F8); the tree builder no
longer pads the configuration clock gates (F9); the slices are balanced on
the global routes (F10); with a tenth of M4 to M7 held back, the first
global routes of r16 to r20 leave no overflow (F7); and the merge network's
oldest-stamp registers are inside its fence (F12). r20 reads -5.8 ps of
setup (TNS -28.2 ps) and +13.5 ps of hold at SS on global-route parasitics
at the end of the global-routing stage, with 81,169 cells. `make grt
FLOW_THREADS=3` rebuilt r20 on a new machine with the same figures at every
stage.

r20's detailed routing was resumed from its snapshots. A resume now starts a
fresh session after DRT-1231 (design review F15), and with
`ROUTE_RESUME_ROW` it steps on through the router's own repair schedule
instead of starting its costs again. Stepped from the resumed run's round
12 (935 violations) through rows 13 to 37, it reached 106 violations; the
unbroken run of the first machine had 146 after its round 23, the last
count recorded before its machine was lost. 74 of the 106 lie in
one patch at the top of slice 0's fence (F11), where global placement's
timing-driven rounds had piled 568 repair buffers that join no fence above
the fence edge (run r22). Taking those buffers out before legalization
(r22b) emptied the band but cost setup at global route, and has not been
routed in detail, so the flow stays r20's
(`runs/r22_repair_buffers_out_of_the_fence_edges.rst`).

Trial r20t (`runs/r20t_stepped_routing_trial.rst`) ran the fillers, the GDS,
the hand-off views and `make signoff` on that routed database without the
ECO stage, whose detailed route would have run for hours on the 106
violations. It found that the floorplan check's chain trace stopped at the
hold stage's delay cells (F16, fixed); the scan simulation passed all 32
chains there. Its `make signoff` gave SIGNOFF FAIL with 22 checks passing:
the gate-level runs passed 24 of 24 on the routed netlist, the `tap` run's
March C- BIST of all twelve macros among them; the DRC deck found no marker
in a judged rule on the 64 windows it drew and on 64 others (`--seed 2`);
the functional-peak IR read 2.03% on VDD and 1.85% on VSS and the worst
shift cycle 0.71% and 0.72%, inside 2.4% and 3%. Open: the router's 106
violations and the 16 LVS shorts they make; setup -94.9 ps in func and
mbist at SS and hold -20.1 ps at FF; clock slew at TT (71.2 ps against 60
on 10 pins); slew on 114 pins at SS. Those timing figures are what the ECO
stage repairs.

Run r20e (`runs/r20e_eco_on_the_routed_database.rst`) ran the ECO stage on
r20t's routed database. Its repair, on the wires extracted as sign-off
reads them, took setup from -94.9 to +5.2 ps and hold from -20.1 to +5.9 ps
at SS and FF, and slew violations from 114 to 5, before routing; a new
clock-slew stage moved the leaf driver behind the 10 slow clock pins to its
registers (F18). Routing the changed nets again failed twice with about two
million router violations, because `extract_parasitics` changes the
database that it reads (F17); extraction now runs in a session of its own.
The third attempt's route started at 28,909 violations and was stopped: it
stepped only the schedule's last rows, meant for a few hundred markers. The
ECO route now runs the router's own schedule from its start (not yet run).
No sign-off run followed, and the block's figures stay r20t's.

## Targets and results

Figures from the testbench come from `signoff run --only lock,design,bench,coverage,mutants`
at commit d4d6545; figures from the flow name their run (`runs/runs.rst`).
On the repaired RTL, the CI run of commit 7ab984c passed ten of the twelve
bench runs, with the repair tests chained after other tests: `tap_reset`,
`cfg_stop_clear` and `tap_update` passed, and `issue_begin` and
`inspect_busy` failed on state that the test before them left. They now run
as an extra bench, each from a fresh start, and neither that bench nor
coverage and mutants on the repaired RTL had finished when this was
written.

| target | specification | measured | source | state |
|---|---|---|---|---|
| events per cycle | at least 16 | 16.0 | bench `workload` | met (RTL) |
| commit decisions per cycle | at least 1.0 | 1.000 | bench `rate` | met (RTL) |
| acknowledgment to commit record | at most 14 cycles | 12 | bench `rate` | met (RTL) |
| line and branch coverage | 90% each | 99.8% and 99.6% | sign-off coverage, bench of commit 159bca9 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants, bench of commit bb06c14 | met; one survivor listed below |
| placed setup slack at SS, 1.0 GHz | no worse than -50 ps | +3.0 ps (TNS 0), ideal clocks, at the 5:1 outline | r11 placement | met |
| setup and hold in all four modes, SS and FF, routed | no negative slack | sign-off, extracted: setup -720.5 ps in func at SS (3,804 endpoints, clock-gate enables worst), -81.4 ps in shift and capture; hold -140.3 ps (shift, SS) and -106.2 ps (func, FF). The flow at the end of global routing (r20, SS, func view with the scan pins free): setup -5.8 ps (TNS -28.2 ps), hold +13.5 ps. Trial r20s (round-8 snapshot, no ECO), sign-off extracted: setup -89.1 ps in func and mbist at SS (1,221 endpoints), shift and capture met; hold -19.3 ps at FF (7 endpoints); the ECO stage's repair there, before re-routing: setup +5.1 ps, hold +5.5 ps. Trial r20t (routed to 106 violations, no ECO), sign-off extracted: setup -94.9 ps in func and mbist at SS (1,220 endpoints, -27.62 ns in all), shift and capture met; hold -20.1 ps at FF (7 endpoints), -2.6 ps at TT. Run r20e, the ECO stage's repair on r20t's extracted wires (SS and FF together), before re-routing: setup +5.2 ps, hold +5.9 ps; its route was stopped | r07 routed, `make signoff`; r20 global route; r20s and r20t trials; r20e | missed |
| clock skew between slices and at port registers (R13) | port registers within 50 ps of the mean (sign-off clocks, 5% of the period) | routed (r07): up to 111.0 ps from the mean at SS (105 of 674), 102.9 ps at FF. After the tree of r20, on placement parasitics at SS: slice means 437.4 to 459.7 ps, north port registers 419.7 to 464.3 ps (mean 444.9), south 433.0 to 479.7 ps (mean 447.7). On the global routes after the balance there: slice means 466.7 to 494.9 ps in r20. Trial r20t (routed, no ECO): sign-off's port-register items pass; 67 of its 71 clock items pass, the other 4 being clock slew at TT | r07 routed, `make signoff`; r20 tree and global route; r20t | met on the trial r20t; not yet on a final database |
| scan chains | 32, within one flip-flop, four groups | 32 chains of 367 to 368; the floorplan check and the scan simulation (11,818 flush bits, two captures) pass on the routed netlist | r07 routed | met |
| SLVT share | at most 25% of cells | 3.1% of 81,169 standard cells (2,478) | r20t routed, `scripts/vt_share.tcl` in `make signoff`; r07: 3.1% of 91,194 | met |
| utilization | 54% | 53.8% planned at the 5:1 outline for r10b's 16,456 um2 after global routing; 50.2% routed in r07 at the old outline | floorplan of r11; r07 routed | planned; not routed at the new outline |
| global routing | no overflow before detailed routing | none at the first route of r16, r17, r19 and r20 (5:1 outline); 42 in r15 with a sixth of M4 to M7 held back, 802 in r11 | r16 to r20 | met |
| outline | five to one, die area at most 31,100 um2 (limits) | 394.2 x 78.84 um (31,079 um2), core 393.12 x 77.76 um in 288 rows, from r10b's 16,456 um2 of cells and macros after global routing at 54% | r11 floorplan | met by the floorplan; not yet judged by sign-off on a routed block |
| cells | about 50,000 at up to 128 IDs (requirements' estimate); about 75,000 at 96 IDs (specification, Planned size) | 75,834 synthesized at IDS = 96, 12,125 of them flip-flops, on the repaired RTL (74,665 and 11,837 on the frozen RTL); 83,880 at the end of r23's global routing, with the tree, hold buffers and repairs and without its 4,872 taps (r20: 81,169); 87,798 synthesized at IDS = 128 on the frozen RTL | `make synth` in r23; r23 and r20; 128 IDs on a copy of the package | at the specification's plan; above the estimate after three attempts (r01, r03, r04) |
| static IR, functional peak | 3% at 1.25 times the power (2.4% unscaled) | Trial r20t (routed, no ECO), sign-off power and ir (workload bench's peak window, every macro at its specified power, 81 VDD and 78 VSS bump points of the 5:1 outline): 2.03% (14.2 mV) on VDD at the west dependents macro (124.98, 52.99 um) and 1.85% (12.9 mV) on VSS at the east one (269.81, 52.61 um), unscaled. Trial r20s (round-8 snapshot, 118 mW, window 323.6 to 2323.6 ns) read the same two figures; worst standard cells 1.12% and 1.23%. The flow's routed estimate (`make ir-routed`) on the same database: 2.04% and 1.81%. r07 (old outline): 2.83% and 2.76% | r20t and r20s trials (no ECO); r07 routed | met on the trials; not yet on a final database |
| static IR, worst shift cycle | 3% per rail at 1.25 times | Trial r20t (routed, no ECO): 0.71% VDD (4.99 mV) and 0.72% VSS (5.03 mV) at a tag map 6 clock buffer (318.82, 26.19 um), cycle 10 of the shift window, 2986.5 to 2987.5 ns, 28.4 mW at 1.25 times, macros at 0.05 mW; r20s read the same. r07: 0.90% and 0.90% | r20t, `scripts/ir_shift.sh` in `make signoff`; r20s; r07 routed | met on the trials; not yet on a final database |
| no unknown control output after reset | none | none on the routed netlist | r20t and r07, `scripts/xcheck.sh` in `make signoff` | met |
| equivalence and crossings | sign-off checks | pass on the routed database | r07, `make signoff` | met |
| memory BIST on the final netlist | passing | sign-off gatesim passes 24 of 24 runs, including the `tap` run's March C- BIST of all twelve macros with planted macro defects: on r07's routed netlist, on r17's global-routed netlist at the 5:1 outline, on the routed netlist of trial r20s (round-8 snapshot without the ECO stage, 2,459 s on three threads), and on the routed netlist of trial r20t (routed to 106 violations, without the ECO stage; 1,510 s into a `make signoff` on 12 threads). No netlist of this outline is final yet | r07 routed; r17 global route; r20s and r20t trials | met on r07 and the trials; not yet on a final netlist |
| DRC, LVS, antennas | clean | r07 (old outline): 25,026 router violations and 4,449 shorts after two detailed-routing rounds; 1,324 DRC markers in 12 rules; 946 LVS shorts. 5:1 outline, routing not yet at the router's limit: 9,312 router violations after round 6 (r16), 5,366 after round 10 (r19), 624 after round 15 (r20, two runs alike), 146 after round 23 (r20's second run, the last count recorded before its machine was lost); 106 in r20t, r20's resumed routing stepped from round 12 through the router's schedule rows 13 to 37 (end-of-line keep-out 33, metal spacing 32, shorts 26, end-of-line spacing 10, cut spacing 5; 74 in F11's patch). Sign-off on r20t: drc found no marker in a judged rule on 64 of the die's 320 windows, nor on 64 others (`--seed 2`); routing lists the router's 106; LVS finds 16 shorts between nets. The kit has no antenna rules | r07 routed, `make signoff`; r16, r19 and r20 detailed route; r20t | missed |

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

One mutant of the default draw survives the bench of commit 159bca9, and
again that of commit bb06c14 (`signoff run --only bench,mutants`): the
merge network's stage minimum cleared after reset (rtl/tct_merge_oldest.sv:112).
It only makes commits arrive earlier (the `depend` run ends at 4,955 cycles
instead of 4,971), and the specification gives no lower bound on commit
latency, so no check against it would be legitimate.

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

The RTL was frozen at commit 88986df. The freeze was lifted once, for the
repairs of commit 5d7aba4 and for nothing else, each with a test in the
bench that fails on the RTL before it:

| repair | reason | test |
|---|---|---|
| the TAP's BIST start request rises on the falling TCK edge in Update-DR, falls in the next Capture-DR, and the engine starts on its rising edge only; the instruction register is updated on the falling edge too | a TAP reset after an odd number of BIST runs started a run under traffic, and a start with TCK stopped after Update-DR waited for the next TCK edge | `tap_reset`, `tap_update` |
| an ERROR_FLAGS or ERROR_COUNT write clears in one core cycle | with clk_cfg stopped after the write, the clear repeated in every core cycle and errors were lost | `cfg_stop_clear` |
| after INSPECT_ID changes, the inspected ID takes the state lookup from the request head for one cycle | under back-to-back CLOSE or DEPEND requests INSPECT_STATE kept the previous ID's word | `inspect_busy` |
| an issue is flagged ISSUE_FREE only if its ID is still FREE two cycles after the count | a BEGIN in that window got the ID and the issue was flagged as well | `issue_begin` |
| core_rst_n keeps single-cycle setup and hold into the phase counter and scan enable registers in shift and capture | the 4 ns bound without hold, and the case analysis in shift, left the documented shift alignment unconstrained | constraints only |

The five tests run as a second build of the bench (`[[extra_bench]]` in
`signoff/copepod_tct.toml`), because the sign-off tool allows design.json's
bench twelve runs; `make sim TEST=name` also runs each of them.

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
| `make route-resume ROUTE_SNAPSHOT=build/flow/route_snapshots/drt_iterN.odb` | continues detailed routing from the database that `routed` writes after each round (`build/flow/route_snapshots`), for a routing run that was stopped; it writes `routed.odb` and names its snapshot in `route_resume.txt`. Its rounds begin the router's repair costs again, so its result differs from that of an unbroken `routed`. A session that stops with DRT-1231 (a pin without an access point) takes those nets' wires off its start database and exits with status 3, and a fresh session starts on it, up to three times (design review F15). With `ROUTE_RESUME_ROW=N` (13 to 64) the session runs one check pass that finds the snapshot's violations and then steps through the router's own repair schedule from row N with that row's costs, instead of starting the costs again; with `ROUTE_RESUME_UNTIL` (seconds since 1970) as well, it ends before a row that would run past that time, since the router writes no snapshot between steps. It ran on r20's round-5 snapshot, and stepped from row 13 on the resumed run's round-12 snapshot (record of r20) |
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
