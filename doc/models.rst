Protocol models
===============

Persist ordering is the block's main job, so it is checked with two Murphi
models before the RTL of the lanes, merge network, banks and sequencer is
written. ``model/messages.m`` describes the requesters, the channel links, the
mesh stop and the block at transaction level. ``model/pipeline.m`` describes
the tracking pipeline cycle by cycle, with the tables of the specification.
Both run under rumur (Debian package ``rumur``), whose generated C is
compiled with ``cc -O2 -mcx16`` and run on four threads.

.. code-block:: sh

   make -C model

The build goes to ``build/model``. The verifier stops with an error status
when an invariant, an assertion or a liveness property fails, when a cover
statement is never reached, or when the pipeline model reaches a state that
only idle cycles leave. Idle fields are undefined, so that states differing
only in dead data are counted once.

Message model
-------------

Every rule is one message or one step of one party, in any order. The
requesters send BEGIN, CLOSE and DEPEND, write persists and take notices.
Each memory controller issues and acknowledges persists over a credit link
with the link reset ``up``. The mesh stop takes commit records and completes
them with ``n_cdone``. The block keeps the five states, generations, log and
data counts, dependents rows, COMMITTED and TIMEOUT notices, and a core reset
alone. A CLOSE is counted once every pair that sat in a lane when it was
accepted has been taken, which is the watermark rule at this level of detail.
A message that no state expects stops the check, unless the interface
specification drops and flags it, in which case the model drops it and
sets the flag.

============================= ======= ============================================
size                          model   why it is enough
============================= ======= ============================================
IDs                           2       BEGIN can find no ID, and two IDs can wait on
                                      each other
requesters                    2       one per ID, plus the full answer
lanes, tags per lane          2, 1    a tag is reused in the pair that ends it
lane depth (credits)          1       a CLOSE can meet a pair still in the lane
generations                   2       every second life wraps
persists in flight            2       two lives or two lanes at once
core resets per run           1       a reset meets every state once
============================= ======= ============================================

The checks are listed below.

* A commit record leaves only when no log persist of its ID is outstanding at
  any controller and no transaction it waits for lacks a durable record. Both
  are judged from the controllers' and the mesh stop's side, not from the
  block's counts.
* Exactly one commit record per life, and a second record of one ID never
  reaches the mesh stop.
* A notice reaches the requester that opened the life, with its generation,
  and COMMITTED comes after the record is durable.
* An ID is never freed or reallocated while its notice is pending, while a
  persist of it is outstanding at a controller, or while its record is at the
  mesh stop.
* A DEPEND that matches B's generation names B's current life. A DEPEND that
  waits in the channel while B is freed ages by one life and is withdrawn
  before its generation can come round again (the 3,000-cycle rule).
* Lane credits and lane contents never exceed the depth, and every valid tag
  is backed by a persist at its controller.
* ACK_UNEXPECTED, TAG_BUSY, ISSUE_FREE and CDONE_UNEXPECTED are never raised
  in a well-formed run, including across a core reset. DEP_SELF is reached
  and flagged.
* From every state the block can drain to all IDs FREE, unless two IDs wait
  on each other, in which case both are in CLOSING and both have sent their
  TIMEOUT notice (checked as a liveness property).

Core reset is modelled with the partners' side of the integration rules.
While ``n_up`` and ``up`` are low, each controller clears its credits and
forgets every persist that it took before the link came up, the mesh stop
forgets the records it holds, and each requester drops its transactions. The
reset ends only after every partner has seen the link low, because a reset
pulse lasts at least four cycles.

The run explores about 5.0 million states, in 50 s on an idle machine and
about 210 s on a loaded one.

Pipeline model
--------------

Here one rule is one rising edge of clk_core. All registers take their next
value from the present state, and the environment chooses the inputs of the
cycle. The model holds the lane link register, the tag map and its tag-valid
bit, the tag-map read stage, the lane FIFO, the merge head buffer with its
registered refill and pop, the credits, the merge accept in rotated order
with at most two keys per bank and whole entries only, the sum, transport and
counter-write stages with their arrival stamps, the counters, the watermark,
the close stamp and close-counted bit, eligibility with the mask of the IDs in
stages 9 and 10, the round-robin pick, the grant at stage 10 with the
state-memory read, the two state memories with the per-ID select bit, the
dependents row pipeline (state check, read, write, row-valid bits, masked
write, repeated-pair marking, release with priority on the read port),
COMMITTED notices, free and BEGIN.

Stamps are kept as ages, the number of cycles since the stamp was taken. Every
stamp compare in the RTL depends only on differences of 8-bit stamps, so ages
give the same outcome. The model asserts that every age in a compare stays
below 8, which is the half range of a 4-bit stamp, and the RTL's 8-bit stamp
leaves a far larger margin.

=========================== ========= =======================================
size                        model     specification
=========================== ========= =======================================
IDs, banks                  2, 1      128, 4
lanes, tags per lane        2, 1      8, 64
credits per lane            2         8
head buffer                 1         3
generation bits             2         8
pairs per cycle             1 lane    8 lanes
=========================== ========= =======================================

The head buffer is cut to one entry so that the lane FIFO and the refill hop
are used at all with two credits. Both IDs share one bank, so a third key in
a cycle must wait. The pick among slices is then a single slice, which leaves
the stage-10 grant and its mask as the only protection against a repeated
pick.

The model runs in two configurations, because together they do not finish in
five minutes.

=========== ===================================== =========== ==========
run         environment                           states      time
=========== ===================================== =========== ==========
events      one life per ID, one persist per      512,000     about 25 s
            life, no DEPEND
dependents  two lives per ID, two DEPENDs per     24,000      about 1 s
            life, no persists
=========== ===================================== =========== ==========

The checks are listed below.

* Counts never go below zero or above their bound.
* A close is counted only when no issue of its ID, sampled up to the CLOSE's
  own edge, is still on its way to the counter (R5).
* One commit record per life, and the state-memory word read at the pick
  belongs to the life being committed (R1, and the BEGIN and pick sharing a
  macro).
* The commit record leaves with the log persists durable and the
  dependencies durable, as in the message model.
* Each dependency count equals the number of its row bits plus its DEPENDs
  in flight, at every edge, so it returns to zero exactly (R3, R6).
* Stamps in a compare stay below half their range (R7).
* A state that only idle cycles leave, other than the end of the run or a
  dependency cycle, is a deadlock.

Covers confirm that both head buffers fill, the FIFO is used, a close waits
for an issue, a repeated DEPEND is in flight behind the first, a release meets
a DEPEND, an ID reaches its second life, and a BEGIN meets a pick.

What the models leave out
-------------------------

* The events and dependents configurations never run together, so a DEPEND
  is never checked against persists in the same run, and the events run has
  one life per ID.
* More than one persist per life in the pipeline model, more than one pair
  per cycle, and more than one tag per lane in either model.
* ``n_crec_ready`` and ``n_note_ready`` are always high in the pipeline model.
  The specification gives no stall for ``n_crec_ready`` low (see below).
* The pipeline model has no core reset, no TIMEOUT notice and no MAX_OPEN.
  The message model covers reset, TIMEOUT and the BEGIN full answer.
* The pick among four slices, the per-lane key limits of four banks, and the
  14-cycle latency are not checked.
* A BEGIN answer is given in the same step as the BEGIN in the message model.
* cfg reset, the AXI slave, the TAP and BIST.

Findings
--------

Each finding below is to become a testbench test.

M1. A requester that keeps its ID across a core reset closes another life
(message model, plan incomplete). Generations restart at 0 after core reset,
so a pre-reset CLOSE or DEPEND matches a new life exactly. The trace, in
steps:

==== =============================================================
step event
==== =============================================================
1    requester 1 gets ID 1, generation 0, and writes two data persists
2    requester 1 presents DEPEND(1, 0, 1, 0), which is held
3    core reset; controllers, mesh stop and requesters see the link low
4    reset ends; requester 0 gets ID 1, generation 0
5    the held DEPEND is taken and flagged DEP_SELF
6    requester 1, still holding (1, 0), sends CLOSE(1, 0)
7    requester 0 writes a log persist for ID 1
8    the CLOSE is accepted, ID 1 moves to CLOSING with log count 0
9    the commit record leaves while requester 0's log persist is not
     even issued
==== =============================================================

At the ports: BEGIN to ID 1 (generation 0) for requester A, pull core_rst_n
low for four cycles with A's CLOSE held on ``n_req``, give requester B ID 1
(generation 0) after ``n_up`` rises, then present A's CLOSE(1, 0). The block
accepts it without REQ_STALE. The fix is an integration rule: a requester
treats ``n_up`` low as the end of every transaction it holds, drops every ID
and generation it knows, and withdraws any request it presents. The model
includes this rule, and the run above used a copy without it.

P1. A release loses a count when it ORs in a repeated DEPEND (pipeline model,
plan wrong). The plan lets a release OR the bits of DEPENDs to the same row
that are still in flight. A DEPEND that repeats a pair already in the row has
raised the count too, and the OR turns its raise and the row bit into one
decrement, so the waiting ID is left at 1 and never commits. Edges are
numbered from the first BEGIN:

===== ================================================================
edge  event
===== ================================================================
2     BEGIN, answered with ID 0
4     CLOSE(0)
5     BEGIN, answered with ID 1
7     DEPEND(1, 0), which sets bit 1 of row 0 at edge 10
10    DEPEND(1, 0) again
11    n_cdone(0). The second DEPEND passes its state check at this edge
      (ID 0 is still COMMIT_SENT), raising ID 1's count to 2, and the
      release takes the read port
13    the release applies bit 1 and ORs in the second DEPEND: ID 1 drops to
      1 and stays there
===== ================================================================

The fix, now in the model: a release cancels every DEPEND to the same row
still behind it, and each cancelled DEPEND lowers the count it raised. The
release itself lowers the IDs whose row bits it read. The DEPEND being
written in the cycle of the release read is ORed into the read data, because
the macro returns the old row, and it still completes its own write or
lowering. The counts then match the rows at every edge. With the plan's OR,
the dependents run stops at the invariant, and with the invariant removed it
stops at a deadlock.

Two runs with the earlier plan show that the checks catch R1 and R5. With the
watermark taken over the lanes and merge stages only, an issue sampled at
edge t, a CLOSE at t+3 and the close counted at t+5 while the +1 is still in
transport, so the close-order check fails. Without the mask of stages 9 and
10 and the grant check, an ID alone eligible is granted at two successive
edges and the second commit record fails the one-record check. Both pass with
the plan as it stands.

Decisions
---------

The specification left the points below open. The models use these choices,
and the RTL should follow them.

* Requesters drop every ID and generation when ``n_up`` falls (M1).
* A release cancels the DEPENDs to its row that are behind it, and each
  lowers its own count (P1).
* The state check of a DEPEND sees the ID states before the edge, so a DEPEND
  checked at the ``n_cdone`` edge passes and is then cancelled by the release.
* A release takes the read port, and the DEPEND at the state check holds for
  one cycle. ``n_req_ready`` is low while a DEPEND waits at the state check.
* A close has passed the watermark when every stamp in flight is newer than
  its own. An issue with the CLOSE's stamp counts first.
* A lane returns a credit when an entry enters the head buffer. The lane sees
  a pop one cycle late, so a head buffer entry is refilled at the earliest in
  the cycle after its pop.
* BEGIN writes the state memory of the new generation's parity, or the other
  one when the pick reads that memory in the same cycle. The per-ID select
  bit records the choice.
* With the notice taken at once, an ID can be freed at the edge after its
  ``n_cdone``, one edge before its release is applied. This is safe because a
  DEPEND naming the ID's next life reaches the row at least three edges
  later. An RTL with a shorter path from BEGIN to the row write must make the
  free wait for the release.

The specification gives no stall for ``n_crec_ready`` low. The pick would
overwrite a commit record still waiting in the output register, so the pick
must stop while the stage 11 and 12 registers cannot take another record. The
pipeline model holds the ready high and does not check this.
