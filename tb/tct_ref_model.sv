// Reference model and scoreboard of copepod_tct, judged from the ports alone.
// It samples every port on the falling edge of clk_core, so it sees exactly what
// the next rising edge samples. Outputs are checked against the state left by the
// edges before them, then the edge's inputs are applied in the order that
// doc/interface.rst gives: lane pairs, completions, requests, BEGINs.
module tct_ref_model
  import tct_pkg::*;
(
  input logic                          clk_core,
  input logic                          core_rst_n,
  input logic                          cfg_rst_n,
  input logic                          cfg_clk_en,

  input logic                          n_open_valid,
  input logic                          n_open_ready,
  input logic [SRC_W-1:0]              n_open_src,
  input logic [ADDR_W-1:0]             n_open_addr,
  input logic [UTAG_W-1:0]             n_open_utag,
  input logic                          n_open_rsp_valid,
  input logic                          n_open_rsp_ready,
  input logic                          n_open_rsp_ok,
  input logic [ID_W-1:0]               n_open_rsp_id,
  input logic [GEN_W-1:0]              n_open_rsp_gen,
  input logic [SRC_W-1:0]              n_open_rsp_src,

  input logic                          n_req_valid,
  input logic                          n_req_ready,
  input logic                          n_req_op,
  input logic [ID_W-1:0]               n_req_id,
  input logic [GEN_W-1:0]              n_req_gen,
  input logic [ID_W-1:0]               n_req_dep_id,
  input logic [GEN_W-1:0]              n_req_dep_gen,

  input logic                          n_note_valid,
  input logic                          n_note_ready,
  input logic                          n_note_kind,
  input logic [ID_W-1:0]               n_note_id,
  input logic [GEN_W-1:0]              n_note_gen,
  input logic [SRC_W-1:0]              n_note_src,

  input logic                          n_crec_valid,
  input logic                          n_crec_ready,
  input logic [ID_W-1:0]               n_crec_id,
  input logic [GEN_W-1:0]              n_crec_gen,
  input logic [ADDR_W-1:0]             n_crec_addr,
  input logic [UTAG_W-1:0]             n_crec_utag,
  input logic                          n_cdone_valid,
  input logic [ID_W-1:0]               n_cdone_id,
  input logic [GEN_W-1:0]              n_cdone_gen,
  input logic                          n_up,

  input logic [LANES-1:0]              iss_valid,
  input logic [LANES-1:0][TAG_W-1:0]   iss_tag,
  input logic [LANES-1:0][ID_W-1:0]    iss_id,
  input logic [LANES-1:0]              iss_class,
  input logic [LANES-1:0]              ack_valid,
  input logic [LANES-1:0][TAG_W-1:0]   ack_tag,
  input logic [LANES-1:0]              credit,
  input logic [LANES-1:0]              up,

  input logic                          axi_awvalid,
  input logic                          axi_awready,
  input logic [11:0]                   axi_awaddr,
  input logic                          axi_wvalid,
  input logic                          axi_wready,
  input logic [31:0]                   axi_wdata,
  input logic [3:0]                    axi_wstrb,
  input logic                          axi_bvalid,
  input logic                          axi_bready,
  input logic [1:0]                    axi_bresp,
  input logic                          axi_arvalid,
  input logic                          axi_arready,
  input logic                          axi_rvalid,
  input logic                          axi_rready,
  input logic [31:0]                   axi_rdata,
  input logic [1:0]                    axi_rresp
);

  // Slack for pipeline lag between the ports and the block's own view
  localparam int RESPONSE_SLACK = 24;
  localparam int LIMIT_SLACK = 8;
  localparam int STARVE_BOUND = 4000;

  // Register addresses
  localparam logic [11:0] A_MAX_OPEN = 12'h010;
  localparam logic [11:0] A_CLOSE_TIMEOUT = 12'h014;
  localparam logic [11:0] A_LANE_CREDITS = 12'h018;
  localparam logic [11:0] A_ERROR_FLAGS = 12'h024;
  localparam logic [11:0] A_ERROR_COUNT = 12'h040;
  localparam logic [11:0] A_INSPECT_ID = 12'h080;

  typedef struct {
    logic [SRC_W-1:0] src;
    logic [ADDR_W-1:0] addr;
    logic [UTAG_W-1:0] utag;
    longint accepted;
  } begin_t;

  // Edge bookkeeping
  longint rising_edges = 0;
  longint edge_index = 0;
  longint cfg_edge_index = 0;
  int failures = 0;
  int live_bound = 64;

  // Core reset tracking
  bit core_known = 0;
  bit core_pin_low = 0;
  longint core_low_edge = -100;
  longint core_high_edge = -100;
  bit core_processing = 0;

  // Cfg reset tracking, in clk_cfg edges
  bit cfg_known = 0;
  bit cfg_pin_low = 0;
  longint cfg_low_edge = -100;
  longint cfg_high_edge = -100;

  // Per ID
  id_state_e state [IDS];
  logic [GEN_W-1:0] gen [IDS];
  logic [SRC_W-1:0] src [IDS];
  logic [ADDR_W-1:0] addr [IDS];
  logic [UTAG_W-1:0] utag [IDS];
  int log_count [IDS];
  int data_count [IDS];
  int pre_close_log [IDS];
  longint close_edge [IDS];
  longint crec_edge [IDS];
  longint cdone_edge [IDS];
  longint zero_ack_edge [IDS];
  longint freed_edge [IDS];
  longint free_since [IDS];
  longint last_issue_edge [IDS];
  bit note_taken [IDS];
  bit crec_taken [IDS];
  bit timeout_sent [IDS];
  bit timeout_unsure [IDS];
  int timeout_at_close [IDS];
  int timeout_extra [IDS];
  bit waits_for [IDS][IDS];
  int wait_count [IDS];
  int live_wait [IDS];
  int live_total [IDS];
  int note_wait [IDS];
  int note_total [IDS];
  bit live_reported [IDS];
  int latency [IDS];
  longint free_issue_edge [IDS];
  bit free_issue_flag [IDS];
  int free_issue_last = -1;

  // Per lane and tag
  bit tag_valid [LANES][TAGS];
  logic [ID_W-1:0] tag_id [LANES][TAGS];
  bit tag_class [LANES][TAGS];
  longint tag_edge [LANES][TAGS];
  bit tag_poison [LANES][TAGS];
  int credit_count [LANES];
  int credit_limit = LANE_DEPTH;

  // BEGINs waiting for their responses
  begin_t begin_queue [$];

  // Held outputs, for the valid/ready hold rule
  bit rsp_held = 0;
  logic [1+ID_W+GEN_W+SRC_W-1:0] rsp_payload;
  bit crec_held = 0;
  logic [ID_W+GEN_W+ADDR_W+UTAG_W-1:0] crec_payload;
  bit note_held = 0;
  logic [1+ID_W+GEN_W+SRC_W-1:0] note_payload;

  // Status counters
  int err_count [ERRS];
  bit err_flag [ERRS];
  longint commits = 0;
  int begin_full = 0;
  longint events_sampled = 0;
  longint commits_taken = 0;

  // Registers of the cfg domain
  int max_open_reg = IDS;
  int max_open_prev = IDS;
  longint max_open_changed = -100;
  int close_timeout_reg = 16'hFFFF;
  longint close_timeout_changed = -100;
  int lane_credits_reg = LANE_DEPTH;
  int inspect_id_reg = 0;
  bit aw_seen = 0;
  logic [11:0] aw_addr;
  bit w_seen = 0;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  int writes_open = 0;
  int reads_open = 0;
  bit b_held = 0;
  logic [1:0] b_payload;
  bit r_held = 0;
  logic [33:0] r_payload;

  // Reporting
  task automatic fail(input string text);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL model edge %0d: %s", edge_index, text);
    end
  endtask

  function automatic string state_name(input id_state_e value);
    case (value)
      ST_FREE: return "FREE";
      ST_OPEN: return "OPEN";
      ST_CLOSING: return "CLOSING";
      ST_COMMIT_SENT: return "COMMIT_SENT";
      ST_DRAINING: return "DRAINING";
      default: return "?";
    endcase
  endfunction

  function automatic void count_error(input int kind);
    if (err_count[kind] < 16'hFFFF) begin
      err_count[kind]++;
    end
    err_flag[kind] = 1;
  endfunction

  // Limits as the core sees them, within the slack after a write
  function automatic int clamp_max_open(input int value);
    return (value > IDS) ? IDS : value;
  endfunction

  function automatic int max_open_high();
    if (edge_index - max_open_changed <= LIMIT_SLACK) begin
      return clamp_max_open((max_open_prev > max_open_reg) ? max_open_prev : max_open_reg);
    end
    return clamp_max_open(max_open_reg);
  endfunction

  function automatic int max_open_low();
    if (edge_index - max_open_changed <= LIMIT_SLACK) begin
      return clamp_max_open((max_open_prev < max_open_reg) ? max_open_prev : max_open_reg);
    end
    return clamp_max_open(max_open_reg);
  endfunction

  function automatic int effective_lane_credits(input int value);
    if (value == 0) begin
      return 1;
    end
    return (value > LANE_DEPTH) ? LANE_DEPTH : value;
  endfunction

  function automatic int nonfree_count();
    int total = 0;
    for (int i = 0; i < IDS; i++) begin
      if (state[i] != ST_FREE) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int timed_out_count();
    int total = 0;
    for (int i = 0; i < IDS; i++) begin
      if (state[i] == ST_CLOSING && timeout_sent[i]) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic bit eligible(input int id);
    return state[id] == ST_CLOSING && pre_close_log[id] == 0 && log_count[id] == 0 && wait_count[id] == 0;
  endfunction

  // Core reset: every transaction, count, tag and status counter
  function automatic void clear_core();
    for (int i = 0; i < IDS; i++) begin
      state[i] = ST_FREE;
      gen[i] = '0;
      log_count[i] = 0;
      data_count[i] = 0;
      pre_close_log[i] = 0;
      close_edge[i] = -1;
      crec_edge[i] = -1;
      cdone_edge[i] = -1;
      zero_ack_edge[i] = -1;
      freed_edge[i] = -100;
      free_since[i] = -100;
      last_issue_edge[i] = -100;
      note_taken[i] = 0;
      crec_taken[i] = 0;
      timeout_sent[i] = 0;
      timeout_unsure[i] = 0;
      timeout_extra[i] = 0;
      wait_count[i] = 0;
      live_wait[i] = 0;
      live_total[i] = 0;
      note_wait[i] = 0;
      note_total[i] = 0;
      live_reported[i] = 0;
      latency[i] = -1;
      free_issue_edge[i] = -100;
      for (int j = 0; j < IDS; j++) begin
        waits_for[i][j] = 0;
      end
    end
    free_issue_last = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      credit_count[lane] = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_valid[lane][tag] = 0;
        tag_poison[lane][tag] = 0;
      end
    end
    for (int kind = 0; kind < ERRS; kind++) begin
      err_count[kind] = 0;
      err_flag[kind] = 0;
    end
    begin_queue.delete();
    rsp_held = 0;
    crec_held = 0;
    note_held = 0;
    commits = 0;
    begin_full = 0;
  endfunction

  function automatic void clear_cfg();
    max_open_prev = max_open_reg;
    max_open_reg = IDS;
    max_open_changed = edge_index;
    close_timeout_reg = 16'hFFFF;
    close_timeout_changed = edge_index;
    lane_credits_reg = LANE_DEPTH;
    inspect_id_reg = 0;
    aw_seen = 0;
    w_seen = 0;
    writes_open = 0;
    reads_open = 0;
    b_held = 0;
    r_held = 0;
  endfunction

  // A BIST run zeroes the tag maps, so every valid tag fails its parity check
  function automatic void mark_bist();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_valid[lane][tag]) begin
          tag_poison[lane][tag] = 1;
        end
      end
    end
  endfunction

  // BEGIN response
  task automatic check_response(input begin_t request);
    int id = int'(n_open_rsp_id);
    if (n_open_rsp_src !== request.src) begin
      fail($sformatf("BEGIN response src %0d, BEGIN had %0d", n_open_rsp_src, request.src));
    end
    if (n_open_rsp_ok === 1'b1) begin
      if (id >= IDS) begin
        fail($sformatf("BEGIN response with ID %0d beyond IDS", id));
        return;
      end
      if (state[id] != ST_FREE) begin
        fail($sformatf("BEGIN allocated ID %0d, which is %s", id, state_name(state[id])));
        return;
      end
      if ((log_count[id] != 0 || data_count[id] != 0) && last_issue_edge[id] <= request.accepted - RESPONSE_SLACK) begin
        fail($sformatf("BEGIN allocated ID %0d with counts log %0d data %0d", id, log_count[id], data_count[id]));
      end
      if (n_open_rsp_gen !== gen[id]) begin
        fail($sformatf("BEGIN allocated ID %0d with generation %0d, expected %0d", id, n_open_rsp_gen, gen[id]));
      end
      if (nonfree_count() >= max_open_high()) begin
        fail($sformatf("BEGIN allocated ID %0d with %0d IDs outside FREE, MAX_OPEN %0d", id, nonfree_count(), max_open_reg));
      end

      // An issue for a FREE ID that meets this BEGIN may be counted before
      // or after it. The allocation shows that the BEGIN came first, so the
      // ISSUE_FREE error counted at the issue is taken back.
      if (free_issue_edge[id] > request.accepted - RESPONSE_SLACK && (log_count[id] != 0 || data_count[id] != 0)) begin
        if (err_count[ERR_ISSUE_FREE] > 0 && err_count[ERR_ISSUE_FREE] < 16'hFFFF) begin
          err_count[ERR_ISSUE_FREE]--;
        end
        if (free_issue_last == id && !free_issue_flag[id]) begin
          err_flag[ERR_ISSUE_FREE] = 0;
        end
      end
      free_issue_edge[id] = -100;
      state[id] = ST_OPEN;
      src[id] = request.src;
      addr[id] = request.addr;
      utag[id] = request.utag;
      close_edge[id] = -1;
      crec_edge[id] = -1;
      cdone_edge[id] = -1;
      zero_ack_edge[id] = -1;
      note_taken[id] = 0;
      crec_taken[id] = 0;
      timeout_sent[id] = 0;
      timeout_unsure[id] = 0;
      timeout_extra[id] = 0;
      wait_count[id] = 0;
      live_reported[id] = 0;
      latency[id] = -1;
      for (int j = 0; j < IDS; j++) begin
        waits_for[id][j] = 0;
      end
    end else if (n_open_rsp_ok === 1'b0) begin
      int visible = 0;
      int recent = 0;
      if (n_open_rsp_id !== '0 || n_open_rsp_gen !== '0) begin
        fail("full BEGIN response with nonzero ID or generation");
      end

      // An ID counts as visible to the block once it has qualified for the slack
      for (int i = 0; i < IDS; i++) begin
        if (state[i] == ST_FREE && free_since[i] >= 0 && free_since[i] <= request.accepted - RESPONSE_SLACK) begin
          visible++;
        end
        if (state[i] == ST_FREE && freed_edge[i] > request.accepted - RESPONSE_SLACK) begin
          recent++;
        end
      end
      if (visible > 0 && nonfree_count() + recent < max_open_low()) begin
        fail($sformatf("BEGIN answered full with %0d IDs free, %0d outside FREE, MAX_OPEN %0d", visible, nonfree_count(), max_open_reg));
      end
      if (begin_full < 16'hFFFF) begin
        begin_full++;
      end
    end else begin
      fail("BEGIN response ok is unknown");
    end
  endtask

  // Commit-record request, judged when it first appears
  task automatic check_commit();
    int id = int'(n_crec_id);
    if ($isunknown(n_crec_id) || id >= IDS) begin
      fail("commit record with an unknown ID");
      return;
    end
    if (state[id] != ST_CLOSING) begin
      fail($sformatf("commit record for ID %0d, which is %s", id, state_name(state[id])));
      return;
    end
    if (n_crec_gen !== gen[id]) begin
      fail($sformatf("commit record for ID %0d generation %0d, expected %0d", id, n_crec_gen, gen[id]));
    end
    if (n_crec_addr !== addr[id] || n_crec_utag !== utag[id]) begin
      fail($sformatf("commit record for ID %0d carries address %h tag %h, BEGIN gave %h %h", id, n_crec_addr, n_crec_utag, addr[id], utag[id]));
    end
    if (pre_close_log[id] != 0) begin
      fail($sformatf("commit record for ID %0d with %0d log persists issued before its CLOSE not acknowledged", id, pre_close_log[id]));
    end
    if (wait_count[id] != 0) begin
      fail($sformatf("commit record for ID %0d before %0d of its dependencies completed", id, wait_count[id]));
    end
    if (timeout_sent[id] && !timeout_unsure[id] && edge_index - close_edge[id] < timeout_at_close[id]) begin
      fail($sformatf("ID %0d timed out, yet committed %0d cycles after CLOSE", id, edge_index - close_edge[id]));
    end
    state[id] = ST_COMMIT_SENT;
    crec_edge[id] = edge_index;
    if (zero_ack_edge[id] >= 0) begin
      latency[id] = int'(edge_index - zero_ack_edge[id]);
    end
  endtask

  // Notice, judged when it first appears
  task automatic check_notice();
    int id = int'(n_note_id);
    if ($isunknown({n_note_kind, n_note_id, n_note_gen, n_note_src}) || id >= IDS) begin
      fail("notice with unknown fields");
      return;
    end
    if (n_note_gen !== gen[id] || state[id] == ST_FREE) begin
      fail($sformatf("notice kind %0d for ID %0d generation %0d, which is %s generation %0d", n_note_kind, id, n_note_gen, state_name(state[id]), gen[id]));
      return;
    end
    if (n_note_src !== src[id]) begin
      fail($sformatf("notice for ID %0d names requester %0d, BEGIN had %0d", id, n_note_src, src[id]));
    end
    if (n_note_kind == NOTE_COMMITTED) begin
      if (state[id] != ST_DRAINING || note_taken[id]) begin
        fail($sformatf("COMMITTED notice for ID %0d in %s (taken before: %0d)", id, state_name(state[id]), note_taken[id]));
      end
    end else begin
      if (close_edge[id] < 0 || state[id] == ST_OPEN || timeout_sent[id]) begin
        fail($sformatf("TIMEOUT notice for ID %0d in %s (sent before: %0d)", id, state_name(state[id]), timeout_sent[id]));
      end else if (!timeout_unsure[id]) begin
        longint stay = (crec_edge[id] >= 0) ? crec_edge[id] - close_edge[id] : edge_index - close_edge[id];
        if (timeout_at_close[id] == 0) begin
          fail($sformatf("TIMEOUT notice for ID %0d with CLOSE_TIMEOUT 0", id));
        end else if (stay < timeout_at_close[id]) begin
          fail($sformatf("TIMEOUT notice for ID %0d after %0d cycles in CLOSING, CLOSE_TIMEOUT %0d", id, stay, timeout_at_close[id]));
        end
      end
      timeout_sent[id] = 1;
    end
  endtask

  // Lane pair: acknowledgment first, then the issue
  function automatic void apply_pair(input int lane);
    if (ack_valid[lane]) begin
      int tag = int'(ack_tag[lane]);
      events_sampled++;
      if (!tag_valid[lane][tag]) begin
        count_error(ERR_ACK_UNEXPECTED);
      end else begin
        int id = int'(tag_id[lane][tag]);
        tag_valid[lane][tag] = 0;
        if (tag_poison[lane][tag]) begin
          count_error(ERR_PARITY);
        end else if (tag_class[lane][tag] == CLASS_LOG) begin
          log_count[id]--;
          if (close_edge[id] >= 0 && state[id] != ST_OPEN && tag_edge[lane][tag] <= close_edge[id] && pre_close_log[id] > 0) begin
            pre_close_log[id]--;
          end
          if (state[id] == ST_CLOSING && log_count[id] == 0 && pre_close_log[id] == 0) begin
            zero_ack_edge[id] = edge_index;
          end
        end else begin
          data_count[id]--;
        end
      end
    end
    if (iss_valid[lane]) begin
      int tag = int'(iss_tag[lane]);
      int id = int'(iss_id[lane]);
      events_sampled++;
      if (tag_valid[lane][tag]) begin
        count_error(ERR_TAG_BUSY);
      end else if (id >= IDS) begin
        count_error(ERR_ISSUE_BAD_ID);
      end else begin
        tag_valid[lane][tag] = 1;
        tag_id[lane][tag] = iss_id[lane];
        tag_class[lane][tag] = iss_class[lane];
        tag_edge[lane][tag] = edge_index;
        tag_poison[lane][tag] = 0;
        last_issue_edge[id] = edge_index;
        if (iss_class[lane] == CLASS_LOG) begin
          log_count[id]++;
        end else begin
          data_count[id]++;
        end
        if (state[id] == ST_FREE) begin
          free_issue_edge[id] = edge_index;
          free_issue_flag[id] = err_flag[ERR_ISSUE_FREE];
          free_issue_last = id;
          count_error(ERR_ISSUE_FREE);
        end
      end
    end
  endfunction

  // Commit-record completion
  function automatic void apply_cdone();
    int id = int'(n_cdone_id);
    if (id < IDS && state[id] == ST_COMMIT_SENT && gen[id] == n_cdone_gen && crec_taken[id]) begin
      state[id] = ST_DRAINING;
      cdone_edge[id] = edge_index;
      note_taken[id] = 0;
      for (int a = 0; a < IDS; a++) begin
        if (waits_for[a][id]) begin
          waits_for[a][id] = 0;
          wait_count[a]--;
        end
      end
    end else begin
      count_error(ERR_CDONE_UNEXPECTED);
    end
  endfunction

  // CLOSE and DEPEND
  function automatic void apply_request();
    int id = int'(n_req_id);
    if (n_req_op == OP_CLOSE) begin
      if (id < IDS && state[id] == ST_OPEN && gen[id] == n_req_gen) begin
        state[id] = ST_CLOSING;
        close_edge[id] = edge_index;
        pre_close_log[id] = log_count[id];
        timeout_at_close[id] = close_timeout_reg;
        timeout_unsure[id] = edge_index - close_timeout_changed <= LIMIT_SLACK;
        timeout_extra[id] = 0;
        if (log_count[id] == 0) begin
          zero_ack_edge[id] = -1;
        end
      end else begin
        count_error(ERR_REQ_STALE);
      end
    end else begin
      int dep = int'(n_req_dep_id);
      if (id == dep) begin
        count_error(ERR_DEP_SELF);
      end else if (id >= IDS || state[id] != ST_OPEN || gen[id] != n_req_gen) begin
        count_error(ERR_REQ_STALE);
      end else if (dep < IDS && gen[dep] == n_req_dep_gen && (state[dep] == ST_OPEN || state[dep] == ST_CLOSING || state[dep] == ST_COMMIT_SENT)) begin
        if (!waits_for[id][dep]) begin
          waits_for[id][dep] = 1;
          wait_count[id]++;
        end
      end
    end
  endfunction

  // AXI writes that the model follows
  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == A_MAX_OPEN && strobe[0]) begin
      max_open_prev = max_open_reg;
      max_open_reg = int'(data[7:0]);
      max_open_changed = edge_index;
    end else if (word == A_CLOSE_TIMEOUT) begin
      logic [15:0] value = 16'(close_timeout_reg);
      if (strobe[0]) begin
        value[7:0] = data[7:0];
      end
      if (strobe[1]) begin
        value[15:8] = data[15:8];
      end
      close_timeout_reg = int'(value);
      close_timeout_changed = edge_index;
    end else if (word == A_LANE_CREDITS && strobe[0]) begin
      lane_credits_reg = int'(data[3:0]);
    end else if (word == A_INSPECT_ID && strobe[0]) begin
      inspect_id_reg = int'(data[6:0]);
    end else if (word == A_ERROR_FLAGS && core_processing) begin
      for (int kind = 0; kind < ERRS; kind++) begin
        if (strobe[kind / 8] && data[kind]) begin
          err_flag[kind] = 0;
        end
      end
    end else if (word >= A_ERROR_COUNT && word < A_ERROR_COUNT + 12'(4 * ERRS)) begin
      err_count[(word - A_ERROR_COUNT) / 4] = 0;
    end
  endfunction

  // Expected register value and the bits that are defined at a quiet point
  function automatic logic [31:0] expect_reg(input logic [11:0] address, output logic [31:0] mask);
    logic [11:0] word = {address[11:2], 2'b00};
    logic [31:0] value = '0;
    int id = inspect_id_reg;
    mask = '1;
    case (word)
      12'h000: value = 32'h5443_5401;
      12'h004: value = {8'd0, 8'(GEN_W), 8'(LANE_DEPTH), 8'(IDS)};
      12'h010: begin
        value = 32'(max_open_reg);
        mask = 32'h0000_00FF;
      end
      12'h014: begin
        value = 32'(close_timeout_reg);
        mask = 32'h0000_FFFF;
      end
      12'h018: begin
        value = 32'(lane_credits_reg);
        mask = 32'h0000_000F;
      end
      12'h020: begin
        value[0] = core_processing;
        value[15:8] = 8'(nonfree_count());
        value[23:16] = 8'(timed_out_count());
        mask = 32'h00FF_FF01;
      end
      12'h024: begin
        for (int kind = 0; kind < ERRS; kind++) begin
          value[kind] = err_flag[kind];
        end
        mask = 32'((1 << ERRS) - 1);
      end
      12'h028: begin
        mask = 32'h8000_0000;
        for (int i = IDS - 1; i >= 0; i--) begin
          if (state[i] == ST_CLOSING && timeout_sent[i]) begin
            value = 32'h8000_0000 | 32'(i);
            mask = 32'h8000_007F;
          end
        end
      end
      12'h030: value = 32'(commits);
      12'h034: begin
        value = 32'(begin_full);
        mask = 32'h0000_FFFF;
      end
      12'h080: begin
        value = 32'(inspect_id_reg);
        mask = 32'h0000_007F;
      end
      12'h084: begin
        value[2:0] = 3'(state[id]);
        value[15:8] = gen[id];
        mask = 32'h0000_FF07;

        // A FREE or OPEN ID has no close in its life, so nothing of an
        // earlier life's close or timeout may show
        if (state[id] == ST_FREE || state[id] == ST_OPEN) begin
          value[3] = 0;
          value[5] = 0;
          mask[3] = 1;
          mask[5] = 1;
        end
        if (state[id] == ST_CLOSING) begin
          value[3] = 1;
          value[5] = timeout_sent[id];
          mask[3] = 1;
          mask[5] = 1;
        end
        value[4] = state[id] == ST_DRAINING && !note_taken[id];
        mask[4] = 1;
        if (state[id] != ST_FREE) begin
          value[21:16] = src[id];
          mask[21:16] = '1;
        end
        if (state[id] == ST_OPEN || state[id] == ST_CLOSING) begin
          value[30:24] = 7'(wait_count[id]);
          mask[30:24] = '1;
        end
      end
      12'h088: begin
        value[9:0] = 10'(log_count[id]);
        value[25:16] = 10'(data_count[id]);
        mask = 32'h03FF_03FF;
      end
      default: begin
        if (word >= A_ERROR_COUNT && word < A_ERROR_COUNT + 12'(4 * ERRS)) begin
          value = 32'(err_count[(word - A_ERROR_COUNT) / 4]);
          mask = 32'h0000_FFFF;
        end else begin
          mask = '0;
        end
      end
    endcase
    return value;
  endfunction

  // Outputs held at their reset values
  task automatic check_core_reset_outputs();
    if (n_up !== 1'b0 || up !== '0 || credit !== '0) begin
      fail($sformatf("link state or credits not low in core reset (n_up %b up %b credit %b)", n_up, up, credit));
    end
    if (n_open_ready !== 1'b0 || n_req_ready !== 1'b0) begin
      fail("north ready high in core reset");
    end
    if (n_open_rsp_valid !== 1'b0 || n_note_valid !== 1'b0 || n_crec_valid !== 1'b0) begin
      fail("north valid high in core reset");
    end
  endtask

  // North outputs under the valid/ready hold rule
  task automatic north_outputs();
    logic [1+ID_W+GEN_W+SRC_W-1:0] rsp_now = {n_open_rsp_ok, n_open_rsp_id, n_open_rsp_gen, n_open_rsp_src};
    logic [ID_W+GEN_W+ADDR_W+UTAG_W-1:0] crec_now = {n_crec_id, n_crec_gen, n_crec_addr, n_crec_utag};
    logic [1+ID_W+GEN_W+SRC_W-1:0] note_now = {n_note_kind, n_note_id, n_note_gen, n_note_src};

    if ($isunknown({n_open_rsp_valid, n_crec_valid, n_note_valid, n_open_ready, n_req_ready, n_up, up, credit})) begin
      fail("unknown value on a north or lane control output");
      return;
    end
    if (n_up !== 1'b1 || up !== '1) begin
      fail($sformatf("link state low outside core reset (n_up %b up %b)", n_up, up));
    end

    // BEGIN responses
    if (n_open_rsp_valid) begin
      if (rsp_held) begin
        if (rsp_now !== rsp_payload) begin
          fail("BEGIN response changed while held");
        end
      end else if (begin_queue.size() == 0) begin
        fail("BEGIN response without a BEGIN");
      end else begin
        check_response(begin_queue.pop_front());
      end
      rsp_held = !n_open_rsp_ready;
      rsp_payload = rsp_now;
    end else if (rsp_held) begin
      fail("BEGIN response withdrawn before it was taken");
      rsp_held = 0;
    end

    // Commit records
    if (n_crec_valid) begin
      if (crec_held) begin
        if (crec_now !== crec_payload) begin
          fail("commit record changed while held");
        end
      end else begin
        check_commit();
      end
      if (n_crec_ready && n_crec_id < IDS) begin
        crec_taken[n_crec_id] = 1;
        commits++;
        commits_taken++;
      end
      crec_held = !n_crec_ready;
      crec_payload = crec_now;
    end else if (crec_held) begin
      fail("commit record withdrawn before it was taken");
      crec_held = 0;
    end

    // Notices
    if (n_note_valid) begin
      if (note_held) begin
        if (note_now !== note_payload) begin
          fail("notice changed while held");
        end
      end else begin
        check_notice();
      end
      if (n_note_ready && n_note_id < IDS) begin
        if (n_note_kind == NOTE_COMMITTED) begin
          note_taken[n_note_id] = 1;
        end else begin
          count_error(ERR_CLOSE_TIMEOUT);
        end
      end
      note_held = !n_note_ready;
      note_payload = note_now;
    end else if (note_held) begin
      fail("notice withdrawn before it was taken");
      note_held = 0;
    end
  endtask

  // Lane credits as the partner counts them
  task automatic lane_credits();
    for (int lane = 0; lane < LANES; lane++) begin
      if (iss_valid[lane] || ack_valid[lane]) begin
        if (credit_count[lane] == 0) begin
          fail($sformatf("lane %0d: pair sent without a credit", lane));
        end else begin
          credit_count[lane]--;
        end
      end
      if (credit[lane]) begin
        credit_count[lane]++;
        if (credit_count[lane] > credit_limit) begin
          fail($sformatf("lane %0d returned credits beyond the limit %0d", lane, credit_limit));
        end
      end
    end
  endtask

  // Frees, liveness and TIMEOUT deadlines, after every input of the edge
  task automatic end_of_edge();
    bit crec_progress = n_crec_valid && n_crec_ready;
    bit note_progress = n_note_valid && n_note_ready;
    for (int i = 0; i < IDS; i++) begin
      if (state[i] == ST_DRAINING && data_count[i] == 0 && note_taken[i]) begin
        state[i] = ST_FREE;
        gen[i] = gen[i] + 1'b1;
        freed_edge[i] = edge_index;
      end
      if (state[i] == ST_FREE && log_count[i] == 0 && data_count[i] == 0) begin
        if (free_since[i] < 0) begin
          free_since[i] = edge_index;
        end
      end else begin
        free_since[i] = -100;
      end

      // Commit liveness
      if (eligible(i)) begin
        live_total[i]++;
        if (n_crec_ready && !crec_progress) begin
          live_wait[i]++;
        end
        if ((live_wait[i] > live_bound || live_total[i] > STARVE_BOUND) && !live_reported[i]) begin
          fail($sformatf("ID %0d eligible for %0d cycles without a commit record", i, live_total[i]));
          live_reported[i] = 1;
        end
      end else begin
        live_wait[i] = 0;
        live_total[i] = 0;
      end

      // Notice liveness
      if (state[i] == ST_DRAINING && !note_taken[i]) begin
        note_total[i]++;
        if (n_note_ready && !note_progress) begin
          note_wait[i]++;
        end
        if ((note_wait[i] > live_bound || note_total[i] > STARVE_BOUND) && !live_reported[i]) begin
          fail($sformatf("ID %0d completed %0d cycles ago without a COMMITTED notice", i, note_total[i]));
          live_reported[i] = 1;
        end
      end else begin
        note_wait[i] = 0;
        note_total[i] = 0;
      end

      // TIMEOUT deadline
      if (state[i] == ST_CLOSING && !timeout_sent[i] && !timeout_unsure[i] && timeout_at_close[i] != 0) begin
        if (!n_note_ready || note_progress) begin
          timeout_extra[i]++;
        end
        if (edge_index - close_edge[i] > 2 * timeout_at_close[i] + 16 + timeout_extra[i] && !live_reported[i]) begin
          fail($sformatf("ID %0d in CLOSING %0d cycles without a TIMEOUT notice, CLOSE_TIMEOUT %0d", i, edge_index - close_edge[i], timeout_at_close[i]));
          live_reported[i] = 1;
        end
      end
    end
  endtask

  // AXI slave outputs
  task automatic axi_edge();
    if (cfg_pin_low || cfg_edge_index <= cfg_high_edge + 2) begin
      if (cfg_known && cfg_edge_index >= cfg_low_edge + 3) begin
        if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== '0) begin
          fail("AXI ready or valid high in cfg reset");
        end
      end
      return;
    end
    if (!cfg_known) begin
      return;
    end
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
      fail("unknown AXI control output");
      return;
    end

    // Response hold rules
    if (axi_bvalid) begin
      if (b_held && axi_bresp !== b_payload) begin
        fail("AXI write response changed while held");
      end
      if (!b_held) begin
        if (writes_open == 0) begin
          fail("AXI write response without a write");
        end else begin
          writes_open--;
        end
      end
      b_held = !axi_bready;
      b_payload = axi_bresp;
    end else if (b_held) begin
      fail("AXI write response withdrawn");
      b_held = 0;
    end
    if (axi_rvalid) begin
      if (r_held && {axi_rresp, axi_rdata} !== r_payload) begin
        fail("AXI read data changed while held");
      end
      if (!r_held) begin
        if (reads_open == 0) begin
          fail("AXI read data without a read");
        end else begin
          reads_open--;
        end
      end
      r_held = !axi_rready;
      r_payload = {axi_rresp, axi_rdata};
    end else if (r_held) begin
      fail("AXI read data withdrawn");
      r_held = 0;
    end

    // Requests
    if (axi_arvalid && axi_arready) begin
      reads_open++;
    end
    if (axi_awvalid && axi_awready) begin
      aw_seen = 1;
      aw_addr = axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_seen = 1;
      w_data = axi_wdata;
      w_strb = axi_wstrb;
    end
    if (aw_seen && w_seen) begin
      apply_write(aw_addr, w_data, w_strb);
      aw_seen = 0;
      w_seen = 0;
      writes_open++;
    end
  endtask

  // Edges from a core reset pin change to its effect: two synchronizer
  // stages and the units' local reset registers
  localparam int CORE_RESET_EDGES = 4;

  // Per edge
  always @(posedge clk_core) begin
    rising_edges++;
  end

  always @(negedge clk_core) begin
    automatic bit cfg_edge = cfg_clk_en === 1'b1;
    edge_index = rising_edges + 1;

    // Core reset pin
    if (core_rst_n !== 1'b1) begin
      if (!core_pin_low) begin
        core_pin_low = 1;
        core_low_edge = edge_index;
      end
      clear_core();
      core_processing = 0;
      if (edge_index >= core_low_edge + CORE_RESET_EDGES - 1) begin
        core_known = 1;
      end
    end else if (core_pin_low) begin
      core_pin_low = 0;
      core_high_edge = edge_index;
    end

    // Cfg reset pin, on clk_cfg edges
    if (cfg_edge) begin
      cfg_edge_index++;
      if (cfg_rst_n !== 1'b1) begin
        if (!cfg_pin_low) begin
          cfg_pin_low = 1;
          cfg_low_edge = cfg_edge_index;
        end
        clear_cfg();
        if (cfg_edge_index >= cfg_low_edge + 2) begin
          cfg_known = 1;
        end
      end else if (cfg_pin_low) begin
        cfg_pin_low = 0;
        cfg_high_edge = cfg_edge_index;
      end
      axi_edge();
    end

    // Core domain
    if (core_known) begin
      if (core_pin_low || edge_index <= core_high_edge + CORE_RESET_EDGES - 1) begin
        if (edge_index >= core_low_edge + CORE_RESET_EDGES) begin
          check_core_reset_outputs();
        end
        if (!core_pin_low && edge_index == core_high_edge + CORE_RESET_EDGES - 1) begin
          core_processing = 1;
          credit_limit = effective_lane_credits(lane_credits_reg);
          for (int lane = 0; lane < LANES; lane++) begin
            credit_count[lane] = 0;
          end
        end
      end else begin
        north_outputs();
        lane_credits();
        for (int lane = 0; lane < LANES; lane++) begin
          apply_pair(lane);
        end
        if (n_cdone_valid === 1'b1) begin
          apply_cdone();
        end
        if (n_req_valid && n_req_ready) begin
          apply_request();
        end
        if (n_open_valid && n_open_ready) begin
          begin_t request;
          request.src = n_open_src;
          request.addr = n_open_addr;
          request.utag = n_open_utag;
          request.accepted = edge_index;
          begin_queue.push_back(request);
        end
        end_of_edge();
      end
    end
  end

  initial begin
    clear_core();
  end

endmodule
