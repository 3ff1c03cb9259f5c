Copepod-TCT specification
=========================

Copepod-TCT tracks persistent-memory transactions for one eight-channel DDR5
half of the server processor. A core opens a transaction and gets an ID, tags
every log persist and data persist of the transaction with that ID, and closes
the transaction once all its persists have been issued. The memory
controllers report each persist twice on their channel link: when they issue
it (with its tag, ID and class) and when it is durable (with its tag only).
The block writes the transaction's commit record once its log persists are
durable and every transaction it depends on has committed, tells the
requester when the commit record itself is durable, and frees the ID once the
data persists have drained.

The block follows the two-counter release-consistency scheme of "Scalability of
Relaxed Consistency Models in NoC based Multicore Architectures" (section
5.3): each ID keeps one counter of outstanding log persists and one of
outstanding data persists, and a commit is a release that waits for the first
counter to reach zero. The block is one flat level, ``copepod_tct``, in ASAP7
at 1.0 GHz on the memory controllers' clock. It tracks 96 IDs in about
75,000 synthesized cells and twelve SRAM macros (`Planned size`_).

What is seen at the ports and registers is specified in the interface
description, and the rules for the chip around the block are in the
integration notes. This page describes how the block works inside and derives
its sizes.

Data flow
---------

Each cycle, each of the eight channel links can deliver one persist issue and
one acknowledgment, so up to sixteen events arrive per cycle. A lane turns an
acknowledgment's tag back into its ID and class with its tag map, and passes
the event pair on. The completion-merge network takes the cycle's pairs,
combines events of the same ID and class into one net count, and sends at
most two updates to each of the four counter banks (IDs are spread over the
banks by ID modulo 4). Each bank adds its updates to its counters and
registers a zero flag for every counter. The sequencer slices beside the
banks form each ID's eligibility from its state, its log zero flag, its close
and its dependency count, and pick one eligible ID each. The sequencer core
picks among the slices, reads the ID's commit-record address from a state
memory and sends the commit-record write north.

Suppose transaction 5 has written three log persists on channels 0, 2 and 6
and has been closed. The three acknowledgments arrive over several cycles;
each is looked up in its lane's tag map, merged with any other events of ID 5
in the same cycle, and subtracted from bank 1's log counter for ID 5. In the
cycle after the last one reaches the counter, the zero flag rises, the slice
sees ID 5 eligible, and about six cycles later the commit record leaves on
``n_crec``.

Units
-----

================== ===== ====================================================================
unit               count function
================== ===== ====================================================================
channel lane       8     link register, tag map and 64 tag-valid bits, eight-entry pair FIFO
                         with arrival stamps, credits, link state
merge network      1     three-entry head buffer per lane beside the accept logic, accept of
                         whole pairs with at most two keys per bank, net count per key,
                         transport to the banks
counter bank       4     IDS/4 IDs x {log, data} x 10-bit counters, two update ports, zero
                         flags
sequencer slice    4     per-ID state, generation, requester, close stamp and close-counted
                         bit, dependency count, eligibility, round-robin pick
sequencer core     1     pick among the slices, ID allocation, state memories, commit-record
                         requests, notices
row pipeline       1     DEPEND and release on the dependents rows, row-valid bits, bypass
north interface    1     skid buffers and output registers of the north channels
registers          1     AXI4-Lite slave, limits, status and error counts
TAP and BIST       1     IEEE 1149.1 TAP, March C- engine and the BIST multiplexers
clocks and resets  1     clock-gate and synchronizer wrappers, staggered scan-group enables
================== ===== ====================================================================

Pipeline and the 14-cycle path
------------------------------

The path from a persist acknowledgment at a channel port to the commit-record
request leaving the block is fixed at 14 cycles at most when nothing
contends. Each stage below takes one clock, counted from the edge at which the
acknowledgment is sampled.

===== ================================================================================
edge  stage
===== ================================================================================
t     link input register; the pair gets its arrival stamp
t+1   tag-map read address sampled by the macro; tag-valid bit cleared
t+2   pair written into the merge head buffer, bypassing the empty lane FIFO
t+3   accept: keys per bank, whole-entry accept, head-buffer pop
t+4   sum: net count per selected key
t+5   transport to the bank, ID decoded to a one-hot counter select
t+6   counter read-modify-write
t+7   zero flag registered
t+8   eligibility registered in the slice
t+9   round-robin pick within the slice
t+10  pick among the four slices, state to COMMIT_SENT, state-memory read issued
t+11  state-memory data registered
t+12  commit-record request formed
t+13  ``n_crec`` output register, sampled by the mesh stop at t+14
===== ================================================================================

The tag-map macro has only a typical-corner view, with 218 ps from clock to
output, so timing derates it by 10% and give its read data the whole of the cycle
from t+1 to t+2, including the wire to the head buffer in the middle of the
strip.

After reset the highest-priority lane is lane 0, and the priority moves on
by one lane every cycle, idle or not. A lane is held back when three events
with pairwise different keys of one bank lie in the lanes up to and including
it, in that cycle's order, which is exactly more than two keys. Each set of
two or three lanes has its own term, masked by the one-hot priority, so
nothing is rotated and no carry runs through the lanes.

The accept step is the merge network's only single-cycle loop: the head
entries decide what is accepted, and the pops decide the next head entries.
The head buffers sit beside the accept logic, within about 30 um, and refill
from the lane FIFOs over a registered hop, so the loop never crosses the
strip. Each bank's counter update is the other single-cycle loop, and stays
inside the bank.

Sizes and margins
-----------------

Lane credits and FIFO depth. A pair sampled at edge t leaves the lane at t+2
at the earliest, its credit pulse is registered at that edge, and the
partner samples it at t+3 and can send a pair that the block samples at t+4. A credit
therefore comes round in four cycles, and four credits keep a link at one
pair a cycle. A lane gives eight, so that a lane rides out four cycles of merge
stall without slowing the link. All eight pairs can be inside the lane at
once, so the FIFO holds eight.

Head buffers. A pair written into a head buffer at edge e can be accepted at
e+1, its freed entry is reported to the lane at e+2, and the lane can send
the next pair into that entry at e+3. Three entries therefore sustain one
pair a cycle.

Counter width. Every count is backed by a valid tag, and the eight lanes have
64 tags each, so a count never exceeds 512 and needs 10 bits. A cycle's net
count per key lies between -8 and +8, five bits in two's complement.

Stamp width. A pair waits in its lane's FIFO and head buffer at most eleven
entries deep, and each lane becomes the highest-priority lane once in eight
cycles, when its head entry is always accepted. A pair is therefore counted
at most about 100 cycles after it arrives, and 8-bit stamps compared by age
modulo 256 are exact while every stamp in flight is less than 128 cycles old.

Dependency count. An ID can wait for each other ID at most once, so the
count reaches at most IDS - 1 and needs 7 bits.

Generation. An ID's life takes at least 12 cycles from one BEGIN response to
the next (response, CLOSE, close counted, pick, commit record, completion,
notice). An 8-bit generation comes round after 256 lives, no sooner than
3,072 cycles, which covers the integration rule that a DEPEND names its B
within 3,000 cycles.

Planned size
------------

The block tracks 96 IDs (``IDS`` in ``rtl/tct_pkg.sv``), the smallest count
that the architecture accepts, and is planned at about 75,000 synthesized
cells besides the twelve macros, 12,125 of them flip-flops. The requirements
estimated about 50,000 cells at up to 128 IDs. That estimate cannot be met
with the widths and depths derived above, because the per-ID state and the
lane FIFOs alone take more cells than it allowed, as the table below shows.

The flow's synthesis (``make synth``) maps the block flat at the SS corner.
On the frozen RTL, with the synthesis script of commit e9ad5ef, it gave
74,665 cells and 12,972 um2 with the macros, and on the repaired RTL of
commit 5d7aba4 (run r23) 75,834 cells, 12,125 flip-flops and 579 clock gates.
The cells per unit in the table below are those of the frozen RTL, and the
flip-flops and state bits those of the repaired RTL. Without its 7,348 buffers, two
tie cells and the macros, 67,303 logic cells remain. Runs r03 and r04 read
74,544 cells on the same RTL, before synthesis kept the top's bus ports whole.

A flat netlist has no unit boundaries, so the figures per unit come from a
second synthesis of the same RTL. It runs ``flow/synth.tcl`` up to and
including the flatten step, puts every cell back into one module per unit by
its flattened instance path (Yosys ``submod``), and maps each module with the
same libraries and ABC script. On the frozen RTL it had the same 11,837
flip-flops and 578 clock gates as the flat netlist, and 77,694 cells in all. The 3,029 cells more than the flat
netlist are the cost of mapping the units apart, mostly inverters (1,584
more) and logic gates (1,507 more), because each unit is optimized without
its neighbours. The state of each unit below is counted from the RTL and agrees
with the flip-flops of its module in that netlist.

=========================== ===== ========== ======= ================================================
unit                        count flip-flops cells   state of one unit, in bits
=========================== ===== ========== ======= ================================================
channel lane with its FIFO  8     2,760      12,416  pair FIFO of 8 x 26 bits with its pointers (216),
                                                     tag-valid bits (64), link register and tag-map
                                                     stage (53), credits, head-buffer space and reset
                                                     copy (9), and three copies of the FIFO read
                                                     pointer that synthesis adds (3): 345
tag-map wrapper             8     120        1,498   BIST bus register (12), read compare and fail
                                                     bit (3): 15
merge network               1     1,041      9,950   head buffers of 8 x 3 x 26 bits with their valid
                                                     bits (648), accepted entries (160), net counts
                                                     to the banks (120), oldest-stamp stages (36),
                                                     lane priority, freed entries and reset copy (17),
                                                     and the event path's arrival stamp, watermark,
                                                     count read-out and error sums (60): 1,041
counter bank                4     2,764      14,368  24 IDs x 24 (log and data counters 2 x 10, zero
                                                     flags 2, slot selects 2) = 576, update keys and
                                                     indexes (30), count read-out (20), issues for
                                                     free IDs held three cycles (60), their sum and
                                                     reset copy (5): 691
sequencer slice             4     3,812      29,883  24 IDs x 37 (phase 3, generation 8, requester 6,
                                                     state-macro bit 1, close stamp 8, dependency
                                                     count 7, age 2, timeout notice 1, eligibility 1)
                                                     = 888, three candidates (18), inspection word
                                                     (27), free and timeout counts (16), lookups and
                                                     reset copy (4): 953
core and row pipeline       1     453        4,710   row pipeline: a row-valid and a release bit per
                                                     ID (192), lookup, check and command registers
                                                     (77). Core: epoch timer, open limit and count,
                                                     pointers, inspection, timeout report and
                                                     commit-record request (124). State and
                                                     dependents-macro wrappers (4 x 15). In all 453
north interface             1     577        1,673   commit-record output register and queue of
                                                     3 x 79 bits (237), notice and BEGIN-response
                                                     registers and queues (88), input buffers of the
                                                     BEGIN and request channels, the completion
                                                     register and the link state (252): 577
AXI registers               1     508        2,663   nine 16-bit error counters with their increments
                                                     (189), commit and BEGIN-full counters (48),
                                                     limits as written and as used (70), read-out
                                                     words and read data (109), AXI handshake, write
                                                     buffer, flags and BIST fail bits (92): 508
TAP                         1     60         272     controller state (16), instruction and its shift
                                                     register (8), data register (32), TDO and BIST
                                                     start and done (4): 60
BIST engine                 1     21         153     March element, step and address (11), control and
                                                     start synchronizer (10): 21
clock and reset control     1     9          58      reset synchronizers (4), scan phase (3), scan
                                                     enable (2): 9, and the five group and
                                                     configuration clock gates
top-level connections       .     .          38      buffers and inverters on nets that only pass
                                                     through the top (36), two tie cells
SRAM macros                 12    .          12
units mapped apart                12,125     77,694
mapped flat by make synth         12,125     75,834
=========================== ===== ========== ======= ================================================

The per-ID state is the largest share. Each ID holds 37 bits in its slice, 24
in its bank and two in the row pipeline, 63 in all, which at 96 IDs is 6,048
of the 12,125 flip-flops. The slices and banks take 44,251 cells, about 460 an
ID, because around its flip-flops each ID has its phase machine, the up and
down dependency count, the generation increment, the comparison of its close
stamp with the watermark, the read-modify-write of its two counters and its
share of the AND-OR selects that read its fields out. The slices are furthest
from the unit estimates of the first plan (run r01), which gave a slice 1,800
cells where it now takes about 7,470. The lanes come next. The eight-entry
pair FIFO, sized above to ride out merge stalls, and the 64 tag-valid bits
give a lane 345 flip-flops and 1,552 cells, against the plan's 700. The merge network and the
banks together take 24,318 cells, within the 28,000 that the plan gave them.

Three attempts were made to come nearer the estimate of 50,000 cells:

======= ===== ============================================================ ====================
attempt run   change                                                       cells after
======= ===== ============================================================ ====================
1       r01   IDS from 128 to 96, the smallest count accepted              100,761, from 118,256
2       r03   area pass on the commit path: AND-OR selects on decoded      74,544
              indexes, inspection through a shared lookup, three per-ID
              bits folded into the phase code. The commit path fell from
              44,330 to 35,552 cells
3       r04   mapping with the kit flow's area script instead of the       86,765
              speed script
======= ===== ============================================================ ====================

Fewer IDs remove only the per-ID share, and 96 is the bottom of the accepted
range. The area pass took out the multiplexer trees that read per-ID fields,
which leaves the per-ID registers and their next-state logic, and the sizes
above fix their widths. The area script saved little in the logic mapping
and then added the buffers that the speed script leaves to placement, so it
gave 16% more cells and 5% more area, and the flow keeps the speed script. A
smaller block would need a shallower lane FIFO, narrower counters, stamps or
generations, or fewer IDs than the architecture accepts, and each of these
breaks a bound derived above.

At 128 IDs each added ID costs about 410 cells of the flat netlist. The frozen
RTL synthesized by ``flow/synth.tcl`` with ``IDS`` set to 128 in a copy of
the package gives 87,798 cells (14,759 um2 with the macros) and 13,853
flip-flops, that is 13,133 cells and 2,016 flip-flops, or 63 an ID, more than
at 96. The first RTL, before the area pass, gave 118,256 cells at 128 IDs (run
r01), against 74,544 at 96 after it (run r03).

Ordering rules
--------------

Issue before acknowledgment. The issue and acknowledgment that a lane takes in
one cycle form one pair, and pairs are accepted whole and in order, so an
issue is counted no later than the acknowledgment of the same persist.
Within a pair the acknowledgment is applied first, which is what a re-issued
tag needs.

Close after issue. Every pair carries its arrival stamp (the 8-bit cycle
count at the edge at which it was sampled) through every stage up to and
including the counter write, and a CLOSE carries the count at the edge at
which it was accepted. The watermark is the oldest stamp still anywhere in
the lanes, the merge stages, transport or the counter write, or the current
count when nothing is in flight. An ID's close-counted bit is set in the first
cycle in which the watermark, taken with the zero flags of that cycle, is
newer than the close's stamp. After that the stamp is not compared, so a
close that waits long for a dependency never sees its stamp wrap.

One pick per ID. A slice masks the IDs that are in its pick stages out of its
eligibility, and the final pick grants only an ID that is still CLOSING.

Dependents rows. CLOSE, DEPEND and the commit-record completion share one
request pipeline with a single state check. In its lookup cycle the slices
read the states and generations of the named IDs and the row pipeline reads
row B (for a DEPEND) or the completing ID's row (for a completion) from both
dependents macros. In the check cycle both results are corrected for the
changes of the two cycles before, which the lookup could not see: a state
change applied at the last edge, and a row write that the macro's
read-before-write did not return. A DEPEND whose bit A is already in the row
is therefore found before it is counted, and is not counted again. The
outcome is registered as commands that the slices apply one cycle later.

A row-valid bit per ID, cleared by core reset, says whether row B holds
anything: a DEPEND to an invalid row writes it whole with only bit A set, a
release of an invalid row reads nothing, and a release marks the row invalid.
A release lowers the dependency count of every ID whose bit is set in the
corrected row, in one cycle. A completion and a DEPEND on the same B in one
check cycle are taken in that order, so the DEPEND sees B committed and does
nothing. A release has priority on the read port, and a DEPEND waits at the
head of the request buffer meanwhile, with ``n_req_ready`` low once the
buffer is full. The pipeline model found that the plan's first form of this
rule, which ORed in-flight DEPENDs into a release, loses a count when one of
them repeats a pair already in the row (case P1 of the protocol models); the
corrected lookup above has no such window.

Allocation. A BEGIN takes the lowest free index of one slice, and the slices
take turns, so that open IDs spread over the four counter banks. A freed ID is
allocatable again about three cycles after its COMMITTED notice is taken.

Issues for free IDs. An issue for an ID that is FREE is counted all the same
and flagged, so that its acknowledgment balances it, and a BEGIN allocates
only an ID whose two counts are zero. The zero flags and the allocation
candidate follow a count two cycles late, so a BEGIN can still take the ID
in that time. The flag is therefore raised only if the ID is still FREE two
cycles after the count, and otherwise the issue counts for the new life. Dropping such an issue would leave its
tag valid, and its later acknowledgment would lower the count of the ID's next
transaction.

Notices. COMMITTED and TIMEOUT notices are per-ID pending bits drained by a
round-robin picker, with the requester kept in flip-flops, so ``n_cdone``
never needs back-pressure and no memory read is needed. An ID is not freed
while its COMMITTED notice is pending.

State memories. The two single-port state macros are indexed by ID, and each
word is one life's record (commit-record address and user tag). A BEGIN writes
whichever macro the pick is not reading in that cycle, and a flip-flop per ID
records which macro holds the ID's record. A BEGIN and a pick therefore never
collide, and a BEGIN is never answered full while an ID is free.

Timeouts. A counter of clk_core cycles runs to CLOSE_TIMEOUT and then marks an
epoch. Each ID in CLOSING has a two-bit age, cleared by its CLOSE and
advanced at each epoch, and is reported timed out when its age reaches two,
between one and two timeouts after its CLOSE. A per-ID cycle counter would
cost 16 flip-flops an ID for no gain in what software can do.

Memories
--------

================== ===== ====================== ==================================================
macro              count use                    access
================== ===== ====================== ==================================================
fakeregfile_64x64  8     tag map, one per lane  write on issue, read on acknowledgment; word is
                                                ID, class and odd parity, the rest unused
fakeram7_128x64    2     transaction state      single port: BEGIN writes, pick reads; word is
                                                commit-record address and user tag
fakeregfile_128x64 2     dependents rows        masked write (one bit, or a whole row), read on
                                                release or DEPEND; bits 0 to 63 and 64 to 127
================== ===== ====================== ==================================================

Every macro sits behind a wrapper that holds its BIST multiplexer and the
BIST compare, so only one fail bit per macro crosses the strip. The kit ships
no usable behavioural model of these three macros, so the project has its own,
written from
their Liberty pin lists, with a one-cycle synchronous read and per-bit write
masks. Their timing views are typical-only, so timing derates them by 10%.

Clocks, resets and modes
------------------------

=============== ========================================== ======= ===============================
clock           source                                     period  registers
=============== ========================================== ======= ===============================
clk_core        port clk_core                              1.0 ns  all tracking logic
clk_cfg         clk_core through a clock gate enabled by   2.0 ns  AXI slave and limits
                cfg_clk_en in every second cycle
tck             port tap_tck, asynchronous                 20 ns   TAP controller
clk_shift0..3   scan-group gates in shift, core cycles     8 ns    scan groups 0 to 3
                0, 2, 4 and 6 of every eight
clk_capture0..3 the same gates in capture, all on          8 ns    scan groups 0 to 3
                core cycle 0
=============== ========================================== ======= ===============================

core_rst_n and cfg_rst_n each pass through a two-flip-flop synchronizer in
their own domain on both edges, and the flip-flops use the result
synchronously. The core reset then passes one more register in each unit
(each lane, bank, slice, the merge network, the sequencer core, the row
pipeline, the north interface, the status registers and the BIST engine),
because a single synchronizer output cannot reach 14,000 flip-flops across
the strip in one cycle; every unit therefore sees the reset at the same
edge. An asynchronous assertion would reach running flip-flops at
any point of their clock cycle, and a limit register caught in its setup
window could read as a value that was never written. The TAP registers are
non-scan flip-flops reset asynchronously by tap_trst_n, so the TAP is reset
with TCK stopped, as IEEE 1149.1 expects.

The timing modes are func, shift, capture and mbist. In func all clocks run
and scan_mode and scan_en are 0. In shift each group clock fires once in
eight core cycles at its own phase, and in capture the four fire together
once in eight cycles. In mbist the BIST engine owns the twelve macros at
speed on clk_core.

Test
----

Scan is full, with clock gating. The non-scan registers are the TAP, the
reset-synchronizer stages, and the scan-group phase counter with the
registered scan enable. There are 32 chains, balanced within one flip-flop
and stitched in placement order, in four groups of eight. The strip is cut
into 32 slices of equal flip-flop count; chain k takes slice k and belongs to
group k modulo 4, so every shift cycle draws current through all the bumps.
One balanced clock trunk reaches the 32 slice taps, and each slice has its
own group clock gate at its tap, so paths between neighbouring slices share
the whole trunk. Functional clock gates sit at the leaves of each slice's tree
and drive their flip-flops directly. No chain crosses between groups, because
a group that fires later would capture its neighbour's new value.

The flow builds the slices after global placement (``flow/stitch.tcl``). It
sorts the scan flip-flops by x and cuts them into 32 slices of 367 or 368.
Slice k gets its own copy of group k mod 4's gate, named after the group gate
with the suffix ``_slice<k>``, placed at the middle of what it drives. Each
chain runs through its slice in a snake over bands of eight rows. The chain
table is written to ``build/flow/scan_chains.tsv``.

A functional gate is copied once for each cluster of its flip-flops in a
slice. A cluster holds at most 20 flip-flops within 20 um of width plus
height, and larger sets are halved across their longer side until they fit.
The original gate serves the first cluster, and each copy is named after it
with the suffix ``_slice<k>_<n>``. Every such leaf gate is an ICGx5 at its
cluster's centre and drives its flip-flops with no buffer between, so it sees
the clock one gate delay (about 40 ps at SS) before them and its enable has
nearly the whole cycle. The tree builder is kept off the leaf gates' nets
(``flow/cts.tcl``). It still builds each slice's gates and ungated flip-flops
as two subtrees and pads the earlier one with delay buffers, but the two now
differ by little: it put in 48 delay buffers in run r13, against 292 in run
r10. A leaf gate or flip-flop that sink clustering leaves alone on a branch
net would see the clock a buffer delay early, so the flow gives it a leaf
buffer of its own.

The configuration clock gate is the only gate with gates below it, and we
keep it as it was. Its output is the root of clk_cfg, so it stays a node of
the tree: one copy for each slice that it reaches, named with the suffix
``_slice<k>`` and placed at the middle of its loads. The four functional gates
below it are leaf gates of the clk_cfg tree like all others. In run r13,
1,110 leaf gates drive their clusters, 539 of them copies, with at most 20
flip-flops each.

The twelve macros' clock pins are left off while the tree is built, and then
each macro gets a clock buffer of its own, fed from the level above the
nearest leaf buffer of its gated clock.

The tree builder balances the tree below each slice gate but not the slices
against one another, so the flow balances them after the tree
(``flow/cts_balance.tcl``). It takes the mean clock latency of each slice's
scan flip-flops, and puts a chain of BUFx2 buffers in front of the gate of
every slice that is earlier than the latest, one buffer for each whole buffer
delay of the difference. The chains and the slice means before and after are
written to ``build/flow/cts_balance.txt``. The setup repair of the same stage
then leaves every buffer and gate of the clock network as it is, because it
would otherwise swap trunk buffers to SLVT and move whole slices away from the
balance.

The scan enable is registered at the start of every eight-cycle period, and
all four group clocks stay stopped for one period after it changes. A 3-bit
phase counter on the ungated clk_core, aligned by core reset, counts the
period. Group k's gate passes the clk_core edge that ends the cycle in which
the phase reads 2k in shift, and every gate passes the edge that ends phase 0
in capture. scan_mode and scan_en are registered together at the edge that
ends phase 7, and the register drives the test enable of every clock gate and
scan flip-flop. A single
scan_en pin cannot otherwise serve both the staggered shift and the common
capture: in the last shift period groups 2 and 3 shift at 4 and 6 ns, and the
capture at 8 ns needs scan_en low everywhere, which leaves no window for a
3.5 ns input delay.

Memory BIST runs March C- on all twelve macros at speed, selected by a TAP
instruction. Pass and fail per macro are read through the TAP and the status
registers. TCK-to-core crossings use two-stage synchronizers, and the
core-to-TCK status uses a synchronized done flag with the failure bits stable
behind it.

Constraints
-----------

Each timing mode has its own SDC in ``constraints/``, built from shared files
by clock and interface. ``tct_functional.tcl`` holds the clocks and budgets of
func and mbist, ``tct_functional_scan.tcl`` the idle chains of those two
modes, ``tct_scan.tcl`` the budgets on the scan-group clocks, ``tct_tap.tcl``
the TAP and its crossings, and ``tct_common.tcl`` the uncertainty, derates,
drivers and loads. ``flow.sdc`` serves synthesis,
placement, the tree and the repairs. It is the func view with scan_mode and
scan_en left free, and it gives the scan pins the windows that the scan modes
give them, so that the flow repairs what the modes judge.

Every port, clocks and resets included, is driven by a BUFx2_ASAP7_75t_R and
loaded with 5 fF. Every budget below holds in all four modes, with a minimum
delay of 0 ps, and counts from the mean clock arrival at the registers of its
clock (``at_mean_arrival``). The resets have no budget and are bounded by the
delays in the exception table.

================== ==================== ======== ======== ===================== =================================
interface          ports                in (ps)  out (ps) func and mbist        shift and capture
================== ==================== ======== ======== ===================== =================================
north              ``n_*``              450      400      clk_core              group clocks of the port's
                                                                                registers
south              ``s_*``              350      400      clk_core              group clocks of the port's
                                                                                registers
phase of clk_cfg   ``cfg_clk_en``       450      .        clk_core              group clocks of the configuration
                                                                                gates
AXI4-Lite          ``axi_*``            900      900      clk_cfg               clocks below the configuration
                                                                                gates
TAP                ``tap_*``            8,000    8,000    tck                   tck
scan chains        ``scan_in``,         3,500    3,500    clk_core              group k mod 4 for chain k
                   ``scan_out``
scan enables       ``scan_en``,         3,500    .        clk_core              clk_core
                   ``scan_mode``
================== ==================== ======== ======== ===================== =================================

In the scan modes the registers behind a functional port lie in whichever
slice placement put them, and slice k is clocked by group k mod 4. A port
therefore gets its budget against the clock of each group that it reaches.
For example ``n_crec_ready`` reaches all four groups and ``cfg_clk_en`` the
gates in groups 0 to 2. The registers below a configuration gate sit about
100 ps later in the tree than the rest of their group, so each copy of that
gate gets a clock of its own with its group's edges (``clk_shift_cfg0`` to
``clk_shift_cfg2``, ``clk_capture_cfg0`` to ``clk_capture_cfg2``), as
``clk_cfg`` does in func. In shift on the global routes of run r10b at FF
(OpenSTA, one corner), the AXI4-Lite inputs hold by 16.9 ps against these
clocks and miss by 98.8 ps against their group's mean. A port that reaches no register (the unread and constant AXI
bits) counts from clk_core.

In func and mbist the chains are idle. The scan enable register is held at 0
by case analysis, since it loads ``scan_mode & scan_en`` and core reset
clears it. SDFH still checks SI against its clock with SE at 0, so the
setup checks of ``scan_in`` into the first flop of each chain and of the last
flop out to ``scan_out`` are dropped, and their hold checks stay. ``scan_out``
follows its last flop there, and the chip does not strobe it (integration
notes).

Exceptions
~~~~~~~~~~

Each exception, the endpoints it covers in each mode, and why the set is the
intended one. The counts come from ``scripts/exception_endpoints.tcl`` on the
global-routed database of run r10b and are the same on its placed database.
The rows of the reset pins in shift and capture come from the scan database
of run r23, whose constraints give core_rst_n a single-cycle path into the
phase counter::

    EXCEPTIONS_DB=build/flow/grt.odb EXCEPTIONS_SDC=constraints/shift.sdc \
      FLOW_OUT=build/flow FLOW_THREADS=2 openroad -no_init -exit scripts/exception_endpoints.tcl

A path exception counts once for each check it changes (setup, hold or both).
Summed this way over the four modes, the script gives 51,382 endpoints, and
sign-off's early run 51,384 (below). Generated clocks on inner pins are not listed:
``clk_cfg`` on the configuration gates, the group clocks on the 32 slice
gates, and the configuration clocks above.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 30 28

   * - exception
     - modes
     - endpoints
     - what they are
     - why it is right
   * - ``scan_mode`` at 0 (``func.sdc``, ``mbist.sdc``)
     - func, mbist
     - 33
     - the enables of the 32 slice gates (held open) and the D pin of the scan enable register
     - the chip holds scan_mode low outside test
   * - ``scan_mode``, ``scan_en`` and ``cfg_rst_n`` at 1 (``shift.sdc``)
     - shift
     - 1
     - the D pin of the configuration reset synchronizer's first stage
     - the tester shifts with cfg_rst_n released and scan_en high
   * - max delay 4 ns and no hold from ``core_rst_n`` to the group clocks (``shift.sdc``)
     - shift
     - 24 setup, 24 hold
     - the D pins of the 24 unit reset registers
     - with scan_en at 1 the scan flops take their scan inputs, so these D pins matter only in capture, which has the same bound
   * - ``scan_mode`` at 1 (``capture.sdc``)
     - capture
     - 0
     - nothing is left constant at an endpoint; it selects the reset bypass and the group enables
     - the tester holds scan_mode high in both scan modes
   * - ``test_en`` at 0 (``tct_functional_scan.tcl``)
     - func, mbist
     - 12,745
     - the SE pins of all 11,766 scan flops and of the 978 clock gates below the slice gates, and the register's own D
     - the register loads scan_mode & scan_en at the edge that ends phase 7 and is cleared by core reset, so with scan_mode at 0 it is 0 from the first core reset on
   * - multicycle 8 (setup) and 7 (hold) through ``test_en`` to the SE pins (``tct_common.tcl``)
     - shift, capture
     - 12,744 each, both checks
     - the same 11,766 scan-flop and 978 clock-gate SE pins
     - test_en changes only at the phase-7 edge and every group gate then stays closed for a period; the ``tap`` run checks it in capture (BIST takes eight times its functional length, scan_en pulses between period boundaries reach no gate)
   * - multicycle 7 (setup) and 6 (hold) from ``scan_en`` (``capture.sdc``)
     - capture
     - 1, both checks
     - the D pin of the scan enable register
     - it loads scan_en only at the edge that ends phase 7, seven cycles after the capture edge; ``tap`` run as above
   * - max delay 4 ns and no hold from ``core_rst_n`` and ``cfg_rst_n`` to the group clocks (``capture.sdc``)
     - capture
     - 69 setup, 69 hold
     - 24 D pins behind core_rst_n (the unit reset registers) and 45 behind cfg_rst_n (39 configuration registers, 5 AXI4-Lite handshake flops, the synchronizer's first stage)
     - the resets bypass their synchronizers in scan mode, the registers on the group clocks sample only at capture pulses, 8 ns apart, and the tester changes the resets only between them. The three phase counter bits, the two scan enable registers and the core reset synchronizer's first stage, on the ungated clk_core, keep single-cycle setup and hold from core_rst_n in both scan modes, with the tester's 450 ps input delay (``tct_scan.tcl``), because their edge places phase 0
   * - max delay 1 ns and no hold from the resets to their synchronizers (``tct_functional.tcl``)
     - func, mbist
     - 2 setup, 2 hold
     - the first stages of the core and configuration reset synchronizers
     - asynchronous inputs; one core period keeps the synchronizers' resolution time
   * - max delay 1 ns and no hold from tck to the BIST start synchronizer (``tct_tap.tcl``)
     - all four
     - 1 setup, 1 hold
     - the first stage of the start synchronizer in the BIST engine
     - the start request is a level that rises on the falling TCK edge in Update-DR and falls in the next Capture-DR, so each level lasts at least two TCK periods (40 core cycles), and the engine starts only on its synchronized rising edge
   * - max delay 1 ns and no hold to the BIST done synchronizer (``tct_tap.tcl``)
     - all four
     - 1 setup, 1 hold
     - the first stage of the done synchronizer in the TAP
     - the done flag is a level held until the next start
   * - max delay 10 ns and no hold from the fail flags to tck (``tct_tap.tcl``)
     - all four
     - 13 setup, 13 hold
     - the TAP's MBIST_STAT capture flops ``dr_shift[13:1]`` (the twelve fail bits and any-failed)
     - the flags are set before done and are captured only behind the synchronized done, two TCK cycles later
   * - no setup from ``scan_in`` and to ``scan_out`` (``tct_functional_scan.tcl``)
     - func, mbist
     - 32 and 32 setup
     - the SI pins of the first flop of each chain, and the 32 ``scan_out`` ports
     - SE is 0, so each flop loads D, and the chip does not strobe scan_out outside the scan modes

Sign-off's early run on the placed database of run r10b counts 51,384
excepted endpoints of 130,556 timed ones over the four modes, against 102,248
of 156,174 with the constraints that the routed run r07 was signed off with
(102,176 of 156,102 there). Most of the difference is the scan enable. The SDCs of r07 timed test_en in func and mbist, where it never
changes, with the eight-cycle multicycle, which covered about 12,700 endpoints
in each check of each of those modes. That exception also covered the D pins
of the scan enable register and of the register that keeps its last value.
The first of them is the register's own hold loop, which passes test_en and
is sampled at every core edge, so it is a single-cycle path. The multicycle
now ends at the SE pins.

``flow.sdc`` is not judged by sign-off. It keeps the reset and tck bounds
above, gives ``scan_in`` and ``scan_out`` eight core cycles (setup) with hold
at the launching edge, and ``scan_en`` seven, as the scan modes do, and bounds
``scan_mode`` by 7.5 ns and the resets by 4 ns where the modes' case analysis
is missing.

Floorplan
---------

The core is a strip five times as wide as tall, between the mesh-stop row
(north) and the memory controllers (south). Data flows from the south edge to
the middle and up to the north edge.

- West end: AXI slave and registers, TAP, BIST engine, reset and clock-control
  logic, with the ``axi_``, ``scan_``, ``tap_``, cfg_clk_en and cfg_rst_n
  pins.
- South edge: the eight tag maps flush with the edge, in channel order, one
  above each channel's pin group, with the lane logic beside the macro's pin
  edge. The macros of channels 0 to 3 are mirrored so that their pins face the
  middle.
- Middle band: the merge network with its head buffers above channels 3 and
  4, banks 0 and 1 west of it and banks 2 and 3 east of it, each with its
  sequencer slice on its north side.
- North edge, middle half: the sequencer core, the row pipeline and the north
  interface, with the ``n_`` pins above them. The four sequencer macros stand
  at most one in each 50 um bump column and never above a tag map, because a
  33.6 um dependents macro and a 28 um tag map do not fit one above the other
  with their halos. The state memories sit flush with the north edge. The
  dependents macros stand 8.64 um (32 rows) below it, and the channel above
  each has no rows, so that east-west wires can cross there on M2, M4 and M6
  (see Routing capacity below). The west dependents macro is mirrored so that
  its pins face the middle.
- clk_core and core_rst_n at the middle of the south edge, between channels 3
  and 4, at the root of the clock trunk.

Signals and clocks route on M1 to M7. M8 and M9 carry only power.

The outline is sized from the routed design at 54% utilization, with the
width five times the height. After global routing at RTL freeze (run r10b),
cells and macros took 16,456 um2, which needs 30,474 um2 of core. Rows come
in eights, so the core is 288 rows (77.76 um) tall and 393.12 um wide, at
53.8%, and the die adds two rows all round, to 394.2 by 78.84 um
(31,079 um2). Placement fences follow the list above for the west end, the
lanes, the merge network, the banks and the slices; the north logic is left
free.

Routing capacity
~~~~~~~~~~~~~~~~

The strip is long and low, so its east-west capacity decides where the
north macros can stand. ``flow/capacity.tcl`` cuts the core every 10 um and
through each north macro after global placement, and counts at each cut the
horizontal tracks on M2, M4 and M6 that macros and supply straps leave, less
the share that global routing keeps back (a quarter on M2, 15% above), and
the signal nets whose pins lie on both sides. Over a macro only M6 remains,
and the nets whose pins all lie at or above the lowest north macro's lower
edge ("above") must cross there or detour south of the macros. A few cuts of
run r11, in tracks and nets:

======== ======== ======= ======= ================ ======================
cut (um) capacity nets    above   capacity above   what stands there
======== ======== ======= ======= ================ ======================
105.5    3,566    1,823   939     1,940            slice 1
125.0    2,440    1,609   1,082   810              west dependents macro
135.5    3,566    1,679   1,124   1,940            sequencer core
174.8    2,829    1,579   950     1,204            state memory 0
220.3    2,829    1,362   839     1,204            state memory 1
269.8    2,440    1,194   697     810              east dependents macro
305.5    3,566    1,670   843     1,940            slice 2
======== ======== ======= ======= ================ ======================

Everywhere the nets take at most two thirds of the capacity, but above the
dependents macros the north band's own nets exceed what crosses over them.
With the macros flush with the north edge, 389 tracks crossed the west one
(M6 only) against 881 nets, and global routing overflowed there and nowhere
else. The channel over each dependents macro raises that to 810 tracks, and
taking four of its six M6 supply pairs off (see Power) adds about 40 more.

With all that, the first global route of run r15 still left 42 overflows,
each one to three tracks over, at the south edge of the west dependents
macro's halo and at two places in the middle of the strip. Since run r16
global routing holds back a tenth of M4 to M7 instead of 15% (the table above
counts 15%), and its first route leaves no overflow on any layer.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps as wide and as close as the kit allows (2 um every 6 um for each net),
with macro grids of 0.216 um M5 straps over each macro's M4 supply pins. Over
each dependents macro only every third M6 pair crosses, enough to take its
macro straps up to M7, so that signals get more of the only east-west layer
there. Supply comes
from bumps at a 50 um pitch, VDD and VSS alternating along each row and
between rows. Two rows fall over the block, at half its height minus and plus
25 um, with bumps at x = 25 + 50k um. Each bump feeds the grid at the M9
strap points under its 20 um pad, and these points are the sources of the
static IR analysis.

Static IR drop is judged per rail at 1.25 times two powers: the functional
peak (all channels issuing and acknowledging every cycle with commits
running, all twelve macros active at 2 mW for a tag map and 3 mW for the
others) and the average over the worst shift cycle (one group shifting, the
macros idle at 0.05 mW). The limit is 3% of the supply, which is 2.4% at the
unscaled power, since static drop is linear in current.

RTL freeze
----------

The RTL is frozen at commit 88986df. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its commit names it.
