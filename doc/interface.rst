Copepod-TCT interface
=====================

This page gives everything that can be seen at the ports of ``copepod_tct``
and in its registers. A testbench and a reference model are written from it,
so every rule that can be checked at the ports is stated here, with the
outcome wherever two requests meet on one ID, tag, address or memory.

The sizes below use ``IDS`` (tracked IDs, a multiple of four from 96 to 128,
set in ``rtl/tct_pkg.sv``), with IDs ``0`` to ``IDS-1``.

Ports
-----

All ports except the AXI4-Lite and TAP ports are sampled and driven on the
rising edge of ``clk_core``. Every output is driven from a flip-flop. The
north channels and the AXI4-Lite channels follow the usual valid/ready rule:
a transfer happens at an edge where both are 1, and a valid output, once
raised, stays 1 with its fields unchanged until that transfer.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== =============================================================
port           dir width meaning
============== === ===== =============================================================
clk_core       in  1     core clock, 1.0 GHz, a quarter of the DRAM clock
core_rst_n     in  1     core reset, active low
cfg_rst_n      in  1     configuration reset, active low
cfg_clk_en     in  1     phase of clk_cfg: high in every second clk_core cycle
tap_trst_n     in  1     TAP reset, active low, asynchronous, low at power-up
scan_mode      in  1     1 in the shift and capture modes, 0 otherwise
scan_en        in  1     1 while shifting
scan_in        in  32    scan chain inputs
scan_out       out 32    scan chain outputs
============== === ===== =============================================================

BEGIN requests and responses (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===========================================================
port              dir width meaning
================= === ===== ===========================================================
n_open_valid      in  1     a BEGIN is presented
n_open_ready      out 1     the block accepts a BEGIN at this edge
n_open_src        in  6     requester, returned in the response and in notices
n_open_addr       in  48    commit-record line address (physical address bits 53:6)
n_open_utag       in  16    user tag, written into the commit record
n_open_rsp_valid  out 1     a BEGIN response is presented
n_open_rsp_ready  in  1     the requester takes the response at this edge
n_open_rsp_ok     out 1     1: an ID was allocated; 0: full, no ID
n_open_rsp_id     out 7     allocated ID (0 when full)
n_open_rsp_gen    out 8     generation of the allocated ID (0 when full)
n_open_rsp_src    out 6     n_open_src of the BEGIN
================= === ===== ===========================================================

CLOSE and DEPEND requests (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===========================================================
port              dir width meaning
================= === ===== ===========================================================
n_req_valid       in  1     a request is presented
n_req_ready       out 1     the block accepts the request at this edge
n_req_op          in  1     0: CLOSE, 1: DEPEND
n_req_id          in  7     the transaction that closes, or that waits (A)
n_req_gen         in  8     its generation
n_req_dep_id      in  7     DEPEND only: the transaction waited for (B)
n_req_dep_gen     in  8     DEPEND only: its generation
================= === ===== ===========================================================

Notices (north)
~~~~~~~~~~~~~~~

================= === ===== ===========================================================
port              dir width meaning
================= === ===== ===========================================================
n_note_valid      out 1     a notice is presented
n_note_ready      in  1     the requester side takes the notice at this edge
n_note_kind       out 1     0: COMMITTED, 1: TIMEOUT
n_note_id         out 7     ID of the transaction
n_note_gen        out 8     its generation
n_note_src        out 6     its requester (n_open_src of its BEGIN)
================= === ===== ===========================================================

Commit records (north)
~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===========================================================
port              dir width meaning
================= === ===== ===========================================================
n_crec_valid      out 1     a commit-record write is presented
n_crec_ready      in  1     the mesh stop takes it at this edge
n_crec_id         out 7     ID of the committing transaction
n_crec_gen        out 8     its generation
n_crec_addr       out 48    n_open_addr of its BEGIN
n_crec_utag       out 16    n_open_utag of its BEGIN
n_cdone_valid     in  1     the commit record is durable (always accepted)
n_cdone_id        in  7     n_crec_id of that record
n_cdone_gen       in  8     n_crec_gen of that record
n_up              out 1     north link state: 0 while the core is in reset
================= === ===== ===========================================================

Channel event links (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are eight links, ``c`` = 0 to 7, with channel 0 at the west end.

================= === ===== ===========================================================
port              dir width meaning
================= === ===== ===========================================================
s_chc_iss_valid   in  1     a persist is issued
s_chc_iss_tag     in  6     its tag on this channel
s_chc_iss_id      in  7     its transaction ID
s_chc_iss_class   in  1     0: log persist, 1: data persist
s_chc_ack_valid   in  1     a persist is durable
s_chc_ack_tag     in  6     its tag
s_chc_credit      out 1     one credit is returned in this cycle
s_chc_up          out 1     link state: 0 while the core is in reset
================= === ===== ===========================================================

AXI4-Lite (west)
~~~~~~~~~~~~~~~~

The slave has the usual AW, W, B, AR and R channels (``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``). They
are sampled and driven on the rising edges of clk_cfg, which are the rising
edges of clk_core that follow a cycle with cfg_clk_en high. There is no AxPROT.

TAP (west)
~~~~~~~~~~

``tap_tck`` (up to 50 MHz), ``tap_tms``, ``tap_tdi``, ``tap_tdo`` and
``tap_trst_n``, as IEEE 1149.1 describes them. TMS and TDI are sampled on the
rising edge of TCK and TDO changes on the falling edge.

Clocks and resets
-----------------

clk_core runs whenever any reset is asserted. cfg_clk_en must be high in
exactly every second clk_core cycle, from before cfg_rst_n is released, so
that clk_cfg is clk_core divided by two.

The two synchronous domains are reset through two-flip-flop synchronizers on
both edges. A cfg reset takes effect at the third rising edge of clk_cfg
after the pin falls (edges are counted from the first one that samples it
low) and ends likewise after the pin rises. The core reset passes one more
register in each unit, so it takes effect at the fourth clk_core edge and
ends at the fourth edge after the pin rises. A reset pulse must last at least
four cycles of its clock. The first core reset after power-up must last at
least five: every scan flip-flop's scan enable comes from a register that the
reset itself clears at the third edge, so until then a flip-flop may load its
scan input, and the gate netlist reaches its reset state one edge later than
the RTL (scripts/xcheck.sh, which fails with a four-cycle pulse).

============ ================================================ =======================================
reset        what it clears                                   what keeps running
============ ================================================ =======================================
core_rst_n   every transaction (all IDs FREE, generation 0),  the AXI slave, the limits, the TAP
             counts, tag-valid and row-valid bits, lane and
             north buffers, status counters and error flags,
             the BIST engine and its results
cfg_rst_n    the AXI slave and the limits (to reset values)   all transaction tracking
tap_trst_n   the TAP controller and its instruction register  everything else
============ ================================================ =======================================

While a domain is in reset its ports accept nothing. In core reset
``n_up`` and every ``s_chc_up`` are 0, no credits are returned,
``n_open_ready`` and ``n_req_ready`` are 0 and every north valid output is 0.
``n_cdone_valid`` is ignored. It is taken from the edge at which n_up rises. In cfg reset every AXI ready and valid output
is 0. The TAP is reset asynchronously by tap_trst_n, with TCK stopped or
running.

When the core reset ends, ``n_up``, ``n_open_ready`` and ``n_req_ready`` rise
together, and every ``s_chc_up`` rises; credits start one cycle later. The AXI ready outputs rise at the
third clk_cfg edge after cfg_rst_n rises, and the slave takes an address at
the next clk_cfg edge.

Channel links
-------------

A link carries at most one issue and one acknowledgment in a cycle, called a
pair. A pair with either valid bit set takes one credit. The partner holds a
credit count that is zero while ``s_chc_up`` is 0, adds one for every cycle
with ``s_chc_credit`` high, and sends a pair only while the count is above
zero. A pair sent without a credit is a protocol fault whose outcome is not
specified. After core reset ends, ``s_chc_up`` rises and the lane returns as
many credits as LANE_CREDITS allows (one a cycle), then one for every pair
that it has passed on. With LANE_CREDITS at 8 and no stall in the block, a
link sustains one pair every cycle.

A lane ignores its link inputs while ``s_chc_up`` is 0. It keeps a tag-valid
bit for each of its 64 tags. Within a pair the acknowledgment is applied
before the issue.

============================================= ==============================================================
event                                         outcome
============================================= ==============================================================
issue of tag T, T not valid, ID < IDS         T becomes valid with this ID and class; the issue is counted
issue of tag T while T is valid               dropped; error TAG_BUSY
issue with ID at or above IDS                 dropped; error ISSUE_BAD_ID (only when IDS < 128), unless the
                                              tag is valid, which gives TAG_BUSY alone
issue for an ID that is FREE when counted     counted all the same; error ISSUE_FREE
acknowledgment of tag T, T valid              T becomes invalid; the acknowledgment is counted against the
                                              ID and class of T's issue
acknowledgment of tag T, T not valid          dropped; error ACK_UNEXPECTED
issue and acknowledgment of one tag T in a    the acknowledgment ends T's earlier persist (or is unexpected
pair                                          if T was not valid), then the issue starts a new one
acknowledgment whose tag-map word fails its   T becomes invalid, the acknowledgment is dropped; error
parity check                                  PARITY. The count stays up, so the ID never commits
============================================= ==============================================================

Tag-map words carry odd parity, so a word of zeros fails the check. A BIST run
leaves zeros in every tag map, which gives a way to test the PARITY error (see
Memory BIST).

Counting
--------

Each ID has two counts, outstanding log persists and outstanding data
persists. A counted issue adds one to the count of its ID and class, and a
counted acknowledgment subtracts one. Counts never go below zero or above
512, because every count is backed by a valid tag. The counts belong to the
ID, not to one of its lives, and are cleared only by core reset.

Any number of events per cycle are taken. With at most two distinct (ID,
class) keys in each group of IDs with the same ID modulo 4 among one cycle's
sixteen events, all sixteen are taken in that cycle. Events with more keys
than that wait in the lanes and are taken in later cycles, with back-pressure
through credits.

Transactions
------------

An ID is in one of five states.

============ ===================================================== ====================================================
state        entered by                                            left by
============ ===================================================== ====================================================
FREE         core reset, or the end of DRAINING                    a BEGIN that allocates it
OPEN         BEGIN                                                 CLOSE with its ID and generation
CLOSING      CLOSE                                                 the commit pick
COMMIT_SENT  the commit pick; n_crec carries the record            n_cdone with its ID and generation
DRAINING     n_cdone; a COMMITTED notice is queued and its         its data count is zero and its COMMITTED notice
             dependents are released                               has been taken; its generation then advances by one
============ ===================================================== ====================================================

BEGIN
~~~~~

A BEGIN allocates an ID that is FREE with both counts zero, while fewer than
MAX_OPEN IDs are outside FREE. Which such ID is returned is free. The
response carries the ID's current generation (0 for the first life after core
reset, then one more for each life, modulo 256) with ``ok`` = 1. When no ID
qualifies, the response has ``ok`` = 0, ID 0 and generation 0, and the BEGIN
is counted in BEGIN_FULL; the block never holds a BEGIN for lack of an ID.
Responses come in the order of the BEGINs, and a BEGIN's commit-record address
and user tag are kept for the ID's life. A BEGIN can be accepted in every
cycle while responses are taken at once. A request may name the ID from the
edge at which its response transfers.

CLOSE
~~~~~

CLOSE(X, g) with X OPEN in generation g moves X to CLOSING; any other CLOSE
is dropped with error REQ_STALE. A request or completion naming an ID at or
above IDS finds it FREE. CLOSE states that every persist of the
transaction has been issued. Every issue sampled on a channel link at or
before the clock edge at which the CLOSE is accepted is counted before the
close takes effect; an issue sampled later may be counted before or after it.

DEPEND
~~~~~~

DEPEND(A, a, B, b) makes A wait for B. A and B must differ, or the request is
dropped with error DEP_SELF whatever A's state. A must be OPEN in generation
a, or the request is dropped with error REQ_STALE. If B is OPEN, CLOSING or COMMIT_SENT in generation
b, A will not commit before B's n_cdone. Otherwise B has committed, or names
an earlier life, and the request has no further effect. A repeated DEPEND of
one pair counts once. A DEPEND followed by a CLOSE of A is applied before the
CLOSE, because requests are taken in order.

A DEPEND names B no later than 3,000 cycles after B's BEGIN response. At the
full BEGIN rate an ID passes through at most one life in 12 cycles, so its
8-bit generation cannot come round again within that time.

The block cannot resolve a cycle of dependencies. Such IDs stay in CLOSING,
and each is reported by a TIMEOUT notice within those bounds.

Commit
~~~~~~

An ID in CLOSING is picked for commit once its close has been counted, its
log count is zero and every B that it waits for has had its n_cdone. The pick
moves it to COMMIT_SENT and sends exactly one commit-record write, carrying
the ID, generation, address and user tag. Commit records may leave in any
order that these rules allow. At most one is sent in a cycle.

With nothing else in flight, an acknowledgment sampled at edge t that makes
an eligible ID's log count zero puts its commit record on ``n_crec`` (valid
sampled high) at edge t+14 or earlier.

Completion and notices
~~~~~~~~~~~~~~~~~~~~~~

n_cdone(X, g) with X in COMMIT_SENT in generation g moves X to DRAINING,
releases every ID that waits for X, and queues a COMMITTED notice for (X, g).
Any other n_cdone is dropped with error CDONE_UNEXPECTED. X becomes FREE,
with its generation advanced, once its data count is zero and its COMMITTED
notice has been taken.

A TIMEOUT notice may be sent once an ID has been in CLOSING for
CLOSE_TIMEOUT cycles, and is sent for an ID still in CLOSING
2 x CLOSE_TIMEOUT + 16 cycles after its CLOSE, at most once in each life.
Sent means presented on n_note; cycles in which n_note holds another notice
or n_note_ready is low are added. When CLOSE_TIMEOUT changes while an ID is
in CLOSING, these bounds hold with the smallest and the largest value in
effect since its CLOSE, and no notice is owed if it was 0 meanwhile. The ID
stays in CLOSING and may still commit. Error CLOSE_TIMEOUT counts these notices. CLOSE_TIMEOUT of
zero sends none.

Notices of different IDs may come in any order. At most one notice is sent in
a cycle. An ID's TIMEOUT notice comes before its COMMITTED notice, and is sent
even when the ID commits after it has timed out.

Requests that meet
------------------

==================================================== ===================================================================
case                                                 outcome
==================================================== ===================================================================
issue and acknowledgment of one tag in one pair      the acknowledgment first, then the issue (see Channel links)
two events of one (ID, class) key in one cycle       both counted, in the same cycle or later; the net count is exact
issue sampled in the same cycle as the CLOSE         counted before the close takes effect
DEPEND(A, B) against B's n_cdone                     A commits after that n_cdone whatever the order; a DEPEND accepted
                                                     after the n_cdone has no effect
repeated DEPEND(A, B), also in consecutive cycles    counts once
BEGIN in the same cycle as a commit pick             both proceed; neither waits
CLOSE(X) and n_cdone(X) in one cycle                 each acts on X's state as it is; they never match the same life
n_cdone for an ID whose data count is not zero       DRAINING until the count reaches zero
AXI access during core reset                         answered normally; reads of core state return reset values,
                                                     writes to the limits take effect
AXI write and read of one register at the same edge  the read returns the old or the new value (order free)
MBIST start while BIST runs                          ignored
issue for a FREE ID and a BEGIN that allocates that  order free: the issue first (ISSUE_FREE, and the ID is not
ID                                                   allocated until its count is zero) or the BEGIN first (the
                                                     issue counts for the new life, no error)
==================================================== ===================================================================

Registers
---------

The AXI4-Lite slave takes one write (AW and W in either order, or together)
and one read at a time; each address is answered after its handshake with
OKAY, or SLVERR for an address that is not in the table (reads then return
0). Address bits 1:0 are ignored and ``axi_wstrb`` selects the bytes written.
Writes to read-only registers are ignored with OKAY.

======== ============== ==== ================= ==============================================================
address  name           type reset             fields
======== ============== ==== ================= ==============================================================
0x000    BLOCK_ID       RO   0x54435401        block identifier
0x004    PARAMS         RO   see fields        [7:0] IDS, [15:8] lane depth (8), [23:16] generation bits (8)
0x010    MAX_OPEN       RW   IDS               [7:0] most IDs outside FREE; values above IDS act as IDS;
                                               reads back as written
0x014    CLOSE_TIMEOUT  RW   0xFFFF            [15:0] cycles in CLOSING before a TIMEOUT notice; 0 disables
0x018    LANE_CREDITS   RW   8                 [3:0] credits each lane returns after core reset; 0 acts as 1,
                                               above 8 as 8; taken when core reset ends; reads back as
                                               written
0x020    STATUS         RO   0                 [0] n_up, [15:8] IDs outside FREE, [23:16] IDs in CLOSING that
                                               have timed out
0x024    ERROR_FLAGS    W1C  0                 one bit for each error kind below, set when it occurs
0x028    TIMEOUT_ID     RO   0                 [6:0] lowest timed-out ID still in CLOSING, [31] valid
0x030    COMMITS        RO   0                 [31:0] commit records sent, modulo 2^32
0x034    BEGIN_FULL     RO   0                 [15:0] BEGINs answered full, saturating
0x040+4k ERROR_COUNT_k  RW   0                 [15:0] errors of kind k, saturating; any write clears it,
                                               whatever its data and strobes
0x080    INSPECT_ID     RW   0                 [6:0] ID shown by INSPECT_STATE and INSPECT_COUNTS; an ID
                                               at or above IDS reads 0 in INSPECT_STATE and INSPECT_COUNTS
0x084    INSPECT_STATE  RO   0                 [2:0] state (0 FREE, 1 OPEN, 2 CLOSING, 3 COMMIT_SENT,
                                               4 DRAINING), [3] close counted, [4] COMMITTED notice pending,
                                               [5] timed out, [15:8] generation, [21:16] requester,
                                               [30:24] number of IDs it waits for; for a FREE ID only the
                                               state and the generation are defined, and [3] and [5] only
                                               in CLOSING
0x088    INSPECT_COUNTS RO   0                 [9:0] log count, [25:16] data count
0x0C0    MBIST_STATUS   RO   0                 [0] running, [1] done, [2] any macro failed, [27:16] failed
                                               macro k at bit 16+k
======== ============== ==== ================= ==============================================================

An error in the same cycle as a W1C write of its flag leaves the flag set.
The fail bits of MBIST_STATUS are valid while its done bit is 1.
Bits outside the fields read as 0, and writes to them are ignored.
INSPECT_STATE and INSPECT_COUNTS follow INSPECT_ID within four clk_core
cycles. INSPECT_STATE shares a lookup with CLOSE and DEPEND, so it is exact
once no such request has been presented for eight cycles; under request
traffic it may show an older word of the same ID. The registers marked RW and BLOCK_ID, PARAMS are in the cfg domain. The
others show core state, so they read as their reset values during and after a
core reset; ERROR_FLAGS, TIMEOUT_ID, COMMITS, BEGIN_FULL and the ERROR_COUNT
values are cleared by core reset (an ERROR_COUNT write clears the count and
is not kept). A write acts once, within four clk_core cycles after its
BVALID rises; this holds for the limits, ERROR_FLAGS and ERROR_COUNT_k.

======= ================= ==================================================
kind k  name              event
======= ================= ==================================================
0       ACK_UNEXPECTED    acknowledgment of a tag that is not valid
1       TAG_BUSY          issue of a tag that is still valid
2       ISSUE_FREE        issue counted for an ID that is FREE
3       ISSUE_BAD_ID      issue with an ID at or above IDS
4       PARITY            tag-map word failed its parity check
5       CDONE_UNEXPECTED  n_cdone that matches no ID in COMMIT_SENT
6       REQ_STALE         CLOSE or DEPEND whose ID and generation are not OPEN
7       DEP_SELF          DEPEND of an ID on itself
8       CLOSE_TIMEOUT     TIMEOUT notice sent
======= ================= ==================================================

Several events of one kind in one cycle each count. An error is counted a
few cycles after the event that causes it, and COMMITS counts a commit record
at the edge at which ``n_crec`` transfers it, so these registers are exact once
the block has been quiet for eight cycles.

Memory BIST and TAP
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001`` and resets to IDCODE.

=========== ====== =========== =====================================================================
instruction code   data length data register
=========== ====== =========== =====================================================================
IDCODE      0x1    32          0x10000001 (version 1; part and manufacturer fields are zero)
MBIST_START 0x8    1           Update-DR with 1 starts a BIST run; captures 0
MBIST_STAT  0x9    14          captured at Capture-DR: [0] done, [1] any failed, [13:2] failed macro
BYPASS      0xF    1           bypass; every other code also selects it
=========== ====== =========== =====================================================================

A BIST run takes every macro from the functional logic, runs March C- on it
at clk_core speed ({w0} up {r0,w1} up {r1,w0} down {r0,w1} down {r1,w0}
{r0}), and returns the macros. It ends within 4,000 clk_core cycles. The done
flag and failure bits reach MBIST_STATUS at once and MBIST_STAT within five
TCK cycles. The engine sweeps addresses 0 to 127 for every macro at once, and
the 64-word tag maps take part only in the lower half, so a tag map word is
left untouched for up to 509 steps of the march. Macros are numbered 0 to 7 for the tag maps of channels 0 to 7, 8
and 9 for the two state memories, and 10 and 11 for the dependents rows of
IDs 0 to 63 and 64 to 127.

BIST is run with no transaction open and the links idle. It leaves zeros in
every macro. Tag-valid and row-valid bits are not changed, so an
acknowledgment of a tag issued before the run fails its parity check.

Scan
----

In the shift mode (scan_mode 1, scan_en 1) the 32 chains shift from
``scan_in[k]`` to ``scan_out[k]``. The eight-cycle period is counted from core
reset. With scan_mode at 1 the reset pin reaches the phase counter directly,
so phase 0 is the cycle that ends at the first clk_core edge after core_rst_n
rises, and with scan_en already at 1 the first shift edge of group k is the
(17 + 2k)th clk_core edge after the rise. In the capture mode every scan-group clock fires once
in eight core cycles, so the whole block, BIST included, runs eight times
slower than in the functional mode. The block samples scan_en at the start of
every eight-cycle period and keeps every clock of the scan groups stopped for
one whole period after a change, so scan_en may change at any time after the
last shift edge of a period and must be stable one period before the first
shift or capture edge that depends on it. The chains and their groups are
described in the specification.
