// Self-checking top-level testbench of copepod_tct
module tct_tb;
  import tct_pkg::*;

  // Run control
  string test_name = "workload";
  real period_ns = 1.0;
  int seed = 1;
  int failures = 0;
  longint rising_edges = 0;
  longint watchdog_cycles = 40000;

  // Clocks
  logic clk_core = 1'b0;
  logic tap_tck = 1'b0;
  bit tck_running = 0;

  // Clocks, resets and test inputs
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_clk_en = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tdo;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  // BEGIN requests and responses
  logic n_open_valid = 1'b0;
  logic n_open_ready;
  logic [SRC_W-1:0] n_open_src = '0;
  logic [ADDR_W-1:0] n_open_addr = '0;
  logic [UTAG_W-1:0] n_open_utag = '0;
  logic n_open_rsp_valid;
  logic n_open_rsp_ready = 1'b0;
  logic n_open_rsp_ok;
  logic [ID_W-1:0] n_open_rsp_id;
  logic [GEN_W-1:0] n_open_rsp_gen;
  logic [SRC_W-1:0] n_open_rsp_src;

  // CLOSE and DEPEND requests
  logic n_req_valid = 1'b0;
  logic n_req_ready;
  logic n_req_op = 1'b0;
  logic [ID_W-1:0] n_req_id = '0;
  logic [GEN_W-1:0] n_req_gen = '0;
  logic [ID_W-1:0] n_req_dep_id = '0;
  logic [GEN_W-1:0] n_req_dep_gen = '0;

  // Notices, commit records and completions
  logic n_note_valid;
  logic n_note_ready = 1'b0;
  logic n_note_kind;
  logic [ID_W-1:0] n_note_id;
  logic [GEN_W-1:0] n_note_gen;
  logic [SRC_W-1:0] n_note_src;
  logic n_crec_valid;
  logic n_crec_ready = 1'b0;
  logic [ID_W-1:0] n_crec_id;
  logic [GEN_W-1:0] n_crec_gen;
  logic [ADDR_W-1:0] n_crec_addr;
  logic [UTAG_W-1:0] n_crec_utag;
  logic n_cdone_valid = 1'b0;
  logic [ID_W-1:0] n_cdone_id = '0;
  logic [GEN_W-1:0] n_cdone_gen = '0;
  logic n_up;

  // Channel links as lane arrays
  logic [LANES-1:0] lane_iss_valid = '0;
  logic [LANES-1:0][TAG_W-1:0] lane_iss_tag = '0;
  logic [LANES-1:0][ID_W-1:0] lane_iss_id = '0;
  logic [LANES-1:0] lane_iss_class = '0;
  logic [LANES-1:0] lane_ack_valid = '0;
  logic [LANES-1:0][TAG_W-1:0] lane_ack_tag = '0;
  logic [LANES-1:0] lane_credit_out;
  logic [LANES-1:0] lane_up_out;

  // AXI4-Lite
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  copepod_tct dut (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_clk_en       (cfg_clk_en),
    .n_open_valid     (n_open_valid),
    .n_open_ready     (n_open_ready),
    .n_open_src       (n_open_src),
    .n_open_addr      (n_open_addr),
    .n_open_utag      (n_open_utag),
    .n_open_rsp_valid (n_open_rsp_valid),
    .n_open_rsp_ready (n_open_rsp_ready),
    .n_open_rsp_ok    (n_open_rsp_ok),
    .n_open_rsp_id    (n_open_rsp_id),
    .n_open_rsp_gen   (n_open_rsp_gen),
    .n_open_rsp_src   (n_open_rsp_src),
    .n_req_valid      (n_req_valid),
    .n_req_ready      (n_req_ready),
    .n_req_op         (n_req_op),
    .n_req_id         (n_req_id),
    .n_req_gen        (n_req_gen),
    .n_req_dep_id     (n_req_dep_id),
    .n_req_dep_gen    (n_req_dep_gen),
    .n_note_valid     (n_note_valid),
    .n_note_ready     (n_note_ready),
    .n_note_kind      (n_note_kind),
    .n_note_id        (n_note_id),
    .n_note_gen       (n_note_gen),
    .n_note_src       (n_note_src),
    .n_crec_valid     (n_crec_valid),
    .n_crec_ready     (n_crec_ready),
    .n_crec_id        (n_crec_id),
    .n_crec_gen       (n_crec_gen),
    .n_crec_addr      (n_crec_addr),
    .n_crec_utag      (n_crec_utag),
    .n_cdone_valid    (n_cdone_valid),
    .n_cdone_id       (n_cdone_id),
    .n_cdone_gen      (n_cdone_gen),
    .n_up             (n_up),
    .s_ch0_iss_valid  (lane_iss_valid[0]),
    .s_ch0_iss_tag    (lane_iss_tag[0]),
    .s_ch0_iss_id     (lane_iss_id[0]),
    .s_ch0_iss_class  (lane_iss_class[0]),
    .s_ch0_ack_valid  (lane_ack_valid[0]),
    .s_ch0_ack_tag    (lane_ack_tag[0]),
    .s_ch0_credit     (lane_credit_out[0]),
    .s_ch0_up         (lane_up_out[0]),
    .s_ch1_iss_valid  (lane_iss_valid[1]),
    .s_ch1_iss_tag    (lane_iss_tag[1]),
    .s_ch1_iss_id     (lane_iss_id[1]),
    .s_ch1_iss_class  (lane_iss_class[1]),
    .s_ch1_ack_valid  (lane_ack_valid[1]),
    .s_ch1_ack_tag    (lane_ack_tag[1]),
    .s_ch1_credit     (lane_credit_out[1]),
    .s_ch1_up         (lane_up_out[1]),
    .s_ch2_iss_valid  (lane_iss_valid[2]),
    .s_ch2_iss_tag    (lane_iss_tag[2]),
    .s_ch2_iss_id     (lane_iss_id[2]),
    .s_ch2_iss_class  (lane_iss_class[2]),
    .s_ch2_ack_valid  (lane_ack_valid[2]),
    .s_ch2_ack_tag    (lane_ack_tag[2]),
    .s_ch2_credit     (lane_credit_out[2]),
    .s_ch2_up         (lane_up_out[2]),
    .s_ch3_iss_valid  (lane_iss_valid[3]),
    .s_ch3_iss_tag    (lane_iss_tag[3]),
    .s_ch3_iss_id     (lane_iss_id[3]),
    .s_ch3_iss_class  (lane_iss_class[3]),
    .s_ch3_ack_valid  (lane_ack_valid[3]),
    .s_ch3_ack_tag    (lane_ack_tag[3]),
    .s_ch3_credit     (lane_credit_out[3]),
    .s_ch3_up         (lane_up_out[3]),
    .s_ch4_iss_valid  (lane_iss_valid[4]),
    .s_ch4_iss_tag    (lane_iss_tag[4]),
    .s_ch4_iss_id     (lane_iss_id[4]),
    .s_ch4_iss_class  (lane_iss_class[4]),
    .s_ch4_ack_valid  (lane_ack_valid[4]),
    .s_ch4_ack_tag    (lane_ack_tag[4]),
    .s_ch4_credit     (lane_credit_out[4]),
    .s_ch4_up         (lane_up_out[4]),
    .s_ch5_iss_valid  (lane_iss_valid[5]),
    .s_ch5_iss_tag    (lane_iss_tag[5]),
    .s_ch5_iss_id     (lane_iss_id[5]),
    .s_ch5_iss_class  (lane_iss_class[5]),
    .s_ch5_ack_valid  (lane_ack_valid[5]),
    .s_ch5_ack_tag    (lane_ack_tag[5]),
    .s_ch5_credit     (lane_credit_out[5]),
    .s_ch5_up         (lane_up_out[5]),
    .s_ch6_iss_valid  (lane_iss_valid[6]),
    .s_ch6_iss_tag    (lane_iss_tag[6]),
    .s_ch6_iss_id     (lane_iss_id[6]),
    .s_ch6_iss_class  (lane_iss_class[6]),
    .s_ch6_ack_valid  (lane_ack_valid[6]),
    .s_ch6_ack_tag    (lane_ack_tag[6]),
    .s_ch6_credit     (lane_credit_out[6]),
    .s_ch6_up         (lane_up_out[6]),
    .s_ch7_iss_valid  (lane_iss_valid[7]),
    .s_ch7_iss_tag    (lane_iss_tag[7]),
    .s_ch7_iss_id     (lane_iss_id[7]),
    .s_ch7_iss_class  (lane_iss_class[7]),
    .s_ch7_ack_valid  (lane_ack_valid[7]),
    .s_ch7_ack_tag    (lane_ack_tag[7]),
    .s_ch7_credit     (lane_credit_out[7]),
    .s_ch7_up         (lane_up_out[7]),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .tap_tck          (tap_tck),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_trst_n       (tap_trst_n),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode)
  );

  tct_ref_model model (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_clk_en       (cfg_clk_en),
    .n_open_valid     (n_open_valid),
    .n_open_ready     (n_open_ready),
    .n_open_src       (n_open_src),
    .n_open_addr      (n_open_addr),
    .n_open_utag      (n_open_utag),
    .n_open_rsp_valid (n_open_rsp_valid),
    .n_open_rsp_ready (n_open_rsp_ready),
    .n_open_rsp_ok    (n_open_rsp_ok),
    .n_open_rsp_id    (n_open_rsp_id),
    .n_open_rsp_gen   (n_open_rsp_gen),
    .n_open_rsp_src   (n_open_rsp_src),
    .n_req_valid      (n_req_valid),
    .n_req_ready      (n_req_ready),
    .n_req_op         (n_req_op),
    .n_req_id         (n_req_id),
    .n_req_gen        (n_req_gen),
    .n_req_dep_id     (n_req_dep_id),
    .n_req_dep_gen    (n_req_dep_gen),
    .n_note_valid     (n_note_valid),
    .n_note_ready     (n_note_ready),
    .n_note_kind      (n_note_kind),
    .n_note_id        (n_note_id),
    .n_note_gen       (n_note_gen),
    .n_note_src       (n_note_src),
    .n_crec_valid     (n_crec_valid),
    .n_crec_ready     (n_crec_ready),
    .n_crec_id        (n_crec_id),
    .n_crec_gen       (n_crec_gen),
    .n_crec_addr      (n_crec_addr),
    .n_crec_utag      (n_crec_utag),
    .n_cdone_valid    (n_cdone_valid),
    .n_cdone_id       (n_cdone_id),
    .n_cdone_gen      (n_cdone_gen),
    .n_up             (n_up),
    .iss_valid        (lane_iss_valid),
    .iss_tag          (lane_iss_tag),
    .iss_id           (lane_iss_id),
    .iss_class        (lane_iss_class),
    .ack_valid        (lane_ack_valid),
    .ack_tag          (lane_ack_tag),
    .credit           (lane_credit_out),
    .up               (lane_up_out),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp)
  );

  // Register addresses
  localparam logic [11:0] A_BLOCK_ID = 12'h000;
  localparam logic [11:0] A_PARAMS = 12'h004;
  localparam logic [11:0] A_MAX_OPEN = 12'h010;
  localparam logic [11:0] A_CLOSE_TIMEOUT = 12'h014;
  localparam logic [11:0] A_LANE_CREDITS = 12'h018;
  localparam logic [11:0] A_STATUS = 12'h020;
  localparam logic [11:0] A_ERROR_FLAGS = 12'h024;
  localparam logic [11:0] A_TIMEOUT_ID = 12'h028;
  localparam logic [11:0] A_COMMITS = 12'h030;
  localparam logic [11:0] A_BEGIN_FULL = 12'h034;
  localparam logic [11:0] A_ERROR_COUNT = 12'h040;
  localparam logic [11:0] A_INSPECT_ID = 12'h080;
  localparam logic [11:0] A_INSPECT_STATE = 12'h084;
  localparam logic [11:0] A_INSPECT_COUNTS = 12'h088;
  localparam logic [11:0] A_MBIST_STATUS = 12'h0C0;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STAT = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_0001;

  typedef struct {
    logic [SRC_W-1:0] src;
    logic [ADDR_W-1:0] addr;
    logic [UTAG_W-1:0] utag;
  } begin_t;

  typedef struct {
    bit ok;
    bit lost;
    int id;
    logic [GEN_W-1:0] gen;
  } response_t;

  typedef struct {
    bit op;
    int id;
    logic [GEN_W-1:0] gen;
    int dep_id;
    logic [GEN_W-1:0] dep_gen;
    int ticket;
  } request_t;

  typedef struct {
    bit raw;
    int tag;
    int id;
    bit data_class;
    bit auto_ack;
    int ack_delay;
  } issue_t;

  typedef struct {
    bit raw;
    int tag;
    longint due;
  } ack_t;

  typedef struct {
    int id;
    logic [GEN_W-1:0] gen;
    longint due;
  } cdone_t;

  typedef struct {
    bit active;
    logic [GEN_W-1:0] gen;
    int issues_left;
    bit auto_close;
    bit close_queued;
    bit committed;
    bit noticed;
    bit timed_out;
    longint born;
    longint commit_edge;
  } host_t;

  // North agents
  begin_t begin_queue [$];
  int begins_pushed = 0;
  int begins_accepted = 0;
  int responses_taken = 0;
  response_t responses [int];
  longint begin_edge [int];
  request_t request_queue [$];
  int requests_pushed = 0;
  longint request_edge [int];
  cdone_t cdone_queue [$];
  bit cdone_hold [IDS];
  cdone_t cdone_held [IDS];
  host_t host [IDS];
  bit link_seen_up = 0;
  int full_responses = 0;
  int notices_committed = 0;
  int notices_timeout = 0;
  int link_resets = 0;

  // Lane agents
  issue_t issue_queue [LANES][$];
  ack_t ack_queue [LANES][$];
  bit tag_busy [LANES][TAGS];
  longint tag_sent [LANES][TAGS];
  longint ack_sent [LANES][TAGS];
  int tag_pointer [LANES];
  int lane_credit [LANES];
  int credit_waits = 0;

  // Readiness and traffic knobs
  int rsp_ready_pct = 100;
  int crec_ready_pct = 100;
  int note_ready_pct = 100;
  int axi_ready_pct = 100;
  bit note_hold = 0;
  int notes_allowed = 0;
  int last_noticed = -1;
  int cdone_delay_min = 2;
  int cdone_delay_max = 6;
  bit auto_begin = 0;
  int target_open = 16;
  bit auto_persist = 0;
  int max_log = 2;
  int max_data = 2;
  int dep_pct = 0;
  int ack_delay_min = 1;
  int ack_delay_max = 16;
  int close_same_pct = 50;
  int lane_mask = 8'hFF;
  int deferred_close [$];

  // Scan-group phase, counted from the last core reset release
  longint core_release_edge = 0;
  bit scan_pulses = 0;

  // Sustained workload
  bit workload_mode = 0;
  int ready_pool [$];
  int issued_pool [$];
  longint issued_edge [IDS];
  int workload_tags [IDS][LANES];
  int workload_waits = 0;
  int workload_short = 0;
  localparam int ACK_LAG = 8;

  //--------------------------------------------------------------------------
  // Reporting
  //--------------------------------------------------------------------------

  task automatic fail(input string text);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL tb cycle %0d: %s", rising_edges, text);
    end
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", rising_edges, text);
  endtask

  // Design-review and model cases, printed for the reader when a check passes
  function automatic int failures_now();
    return failures + model.failures;
  endfunction

  task automatic checked(input string name, input int failures_before);
    if (failures_now() == failures_before) begin
      $display("CHECKED %s", name);
    end
  endtask

  function automatic logic [SRC_W-1:0] random_src();
    return SRC_W'($urandom);
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  always @(posedge clk_core) begin
    rising_edges++;
  end

  // Edges at which a BEGIN and a commit record both transfer, sampled
  // where the next edge samples them
  int begin_meets_commit = 0;

  always @(negedge clk_core) begin
    if (n_open_valid === 1'b1 && n_open_ready === 1'b1 && n_crec_valid === 1'b1 && n_crec_ready === 1'b1) begin
      begin_meets_commit++;
    end
  end

  // clk_cfg takes every second edge of clk_core, unless the clock controller
  // holds it stopped
  bit cfg_stopped = 0;

  always @(posedge clk_core) begin
    #(period_ns * 0.02);
    cfg_clk_en = !cfg_clk_en && !cfg_stopped;
  end

  // TCK stops only in its low phase
  initial begin
    forever begin
      #10;
      if (tck_running || tap_tck) begin
        tap_tck = !tap_tck;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Cycle loop: every agent reads the outputs that the next edge samples and
  // drives the inputs for it
  //--------------------------------------------------------------------------

  function automatic int alloc_tag(input int lane);
    for (int k = 0; k < TAGS; k++) begin
      int tag = (tag_pointer[lane] + k) % TAGS;
      if (!tag_busy[lane][tag]) begin
        tag_busy[lane][tag] = 1;
        tag_pointer[lane] = (tag + 1) % TAGS;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void push_request(input bit op, input int id, input logic [GEN_W-1:0] gen, input int dep_id, input logic [GEN_W-1:0] dep_gen);
    request_t request;
    request.op = op;
    request.id = id;
    request.gen = gen;
    request.dep_id = dep_id;
    request.dep_gen = dep_gen;
    request.ticket = requests_pushed;
    requests_pushed++;
    request_queue.push_back(request);
  endfunction

  function automatic void push_begin();
    begin_t request;
    request.src = random_src();
    request.addr = {$urandom, $urandom};
    request.utag = UTAG_W'($urandom);
    begin_queue.push_back(request);
    begins_pushed++;
  endfunction

  // Core side forgets everything when the north link goes down
  function automatic void forget_all();
    for (int ticket = responses_taken; ticket < begins_accepted; ticket++) begin
      response_t lost;
      lost.ok = 0;
      lost.lost = 1;
      lost.id = -1;
      lost.gen = '0;
      responses[ticket] = lost;
    end
    responses_taken = begins_accepted;
    request_queue.delete();
    cdone_queue.delete();
    deferred_close.delete();
    ready_pool.delete();
    issued_pool.delete();
    for (int i = 0; i < IDS; i++) begin
      host[i].active = 0;
      cdone_hold[i] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      issue_queue[lane].delete();
      ack_queue[lane].delete();
      lane_credit[lane] = 0;
      tag_pointer[lane] = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_busy[lane][tag] = 0;
      end
    end
    link_resets++;
  endfunction

  function automatic void queue_close(input int id, input bit same_edge);
    if (host[id].close_queued) begin
      return;
    end
    host[id].close_queued = 1;
    if (same_edge) begin
      push_request(OP_CLOSE, id, host[id].gen, 0, '0);
    end else begin
      deferred_close.push_back(id);
    end
  endfunction

  function automatic void add_persists(input int id, input int count, input bit data_class);
    for (int k = 0; k < count; k++) begin
      issue_t persist;
      int lane = $urandom_range(LANES - 1);
      int tag = -1;
      for (int tries = 0; tries < LANES && tag < 0; tries++) begin
        if (lane_mask[(lane + tries) % LANES]) begin
          tag = alloc_tag((lane + tries) % LANES);
          if (tag >= 0) begin
            lane = (lane + tries) % LANES;
          end
        end
      end
      if (tag >= 0) begin
        persist.raw = 0;
        persist.tag = tag;
        persist.id = id;
        persist.data_class = data_class;
        persist.auto_ack = 1;
        persist.ack_delay = $urandom_range(ack_delay_max, ack_delay_min);
        issue_queue[lane].push_back(persist);
        host[id].issues_left++;
      end
    end
  endfunction

  // A new transaction of the random traffic
  function automatic void start_random(input int id);
    if (dep_pct > 0 && $urandom_range(99) < dep_pct) begin
      int candidates [$];
      for (int i = 0; i < IDS; i++) begin
        if (i != id && host[i].active && host[i].born > rising_edges - 2500) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        int other = candidates[$urandom_range(candidates.size() - 1)];
        push_request(OP_DEPEND, id, host[id].gen, other, host[other].gen);
      end
    end
    add_persists(id, $urandom_range(max_log), CLASS_LOG);
    add_persists(id, $urandom_range(max_data), CLASS_DATA);
    host[id].auto_close = 1;
    if (host[id].issues_left == 0) begin
      queue_close(id, 1);
    end
  endfunction

  function automatic int active_count();
    int total = 0;
    for (int i = 0; i < IDS; i++) begin
      if (host[i].active) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic void on_response(input longint edge_now);
    response_t response;
    int id = int'(n_open_rsp_id);
    response.ok = n_open_rsp_ok;
    response.lost = 0;
    response.id = id;
    response.gen = n_open_rsp_gen;
    responses[responses_taken] = response;
    responses_taken++;
    if (!n_open_rsp_ok) begin
      full_responses++;
      return;
    end
    host[id].active = 1;
    host[id].gen = n_open_rsp_gen;
    host[id].issues_left = 0;
    host[id].auto_close = 0;
    host[id].close_queued = 0;
    host[id].committed = 0;
    host[id].noticed = 0;
    host[id].timed_out = 0;
    host[id].born = edge_now;
    host[id].commit_edge = -1;
    if (workload_mode) begin
      ready_pool.push_back(id);
    end else if (auto_persist) begin
      start_random(id);
    end
  endfunction

  // One issuing and one acknowledged transaction per cycle, in different banks
  function automatic void workload_step(input longint edge_next);
    int issuing = -1;
    int acking = -1;
    int acking_index = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_queue[lane].size() > 0 || ack_queue[lane].size() > 0) begin
        workload_waits++;
        return;
      end
    end
    for (int j = 0; j < issued_pool.size() && acking < 0; j++) begin
      if (issued_edge[issued_pool[j]] <= edge_next - ACK_LAG) begin
        acking = issued_pool[j];
        acking_index = j;
      end
    end
    for (int k = 0; k < ready_pool.size() && issuing < 0; k++) begin
      if (acking < 0 || ready_pool[k] % BANKS != acking % BANKS) begin
        issuing = ready_pool[k];
        ready_pool.delete(k);
      end
    end
    if (issuing < 0 || acking < 0) begin
      workload_short++;
    end
    if (issuing >= 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        issue_t persist;
        persist.raw = 0;
        persist.tag = alloc_tag(lane);
        persist.id = issuing;
        persist.data_class = (lane >= LANES / 2) ? CLASS_DATA : CLASS_LOG;
        persist.auto_ack = 0;
        persist.ack_delay = 0;
        workload_tags[issuing][lane] = persist.tag;
        issue_queue[lane].push_back(persist);
        host[issuing].issues_left++;
      end
      issued_edge[issuing] = edge_next;
      issued_pool.push_back(issuing);
      queue_close(issuing, edge_next[0]);
    end
    if (acking >= 0) begin
      issued_pool.delete(acking_index);
      for (int lane = 0; lane < LANES; lane++) begin
        ack_t ack;
        ack.raw = 0;
        ack.tag = workload_tags[acking][lane];
        ack.due = 0;
        ack_queue[lane].push_back(ack);
      end
    end
  endfunction

  task automatic drive_lanes(input longint edge_next);
    for (int lane = 0; lane < LANES; lane++) begin
      bit sent = 0;
      lane_iss_valid[lane] = 1'b0;
      lane_ack_valid[lane] = 1'b0;
      if (lane_up_out[lane] !== 1'b1) begin
        lane_credit[lane] = 0;
        continue;
      end
      if (lane_credit[lane] > 0) begin
        if (issue_queue[lane].size() > 0) begin
          issue_t persist = issue_queue[lane].pop_front();
          lane_iss_valid[lane] = 1'b1;
          lane_iss_tag[lane] = TAG_W'(persist.tag);
          lane_iss_id[lane] = ID_W'(persist.id);
          lane_iss_class[lane] = persist.data_class;
          sent = 1;
          tag_sent[lane][persist.tag] = edge_next;
          if (!persist.raw) begin
            if (persist.auto_ack) begin
              ack_t ack;
              ack.raw = 0;
              ack.tag = persist.tag;
              ack.due = edge_next + persist.ack_delay;
              ack_queue[lane].push_back(ack);
            end
            host[persist.id].issues_left--;
            if (host[persist.id].issues_left == 0 && host[persist.id].auto_close) begin
              queue_close(persist.id, $urandom_range(99) < close_same_pct);
            end
          end
        end
        for (int k = 0; k < ack_queue[lane].size(); k++) begin
          if (ack_queue[lane][k].due <= edge_next) begin
            lane_ack_valid[lane] = 1'b1;
            lane_ack_tag[lane] = TAG_W'(ack_queue[lane][k].tag);
            ack_sent[lane][ack_queue[lane][k].tag] = edge_next;
            if (!ack_queue[lane][k].raw) begin
              tag_busy[lane][ack_queue[lane][k].tag] = 0;
            end
            ack_queue[lane].delete(k);
            sent = 1;
            break;
          end
        end
      end
      if (sent) begin
        lane_credit[lane]--;
      end
      if (lane_credit[lane] == 0 && issue_queue[lane].size() > 0) begin
        credit_waits++;
      end
      if (lane_credit_out[lane] === 1'b1) begin
        lane_credit[lane]++;
      end
    end
  endtask

  task automatic drive_north(input longint edge_next);
    // Deferred CLOSEs go out in the cycle after the last issue
    while (deferred_close.size() > 0) begin
      int id = deferred_close.pop_front();
      push_request(OP_CLOSE, id, host[id].gen, 0, '0);
    end

    // CLOSE and DEPEND
    n_req_valid = 1'b0;
    if (request_queue.size() > 0) begin
      n_req_valid = 1'b1;
      n_req_op = request_queue[0].op;
      n_req_id = ID_W'(request_queue[0].id);
      n_req_gen = request_queue[0].gen;
      n_req_dep_id = ID_W'(request_queue[0].dep_id);
      n_req_dep_gen = request_queue[0].dep_gen;
      if (n_req_ready === 1'b1) begin
        request_edge[request_queue[0].ticket] = edge_next;
        void'(request_queue.pop_front());
      end
    end

    // BEGIN
    n_open_valid = 1'b0;
    if (begin_queue.size() > 0) begin
      n_open_valid = 1'b1;
      n_open_src = begin_queue[0].src;
      n_open_addr = begin_queue[0].addr;
      n_open_utag = begin_queue[0].utag;
      if (n_open_ready === 1'b1) begin
        void'(begin_queue.pop_front());
        begin_edge[begins_accepted] = edge_next;
        begins_accepted++;
      end
    end

    // BEGIN responses
    n_open_rsp_ready = $urandom_range(99) < rsp_ready_pct;
    if (n_open_rsp_valid === 1'b1 && n_open_rsp_ready) begin
      on_response(edge_next);
    end

    // Commit records
    n_crec_ready = $urandom_range(99) < crec_ready_pct;
    if (n_crec_valid === 1'b1 && n_crec_ready) begin
      cdone_t done;
      int id = int'(n_crec_id);
      done.id = id;
      done.gen = n_crec_gen;
      done.due = edge_next + $urandom_range(cdone_delay_max, cdone_delay_min);
      host[id].committed = 1;
      host[id].commit_edge = edge_next;
      if (cdone_hold[id]) begin
        cdone_held[id] = done;
      end else begin
        cdone_queue.push_back(done);
      end
    end

    // Completions, one a cycle
    n_cdone_valid = 1'b0;
    for (int k = 0; k < cdone_queue.size(); k++) begin
      if (cdone_queue[k].due <= edge_next) begin
        n_cdone_valid = 1'b1;
        n_cdone_id = ID_W'(cdone_queue[k].id);
        n_cdone_gen = cdone_queue[k].gen;
        cdone_queue.delete(k);
        break;
      end
    end

    // Notices
    // While notices are held, notes_allowed lets that many through
    n_note_ready = (!note_hold || notes_allowed > 0) && $urandom_range(99) < note_ready_pct;
    if (n_note_valid === 1'b1 && n_note_ready) begin
      int id = int'(n_note_id);
      if (note_hold) begin
        notes_allowed--;
      end
      if (n_note_kind == NOTE_COMMITTED) begin
        notices_committed++;
        host[id].noticed = 1;
        host[id].active = 0;
        last_noticed = id;
      end else begin
        notices_timeout++;
        host[id].timed_out = 1;
      end
    end
  endtask

  // Power-up reset
  // The registered scan enable powers up at random, and while it is set the
  // scan flip-flops load their scan inputs. The gate netlist's outputs are
  // therefore undefined until the fifth edge that samples core_rst_n low, and
  // the agents read none of them before it.
  localparam int POWER_UP_RESET_EDGES = 5;
  int power_up_low_edges = 0;

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b0 && power_up_low_edges < POWER_UP_RESET_EDGES) begin
      power_up_low_edges++;
    end
  end

  always @(posedge clk_core) begin
    #(period_ns * 0.1);
    if (power_up_low_edges >= POWER_UP_RESET_EDGES) begin
      automatic longint edge_next = rising_edges + 1;
      automatic bit link_up = n_up === 1'b1;
      if (!link_up && link_seen_up) begin
        forget_all();
      end
      link_seen_up = link_up;

      // Requesters withdraw a CLOSE or DEPEND presented while the link is down
      if (!link_up && n_req_valid === 1'b1) begin
        request_queue.delete();
      end
      if (link_up && workload_mode) begin
        workload_step(edge_next);
      end
      if (link_up && auto_begin && begin_queue.size() == 0 && active_count() + begins_accepted - responses_taken < target_open) begin
        push_begin();
      end
      drive_lanes(edge_next);
      drive_north(edge_next);
    end
  end

  //--------------------------------------------------------------------------
  // Test-side tasks, run just before the cycle loop in each cycle
  //--------------------------------------------------------------------------

  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(period_ns * 0.05);
    end
  endtask

  task automatic wait_response(input int ticket, output int id, output logic [GEN_W-1:0] gen, output bit ok);
    int waited = 0;
    while (responses_taken <= ticket && waited < 2000) begin
      step();
      waited++;
    end
    if (responses_taken <= ticket || responses[ticket].lost) begin
      fail("no BEGIN response within 2000 cycles");
      id = 0;
      gen = '0;
      ok = 0;
      return;
    end
    id = responses[ticket].id;
    gen = responses[ticket].gen;
    ok = responses[ticket].ok;
  endtask

  task automatic open_tx(output int id, output logic [GEN_W-1:0] gen, output bit ok);
    int ticket = begins_pushed;
    push_begin();
    wait_response(ticket, id, gen, ok);
  endtask

  // Opens a transaction and insists on an ID
  task automatic open_ok(output int id, output logic [GEN_W-1:0] gen);
    bit ok;
    open_tx(id, gen, ok);
    if (!ok) begin
      fail("BEGIN answered full where an ID was expected");
    end
  endtask

  // A held persist is acknowledged only by ack_now
  task automatic issue(input int lane, input int id, input bit data_class, input bit hold, output int tag);
    issue_t persist;
    tag = alloc_tag(lane);
    persist.raw = 0;
    persist.tag = tag;
    persist.id = id;
    persist.data_class = data_class;
    persist.auto_ack = !hold;
    persist.ack_delay = $urandom_range(ack_delay_max, ack_delay_min);
    tag_sent[lane][tag] = -1;
    issue_queue[lane].push_back(persist);
    host[id].issues_left++;
  endtask

  task automatic wait_sent(input int lane, input int tag);
    int waited = 0;
    while (tag_sent[lane][tag] < 0 && waited < 2000) begin
      step();
      waited++;
    end
    if (tag_sent[lane][tag] < 0) begin
      fail($sformatf("lane %0d tag %0d never sent", lane, tag));
    end
  endtask

  task automatic ack_now(input int lane, input int tag);
    ack_t ack;
    ack.raw = 0;
    ack.tag = tag;
    ack.due = 0;
    ack_sent[lane][tag] = -1;
    ack_queue[lane].push_back(ack);
  endtask

  task automatic raw_issue(input int lane, input int tag, input int id, input bit data_class);
    issue_t persist;
    persist.raw = 1;
    persist.tag = tag;
    persist.id = id;
    persist.data_class = data_class;
    persist.auto_ack = 0;
    persist.ack_delay = 0;
    issue_queue[lane].push_back(persist);
  endtask

  task automatic raw_ack(input int lane, input int tag);
    ack_t ack;
    ack.raw = 1;
    ack.tag = tag;
    ack.due = 0;
    ack_queue[lane].push_back(ack);
  endtask

  task automatic request(input bit op, input int id, input logic [GEN_W-1:0] gen, input int dep_id, input logic [GEN_W-1:0] dep_gen, output longint accepted);
    int ticket = requests_pushed;
    int waited = 0;
    push_request(op, id, gen, dep_id, dep_gen);
    while (!request_edge.exists(ticket) && waited < 2000) begin
      step();
      waited++;
    end
    if (!request_edge.exists(ticket)) begin
      fail("request not accepted within 2000 cycles");
      accepted = -1;
      return;
    end
    accepted = request_edge[ticket];
  endtask

  task automatic close_tx(input int id);
    longint accepted;
    host[id].close_queued = 1;
    request(OP_CLOSE, id, host[id].gen, 0, '0, accepted);
  endtask

  task automatic depend(input int waiter, input int other);
    longint accepted;
    request(OP_DEPEND, waiter, host[waiter].gen, other, host[other].gen, accepted);
  endtask

  task automatic wait_commit(input int id, input int limit = 3000);
    int waited = 0;
    while (!host[id].committed && waited < limit) begin
      step();
      waited++;
    end
    if (!host[id].committed) begin
      fail($sformatf("ID %0d not committed within %0d cycles", id, limit));
    end
  endtask

  task automatic release_cdone(input int id);
    cdone_t done = cdone_held[id];
    cdone_hold[id] = 0;
    done.due = 0;
    cdone_queue.push_back(done);
  endtask

  function automatic bit traffic_idle();
    if (begin_queue.size() > 0 || request_queue.size() > 0 || cdone_queue.size() > 0 || deferred_close.size() > 0) begin
      return 0;
    end
    if (responses_taken != begins_accepted || active_count() > 0) begin
      return 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_queue[lane].size() > 0 || ack_queue[lane].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Transactions that the random traffic left open are closed here
  task automatic close_stragglers();
    int waited = 0;
    while ((begin_queue.size() > 0 || responses_taken != begins_accepted) && waited < 1000) begin
      step();
      waited++;
    end
    for (int i = 0; i < IDS; i++) begin
      if (host[i].active && !host[i].close_queued && host[i].issues_left == 0) begin
        queue_close(i, 1);
      end
    end
  endtask

  task automatic wait_lanes_sent();
    int waited = 0;
    bit busy = 1;
    while (busy && waited < 2000) begin
      busy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_queue[lane].size() > 0) begin
          busy = 1;
        end
      end
      if (busy) begin
        step();
        waited++;
      end
    end
  endtask

  task automatic wait_idle(input int limit = 4000);
    int waited = 0;
    close_stragglers();
    while (!traffic_idle() && waited < limit) begin
      step();
      waited++;
    end
    if (!traffic_idle()) begin
      fail($sformatf("traffic not drained within %0d cycles (%0d transactions active)", limit, active_count()));
    end
    step(24);
  endtask

  function automatic int lowest_model_free();
    for (int i = 0; i < IDS; i++) begin
      if (model.state[i] == ST_FREE && !host[i].active) begin
        return i;
      end
    end
    return -1;
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite master, acting on clk_cfg edges
  //--------------------------------------------------------------------------

  task automatic cfg_step();
    do begin
      step();
    end while (cfg_clk_en !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit taken = 0;
    int waited = 0;
    cfg_step();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!taken && waited < 500) begin
      taken = axi_arready === 1'b1;
      cfg_step();
      waited++;
    end
    axi_arvalid = 1'b0;
    taken = 0;
    while (!taken && waited < 1000) begin
      axi_rready = $urandom_range(99) < axi_ready_pct;
      taken = axi_rvalid === 1'b1 && axi_rready;
      data = axi_rdata;
      resp = axi_rresp;
      cfg_step();
      waited++;
    end
    axi_rready = 1'b0;
    if (!taken) begin
      fail($sformatf("AXI read of %h not answered", address));
      data = '0;
      resp = 2'bxx;
    end
  endtask

  // order 0: AW and W together, 1: AW first, 2: W first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order, output logic [1:0] resp);
    bit address_done = 0;
    bit data_done = 0;
    bit taken = 0;
    int waited = 0;
    cfg_step();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    while (!(address_done && data_done) && waited < 500) begin
      bit address_taken = axi_awvalid && axi_awready === 1'b1;
      bit data_taken = axi_wvalid && axi_wready === 1'b1;
      cfg_step();
      waited++;
      if (address_taken) begin
        axi_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        data_done = 1;
      end
      if (order == 1 && address_done && !data_done) begin
        axi_wvalid = 1'b1;
      end
      if (order == 2 && data_done && !address_done) begin
        axi_awvalid = 1'b1;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!taken && waited < 1000) begin
      axi_bready = $urandom_range(99) < axi_ready_pct;
      taken = axi_bvalid === 1'b1 && axi_bready;
      resp = axi_bresp;
      cfg_step();
      waited++;
    end
    axi_bready = 1'b0;
    if (!taken) begin
      fail($sformatf("AXI write of %h not answered", address));
      resp = 2'bxx;
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, 4'hF, $urandom_range(2), resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("write of %h answered %b", address, resp));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, resp));
    end
  endtask

  // Compares one register with the model at a quiet point
  task automatic check_reg(input logic [11:0] address, input string where);
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] expected;
    read_reg(address, data);
    expected = model.expect_reg(address, mask);
    if (((data ^ expected) & mask) !== '0) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", where, address, data, expected, mask));
    end
  endtask

  task automatic check_inspect(input int id, input string where);
    write_reg(A_INSPECT_ID, 32'(id));
    check_reg(A_INSPECT_ID, where);
    check_reg(A_INSPECT_STATE, $sformatf("%s, INSPECT_STATE of ID %0d", where, id));
    check_reg(A_INSPECT_COUNTS, $sformatf("%s, INSPECT_COUNTS of ID %0d", where, id));
  endtask

  task automatic check_registers(input string where);
    check_reg(A_BLOCK_ID, where);
    check_reg(A_PARAMS, where);
    check_reg(A_MAX_OPEN, where);
    check_reg(A_CLOSE_TIMEOUT, where);
    check_reg(A_LANE_CREDITS, where);
    check_reg(A_STATUS, where);
    check_reg(A_ERROR_FLAGS, where);
    check_reg(A_TIMEOUT_ID, where);
    check_reg(A_COMMITS, where);
    check_reg(A_BEGIN_FULL, where);
    for (int kind = 0; kind < ERRS; kind++) begin
      check_reg(A_ERROR_COUNT + 12'(4 * kind), where);
    end
  endtask

  // Every lane holds its whole credit limit once idle
  task automatic check_credits_home(input string where);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_credit[lane] != model.credit_limit) begin
        fail($sformatf("%s: lane %0d holds %0d credits, limit %0d", where, lane, lane_credit[lane], model.credit_limit));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // TAP master; TMS and TDI change on the falling edge of TCK
  //--------------------------------------------------------------------------

  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    @(negedge tap_tck);
  endtask

  task automatic tap_start();
    tck_running = 1;
    @(negedge tap_tck);
  endtask

  // From Test-Logic-Reset or Run-Test/Idle to Run-Test/Idle
  task automatic tap_idle();
    bit tdo;
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) begin
      tap_cycle(1, 0, tdo);
    end
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int k = 0; k < 4; k++) begin
      tap_cycle(k == 3, instruction[k], tdo);
      captured[k] = tdo;
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int k = 0; k < length; k++) begin
      tap_cycle(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_check_idcode(input string where);
    logic [3:0] captured;
    logic [31:0] value;
    tap_scan_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads %h", where, value));
    end
    tap_scan_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("%s: instruction register captured %b", where, captured));
    end
    tap_scan_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE after instruction scan reads %h", where, value));
    end
  endtask

  // IDCODE read in two scans through Pause-DR: the first goes from
  // Capture-DR straight to Exit1-DR and leaves Exit2-DR for Shift-DR, the
  // second leaves Exit2-DR for Update-DR
  task automatic tap_check_idcode_paused(input string where);
    bit tdo;
    logic [31:0] value;
    for (int scan = 0; scan < 2; scan++) begin
      value = '0;
      tap_cycle(1, 0, tdo);
      tap_cycle(0, 0, tdo);
      if (scan == 0) begin
        tap_cycle(1, 0, tdo);
        tap_cycle(0, 0, tdo);
        tap_cycle(0, 0, tdo);
        tap_cycle(1, 0, tdo);
        tap_cycle(0, 0, tdo);
        for (int k = 0; k < 32; k++) begin
          tap_cycle(k == 31, 0, tdo);
          value[k] = tdo;
        end
        tap_cycle(1, 0, tdo);
      end else begin
        tap_cycle(0, 0, tdo);
        for (int k = 0; k < 32; k++) begin
          tap_cycle(k == 15 || k == 31, 0, tdo);
          value[k] = tdo;
          if (k == 15) begin
            tap_cycle(0, 0, tdo);
            tap_cycle(1, 0, tdo);
            tap_cycle(0, 0, tdo);
          end
        end
        tap_cycle(0, 0, tdo);
        tap_cycle(1, 0, tdo);
        tap_cycle(1, 0, tdo);
      end
      tap_cycle(0, 0, tdo);
      if (value !== IDCODE_VALUE) begin
        fail($sformatf("%s: IDCODE through Pause-DR, scan %0d, reads %h", where, scan, value));
      end
    end
  endtask

  // Instruction scan through Pause-IR, from Capture-IR straight to Exit1-IR
  task automatic tap_scan_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int k = 0; k < 4; k++) begin
      tap_cycle(k == 3, instruction[k], tdo);
      captured[k] = tdo;
    end
    tap_cycle(0, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    step(cycles);
    core_rst_n = 1'b1;
    core_release_edge = rising_edges;
  endtask

  task automatic wait_link_up();
    int waited = 0;
    while (n_up !== 1'b1 && waited < 100) begin
      step();
      waited++;
    end
    if (n_up !== 1'b1) begin
      fail("n_up did not rise after core reset");
    end
    step(LANE_DEPTH + 4);
  endtask

  task automatic bring_up();
    tap_trst_n = 1'b0;
    step(8);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_release_edge = rising_edges;
    #(period_ns * 2.3);
    tap_trst_n = 1'b1;
    wait_link_up();
    check_credits_home("after reset");
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Sustained workload with the functional-peak window
  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint events_start;
    longint commits_start;
    real events_rate;
    real commit_rate;
    int window = 2000;
    workload_mode = 1;
    auto_begin = 1;
    target_open = 100;
    cdone_delay_min = 3;
    cdone_delay_max = 3;
    step(300);
    window_start = rising_edges;
    events_start = model.events_sampled;
    commits_start = model.commits_taken;
    workload_waits = 0;
    workload_short = 0;
    $display("FIGURE peak_from_ns %0.1f", $realtime);
    step(window);
    note($sformatf("workload: %0d cycles waited for lane credits, %0d cycles without a transaction to issue or acknowledge", workload_waits, workload_short));
    window_end = rising_edges;
    $display("FIGURE peak_to_ns %0.1f", $realtime);
    events_rate = real'(model.events_sampled - events_start) / real'(window_end - window_start);
    commit_rate = real'(model.commits_taken - commits_start) / real'(window_end - window_start);
    $display("FIGURE events_per_cycle %0.3f", events_rate);
    note($sformatf("workload: %0.3f commits per cycle in the window", commit_rate));
    if (commit_rate == 0.0) begin
      fail("workload: no commit record in the window");
    end
    workload_mode = 0;
    auto_begin = 0;

    // Drain: acknowledge whatever was issued
    ready_pool.delete();
    while (issued_pool.size() > 0) begin
      int id = issued_pool.pop_front();
      for (int lane = 0; lane < LANES; lane++) begin
        ack_now(lane, workload_tags[id][lane]);
      end
    end
    wait_idle();
    check_registers("after the workload");
    check_credits_home("after the workload");
  endtask

  // Uncontended latency, then the commit rate with empty transactions
  task automatic test_rate();
    int worst = 0;
    longint window_start;
    longint commits_start;
    real rate;
    int failures_start = failures_now();
    for (int trial = 0; trial < 8; trial++) begin
      int id;
      logic [GEN_W-1:0] gen;
      int tag;
      open_ok(id, gen);
      issue(trial, id, CLASS_LOG, 1, tag);
      if (trial % 2 == 1) begin
        int data_tag;
        issue((trial + 3) % LANES, id, CLASS_DATA, 0, data_tag);
      end
      wait_sent(trial, tag);
      close_tx(id);
      step(40);
      ack_now(trial, tag);
      wait_commit(id, 100);
      if (model.latency[id] < 0) begin
        fail($sformatf("latency of ID %0d not measured", id));
      end else if (model.latency[id] > worst) begin
        worst = model.latency[id];
      end
      wait_idle();
    end
    $display("FIGURE ack_to_commit_cycles %0d", worst);
    if (worst > 14) begin
      fail($sformatf("acknowledgment to commit record took %0d cycles, more than 14", worst));
    end

    // Empty transactions are eligible as soon as their CLOSE is counted
    auto_begin = 1;
    auto_persist = 1;
    max_log = 0;
    max_data = 0;
    target_open = 64;
    cdone_delay_min = 2;
    cdone_delay_max = 2;
    step(300);
    window_start = rising_edges;
    commits_start = model.commits_taken;
    step(1500);
    rate = real'(model.commits_taken - commits_start) / real'(rising_edges - window_start);
    $display("FIGURE commits_per_cycle %0.3f", rate);

    // One commit per cycle, less the cycle or two cut at the window's ends
    if (rate < 0.995) begin
      fail($sformatf("%0.3f commits per cycle with empty transactions, expected 1", rate));
    end
    checked("R4", failures_start);
    auto_begin = 0;
    wait_idle();
    check_registers("after the commit rate");
  endtask

  // Chains, repeats, races with n_cdone, long waits and a lone eligible ID
  task automatic test_depend();
    int chain [6];
    logic [GEN_W-1:0] gen;
    int tags [6];
    int a;
    int b;
    int c;
    int tag_b;
    int ticket;
    longint accepted;
    int failures_start;
    int repeat_ticket;
    logic [31:0] data;
    int row_owner;
    int row_waiter;
    longint stream_end;

    // Chain: each waits for the next; the last commits first
    for (int k = 0; k < 6; k++) begin
      open_ok(chain[k], gen);
      issue(k, chain[k], CLASS_LOG, 1, tags[k]);
    end
    for (int k = 0; k < 5; k++) begin
      depend(chain[k], chain[k + 1]);
    end
    for (int k = 0; k < 6; k++) begin
      close_tx(chain[k]);
    end
    for (int k = 0; k < 6; k++) begin
      wait_sent(k, tags[k]);
      ack_now(k, tags[k]);
    end
    wait_commit(chain[0], 1000);
    for (int k = 0; k < 5; k++) begin
      if (host[chain[k]].commit_edge <= host[chain[k + 1]].commit_edge) begin
        fail($sformatf("chain: ID %0d committed before ID %0d it waits for", chain[k], chain[k + 1]));
      end
    end
    wait_idle();

    // Repeated DEPEND back to back counts once
    failures_start = failures_now();
    open_ok(a, gen);
    open_ok(b, gen);
    open_ok(c, gen);
    issue(2, b, CLASS_LOG, 1, tag_b);
    push_request(OP_DEPEND, a, host[a].gen, b, host[b].gen);
    push_request(OP_DEPEND, a, host[a].gen, b, host[b].gen);
    push_request(OP_DEPEND, a, host[a].gen, c, host[c].gen);
    push_request(OP_DEPEND, a, host[a].gen, b, host[b].gen);
    step(12);
    close_tx(c);
    wait_commit(c);
    step(30);
    check_inspect(a, "repeated DEPEND");
    close_tx(a);
    close_tx(b);
    step(60);
    if (host[a].committed) begin
      fail("repeated DEPEND: waiter committed before its dependency");
    end
    ack_now(2, tag_b);
    wait_commit(a);
    wait_idle();

    // CLOSE in the cycle after a DEPEND still waits
    open_ok(a, gen);
    open_ok(b, gen);
    issue(5, b, CLASS_LOG, 1, tag_b);
    push_request(OP_DEPEND, a, host[a].gen, b, host[b].gen);
    push_request(OP_CLOSE, a, host[a].gen, 0, '0);
    host[a].close_queued = 1;
    close_tx(b);
    step(80);
    if (host[a].committed) begin
      fail("CLOSE after DEPEND: waiter committed before its dependency");
    end
    ack_now(5, tag_b);
    wait_commit(a);
    wait_idle();
    checked("R3", failures_start);

    // DEPEND against the dependency's n_cdone, from three cycles before to three after
    for (int offset = -3; offset <= 3; offset++) begin
      longint cdone_at;
      open_ok(a, gen);
      open_ok(b, gen);
      cdone_hold[b] = 1;
      close_tx(b);
      wait_commit(b);
      step(2);
      if (offset >= 0) begin
        ticket = requests_pushed;
        push_request(OP_DEPEND, a, host[a].gen, b, host[b].gen);
        step(offset);
        release_cdone(b);
      end else begin
        release_cdone(b);
        step(-offset);
        ticket = requests_pushed;
        push_request(OP_DEPEND, a, host[a].gen, b, host[b].gen);
      end
      close_tx(a);
      accepted = request_edge[ticket];
      wait_commit(a, 200);
      cdone_at = model.cdone_edge[b];
      note($sformatf("race %0d: DEPEND at %0d, n_cdone at %0d, waiter committed at %0d", offset, accepted, cdone_at, host[a].commit_edge));
      wait_idle();
    end

    // P1: DEPEND(Y, X), the same DEPEND again a few cycles later, and X's
    // n_cdone around the repeat. Y's count must return to zero.
    failures_start = failures_now();
    for (int repeat_gap = 2; repeat_gap <= 4; repeat_gap++) begin
      for (int cdone_gap = 0; cdone_gap <= 3; cdone_gap++) begin
        int x;
        int y;
        longint cdone_at;
        open_ok(x, gen);
        cdone_hold[x] = 1;
        close_tx(x);
        wait_commit(x);
        open_ok(y, gen);
        ticket = requests_pushed;
        push_request(OP_DEPEND, y, host[y].gen, x, host[x].gen);
        step(repeat_gap);
        repeat_ticket = requests_pushed;
        push_request(OP_DEPEND, y, host[y].gen, x, host[x].gen);
        step(cdone_gap);
        release_cdone(x);
        step(12);
        cdone_at = model.cdone_edge[x];
        note($sformatf("P1: DEPEND at %0d, again at %0d, n_cdone at %0d", request_edge[ticket], request_edge[repeat_ticket], cdone_at));
        check_inspect(y, "P1 after the release");
        read_reg(A_INSPECT_STATE, data);
        if (data[30:24] !== '0) begin
          fail($sformatf("P1: ID %0d still waits for %0d after the release", y, data[30:24]));
        end
        close_tx(y);
        wait_commit(y, 200);
        wait_idle();
      end
    end
    checked("P1", failures_start);

    // A dependency held over 300 cycles
    failures_start = failures_now();
    open_ok(a, gen);
    open_ok(b, gen);
    issue(7, b, CLASS_LOG, 1, tag_b);
    depend(a, b);
    close_tx(a);
    close_tx(b);
    step(350);
    if (host[a].committed) begin
      fail("long dependency: waiter committed early");
    end
    ack_now(7, tag_b);
    wait_commit(a, 200);
    wait_idle();
    checked("R7", failures_start);

    // A CLOSE held behind a DEPEND for longer than half the stamp range.
    // Completions that name an ID with a valid row take the row read port
    // even when they are unexpected, so a stream of them keeps a DEPEND on
    // that row at the head of the request buffer with the CLOSE behind it.
    // The CLOSE is counted at once when the stream ends, whatever its
    // stamp reads by then. The model's liveness bound is raised meanwhile,
    // because it takes the CLOSE at its acceptance.
    failures_start = failures_now();
    model.live_bound = 300;
    open_ok(row_owner, gen);
    open_ok(row_waiter, gen);
    open_ok(a, gen);
    open_ok(c, gen);
    depend(row_waiter, row_owner);
    for (int k = 0; k < 170; k++) begin
      cdone_queue.push_back('{id: row_owner, gen: host[row_owner].gen, due: 0});
    end
    step(4);
    push_request(OP_DEPEND, a, host[a].gen, row_owner, host[row_owner].gen);
    ticket = requests_pushed;
    push_request(OP_CLOSE, c, host[c].gen, 0, '0);
    host[c].close_queued = 1;
    while (cdone_queue.size() > 0) begin
      step();
    end
    stream_end = rising_edges;
    wait_commit(c, 40);
    if (!request_edge.exists(ticket) || stream_end - request_edge[ticket] < 130) begin
      fail("held CLOSE: the completions did not hold the CLOSE for 130 cycles");
    end
    note($sformatf("held CLOSE: accepted at %0d, completions until %0d, commit record at %0d", request_edge.exists(ticket) ? request_edge[ticket] : -1, stream_end, host[c].commit_edge));
    close_tx(row_waiter);
    close_tx(a);
    close_tx(row_owner);
    wait_commit(a, 200);
    wait_idle();
    model.live_bound = 64;
    checked("held CLOSE", failures_start);

    // DEPEND on an ID that is FREE, DRAINING or of an earlier life has no effect
    open_ok(b, gen);
    cdone_hold[b] = 1;
    close_tx(b);
    wait_commit(b);
    open_ok(a, gen);
    depend(a, b);
    release_cdone(b);
    step(4);
    depend(a, b);
    push_request(OP_DEPEND, a, host[a].gen, b, host[b].gen - 8'd1);
    c = lowest_model_free();
    push_request(OP_DEPEND, a, host[a].gen, c, model.gen[c]);
    close_tx(a);
    wait_commit(a, 200);
    wait_idle();

    // One eligible ID held behind n_crec_ready gets one record
    failures_start = failures_now();
    crec_ready_pct = 0;
    open_ok(a, gen);
    close_tx(a);
    step(40);
    crec_ready_pct = 100;
    wait_commit(a, 100);
    step(40);
    wait_idle();
    checked("R1", failures_start);

    // Random traffic with dependencies
    auto_begin = 1;
    auto_persist = 1;
    dep_pct = 50;
    target_open = 24;
    crec_ready_pct = 70;
    step(1500);
    auto_begin = 0;
    wait_idle();
    check_registers("after dependencies");
  endtask

  // Every ready input held low or random; notices held across completions and BEGINs
  task automatic test_backpressure();
    logic [31:0] data;
    int failures_start = failures_now();
    auto_begin = 1;
    auto_persist = 1;
    dep_pct = 20;
    target_open = 28;
    rsp_ready_pct = 50;
    crec_ready_pct = 50;
    note_ready_pct = 40;
    axi_ready_pct = 30;
    write_reg(A_MAX_OPEN, 32'd20);
    for (int k = 0; k < 12; k++) begin
      read_reg(A_STATUS, data);
      read_reg(A_COMMITS, data);
      step(40);
    end
    note_hold = 1;
    step(300);
    read_reg(A_STATUS, data);
    note_hold = 0;
    step(300);
    checked("R2", failures_start);
    crec_ready_pct = 0;
    step(100);
    crec_ready_pct = 50;
    rsp_ready_pct = 0;
    step(100);
    rsp_ready_pct = 50;
    step(300);
    auto_begin = 0;
    wait_idle();
    if (full_responses == 0) begin
      fail("backpressure run saw no full BEGIN response");
    end
    check_registers("after backpressure");
    write_reg(A_MAX_OPEN, 32'(IDS));
  endtask

  // Every error kind that can be made at the ports
  task automatic test_errors();
    int x;
    int y;
    logic [GEN_W-1:0] gen;
    int tag;
    int free_id;
    logic [1:0] resp;
    longint accepted;
    logic [31:0] data;
    int bad_before;
    int ack_before;
    int failures_start = failures_now();
    check_registers("after reset");
    open_ok(x, gen);

    // Acknowledgments of tags that are not valid, eight in one cycle
    for (int lane = 0; lane < LANES; lane++) begin
      raw_ack(lane, 40 + lane);
    end
    step(4);

    // Issue of a tag that is still valid
    issue(1, x, CLASS_DATA, 1, tag);
    wait_sent(1, tag);
    raw_issue(1, tag, x, CLASS_LOG);
    step(4);

    // Acknowledgment and issue of one tag in one pair
    raw_ack(1, tag);
    raw_issue(1, tag, x, CLASS_DATA);
    step(4);
    ack_now(1, tag);
    step(4);

    // Issue for a FREE ID, then its acknowledgment
    free_id = lowest_model_free();
    raw_issue(2, 60, free_id, CLASS_LOG);
    step(6);
    raw_ack(2, 60);
    step(4);

    // Issue beyond IDS, only when the block tracks fewer than 128. Every ID
    // from IDS to 127 is issued once, eight lanes at a time, on tags that
    // stay invalid because the issues are dropped.
    if (IDS < 128) begin
      read_reg(A_ERROR_COUNT + 12'(4 * ERR_ISSUE_BAD_ID), data);
      bad_before = int'(data[15:0]);
      raw_issue(3, 61, 127, CLASS_DATA);
      for (int id = IDS; id < 128; id++) begin
        raw_issue(id % LANES, 48 + (id - IDS) / LANES, id, id % 2);
      end
      step(4);
      wait_lanes_sent();
      step(12);
      read_reg(A_ERROR_COUNT + 12'(4 * ERR_ISSUE_BAD_ID), data);
      if (int'(data[15:0]) != bad_before + 129 - IDS) begin
        fail($sformatf("ISSUE_BAD_ID counted %0d issues beyond IDS, %0d were sent", int'(data[15:0]) - bad_before, 129 - IDS));
      end
      read_reg(A_ERROR_FLAGS, data);
      if (data[ERR_ISSUE_BAD_ID] !== 1'b1) begin
        fail("ISSUE_BAD_ID flag not set");
      end

      // The dropped issues left their tags invalid
      read_reg(A_ERROR_COUNT + 12'(4 * ERR_ACK_UNEXPECTED), data);
      ack_before = int'(data[15:0]);
      for (int lane = 0; lane < LANES; lane++) begin
        raw_ack(lane, 48);
      end
      step(4);
      step(12);
      read_reg(A_ERROR_COUNT + 12'(4 * ERR_ACK_UNEXPECTED), data);
      if (int'(data[15:0]) != ack_before + LANES) begin
        fail($sformatf("acknowledgments of tags whose issue was dropped counted %0d, expected %0d", int'(data[15:0]) - ack_before, LANES));
      end
      checked("ISSUE_BAD_ID", failures_start);
    end

    // Completion that matches no commit record
    cdone_queue.push_back('{id: x, gen: gen, due: 0});
    cdone_queue.push_back('{id: free_id, gen: model.gen[free_id], due: 0});
    step(4);

    // Stale requests and a DEPEND of an ID on itself
    request(OP_CLOSE, x, gen + 8'd1, 0, '0, accepted);
    request(OP_CLOSE, free_id, model.gen[free_id], 0, '0, accepted);
    request(OP_DEPEND, free_id, model.gen[free_id], x, gen, accepted);
    request(OP_DEPEND, x, gen, x, gen, accepted);
    open_ok(y, gen);
    close_tx(y);
    wait_commit(y);
    request(OP_CLOSE, y, host[y].gen, 0, '0, accepted);
    step(30);
    for (int kind = 0; kind < ERRS; kind++) begin
      note($sformatf("error kind %0d expected count %0d", kind, model.err_count[kind]));
    end
    check_registers("after the errors");
    check_inspect(x, "errors");

    // ERROR_FLAGS clears by writing ones; a count clears by any write
    axi_write(A_ERROR_FLAGS, 32'h0000_0003, 4'h1, 0, resp);
    check_reg(A_ERROR_FLAGS, "after clearing two flags");
    axi_write(A_ERROR_FLAGS, 32'h0000_0100, 4'h2, 1, resp);
    check_reg(A_ERROR_FLAGS, "after clearing flag 8");
    write_reg(A_ERROR_COUNT, 32'd0);
    write_reg(A_ERROR_COUNT + 12'h18, 32'hFFFF_FFFF);
    check_registers("after clearing counts");

    // Tidy up and run clean traffic
    close_tx(x);
    wait_commit(x);
    auto_begin = 1;
    auto_persist = 1;
    target_open = 20;
    step(600);
    auto_begin = 0;
    wait_idle();
    check_registers("after clean traffic");
  endtask

  // AXI limits, status, inspection and TIMEOUT notices
  task automatic test_limits();
    logic [31:0] data;
    logic [1:0] resp;
    int ids [8];
    logic [GEN_W-1:0] gen;
    bit ok;
    int tag;
    int a;
    int b;
    int c;
    int d;
    int tag_d;
    int tags [3];

    check_registers("after reset");

    // Unmapped addresses, read-only writes, strobes and address bits 1:0
    axi_read(12'h008, data, resp);
    if (resp !== RESP_SLVERR || data !== '0) begin
      fail($sformatf("read of unmapped 008 gave %b %h", resp, data));
    end
    axi_read(12'hFFC, data, resp);
    if (resp !== RESP_SLVERR || data !== '0) begin
      fail($sformatf("read of unmapped FFC gave %b %h", resp, data));
    end
    axi_write(12'h100, 32'h1234_5678, 4'hF, 1, resp);
    if (resp !== RESP_SLVERR) begin
      fail($sformatf("write of unmapped 100 gave %b", resp));
    end
    axi_write(A_BLOCK_ID, 32'hDEAD_BEEF, 4'hF, 2, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("write of BLOCK_ID gave %b", resp));
    end
    axi_read(12'h003, data, resp);
    if (resp !== RESP_OKAY || data !== 32'h5443_5401) begin
      fail($sformatf("read of 003 gave %b %h", resp, data));
    end
    axi_write(A_CLOSE_TIMEOUT, 32'h0000_ABCD, 4'h1, 1, resp);
    check_reg(A_CLOSE_TIMEOUT, "strobed write");
    axi_write(A_CLOSE_TIMEOUT, 32'h0000_3400, 4'h2, 2, resp);
    check_reg(A_CLOSE_TIMEOUT, "strobed write");
    write_reg(A_CLOSE_TIMEOUT, 32'hFFFF);
    check_registers("after register writes");

    // MAX_OPEN
    write_reg(A_MAX_OPEN, 32'd4);
    step(8);
    for (int k = 0; k < 4; k++) begin
      open_ok(ids[k], gen);
    end
    open_tx(ids[4], gen, ok);
    if (ok) begin
      fail("BEGIN beyond MAX_OPEN got an ID");
    end
    open_tx(ids[4], gen, ok);
    check_reg(A_BEGIN_FULL, "MAX_OPEN");
    check_reg(A_STATUS, "MAX_OPEN");
    write_reg(A_MAX_OPEN, 32'd200);
    check_reg(A_MAX_OPEN, "MAX_OPEN above IDS");
    step(8);
    open_ok(ids[4], gen);
    for (int k = 0; k < 5; k++) begin
      close_tx(ids[k]);
    end
    wait_idle();

    // Inspection: an OPEN ID with counts, a DRAINING ID with its notice pending
    open_ok(a, gen);
    issue(0, a, CLASS_LOG, 1, tags[0]);
    issue(3, a, CLASS_LOG, 1, tags[1]);
    issue(6, a, CLASS_DATA, 1, tags[2]);
    wait_sent(6, tags[2]);
    step(20);
    check_inspect(a, "OPEN with counts");
    ack_now(0, tags[0]);
    ack_now(3, tags[1]);
    close_tx(a);
    note_hold = 1;
    wait_commit(a);
    step(30);
    check_inspect(a, "DRAINING with data and notice pending");
    check_reg(A_STATUS, "DRAINING");
    ack_now(6, tags[2]);
    step(20);
    check_inspect(a, "DRAINING with notice pending");
    note_hold = 0;
    wait_idle();
    check_inspect(a, "FREE again");

    // TIMEOUT: C waits on D for longer than CLOSE_TIMEOUT, then commits
    write_reg(A_CLOSE_TIMEOUT, 32'd40);
    step(8);
    open_ok(c, gen);
    open_ok(d, gen);
    issue(4, d, CLASS_LOG, 1, tag_d);
    depend(c, d);
    close_tx(c);
    close_tx(d);
    step(120);
    if (!host[c].timed_out) begin
      fail("no TIMEOUT notice for a waiting ID");
    end
    check_reg(A_STATUS, "TIMEOUT");
    check_reg(A_TIMEOUT_ID, "TIMEOUT");
    check_inspect(c, "timed out");
    ack_now(4, tag_d);
    wait_commit(c, 200);
    wait_idle();

    // A cycle of dependencies is reported by TIMEOUT notices and stays
    open_ok(a, gen);
    open_ok(b, gen);
    depend(a, b);
    depend(b, a);
    close_tx(a);
    close_tx(b);
    step(140);
    if (!host[a].timed_out || !host[b].timed_out) begin
      fail("no TIMEOUT notices for a cycle of dependencies");
    end
    check_reg(A_STATUS, "cycle of dependencies");
    check_reg(A_TIMEOUT_ID, "cycle of dependencies");
    check_registers("cycle of dependencies");

    // CLOSE_TIMEOUT 0 sends none
    write_reg(A_CLOSE_TIMEOUT, 32'd0);
    step(8);
    open_ok(c, gen);
    open_ok(d, gen);
    issue(1, d, CLASS_LOG, 1, tag_d);
    depend(c, d);
    close_tx(c);
    close_tx(d);
    step(200);
    if (host[c].timed_out) begin
      fail("TIMEOUT notice with CLOSE_TIMEOUT 0");
    end
    ack_now(1, tag_d);
    wait_commit(c, 200);
    check_registers("CLOSE_TIMEOUT 0");

    // LANE_CREDITS is taken when core reset ends; the cycle above is cleared by it
    write_reg(A_LANE_CREDITS, 32'd3);
    core_reset(6);
    wait_link_up();
    check_credits_home("LANE_CREDITS 3");
    auto_begin = 1;
    auto_persist = 1;
    max_log = 4;
    max_data = 4;
    target_open = 16;
    step(400);
    auto_begin = 0;
    wait_idle();
    check_credits_home("LANE_CREDITS 3 after traffic");
    write_reg(A_LANE_CREDITS, 32'd0);
    core_reset(6);
    wait_link_up();
    check_credits_home("LANE_CREDITS 0");
    write_reg(A_LANE_CREDITS, 32'd12);
    core_reset(6);
    wait_link_up();
    check_credits_home("LANE_CREDITS 12");
    write_reg(A_LANE_CREDITS, 32'd8);
    core_reset(6);
    wait_link_up();
    write_reg(A_CLOSE_TIMEOUT, 32'hFFFF);
    auto_begin = 1;
    step(300);
    auto_begin = 0;
    wait_idle();
    check_registers("after limits");
  endtask

  // Core reset alone in mid-traffic, stale dependents rows, first-cycle accesses
  task automatic test_reset_core();
    logic [31:0] data;
    int ids [IDS];
    int opened = 0;
    logic [GEN_W-1:0] gen;
    bit ok;
    int stale_id;
    int first_ticket;
    int first_id;
    int tags [IDS];
    longint low_edge;
    longint high_edge;
    longint first_up = -1;
    int failures_start = failures_now();
    int m1_first;
    int m1_second;
    logic [GEN_W-1:0] m1_gen;
    int m1_ticket;
    int m1_tag;
    longint m1_ack_edge;

    write_reg(A_CLOSE_TIMEOUT, 32'h0200);

    // Fill most rows with dependents, with random traffic running
    auto_begin = 1;
    auto_persist = 1;
    dep_pct = 30;
    target_open = 20;
    step(300);
    auto_begin = 0;
    auto_persist = 0;
    for (int k = 0; k < 80; k++) begin
      open_tx(ids[k], gen, ok);
      if (!ok) begin
        break;
      end
      opened++;
    end
    for (int k = 0; k < opened; k++) begin
      push_request(OP_DEPEND, ids[k], host[ids[k]].gen, ids[(k + 1) % opened], host[ids[(k + 1) % opened]].gen);
      push_request(OP_DEPEND, ids[k], host[ids[k]].gen, ids[(k + 7) % opened], host[ids[(k + 7) % opened]].gen);
    end
    auto_begin = 1;
    auto_persist = 1;
    step(200);

    // Core reset with everything running; AXI keeps answering
    core_rst_n = 1'b0;
    low_edge = rising_edges + 1;
    step(4);
    first_ticket = begins_pushed;
    push_begin();
    stale_id = 5;
    step(3);
    read_reg(A_STATUS, data);
    if (data !== '0) begin
      fail($sformatf("STATUS reads %h in core reset", data));
    end
    read_reg(A_COMMITS, data);
    if (data !== '0) begin
      fail($sformatf("COMMITS reads %h in core reset", data));
    end
    write_reg(A_MAX_OPEN, 32'd100);
    check_reg(A_MAX_OPEN, "write in core reset");
    auto_begin = 0;
    auto_persist = 0;
    dep_pct = 0;
    core_rst_n = 1'b1;
    high_edge = rising_edges + 1;

    // n_up must be high in the cycle after the reset ends
    for (int k = 0; k < 8 && first_up < 0; k++) begin
      step();
      if (n_up === 1'b1) begin
        first_up = rising_edges + 1;
      end
    end

    // A stale CLOSE in the first cycle after the reset is dropped and flagged
    push_request(OP_CLOSE, stale_id, 8'd0, 0, '0);
    note($sformatf("core reset pin low at edge %0d, high at %0d, n_up first sampled high at %0d", low_edge, high_edge, first_up));
    if (first_up != high_edge + 4) begin
      fail($sformatf("n_up first high at edge %0d, reset released at %0d (expected %0d)", first_up, high_edge, high_edge + 4));
    end
    wait_response(first_ticket, first_id, gen, ok);
    if (!ok) begin
      fail("first BEGIN after core reset answered full");
    end
    close_stragglers();

    // Real dependencies after the reset, each waiter behind a held log persist
    opened = 0;
    for (int k = 0; k < 64; k++) begin
      open_tx(ids[k], gen, ok);
      if (!ok) begin
        break;
      end
      opened++;
    end
    for (int k = 0; k + 1 < opened; k += 2) begin
      issue(k % LANES, ids[k + 1], CLASS_LOG, 1, tags[k + 1]);
      push_request(OP_DEPEND, ids[k], host[ids[k]].gen, ids[k + 1], host[ids[k + 1]].gen);
    end
    for (int k = 0; k < opened; k++) begin
      push_request(OP_CLOSE, ids[k], host[ids[k]].gen, 0, '0);
      host[ids[k]].close_queued = 1;
    end
    step(100);
    for (int k = 0; k + 1 < opened; k += 2) begin
      if (host[ids[k]].committed) begin
        fail($sformatf("waiter %0d committed before its dependency after core reset", ids[k]));
      end
    end
    for (int k = 0; k + 1 < opened; k += 2) begin
      ack_now(k % LANES, tags[k + 1]);
      step(12);
    end
    wait_idle();
    check_registers("after core reset");
    check_credits_home("after core reset");
    checked("R6", failures_start);
    checked("R8", failures_start);

    // Clean traffic on the fresh state
    auto_begin = 1;
    auto_persist = 1;
    dep_pct = 30;
    target_open = 24;
    step(500);
    auto_begin = 0;
    wait_idle();
    check_registers("after traffic following core reset");

    // M1: A holds (X, g) and presents CLOSE(X, g) as the core reset takes
    // effect. Under the integration rule the CLOSE is withdrawn, so the new
    // transaction B that gets (X, g) again waits for its own log persist.
    failures_start = failures_now();
    auto_persist = 0;
    dep_pct = 0;
    core_reset(6);
    wait_link_up();
    open_ok(m1_first, m1_gen);
    core_rst_n = 1'b0;
    while (n_up === 1'b1) begin
      step();
    end
    m1_ticket = requests_pushed;
    push_request(OP_CLOSE, m1_first, m1_gen, 0, '0);
    step(5);
    core_rst_n = 1'b1;
    wait_link_up();
    open_ok(m1_second, gen);
    note($sformatf("M1: A held ID %0d generation %0d, B got ID %0d generation %0d", m1_first, m1_gen, m1_second, gen));
    if (m1_second != m1_first || gen != m1_gen) begin
      fail("M1: B did not get A's ID and generation after the reset");
    end
    issue(2, m1_second, CLASS_LOG, 1, m1_tag);
    wait_sent(2, m1_tag);
    step(20);
    check_inspect(m1_second, "M1 before B's CLOSE");
    read_reg(A_INSPECT_STATE, data);
    if (data[2:0] !== 3'(ST_OPEN)) begin
      fail($sformatf("M1: B reads state %0d before its own CLOSE", data[2:0]));
    end
    if (request_edge.exists(m1_ticket)) begin
      fail("M1: the CLOSE presented in core reset reached the block");
    end
    close_tx(m1_second);
    step(60);
    if (host[m1_second].committed) begin
      fail("M1: B committed before its log persist was acknowledged");
    end
    m1_ack_edge = rising_edges + 1;
    ack_now(2, m1_tag);
    wait_commit(m1_second, 200);
    if (host[m1_second].commit_edge <= m1_ack_edge) begin
      fail("M1: B's commit record left before its acknowledgment");
    end
    wait_idle();
    check_registers("after M1");
    checked("M1", failures_start);
  endtask

  // Cfg reset alone: limits return, tracking goes on, AXI answers in the first cycle after
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0] resp;
    int first_accept = -1;
    int cfg_index = 0;
    int release_index = -1;
    int failures_start = failures_now();

    write_reg(A_MAX_OPEN, 32'd60);
    write_reg(A_CLOSE_TIMEOUT, 32'h1234);
    write_reg(A_LANE_CREDITS, 32'd5);
    check_registers("limits written");
    auto_begin = 1;
    auto_persist = 1;
    dep_pct = 20;
    target_open = 24;
    step(300);

    // Hold a read through the reset and count clk_cfg edges to its acceptance
    cfg_step();
    cfg_rst_n = 1'b0;
    for (int k = 0; k < 6; k++) begin
      cfg_step();
      cfg_index++;
      if (k == 3) begin
        axi_arvalid = 1'b1;
        axi_araddr = A_MAX_OPEN;
      end
    end
    cfg_rst_n = 1'b1;
    while (first_accept < 0 && cfg_index < 40) begin
      if (release_index < 0) begin
        release_index = cfg_index;
      end
      if (axi_arready === 1'b1) begin
        first_accept = cfg_index;
      end
      cfg_step();
      cfg_index++;
    end
    axi_arvalid = 1'b0;
    note($sformatf("cfg reset released at clk_cfg edge %0d, read accepted at %0d", release_index, first_accept));
    if (first_accept != release_index + 3) begin
      fail($sformatf("AXI read accepted at clk_cfg edge %0d after release at %0d (expected %0d)", first_accept, release_index, release_index + 3));
    end
    while (axi_rvalid !== 1'b1 && cfg_index < 80) begin
      cfg_step();
      cfg_index++;
    end
    axi_rready = 1'b1;
    data = axi_rdata;
    resp = axi_rresp;
    cfg_step();
    axi_rready = 1'b0;
    if (resp !== RESP_OKAY || data[7:0] !== 8'(IDS)) begin
      fail($sformatf("first read after cfg reset gave %b %h", resp, data));
    end
    step(400);
    auto_begin = 0;
    wait_idle();
    check_registers("after cfg reset");
    check_credits_home("after cfg reset");
    checked("R8", failures_start);
  endtask

  // Macro defects given to the models by +memory_defect
  int defect_macro [$];
  int defect_word [$];
  bit defect_value [$];
  real defect_hold [$];

  task automatic read_defects();
    string list;
    string entry;
    string macro_name;
    int fields;
    int word;
    int index;
    int value;
    int number;
    real hold;
    if (!$value$plusargs("memory_defect=%s", list)) begin
      return;
    end
    entry = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        fields = $sscanf(entry, "%s %d %d %d %f", macro_name, word, index, value, hold);
        if (fields != 5) begin
          fail($sformatf("memory defect '%s' not understood", entry));
        end else if ($sscanf(macro_name, "g_tagmap%d", number) == 1) begin
          defect_macro.push_back(number);
        end else if ($sscanf(macro_name, "g_state%d", number) == 1) begin
          defect_macro.push_back(LANES + number);
        end else if ($sscanf(macro_name, "g_row%d", number) == 1) begin
          defect_macro.push_back(LANES + 2 + number);
        end else begin
          fail($sformatf("memory defect in unknown macro %s", macro_name));
        end
        if (defect_macro.size() > defect_word.size()) begin
          defect_word.push_back(word);
          defect_value.push_back(value != 0);
          defect_hold.push_back(hold);
          note($sformatf("macro %0d word %0d bit %0d reads %0d after %0.0f ns without a write", defect_macro[$], word, index, value, hold));
        end
        entry = "";
      end else if (list[i] == ":") begin
        entry = {entry, " "};
      end else begin
        entry = {entry, list.substr(i, i)};
      end
    end
  endtask

  // Longest time, in engine steps, that a March C- run leaves an address
  // holding one value between its write and a later read. The engine sweeps
  // addresses 0 to 127 in every macro, one read or write per step, and a
  // 64-word macro sits idle on the upper half.
  function automatic int march_longest_hold(input int address, input bit value);
    int step_count = 0;
    int written = 0;
    bit held = 0;
    int longest = 0;
    for (int element = 0; element < 6; element++) begin
      for (int k = 0; k < 128; k++) begin
        int at;
        at = (element == 3 || element == 4) ? 127 - k : k;

        // Read of elements 1 to 5
        if (element != 0) begin
          if (at == address && held == value && step_count - written > longest) begin
            longest = step_count - written;
          end
          step_count++;
        end

        // Write of elements 0 to 4, alternating zeros and ones
        if (element != 5) begin
          if (at == address) begin
            held = element[0];
            written = step_count;
          end
          step_count++;
        end
      end
    end
    return longest;
  endfunction

  // Macros a run must report failing. A weak cell fails once the march
  // leaves it holding the other value for its hold time, which a run in
  // capture mode stretches eight times.
  function automatic logic [MACROS-1:0] expected_bist_fail(input int stretch);
    logic [MACROS-1:0] expected = '0;
    real longest;
    foreach (defect_macro[k]) begin
      longest = real'(march_longest_hold(defect_word[k], !defect_value[k]) * stretch) * period_ns;
      if (longest >= defect_hold[k]) begin
        expected[defect_macro[k]] = 1'b1;
      end
    end
    return expected;
  endfunction

  // BIST result through the TAP and MBIST_STATUS
  task automatic check_bist_result(input string run, input logic [13:0] status, input logic [MACROS-1:0] expected);
    logic [31:0] data;
    if (status[0] !== 1'b1 || status[1] !== |expected || status[13:2] !== expected) begin
      fail($sformatf("%s: MBIST_STAT %h, expected failed macros %h", run, status, expected));
    end
    read_reg(A_MBIST_STATUS, data);
    if (data[1:0] !== 2'b10 || data[2] !== |expected || data[27:16] !== expected) begin
      fail($sformatf("%s: MBIST_STATUS reads %h, expected failed macros %h", run, data, expected));
    end
  endtask

  // Functional BIST run, started and polled through the TAP
  task automatic run_bist(input string run);
    logic [3:0] captured;
    logic [31:0] value;
    int start_cycle;
    bit done = 0;
    tap_scan_ir(IR_MBIST_START, captured);
    model.mark_bist();
    tap_scan_dr(1, 32'h1, value);
    start_cycle = int'(rising_edges);
    tap_scan_ir(IR_MBIST_STAT, captured);
    while (!done && rising_edges - start_cycle < 6000) begin
      tap_scan_dr(14, 32'h0, value);
      done = value[0];
    end
    note($sformatf("%s done after about %0d cycles, MBIST_STAT %h", run, rising_edges - start_cycle, value[13:0]));
    if (!done) begin
      fail($sformatf("%s not done within 6000 cycles", run));
    end
    check_bist_result(run, value[13:0], expected_bist_fail(1));
  endtask

  // TAP: IDCODE, BYPASS, TAP reset with TCK stopped, memory BIST and PARITY
  task automatic test_tap();
    logic [3:0] captured;
    logic [31:0] value;
    logic [31:0] data;
    int free_id;
    int start_cycle;
    bit done = 0;
    int failures_start = failures_now();

    read_defects();
    tap_start();
    tap_idle();
    tap_check_idcode("after power-up reset");

    // BYPASS: one zero, then the data shifted through
    tap_scan_ir(IR_BYPASS, captured);
    tap_scan_dr(8, 32'h0000_00A5, value);
    if (value[7:0] !== 8'h4A) begin
      fail($sformatf("BYPASS shifted %h", value[7:0]));
    end
    tap_reset_by_tms();
    tap_check_idcode("after TMS reset");

    // The pause states of both scans
    tap_scan_ir_paused(IR_BYPASS, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b through Pause-IR", captured));
    end
    tap_scan_dr(8, 32'h0000_005A, value);
    if (value[7:0] !== 8'hB4) begin
      fail($sformatf("BYPASS after a paused instruction scan shifted %h", value[7:0]));
    end
    tap_scan_ir_paused(IR_IDCODE, captured);
    tap_check_idcode_paused("pause states");

    // TAP reset in mid-traffic with TCK held low, then IDCODE at once
    auto_begin = 1;
    auto_persist = 1;
    target_open = 20;
    tap_scan_ir(IR_BYPASS, captured);
    tck_running = 0;
    #40;
    tap_trst_n = 1'b0;
    #50;
    tap_trst_n = 1'b1;
    tap_start();
    tap_idle();
    tap_check_idcode("after TAP reset with TCK stopped");
    checked("R9", failures_start);
    step(200);
    auto_begin = 0;
    wait_idle();
    check_registers("after TAP reset");

    // A tag valid across the BIST run fails its parity check afterwards
    free_id = lowest_model_free();
    raw_issue(3, 17, free_id, CLASS_DATA);
    step(20);

    // Memory BIST; a second start while it runs is ignored
    tap_scan_ir(IR_MBIST_START, captured);
    model.mark_bist();
    tap_scan_dr(1, 32'h1, value);
    start_cycle = int'(rising_edges);
    read_reg(A_MBIST_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("MBIST_STATUS %h, not running after start", data));
    end
    tap_scan_dr(1, 32'h1, value);
    tap_scan_ir(IR_MBIST_STAT, captured);
    while (!done && rising_edges - start_cycle < 6000) begin
      tap_scan_dr(14, 32'h0, value);
      done = value[0];
    end
    note($sformatf("BIST done after about %0d cycles, MBIST_STAT %h", rising_edges - start_cycle, value[13:0]));
    if (!done) begin
      fail("BIST not done within 6000 cycles");
    end
    check_bist_result("BIST", value[13:0], expected_bist_fail(1));

    // PARITY, then traffic on the macros that BIST has zeroed
    raw_ack(3, 17);
    step(20);
    check_registers("after PARITY");
    check_inspect(free_id, "ID held by a failed parity check");
    auto_begin = 1;
    auto_persist = 1;
    dep_pct = 30;
    step(500);
    auto_begin = 0;
    wait_idle();
    check_registers("after BIST");
    check_scan_capture();

    // A new start clears the fail flags of the capture run
    run_bist("BIST after capture");
    check_registers("after the last BIST");

    tap_reset_by_tms();
    tap_check_idcode("at the end");
  endtask

  // Phase of the scan-group period in the current cycle. The phase counter
  // leaves reset two edges after the core reset pin rises.
  function automatic int scan_phase();
    return int'((rising_edges - core_release_edge - 2) % 8);
  endfunction

  function automatic longint scan_period();
    return (rising_edges - core_release_edge - 2) / 8;
  endfunction

  // scan_en high in phase 6 of every fourth period and low at the phase-7
  // edge, where the block samples it, so no pulse may reach the group gates
  task automatic scan_pulse_loop();
    while (scan_pulses) begin
      scan_en = scan_phase() == 6 && scan_period() % 4 == 0;
      step();
    end
    scan_en = 1'b0;
  endtask

  // Memory BIST in capture mode. Every group clock passes one edge in eight,
  // so the run takes eight times its functional length of about 1,290 cycles.
  task automatic check_scan_capture();
    localparam int CAPTURE_BIST_EARLIEST = 9000;
    localparam int CAPTURE_BIST_LATEST = 12000;
    logic [3:0] captured;
    logic [31:0] value;
    longint start_cycle;
    longint done_cycle = -1;
    int failures_start = failures_now();

    while (scan_phase() != 7) begin
      step();
    end
    scan_mode = 1'b1;
    scan_pulses = 1;
    fork
      scan_pulse_loop();
    join_none

    // Start and poll through the TAP, because clk_cfg may stop in capture
    tap_scan_ir(IR_MBIST_START, captured);
    model.mark_bist();
    tap_scan_dr(1, 32'h1, value);
    start_cycle = rising_edges;
    tap_scan_ir(IR_MBIST_STAT, captured);
    while (done_cycle < 0 && rising_edges - start_cycle < CAPTURE_BIST_LATEST) begin
      tap_scan_dr(14, 32'h0, value);
      if (value[0] === 1'b1) begin
        done_cycle = rising_edges;
      end
    end
    scan_pulses = 0;
    step(2);
    scan_mode = 1'b0;
    note($sformatf("capture BIST done after about %0d cycles, MBIST_STAT %h", done_cycle - start_cycle, value[13:0]));
    if (done_cycle < 0) begin
      fail($sformatf("capture BIST not done within %0d cycles", CAPTURE_BIST_LATEST));
    end else if (done_cycle - start_cycle < CAPTURE_BIST_EARLIEST) begin
      fail($sformatf("capture BIST done after %0d cycles, expected at least %0d", done_cycle - start_cycle, CAPTURE_BIST_EARLIEST));
    end

    // Back in functional mode
    check_bist_result("capture BIST", value[13:0], expected_bist_fail(8));
    auto_begin = 1;
    auto_persist = 1;
    step(300);
    auto_begin = 0;
    wait_idle();
    check_registers("after capture BIST");
    checked("capture mode", failures_start);
  endtask

  // CLOSE right after the last issue while the banks are contended
  task automatic test_contention();
    int flood [$];
    int x;
    logic [GEN_W-1:0] gen;
    int tag_x;
    bit closed;
    int failures_start = failures_now();
    model.live_bound = 300;

    for (int round = 0; round < 4; round++) begin
      flood.delete();
      open_ok(x, gen);
      for (int k = 0; k < 40 && flood.size() < 7; k++) begin
        int id;
        open_ok(id, gen);
        if (id % BANKS == x % BANKS) begin
          flood.push_back(id);
        end else begin
          close_tx(id);
        end
      end

      // Lanes 0 to 6 flood the bank with many keys; lane 7 carries X's last issue
      closed = 0;
      for (int cycle = 0; cycle < 40 || !closed; cycle++) begin
        for (int lane = 0; lane < LANES - 1 && cycle < 40; lane++) begin
          int tag;
          if (flood.size() > 0) begin
            issue(lane, flood[(lane + cycle) % flood.size()], (lane + cycle) % 2, 0, tag);
          end
        end
        if (cycle == 20) begin
          tag_x = -1;
          while (tag_x < 0 && (issue_queue[7].size() > 0 || lane_credit[7] == 0)) begin
            step();
          end
          issue(7, x, CLASS_LOG, 1, tag_x);
          if (round % 2 == 1) begin
            push_request(OP_CLOSE, x, host[x].gen, 0, '0);
            host[x].close_queued = 1;
            closed = 1;
          end
        end else if (cycle > 20 && !closed && tag_sent[7][tag_x] >= 0) begin
          push_request(OP_CLOSE, x, host[x].gen, 0, '0);
          host[x].close_queued = 1;
          closed = 1;
        end
        step();
      end
      step(60);
      if (host[x].committed) begin
        fail("contention: committed before the acknowledgment of its last issue");
      end
      ack_now(7, tag_x);
      wait_lanes_sent();
      for (int k = 0; k < flood.size(); k++) begin
        close_tx(flood[k]);
      end
      wait_commit(x, 400);
      wait_idle();
    end
    checked("R5", failures_start);

    // CLOSE at every offset from the last issue on a quiet network. One
    // offset finds the issue in each stage between the merge heads and the
    // counters when the CLOSE stamp meets the watermark.
    failures_start = failures_now();
    for (int offset = 0; offset < 16; offset++) begin
      int lane = offset % LANES;
      open_ok(x, gen);
      issue(lane, x, CLASS_LOG, 1, tag_x);
      wait_sent(lane, tag_x);
      step(offset);
      push_request(OP_CLOSE, x, host[x].gen, 0, '0);
      host[x].close_queued = 1;
      step(60);
      if (host[x].committed) begin
        fail($sformatf("CLOSE %0d cycles after the last issue: committed before its acknowledgment", offset));
      end
      ack_now(lane, tag_x);
      wait_commit(x, 400);
      wait_idle();
    end
    checked("CLOSE offset sweep", failures_start);

    // Random traffic with many keys per bank and CLOSE right after the last issue
    auto_begin = 1;
    auto_persist = 1;
    max_log = 4;
    max_data = 4;
    ack_delay_min = 1;
    ack_delay_max = 6;
    target_open = 40;
    dep_pct = 20;
    step(1500);
    auto_begin = 0;
    wait_idle(6000);
    note($sformatf("contention: %0d lane cycles waited for a credit", credit_waits));
    if (credit_waits == 0) begin
      fail("contention run never ran out of lane credits");
    end
    check_registers("after contention");
    check_credits_home("after contention");
  endtask

  // Allocation from core reset: BEGINs against picks, an ID kept by a stray
  // issue, and one ID cycled through more than 256 lives
  task automatic test_lives();
    int failures_start = failures_now();
    int full_before;
    int meetings_before;
    int held_id;
    int ids [IDS];
    int opened = 0;
    int id;
    logic [GEN_W-1:0] gen;
    logic [GEN_W-1:0] expected_gen;
    bit ok;
    bit wrapped = 0;
    int waiter;
    int waiters [BANKS];
    int blocker;
    int blocker_tag;
    int waited;
    logic [31:0] data;

    // S3: empty transactions, so that from core reset a BEGIN meets a pick
    // in most cycles
    full_before = full_responses;
    meetings_before = begin_meets_commit;
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        core_reset(6);
        wait_link_up();
      end
      auto_begin = 1;
      auto_persist = 1;
      max_log = 0;
      max_data = 0;
      target_open = 40;
      step(400);
      auto_begin = 0;
      wait_idle();
    end
    note($sformatf("S3: %0d edges with a BEGIN and a commit record, %0d full answers", begin_meets_commit - meetings_before, full_responses - full_before));
    if (full_responses != full_before) begin
      fail("S3: BEGIN answered full with IDs free");
    end
    if (begin_meets_commit - meetings_before < 600) begin
      fail("S3: too few BEGINs met a commit");
    end
    check_registers("after S3");
    checked("S3", failures_start);
    auto_persist = 0;

    // S5: an issue for a FREE ID, never acknowledged, keeps the ID out of
    // allocation until its acknowledgment
    failures_start = failures_now();
    held_id = lowest_model_free();
    raw_issue(4, 33, held_id, CLASS_LOG);
    step(30);
    for (int k = 0; k < IDS; k++) begin
      open_tx(id, gen, ok);
      if (!ok) begin
        break;
      end
      if (id == held_id) begin
        fail($sformatf("S5: ID %0d allocated while its stray issue is outstanding", id));
      end
      ids[opened] = id;
      opened++;
    end
    if (opened != IDS - 1) begin
      fail($sformatf("S5: %0d IDs allocated, expected %0d", opened, IDS - 1));
    end
    raw_ack(4, 33);
    step(30);
    open_tx(id, gen, ok);
    if (!ok || id != held_id) begin
      fail($sformatf("S5: BEGIN after the acknowledgment gave ID %0d (ok %0d), expected %0d", id, ok, held_id));
    end
    checked("S5", failures_start);

    // S6: the other IDs stay open while the held ID lives 260 times
    failures_start = failures_now();
    for (int life = 0; life < 260; life++) begin
      if (life > 0) begin
        waited = 0;
        while (model.state[held_id] != ST_FREE && waited < 200) begin
          step();
          waited++;
        end

        // Full answers are correct until the block sees the ID free
        ok = 0;
        for (int attempt = 0; attempt < 8 && !ok; attempt++) begin
          open_tx(id, gen, ok);
          if (!ok) begin
            step(4);
          end
        end
        if (!ok || id != held_id) begin
          fail($sformatf("S6: life %0d got ID %0d (ok %0d), expected %0d", life, id, ok, held_id));
          break;
        end
        if (gen !== expected_gen) begin
          fail($sformatf("S6: life %0d has generation %0d, expected %0d", life, gen, expected_gen));
        end
        if (gen == '0) begin
          wrapped = 1;
        end
      end

      // DEPEND on earlier generations of the held ID has no effect
      if (life == 259) begin
        waiter = ids[0];
        push_request(OP_DEPEND, waiter, host[waiter].gen, held_id, gen - 8'd1);
        push_request(OP_DEPEND, waiter, host[waiter].gen, held_id, gen - 8'd255);
        step(12);
        check_inspect(waiter, "S6 DEPEND on earlier generations");
        read_reg(A_INSPECT_STATE, data);
        if (data[30:24] !== '0) begin
          fail($sformatf("S6: DEPEND on an earlier generation left ID %0d waiting for %0d", waiter, data[30:24]));
        end
        close_tx(waiter);
        wait_commit(waiter, 200);
      end
      close_tx(held_id);
      wait_commit(held_id, 200);
      expected_gen = gen + 8'd1;
    end
    if (!wrapped) begin
      fail("S6: the generation never came round to 0");
    end
    checked("S6", failures_start);

    // A TIMEOUT in every bank, and nothing of it left once the ID is FREE
    failures_start = failures_now();
    write_reg(A_CLOSE_TIMEOUT, 32'd40);
    step(8);
    open_ok(blocker, gen);
    issue(6, blocker, CLASS_LOG, 1, blocker_tag);
    for (int bank = 0; bank < BANKS; bank++) begin
      waiters[bank] = -1;
      for (int k = 1; k < opened && waiters[bank] < 0; k++) begin
        if (ids[k] % BANKS == bank && ids[k] != blocker && host[ids[k]].active) begin
          waiters[bank] = ids[k];
        end
      end
      depend(waiters[bank], blocker);
      close_tx(waiters[bank]);
    end
    close_tx(blocker);
    step(150);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!host[waiters[bank]].timed_out) begin
        fail($sformatf("no TIMEOUT notice for ID %0d", waiters[bank]));
      end
    end
    ack_now(6, blocker_tag);
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_commit(waiters[bank], 200);
    end

    // Every open ID commits with log and data persists
    for (int k = 0; k < opened; k++) begin
      if (host[ids[k]].active && !host[ids[k]].close_queued) begin
        add_persists(ids[k], 3, CLASS_LOG);
        add_persists(ids[k], 2, CLASS_DATA);
        host[ids[k]].auto_close = 1;
        if (host[ids[k]].issues_left == 0) begin
          queue_close(ids[k], 1);
        end
      end
    end
    wait_idle(6000);

    // A FREE ID shows no close, notice or timeout of its last life
    for (int bank = 0; bank < BANKS; bank++) begin
      check_inspect(waiters[bank], "FREE after a timed-out life");
      read_reg(A_INSPECT_STATE, data);
      if (data[5:0] !== '0) begin
        fail($sformatf("FREE ID %0d reads INSPECT_STATE %h after a timed-out life", waiters[bank], data));
      end
    end
    write_reg(A_CLOSE_TIMEOUT, 32'hFFFF);
    check_registers("after every ID committed");
    checked("TIMEOUT per bank", failures_start);

    // Each DEPEND sent twice, on every other ID: the second finds its bit
    // already in the row and must not be counted again
    failures_start = failures_now();
    opened = 0;
    for (int k = 0; k < IDS; k++) begin
      open_tx(id, gen, ok);
      if (!ok) begin
        break;
      end
      ids[opened] = id;
      opened++;
    end
    waiter = ids[0];
    for (int k = 1; k < opened; k++) begin
      repeat (2) begin
        push_request(OP_DEPEND, waiter, host[waiter].gen, ids[k], host[ids[k]].gen);
      end
    end
    waited = 0;
    while (!request_edge.exists(requests_pushed - 1) && waited < 2000) begin
      step();
      waited++;
    end
    step(12);
    check_inspect(waiter, "DEPEND twice on every ID");
    for (int k = 1; k < opened; k++) begin
      close_tx(ids[k]);
    end
    close_tx(waiter);
    wait_commit(waiter, 2000);
    wait_idle(6000);
    check_registers("after the repeated DEPENDs");
    checked("DEPEND twice on every ID", failures_start);
  endtask

  // One round of dependency rows over every ID
  // The second DEPEND on a target comes half a round after the first, so it
  // must find the row valid and keep the first bit. Each data persist is
  // issued alone and takes slot 0 of its bank, and no commit may wait for it.
  task automatic every_id_rows(input int round);
    int ids [$];
    int targets [$];
    int waiters [$];
    int lanes [IDS];
    int tags [IDS];
    int id;
    logic [GEN_W-1:0] gen;
    bit ok;
    int waited;
    bit all_done;

    // Open every ID
    for (int k = 0; k < IDS; k++) begin
      open_tx(id, gen, ok);
      if (!ok) begin
        break;
      end
      ids.push_back(id);
    end
    if (ids.size() != IDS) begin
      fail($sformatf("every ID rows, round %0d: %0d IDs allocated, expected %0d", round, ids.size(), IDS));
      return;
    end

    // Targets are the low half in round 0 and the high half in round 1
    ids.sort();
    for (int k = 0; k < IDS; k++) begin
      if ((ids[k] < IDS / 2) == (round == 0)) begin
        targets.push_back(ids[k]);
      end else begin
        waiters.push_back(ids[k]);
      end
    end

    // Held data persists, one at a time
    foreach (ids[k]) begin
      lanes[ids[k]] = k % LANES;
      issue(lanes[ids[k]], ids[k], CLASS_DATA, 1, tags[ids[k]]);
      wait_sent(lanes[ids[k]], tags[ids[k]]);
    end

    // Two waiters on every target
    for (int j = 0; j < targets.size(); j++) begin
      push_request(OP_DEPEND, waiters[j], host[waiters[j]].gen, targets[j], host[targets[j]].gen);
    end
    for (int j = 0; j < targets.size(); j++) begin
      int waiter = waiters[(j + 1) % waiters.size()];
      push_request(OP_DEPEND, waiter, host[waiter].gen, targets[j], host[targets[j]].gen);
    end

    // Targets commit with their data persists held
    foreach (targets[j]) begin
      push_request(OP_CLOSE, targets[j], host[targets[j]].gen, 0, '0);
      host[targets[j]].close_queued = 1;
    end
    waited = 0;
    all_done = 0;
    while (!all_done && waited < 1000) begin
      step();
      waited++;
      all_done = 1;
      foreach (targets[j]) begin
        if (!host[targets[j]].committed) begin
          all_done = 0;
        end
      end
    end
    foreach (targets[j]) begin
      if (!host[targets[j]].committed) begin
        fail($sformatf("every ID rows, round %0d: target %0d not committed with a data persist held", round, targets[j]));
      end
    end

    // Waiters commit once both targets have completed
    foreach (waiters[j]) begin
      push_request(OP_CLOSE, waiters[j], host[waiters[j]].gen, 0, '0);
      host[waiters[j]].close_queued = 1;
    end
    waited = 0;
    all_done = 0;
    while (!all_done && waited < 1000) begin
      step();
      waited++;
      all_done = 1;
      foreach (waiters[j]) begin
        if (!host[waiters[j]].committed) begin
          all_done = 0;
        end
      end
    end
    foreach (waiters[j]) begin
      if (!host[waiters[j]].committed) begin
        fail($sformatf("every ID rows, round %0d: waiter %0d not committed after both targets completed", round, waiters[j]));
      end
    end

    // Data persists drain and every ID is freed
    foreach (ids[k]) begin
      ack_now(lanes[ids[k]], tags[ids[k]]);
    end
    wait_idle(4000);
  endtask

  // Events leave in batches at one phase of the eight-cycle lane rotation, so
  // that the merge order of two lanes is the same in every batch of the run.
  task automatic wait_rotation_start();
    while ((rising_edges + 1) % LANES != 0) begin
      step();
    end
  endtask

  // Every ID through the second update slot of its bank
  // Two IDs of one bank get one event each in the same cycle, so the bank takes
  // two keys in that cycle and one of them goes through its second slot. Which
  // one follows the merge order, and odd rounds swap the lanes of every pair.
  // Each ID has a single persist in its life, so a slot that loses or misfiles
  // a log update makes the ID commit before the acknowledgment, or never, and
  // one that loses a data update frees the ID early, or never.
  task automatic every_id_pairs(input int round);
    bit data_class = round >= 2;
    string where = $sformatf("every ID pairs, round %0d", round);
    int batches = (IDS / BANKS + 1) / 2;
    int ids [$];
    int lanes [IDS];
    int tags [IDS];
    int id;
    logic [GEN_W-1:0] gen;
    bit ok;
    int waited;
    bit all_done;

    // Open every ID
    for (int k = 0; k < IDS; k++) begin
      open_tx(id, gen, ok);
      if (!ok) begin
        break;
      end
      ids.push_back(id);
    end
    if (ids.size() != IDS) begin
      fail($sformatf("%s: %0d IDs allocated, expected %0d", where, ids.size(), IDS));
      return;
    end

    // One held persist per ID, issued in pairs of one bank
    for (int batch = 0; batch < batches; batch++) begin
      wait_rotation_start();
      for (int bank = 0; bank < BANKS; bank++) begin
        int first = 2 * BANKS * batch + bank;
        int second = first + BANKS;
        int lane = (2 * bank + batch) % LANES;
        lanes[first] = (round % 2 == 0) ? lane : (lane + 1) % LANES;
        issue(lanes[first], first, data_class, 1, tags[first]);
        if (second < IDS) begin
          lanes[second] = (round % 2 == 0) ? (lane + 1) % LANES : lane;
          issue(lanes[second], second, data_class, 1, tags[second]);
        end
      end
      wait_lanes_sent();
      for (int bank = 0; bank < BANKS; bank++) begin
        int first = 2 * BANKS * batch + bank;
        int second = first + BANKS;
        if (second < IDS) begin
          longint first_edge = tag_sent[lanes[first]][tags[first]];
          longint second_edge = tag_sent[lanes[second]][tags[second]];
          if (first_edge < 0 || first_edge != second_edge) begin
            fail($sformatf("%s: issues of IDs %0d and %0d sent at edges %0d and %0d", where, first, second, first_edge, second_edge));
          end
        end
      end
    end

    // CLOSE every ID
    foreach (ids[k]) begin
      push_request(OP_CLOSE, ids[k], host[ids[k]].gen, 0, '0);
      host[ids[k]].close_queued = 1;
    end
    waited = 0;
    while (!request_edge.exists(requests_pushed - 1) && waited < 1000) begin
      step();
      waited++;
    end
    step(40);

    // Log persists hold every commit, data persists none
    if (data_class == CLASS_LOG) begin
      foreach (ids[k]) begin
        if (host[ids[k]].committed) begin
          fail($sformatf("%s: ID %0d committed with its log persist held", where, ids[k]));
        end
      end
    end else begin
      waited = 0;
      all_done = 0;
      while (!all_done && waited < 600) begin
        step();
        waited++;
        all_done = 1;
        foreach (ids[k]) begin
          if (!host[ids[k]].committed) begin
            all_done = 0;
          end
        end
      end
      foreach (ids[k]) begin
        if (!host[ids[k]].committed) begin
          fail($sformatf("%s: ID %0d not committed with only a data persist held", where, ids[k]));
        end
      end

      // Every ID stays DRAINING once its notice is taken
      waited = 0;
      while (active_count() > 0 && waited < 200) begin
        step();
        waited++;
      end
      step(12);
      check_reg(A_STATUS, where);
      open_tx(id, gen, ok);
      if (ok) begin
        fail($sformatf("%s: BEGIN got ID %0d while every data persist is held", where, id));
      end
    end
    for (int k = 0; k < 2 * BANKS; k++) begin
      check_inspect(k, where);
    end

    // Acknowledgments in the same pairs and lanes
    for (int batch = 0; batch < batches; batch++) begin
      wait_rotation_start();
      for (int k = 2 * BANKS * batch; k < 2 * BANKS * (batch + 1) && k < IDS; k++) begin
        ack_now(lanes[k], tags[k]);
      end
      waited = 0;
      all_done = 0;
      while (!all_done && waited < 100) begin
        step();
        waited++;
        all_done = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (ack_queue[lane].size() > 0) begin
            all_done = 0;
          end
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        int first = 2 * BANKS * batch + bank;
        int second = first + BANKS;
        if (second < IDS) begin
          longint first_edge = ack_sent[lanes[first]][tags[first]];
          longint second_edge = ack_sent[lanes[second]][tags[second]];
          if (first_edge < 0 || first_edge != second_edge) begin
            fail($sformatf("%s: acknowledgments of IDs %0d and %0d sent at edges %0d and %0d", where, first, second, first_edge, second_edge));
          end
        end
      end
    end

    // Every ID commits once its log persist is durable
    waited = 0;
    all_done = 0;
    while (!all_done && waited < 600) begin
      step();
      waited++;
      all_done = 1;
      foreach (ids[k]) begin
        if (!host[ids[k]].committed) begin
          all_done = 0;
        end
      end
    end
    foreach (ids[k]) begin
      if (!host[ids[k]].committed) begin
        fail($sformatf("%s: ID %0d not committed after its persist was acknowledged", where, ids[k]));
      end
    end

    // Every ID is freed once its data persist is durable
    wait_idle(4000);
    check_reg(A_STATUS, where);
  endtask

  // Every ID through a timed-out life, then held in DRAINING until its
  // COMMITTED notice is taken, one notice at a time
  task automatic test_every_id();
    int ids [IDS];
    int tags [IDS];
    int opened = 0;
    int id;
    int told;
    logic [GEN_W-1:0] gen;
    bit ok;
    int waited;
    bit all_done;
    int failures_start = failures_now();

    write_reg(A_CLOSE_TIMEOUT, 32'd40);
    step(8);

    // Every ID open with one held log persist, then closed
    for (int k = 0; k < IDS; k++) begin
      open_tx(id, gen, ok);
      if (!ok) begin
        break;
      end
      ids[opened] = id;
      opened++;
    end
    if (opened != IDS) begin
      fail($sformatf("every ID: %0d IDs allocated, expected %0d", opened, IDS));
    end
    for (int k = 0; k < opened; k++) begin
      issue(k % LANES, ids[k], CLASS_LOG, 1, tags[k]);
    end
    wait_lanes_sent();
    for (int k = 0; k < opened; k++) begin
      push_request(OP_CLOSE, ids[k], host[ids[k]].gen, 0, '0);
      host[ids[k]].close_queued = 1;
    end

    // A TIMEOUT notice for each
    waited = 0;
    all_done = 0;
    while (!all_done && waited < 600) begin
      step();
      waited++;
      all_done = 1;
      for (int k = 0; k < opened; k++) begin
        if (!host[ids[k]].timed_out) begin
          all_done = 0;
        end
      end
    end
    for (int k = 0; k < opened; k++) begin
      if (!host[ids[k]].timed_out) begin
        fail($sformatf("every ID: no TIMEOUT notice for ID %0d", ids[k]));
      end
    end
    check_reg(A_STATUS, "every ID timed out");
    check_reg(A_TIMEOUT_ID, "every ID timed out");

    // Every ID commits and completes with its COMMITTED notice held
    note_hold = 1;
    for (int k = 0; k < opened; k++) begin
      ack_now(k % LANES, tags[k]);
    end
    waited = 0;
    all_done = 0;
    while (!all_done && waited < 600) begin
      step();
      waited++;
      all_done = cdone_queue.size() == 0;
      for (int k = 0; k < opened; k++) begin
        if (!host[ids[k]].committed) begin
          all_done = 0;
        end
      end
    end
    step(20);
    check_reg(A_STATUS, "every ID waiting for its COMMITTED notice");
    open_tx(id, gen, ok);
    if (ok) begin
      fail($sformatf("every ID: BEGIN got ID %0d with every COMMITTED notice held", id));
    end

    // Each notice taken frees exactly its own ID, which is opened again
    for (int k = 0; k < opened; k++) begin
      notes_allowed = 1;
      waited = 0;
      while (notes_allowed > 0 && waited < 100) begin
        step();
        waited++;
      end
      if (notes_allowed > 0) begin
        fail($sformatf("every ID: notice %0d not sent", k));
        notes_allowed = 0;
        break;
      end
      told = last_noticed;
      step(12);
      open_tx(id, gen, ok);
      if (!ok || id != told) begin
        fail($sformatf("every ID: BEGIN after the notice of ID %0d gave ID %0d (ok %0d)", told, id, ok));
      end
      open_tx(id, gen, ok);
      if (ok) begin
        fail($sformatf("every ID: BEGIN got ID %0d, which still waits for its COMMITTED notice", id));
      end
    end
    note_hold = 0;

    // A new life shows nothing of the timed-out one
    for (int k = 0; k < opened; k++) begin
      write_reg(A_INSPECT_ID, 32'(ids[k]));
      check_reg(A_INSPECT_STATE, $sformatf("every ID, new life of ID %0d", ids[k]));
    end
    for (int k = 0; k < opened; k++) begin
      if (host[ids[k]].active && !host[ids[k]].close_queued) begin
        push_request(OP_CLOSE, ids[k], host[ids[k]].gen, 0, '0);
        host[ids[k]].close_queued = 1;
      end
    end
    wait_idle(6000);
    write_reg(A_CLOSE_TIMEOUT, 32'hFFFF);

    // Every ID as a target and as a waiter
    for (int round = 0; round < 2; round++) begin
      every_id_rows(round);
    end
    check_registers("after every ID");
    checked("every ID", failures_start);

    // Log and data persists through the second slot of every bank
    failures_start = failures_now();
    for (int round = 0; round < 4; round++) begin
      every_id_pairs(round);
    end
    check_registers("after every ID pairs");
    checked("C5", failures_start);
  endtask

  // A TAP reset alone after one BIST run, in mid-traffic, first with TCK
  // stopped and then with TCK running and TMS and TDI random. No run may
  // start, so the traffic goes on unaffected.
  task automatic test_tap_reset();
    logic [31:0] data;
    longint release_edge;
    int low_cycles;
    bit started;
    bit tdo;
    int failures_start = failures_now();

    tap_start();
    tap_reset_by_tms();
    for (int variant = 0; variant < 2; variant++) begin
      string where = "TAP reset with TCK stopped";
      if (variant == 1) begin
        where = "TAP reset with TCK running";
      end

      // One run on the idle block, then the core reset that follows it
      run_bist($sformatf("BIST before the %s", where));
      core_reset(4);
      wait_link_up();

      // Traffic, with the TAP reset in the middle of it
      auto_begin = 1;
      auto_persist = 1;
      target_open = 20;
      step($urandom_range(500, 200));
      low_cycles = $urandom_range(40, 5);
      if (variant == 0) begin
        tck_running = 0;
        while (tap_tck !== 1'b0) begin
          step();
        end
        tap_trst_n = 1'b0;
        step(low_cycles);
        tap_trst_n = 1'b1;
      end else begin
        tap_trst_n = 1'b0;
        for (int cycle = 0; cycle < low_cycles; cycle++) begin
          tap_tms = 1'($urandom);
          tap_tdi = 1'($urandom);
          step();
        end
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
        tap_trst_n = 1'b1;
        repeat (5) begin
          tap_cycle(1, 0, tdo);
        end
        tck_running = 0;
      end
      release_edge = rising_edges;
      note($sformatf("%s: tap_trst_n low for %0d cycles", where, low_cycles));

      // MBIST_STATUS stays at its reset value while the traffic goes on
      started = 0;
      while (rising_edges - release_edge < 300 && !started) begin
        read_reg(A_MBIST_STATUS, data);
        if (data[1:0] !== 2'b00) begin
          fail($sformatf("%s: MBIST_STATUS reads %h %0d cycles after tap_trst_n rose, a BIST run has started", where, data, rising_edges - release_edge));
          started = 1;
        end
      end
      step(200);
      auto_begin = 0;
      wait_idle();
      check_registers($sformatf("after the %s", where));

      // The TAP works again from Test-Logic-Reset
      tap_start();
      tap_idle();
      tap_check_idcode($sformatf("after the %s", where));
    end
    checked("TAP reset alone", failures_start);
  endtask

  // MBIST_START with TCK held low from the falling edge in Update-DR
  task automatic test_tap_update();
    localparam int HOLD_CYCLES = 8000;
    localparam int RUN_LIMIT = 4000;
    logic [3:0] captured;
    logic [31:0] value;
    logic [31:0] data;
    bit tdo;
    longint update_edge;
    longint resume_edge;
    longint done_edge = -1;
    int runs = 0;
    bit was_running = 0;
    int failures_start = failures_now();

    tap_start();
    tap_reset_by_tms();
    tap_scan_ir(IR_MBIST_START, captured);
    model.mark_bist();

    // Select-DR, Capture-DR, Shift-DR with TDI 1, Exit1-DR, Update-DR
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(1, 1, tdo);
    tap_cycle(1, 0, tdo);

    // tap_cycle has returned at the falling edge in Update-DR
    tck_running = 0;
    update_edge = rising_edges;
    while (rising_edges - update_edge < HOLD_CYCLES) begin
      read_reg(A_MBIST_STATUS, data);
      if (data[0] === 1'b1 && !was_running) begin
        runs++;
      end
      was_running = data[0] === 1'b1;
      if (data[1] === 1'b1 && done_edge < 0) begin
        done_edge = rising_edges;
      end
    end
    note($sformatf("TCK held low in Update-DR: %0d runs seen, done %0d cycles after the falling edge", runs, (done_edge < 0) ? -1 : done_edge - update_edge));
    if (tap_tck !== 1'b0) begin
      fail("TCK not held low after Update-DR");
    end
    if (done_edge < 0 || done_edge - update_edge > RUN_LIMIT) begin
      fail($sformatf("no BIST run done within %0d cycles of the falling TCK edge in Update-DR, MBIST_STATUS %h after %0d cycles with TCK held low", RUN_LIMIT, data, HOLD_CYCLES));
    end
    if (runs != 1) begin
      fail($sformatf("%0d BIST runs seen with TCK held low after Update-DR, expected 1", runs));
    end

    // The rising edge that leaves Update-DR, for Run-Test/Idle, starts nothing more
    tap_tms = 1'b0;
    tap_start();
    resume_edge = rising_edges;
    while (rising_edges - resume_edge < 300) begin
      read_reg(A_MBIST_STATUS, data);
      if (data[1:0] !== 2'b10) begin
        fail($sformatf("MBIST_STATUS reads %h after TCK left Update-DR, expected done alone", data));
        break;
      end
    end
    while (data[0] === 1'b1 && rising_edges - resume_edge < RUN_LIMIT) begin
      read_reg(A_MBIST_STATUS, data);
    end

    // Instruction loads with the usual TCK pattern
    tap_scan_ir(IR_MBIST_STAT, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", captured));
    end
    tap_scan_dr(14, 32'h0, value);
    if (value[13:0] !== 14'h0001) begin
      fail($sformatf("MBIST_STAT reads %h after the run, expected done without failures", value[13:0]));
    end
    tap_scan_ir(IR_IDCODE, captured);
    tap_scan_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h after an instruction scan", value));
    end
    tap_scan_ir(IR_BYPASS, captured);
    tap_scan_dr(8, 32'h0000_00A5, value);
    if (value[7:0] !== 8'h4A) begin
      fail($sformatf("BYPASS shifted %h", value[7:0]));
    end
    tap_reset_by_tms();
    tap_check_idcode("after the held Update-DR");
    run_bist("BIST with the usual TCK pattern");
    check_registers("after the held Update-DR");
    checked("MBIST_START at Update-DR", failures_start);
  endtask

  // Clears of ERROR_FLAGS and ERROR_COUNT_0 whose write response waits while
  // clk_cfg is stopped, with new errors meanwhile
  task automatic test_cfg_stop_clear();
    logic [31:0] flags;
    logic [31:0] count;
    int failures_start = failures_now();

    for (int trial = 0; trial < 8; trial++) begin
      bit count_write = trial[0];
      int acks = trial + 1;
      int expected_count = count_write ? acks : acks + 1;
      logic [11:0] address = A_ERROR_FLAGS;
      string where = $sformatf("ERROR_FLAGS write, clk_cfg stopped, %0d acknowledgments", acks);
      int waited = 0;
      if (count_write) begin
        address = A_ERROR_COUNT;
        where = $sformatf("ERROR_COUNT_0 write, clk_cfg stopped, %0d acknowledgments", acks);
      end

      // Flag 0 set and count 1 from one acknowledgment of a tag that is not valid
      write_reg(A_ERROR_COUNT, 32'd0);
      write_reg(A_ERROR_FLAGS, 32'h1);
      raw_ack(0, 40);
      step(12);
      check_reg(A_ERROR_FLAGS, where);
      check_reg(A_ERROR_COUNT, where);

      // The write, with bready high, watched at every core edge
      cfg_step();
      axi_awaddr = address;
      axi_wdata = 32'h1;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = 1'b1;
      while (axi_bvalid !== 1'b1 && waited < 200) begin
        bit cfg_edge_next = cfg_clk_en === 1'b1;
        bit address_taken = cfg_edge_next && axi_awvalid && axi_awready === 1'b1;
        bit data_taken = cfg_edge_next && axi_wvalid && axi_wready === 1'b1;
        step();
        waited++;
        if (address_taken) begin
          axi_awvalid = 1'b0;
        end
        if (data_taken) begin
          axi_wvalid = 1'b0;
        end
      end

      // BVALID has just risen, and clk_cfg stops from this edge
      cfg_stopped = 1;
      if (axi_bvalid !== 1'b1 || cfg_clk_en !== 1'b0) begin
        fail($sformatf("%s: no write response to hold (BVALID %b, cfg_clk_en %b)", where, axi_bvalid, cfg_clk_en));
      end
      step($urandom_range(40, 10) - 1);
      for (int lane = 0; lane < acks; lane++) begin
        raw_ack(lane, 40 + lane);
      end
      step($urandom_range(200, 30) + 1);
      if (axi_bvalid !== 1'b1) begin
        fail($sformatf("%s: BVALID fell with clk_cfg stopped", where));
      end

      // clk_cfg runs again and B transfers at its first edge
      cfg_stopped = 0;
      cfg_step();
      step();
      axi_bready = 1'b0;
      if (axi_bvalid !== 1'b0) begin
        fail($sformatf("%s: write response not taken at the first clk_cfg edge", where));
      end
      step(20);
      read_reg(A_ERROR_FLAGS, flags);
      read_reg(A_ERROR_COUNT, count);
      if (flags[0] !== 1'b1) begin
        fail($sformatf("%s: ERROR_FLAGS reads %h, bit 0 clear after the later errors", where, flags));
      end
      if (count[15:0] !== 16'(expected_count)) begin
        fail($sformatf("%s: ERROR_COUNT_0 reads %0d, expected %0d", where, count[15:0], expected_count));
      end
      check_reg(A_ERROR_FLAGS, where);
      check_reg(A_ERROR_COUNT, where);
    end
    check_registers("after the writes with clk_cfg stopped");
    checked("clears with clk_cfg stopped", failures_start);
  endtask

  // Stale CLOSEs of one ID, every gap cycles while stale_stream_on is set
  bit stale_stream_on = 0;

  task automatic stale_stream(input int id, input logic [GEN_W-1:0] gen, input int gap);
    while (stale_stream_on) begin
      push_request(OP_CLOSE, id, gen, 0, '0);
      step(gap);
    end
  endtask

  // INSPECT_STATE follows a new INSPECT_ID while stale CLOSEs come every
  // cycle or every second cycle. They name a FREE ID or an OPEN one with a
  // wrong generation, whose word differs from both inspected words.
  task automatic test_inspect_busy();
    localparam logic [SRC_W-1:0] REQUESTER = 6'd45;
    localparam logic [SRC_W-1:0] STALE_REQUESTER = 6'd12;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [GEN_W-1:0] gen;
    bit ok;
    int held;
    int free_id;
    int stale_id;
    int stale_free_id;
    int ticket;
    longint written;
    int stale_before;
    int failures_start = failures_now();

    // One ID OPEN with requester 45, another OPEN that the CLOSEs name with a
    // wrong generation
    ticket = begins_pushed;
    begin_queue.push_back('{src: REQUESTER, addr: {$urandom, $urandom}, utag: UTAG_W'($urandom)});
    begin_queue.push_back('{src: STALE_REQUESTER, addr: {$urandom, $urandom}, utag: UTAG_W'($urandom)});
    begins_pushed += 2;
    wait_response(ticket, held, gen, ok);
    if (!ok) begin
      fail("inspect_busy: first BEGIN answered full");
    end
    wait_response(ticket + 1, stale_id, gen, ok);
    if (!ok) begin
      fail("inspect_busy: second BEGIN answered full");
    end
    free_id = IDS - 1;
    while (free_id == held || free_id == stale_id) begin
      free_id--;
    end
    stale_free_id = IDS / 2;
    while (stale_free_id == held || stale_free_id == stale_id) begin
      stale_free_id++;
    end

    for (int variant = 0; variant < 8; variant++) begin
      int gap = (variant < 4) ? 1 : 2;
      int phase = variant / 6;
      bit open_target = (variant / 2) % 2 == 1;
      int target = open_target ? stale_id : stale_free_id;
      logic [GEN_W-1:0] target_gen = open_target ? host[stale_id].gen + 8'd1 : 8'd0;
      int old_id = (variant % 2 == 0) ? held : free_id;
      int new_id = (variant % 2 == 0) ? free_id : held;
      string where = $sformatf("INSPECT_ID %0d to %0d, CLOSE of ID %0d every %0d cycles", old_id, new_id, target, gap);

      // Quiet read of the first ID
      write_reg(A_INSPECT_ID, 32'(old_id));
      step(12);
      check_reg(A_INSPECT_STATE, $sformatf("%s, quiet read", where));
      read_reg(A_INSPECT_STATE, old_word);

      // The new ID selected under the stream, which starts at an even or odd edge
      while ((rising_edges + phase) % 2 != 0) begin
        step();
      end
      stale_stream_on = 1;
      fork
        stale_stream(target, target_gen, gap);
      join_none
      step(20);
      stale_before = model.err_count[ERR_REQ_STALE];
      write_reg(A_INSPECT_ID, 32'(new_id));
      written = rising_edges;
      step(8);
      repeat (6) begin
        read_reg(A_INSPECT_STATE, data);
        expected = model.expect_reg(A_INSPECT_STATE, mask);
        if (((data ^ expected) & mask) !== '0) begin
          string seen = "";
          if (data === old_word) begin
            seen = ", the word of the ID selected before";
          end
          fail($sformatf("%s: INSPECT_STATE reads %h %0d cycles after the write, expected %h (mask %h)%s", where, data, rising_edges - written, expected, mask, seen));
        end
        step($urandom_range(6));
      end
      if (rising_edges - written > 130) begin
        fail($sformatf("%s: reads took %0d cycles, more than 130", where, rising_edges - written));
      end
      if ((model.err_count[ERR_REQ_STALE] - stale_before) * gap < rising_edges - written - gap) begin
        fail($sformatf("%s: %0d CLOSEs taken in %0d cycles", where, model.err_count[ERR_REQ_STALE] - stale_before, rising_edges - written));
      end
      stale_stream_on = 0;
      while (request_queue.size() > 0) begin
        step();
      end
      step(12);
      check_reg(A_INSPECT_STATE, $sformatf("%s, quiet again", where));
    end
    close_tx(held);
    close_tx(stale_id);
    wait_idle();
    check_registers("after INSPECT_STATE under requests");
    checked("INSPECT_STATE under requests", failures_start);
  endtask

  // An issue for the only allocatable ID X against one BEGIN, from twelve
  // cycles before to twelve after. Every other ID is held in DRAINING by an
  // unacknowledged data persist.
  task automatic test_issue_begin();
    int ids [$];
    int tags [IDS];
    int x;
    int id;
    logic [GEN_W-1:0] gen;
    bit ok;
    logic [31:0] flags;
    logic [31:0] count;
    int failures_start = failures_now();

    // Every ID open, all but X with a held data persist, then all closed
    for (int k = 0; k < IDS; k++) begin
      open_tx(id, gen, ok);
      if (!ok) begin
        break;
      end
      ids.push_back(id);
    end
    if (ids.size() != IDS) begin
      fail($sformatf("issue_begin: %0d IDs allocated, expected %0d", ids.size(), IDS));
      return;
    end
    x = ids[IDS / 2];
    foreach (ids[k]) begin
      if (ids[k] != x) begin
        issue(k % LANES, ids[k], CLASS_DATA, 1, tags[ids[k]]);
      end
    end
    wait_lanes_sent();
    foreach (ids[k]) begin
      push_request(OP_CLOSE, ids[k], host[ids[k]].gen, 0, '0);
      host[ids[k]].close_queued = 1;
    end
    wait_idle();
    check_reg(A_STATUS, "issue_begin, every ID but X draining");

    for (int offset = -12; offset <= 12; offset++) begin
      string where = $sformatf("issue_begin, BEGIN %0d cycles after the issue", offset);
      string outcome = "allocated";
      int lane = (offset + 12) % LANES;
      int ticket = begins_pushed;
      int tag;
      longint issue_at;
      bit allocated;

      // The issue of a free tag for X, log class, and the BEGIN
      if (offset < 0) begin
        where = $sformatf("issue_begin, BEGIN %0d cycles before the issue", -offset);
      end
      if (offset <= 0) begin
        push_begin();
        step(-offset);
        issue(lane, x, CLASS_LOG, 1, tag);
      end else begin
        issue(lane, x, CLASS_LOG, 1, tag);
        step(offset);
        push_begin();
      end
      wait_response(ticket, id, gen, ok);
      wait_sent(lane, tag);
      issue_at = tag_sent[lane][tag];
      if (!begin_edge.exists(ticket) || begin_edge[ticket] - issue_at != offset) begin
        fail($sformatf("%s: issue sent at edge %0d, BEGIN at %0d", where, issue_at, begin_edge.exists(ticket) ? begin_edge[ticket] : -1));
      end
      allocated = ok && id == x;
      if (ok && id != x) begin
        fail($sformatf("%s: BEGIN got ID %0d, which holds a data persist", where, id));
      end

      // One order or the other, in the response and the error registers alike
      step(12);
      read_reg(A_ERROR_COUNT + 12'(4 * ERR_ISSUE_FREE), count);
      read_reg(A_ERROR_FLAGS, flags);
      if (allocated && (count[15:0] != 0 || flags[ERR_ISSUE_FREE] !== 1'b0)) begin
        fail($sformatf("%s: BEGIN got ID %0d and ISSUE_FREE was counted as well (ERROR_COUNT_2 %0d, ERROR_FLAGS %h)", where, x, count[15:0], flags));
      end
      if (!allocated && (count[15:0] != 1 || flags[ERR_ISSUE_FREE] !== 1'b1)) begin
        fail($sformatf("%s: BEGIN answered full, ERROR_COUNT_2 %0d and ERROR_FLAGS %h", where, count[15:0], flags));
      end
      check_reg(A_ERROR_COUNT + 12'(4 * ERR_ISSUE_FREE), where);
      check_reg(A_ERROR_FLAGS, where);
      if (!allocated) begin
        outcome = "answered full";
      end
      note($sformatf("%s: %s", where, outcome));

      // Issue counted first, so X waits for the acknowledgment
      if (!allocated) begin
        open_tx(id, gen, ok);
        if (ok) begin
          fail($sformatf("%s: BEGIN got ID %0d while the issue is not acknowledged", where, id));
        end
        ack_now(lane, tag);
        step(30);
        open_tx(id, gen, ok);
        if (!ok || id != x) begin
          fail($sformatf("%s: BEGIN after the acknowledgment gave ID %0d (ok %0d), expected %0d", where, id, ok, x));
        end
      end else begin
        ack_now(lane, tag);
      end
      if (host[x].active) begin
        close_tx(x);
        wait_commit(x, 200);
      end
      wait_idle();
      check_reg(A_BEGIN_FULL, where);
      write_reg(A_ERROR_COUNT + 12'(4 * ERR_ISSUE_FREE), 32'd0);
      write_reg(A_ERROR_FLAGS, 32'(1 << ERR_ISSUE_FREE));
    end
    check_registers("after the issues against BEGINs");
    checked("issue for a FREE ID against a BEGIN", failures_start);
  endtask

  // Every ID gets an issue of a free tag while it is FREE, first alone, which
  // takes slot 0 of its bank, then in two rounds of same-cycle pairs with
  // another ID of its bank. The pairs leave at one rotation phase and the
  // second round swaps their lanes, so every ID takes slot 1 in one of them.
  // After each issue or pair is acknowledged, ERROR_COUNT_2 must hold one
  // count per issue and ERROR_FLAGS bit 2 alone, and both are then cleared.
  task automatic test_issue_free_ids();
    bit reported_alone [IDS];
    logic [31:0] count;
    logic [31:0] flags;
    int pairs = BANKS * ((BANK_IDS + 1) / 2);
    int failures_start = failures_now();

    check_registers("issue_free_ids, after reset");
    for (int round = 0; round < 3; round++) begin
      int units = (round == 0) ? IDS : pairs;
      for (int unit = 0; unit < units; unit++) begin
        int ids [$];
        int lanes [$];
        int tags [$];
        int slot_ids [BANK_KEYS];
        string where;
        longint due_edge;
        longint sent_edge;
        int first_lane;

        // One ID alone, or the IDs at indexes 2m and 2m+1 of one bank
        if (round == 0) begin
          ids.push_back(unit);
          lanes.push_back(unit % LANES);
        end else begin
          int bank = unit % BANKS;
          int index = 2 * (unit / BANKS);
          int lane = unit % LANES;
          ids.push_back(BANKS * index + bank);
          ids.push_back(BANKS * ((index + 1) % BANK_IDS) + bank);
          lanes.push_back(round == 1 ? lane : (lane + 1) % LANES);
          lanes.push_back(round == 1 ? (lane + 1) % LANES : lane);
        end

        // Issues at the rotation start, then their acknowledgments
        wait_rotation_start();
        due_edge = rising_edges + 1;
        foreach (ids[k]) begin
          int tag;
          issue(lanes[k], ids[k], CLASS_LOG, 1, tag);
          tags.push_back(tag);
        end
        wait_lanes_sent();
        sent_edge = tag_sent[lanes[0]][tags[0]];
        foreach (ids[k]) begin
          if (tag_sent[lanes[k]][tags[k]] != due_edge) begin
            fail($sformatf("issue_free_ids, round %0d: issue of ID %0d sent at edge %0d, expected %0d", round, ids[k], tag_sent[lanes[k]][tags[k]], due_edge));
          end
          ack_now(lanes[k], tags[k]);
        end
        wait_idle();

        // Events sampled at edge t are accepted at edge t+3. The first accept
        // after core reset, at the fourth edge after the pin rises, has lane
        // 0 first, and the order moves on one lane a cycle. The first ID of a
        // bank in that order takes slot 0.
        first_lane = int'((sent_edge - core_release_edge - 1) % LANES);
        slot_ids[0] = ids[0];
        slot_ids[1] = -1;
        if (ids.size() > 1) begin
          if ((lanes[1] - first_lane + LANES) % LANES < (lanes[0] - first_lane + LANES) % LANES) begin
            slot_ids[0] = ids[1];
            slot_ids[1] = ids[0];
          end else begin
            slot_ids[1] = ids[1];
          end
        end
        if (ids.size() == 1) begin
          where = $sformatf("issue_free_ids, ID %0d alone through slot 0 of bank %0d", ids[0], ids[0] % BANKS);
        end else begin
          where = $sformatf("issue_free_ids, round %0d, ID %0d through slot 0 and ID %0d through slot 1 of bank %0d", round, slot_ids[0], slot_ids[1], ids[0] % BANKS);
        end

        // One count per issue and the flag alone
        read_reg(A_ERROR_COUNT + 12'(4 * ERR_ISSUE_FREE), count);
        read_reg(A_ERROR_FLAGS, flags);
        if (count[15:0] != 16'(ids.size())) begin
          string lost = "";
          if (ids.size() > 1 && count[15:0] == 16'd1 && reported_alone[slot_ids[0]]) begin
            lost = $sformatf(", so the report of ID %0d through slot 1 is lost", slot_ids[1]);
          end
          fail($sformatf("%s: ERROR_COUNT_2 reads %0d, expected %0d%s", where, count[15:0], ids.size(), lost));
        end else if (ids.size() == 1) begin
          reported_alone[ids[0]] = 1;
        end
        if (flags !== 32'(1 << ERR_ISSUE_FREE)) begin
          fail($sformatf("%s: ERROR_FLAGS reads %h, expected bit 2 alone", where, flags));
        end
        check_reg(A_ERROR_COUNT + 12'(4 * ERR_ISSUE_FREE), where);
        check_reg(A_ERROR_FLAGS, where);
        write_reg(A_ERROR_COUNT + 12'(4 * ERR_ISSUE_FREE), 32'd0);
        write_reg(A_ERROR_FLAGS, 32'(1 << ERR_ISSUE_FREE));
      end
    end
    check_registers("after the issues for FREE IDs");
    checked("ISSUE_FREE for every ID through both slots", failures_start);
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_credit[lane] = 0;
      tag_pointer[lane] = 0;
    end
    for (int i = 0; i < IDS; i++) begin
      host[i].active = 0;
      cdone_hold[i] = 0;
    end
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = !clk_core;
      end
    join_none

    // Watchdog
    fork
      begin
        #(period_ns * real'(watchdog_cycles));
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    bring_up();
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "depend": test_depend();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "limits": test_limits();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "tap": test_tap();
      "contention": test_contention();
      "lives": test_lives();
      "every_id": test_every_id();
      "tap_reset": test_tap_reset();
      "tap_update": test_tap_update();
      "cfg_stop_clear": test_cfg_stop_clear();
      "inspect_busy": test_inspect_busy();
      "issue_begin": test_issue_begin();
      "issue_free_ids": test_issue_free_ids();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(10);
    $display("FIGURE cycles %0d", rising_edges);
    failures += model.failures;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  end

endmodule
