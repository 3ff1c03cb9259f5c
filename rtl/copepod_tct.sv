// Copepod-TCT persist commit tracker, one flat level
module copepod_tct
  import tct_pkg::*;
(
  // Core clock and resets
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,
  input  logic                 cfg_clk_en,

  // BEGIN requests and responses
  input  logic                 n_open_valid,
  output logic                 n_open_ready,
  input  logic [SRC_W-1:0]     n_open_src,
  input  logic [ADDR_W-1:0]    n_open_addr,
  input  logic [UTAG_W-1:0]    n_open_utag,
  output logic                 n_open_rsp_valid,
  input  logic                 n_open_rsp_ready,
  output logic                 n_open_rsp_ok,
  output logic [ID_W-1:0]      n_open_rsp_id,
  output logic [GEN_W-1:0]     n_open_rsp_gen,
  output logic [SRC_W-1:0]     n_open_rsp_src,

  // CLOSE and DEPEND requests
  input  logic                 n_req_valid,
  output logic                 n_req_ready,
  input  logic                 n_req_op,
  input  logic [ID_W-1:0]      n_req_id,
  input  logic [GEN_W-1:0]     n_req_gen,
  input  logic [ID_W-1:0]      n_req_dep_id,
  input  logic [GEN_W-1:0]     n_req_dep_gen,

  // Notices
  output logic                 n_note_valid,
  input  logic                 n_note_ready,
  output logic                 n_note_kind,
  output logic [ID_W-1:0]      n_note_id,
  output logic [GEN_W-1:0]     n_note_gen,
  output logic [SRC_W-1:0]     n_note_src,

  // Commit-record writes and completions
  output logic                 n_crec_valid,
  input  logic                 n_crec_ready,
  output logic [ID_W-1:0]      n_crec_id,
  output logic [GEN_W-1:0]     n_crec_gen,
  output logic [ADDR_W-1:0]    n_crec_addr,
  output logic [UTAG_W-1:0]    n_crec_utag,
  input  logic                 n_cdone_valid,
  input  logic [ID_W-1:0]      n_cdone_id,
  input  logic [GEN_W-1:0]     n_cdone_gen,
  output logic                 n_up,

  // Channel event links
  input  logic                 s_ch0_iss_valid,
  input  logic [TAG_W-1:0]     s_ch0_iss_tag,
  input  logic [ID_W-1:0]      s_ch0_iss_id,
  input  logic                 s_ch0_iss_class,
  input  logic                 s_ch0_ack_valid,
  input  logic [TAG_W-1:0]     s_ch0_ack_tag,
  output logic                 s_ch0_credit,
  output logic                 s_ch0_up,

  input  logic                 s_ch1_iss_valid,
  input  logic [TAG_W-1:0]     s_ch1_iss_tag,
  input  logic [ID_W-1:0]      s_ch1_iss_id,
  input  logic                 s_ch1_iss_class,
  input  logic                 s_ch1_ack_valid,
  input  logic [TAG_W-1:0]     s_ch1_ack_tag,
  output logic                 s_ch1_credit,
  output logic                 s_ch1_up,

  input  logic                 s_ch2_iss_valid,
  input  logic [TAG_W-1:0]     s_ch2_iss_tag,
  input  logic [ID_W-1:0]      s_ch2_iss_id,
  input  logic                 s_ch2_iss_class,
  input  logic                 s_ch2_ack_valid,
  input  logic [TAG_W-1:0]     s_ch2_ack_tag,
  output logic                 s_ch2_credit,
  output logic                 s_ch2_up,

  input  logic                 s_ch3_iss_valid,
  input  logic [TAG_W-1:0]     s_ch3_iss_tag,
  input  logic [ID_W-1:0]      s_ch3_iss_id,
  input  logic                 s_ch3_iss_class,
  input  logic                 s_ch3_ack_valid,
  input  logic [TAG_W-1:0]     s_ch3_ack_tag,
  output logic                 s_ch3_credit,
  output logic                 s_ch3_up,

  input  logic                 s_ch4_iss_valid,
  input  logic [TAG_W-1:0]     s_ch4_iss_tag,
  input  logic [ID_W-1:0]      s_ch4_iss_id,
  input  logic                 s_ch4_iss_class,
  input  logic                 s_ch4_ack_valid,
  input  logic [TAG_W-1:0]     s_ch4_ack_tag,
  output logic                 s_ch4_credit,
  output logic                 s_ch4_up,

  input  logic                 s_ch5_iss_valid,
  input  logic [TAG_W-1:0]     s_ch5_iss_tag,
  input  logic [ID_W-1:0]      s_ch5_iss_id,
  input  logic                 s_ch5_iss_class,
  input  logic                 s_ch5_ack_valid,
  input  logic [TAG_W-1:0]     s_ch5_ack_tag,
  output logic                 s_ch5_credit,
  output logic                 s_ch5_up,

  input  logic                 s_ch6_iss_valid,
  input  logic [TAG_W-1:0]     s_ch6_iss_tag,
  input  logic [ID_W-1:0]      s_ch6_iss_id,
  input  logic                 s_ch6_iss_class,
  input  logic                 s_ch6_ack_valid,
  input  logic [TAG_W-1:0]     s_ch6_ack_tag,
  output logic                 s_ch6_credit,
  output logic                 s_ch6_up,

  input  logic                 s_ch7_iss_valid,
  input  logic [TAG_W-1:0]     s_ch7_iss_tag,
  input  logic [ID_W-1:0]      s_ch7_iss_id,
  input  logic                 s_ch7_iss_class,
  input  logic                 s_ch7_ack_valid,
  input  logic [TAG_W-1:0]     s_ch7_ack_tag,
  output logic                 s_ch7_credit,
  output logic                 s_ch7_up,

  // AXI4-Lite configuration slave on clk_cfg
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,

  // Test access port
  input  logic                 tap_tck,
  input  logic                 tap_tms,
  input  logic                 tap_tdi,
  output logic                 tap_tdo,
  input  logic                 tap_trst_n,

  // Scan
  input  logic [31:0]          scan_in,
  output logic [31:0]          scan_out,
  input  logic                 scan_en,
  input  logic                 scan_mode
);

  // Clocks and resets
  logic [3:0] clk_group;
  logic clk_cfg;
  logic rst_core;
  logic rst_cfg;
  (* keep *) logic test_en;

  tct_clock_reset u_clock_reset (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_clk_en (cfg_clk_en),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .clk_group  (clk_group),
    .clk_cfg    (clk_cfg),
    .rst_core   (rst_core),
    .rst_cfg    (rst_cfg),
    .test_en    (test_en)
  );

  // The chains are stitched after placement; until then every output is low.
  assign scan_out = '0;

  // Channel links as lane arrays
  logic [LANES-1:0] link_iss_valid;
  logic [LANES-1:0][TAG_W-1:0] link_iss_tag;
  logic [LANES-1:0][ID_W-1:0] link_iss_id;
  logic [LANES-1:0] link_iss_class;
  logic [LANES-1:0] link_ack_valid;
  logic [LANES-1:0][TAG_W-1:0] link_ack_tag;
  logic [LANES-1:0] link_credit;
  logic [LANES-1:0] link_up;

  assign link_iss_valid[0] = s_ch0_iss_valid;
  assign link_iss_tag[0] = s_ch0_iss_tag;
  assign link_iss_id[0] = s_ch0_iss_id;
  assign link_iss_class[0] = s_ch0_iss_class;
  assign link_ack_valid[0] = s_ch0_ack_valid;
  assign link_ack_tag[0] = s_ch0_ack_tag;
  assign s_ch0_credit = link_credit[0];
  assign s_ch0_up = link_up[0];

  assign link_iss_valid[1] = s_ch1_iss_valid;
  assign link_iss_tag[1] = s_ch1_iss_tag;
  assign link_iss_id[1] = s_ch1_iss_id;
  assign link_iss_class[1] = s_ch1_iss_class;
  assign link_ack_valid[1] = s_ch1_ack_valid;
  assign link_ack_tag[1] = s_ch1_ack_tag;
  assign s_ch1_credit = link_credit[1];
  assign s_ch1_up = link_up[1];

  assign link_iss_valid[2] = s_ch2_iss_valid;
  assign link_iss_tag[2] = s_ch2_iss_tag;
  assign link_iss_id[2] = s_ch2_iss_id;
  assign link_iss_class[2] = s_ch2_iss_class;
  assign link_ack_valid[2] = s_ch2_ack_valid;
  assign link_ack_tag[2] = s_ch2_ack_tag;
  assign s_ch2_credit = link_credit[2];
  assign s_ch2_up = link_up[2];

  assign link_iss_valid[3] = s_ch3_iss_valid;
  assign link_iss_tag[3] = s_ch3_iss_tag;
  assign link_iss_id[3] = s_ch3_iss_id;
  assign link_iss_class[3] = s_ch3_iss_class;
  assign link_ack_valid[3] = s_ch3_ack_valid;
  assign link_ack_tag[3] = s_ch3_ack_tag;
  assign s_ch3_credit = link_credit[3];
  assign s_ch3_up = link_up[3];

  assign link_iss_valid[4] = s_ch4_iss_valid;
  assign link_iss_tag[4] = s_ch4_iss_tag;
  assign link_iss_id[4] = s_ch4_iss_id;
  assign link_iss_class[4] = s_ch4_iss_class;
  assign link_ack_valid[4] = s_ch4_ack_valid;
  assign link_ack_tag[4] = s_ch4_ack_tag;
  assign s_ch4_credit = link_credit[4];
  assign s_ch4_up = link_up[4];

  assign link_iss_valid[5] = s_ch5_iss_valid;
  assign link_iss_tag[5] = s_ch5_iss_tag;
  assign link_iss_id[5] = s_ch5_iss_id;
  assign link_iss_class[5] = s_ch5_iss_class;
  assign link_ack_valid[5] = s_ch5_ack_valid;
  assign link_ack_tag[5] = s_ch5_ack_tag;
  assign s_ch5_credit = link_credit[5];
  assign s_ch5_up = link_up[5];

  assign link_iss_valid[6] = s_ch6_iss_valid;
  assign link_iss_tag[6] = s_ch6_iss_tag;
  assign link_iss_id[6] = s_ch6_iss_id;
  assign link_iss_class[6] = s_ch6_iss_class;
  assign link_ack_valid[6] = s_ch6_ack_valid;
  assign link_ack_tag[6] = s_ch6_ack_tag;
  assign s_ch6_credit = link_credit[6];
  assign s_ch6_up = link_up[6];

  assign link_iss_valid[7] = s_ch7_iss_valid;
  assign link_iss_tag[7] = s_ch7_iss_tag;
  assign link_iss_id[7] = s_ch7_iss_id;
  assign link_iss_class[7] = s_ch7_iss_class;
  assign link_ack_valid[7] = s_ch7_ack_valid;
  assign link_ack_tag[7] = s_ch7_ack_tag;
  assign s_ch7_credit = link_credit[7];
  assign s_ch7_up = link_up[7];

  // BIST bus
  logic bist_active;
  logic bist_rd;
  logic bist_wr;
  logic bist_clear;
  logic bist_data;
  logic [6:0] bist_addr;
  logic [MACROS-1:0] bist_fail;
  logic bist_running;
  logic bist_done;
  logic bist_start_req;

  // Tag maps
  logic [LANES-1:0] tagmap_wr_en;
  logic [LANES-1:0][TAG_W-1:0] tagmap_wr_addr;
  logic [LANES-1:0][MEM_W-1:0] tagmap_wr_data;
  logic [LANES-1:0][MEM_W-1:0] tagmap_wr_mask;
  logic [LANES-1:0] tagmap_rd_en;
  logic [LANES-1:0][TAG_W-1:0] tagmap_rd_addr;
  logic [LANES-1:0][MEM_W-1:0] tagmap_rd_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tagmap
    tct_regfile_wrap #(.DEPTH(64)) u_tagmap (
      .clk         (clk_group[0]),
      .wr_en       (tagmap_wr_en[lane]),
      .wr_addr     (tagmap_wr_addr[lane]),
      .wr_data     (tagmap_wr_data[lane]),
      .wr_mask     (tagmap_wr_mask[lane]),
      .rd_en       (tagmap_rd_en[lane]),
      .rd_addr     (tagmap_rd_addr[lane]),
      .rd_data     (tagmap_rd_data[lane]),
      .bist_active (bist_active),
      .bist_rd     (bist_rd),
      .bist_wr     (bist_wr),
      .bist_clear  (bist_clear),
      .bist_data   (bist_data),
      .bist_addr   (bist_addr),
      .bist_fail   (bist_fail[lane])
    );
  end

  // Transaction state memories, one record per ID in each
  logic [1:0] state_ce;
  logic [1:0] state_we;
  logic [1:0][ID_W-1:0] state_addr;
  logic [1:0][MEM_W-1:0] state_wdata;
  logic [1:0][MEM_W-1:0] state_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_state
    tct_sram_wrap u_state (
      .clk         (clk_group[1]),
      .ce          (state_ce[half]),
      .we          (state_we[half]),
      .addr        (state_addr[half]),
      .wdata       (state_wdata[half]),
      .rdata       (state_rdata[half]),
      .bist_active (bist_active),
      .bist_rd     (bist_rd),
      .bist_wr     (bist_wr),
      .bist_clear  (bist_clear),
      .bist_data   (bist_data),
      .bist_addr   (bist_addr),
      .bist_fail   (bist_fail[LANES + half])
    );
  end

  // Dependents rows, bits 0 to 63 and 64 to 127
  logic [1:0] row_wr_en;
  logic [1:0][ID_W-1:0] row_wr_addr;
  logic [1:0][MEM_W-1:0] row_wr_data;
  logic [1:0][MEM_W-1:0] row_wr_mask;
  logic [1:0] row_rd_en;
  logic [1:0][ID_W-1:0] row_rd_addr;
  logic [1:0][MEM_W-1:0] row_rd_data;

  for (genvar half = 0; half < 2; half++) begin : g_row
    tct_regfile_wrap #(.DEPTH(128)) u_row (
      .clk         (clk_group[1]),
      .wr_en       (row_wr_en[half]),
      .wr_addr     (row_wr_addr[half]),
      .wr_data     (row_wr_data[half]),
      .wr_mask     (row_wr_mask[half]),
      .rd_en       (row_rd_en[half]),
      .rd_addr     (row_rd_addr[half]),
      .rd_data     (row_rd_data[half]),
      .bist_active (bist_active),
      .bist_rd     (bist_rd),
      .bist_wr     (bist_wr),
      .bist_clear  (bist_clear),
      .bist_data   (bist_data),
      .bist_addr   (bist_addr),
      .bist_fail   (bist_fail[LANES + 2 + half])
    );
  end

  // Event path: lanes, merge network and counter banks
  logic [3:0] lane_credits;
  logic [IDS-1:0] log_zero;
  logic [IDS-1:0] data_zero;
  logic [IDS-1:0] id_free;
  logic [STAMP_W-1:0] now_stamp;
  logic [STAMP_W-1:0] wm_stamp;
  logic [ID_W-1:0] inspect_id;
  logic [ID_W-1:0] inspect_id_next;
  logic [CNT_W-1:0] inspect_log_count;
  logic [CNT_W-1:0] inspect_data_count;
  logic [ERRS-1:0][3:0] event_err_count;

  tct_event_path u_event_path (
    .clk                (clk_group[0]),
    .rst                (rst_core),
    .link_iss_valid     (link_iss_valid),
    .link_iss_tag       (link_iss_tag),
    .link_iss_id        (link_iss_id),
    .link_iss_class     (link_iss_class),
    .link_ack_valid     (link_ack_valid),
    .link_ack_tag       (link_ack_tag),
    .link_credit        (link_credit),
    .link_up            (link_up),
    .tagmap_wr_en       (tagmap_wr_en),
    .tagmap_wr_addr     (tagmap_wr_addr),
    .tagmap_wr_data     (tagmap_wr_data),
    .tagmap_wr_mask     (tagmap_wr_mask),
    .tagmap_rd_en       (tagmap_rd_en),
    .tagmap_rd_addr     (tagmap_rd_addr),
    .tagmap_rd_data     (tagmap_rd_data),
    .lane_credits       (lane_credits),
    .log_zero           (log_zero),
    .data_zero          (data_zero),
    .now_stamp          (now_stamp),
    .wm_stamp           (wm_stamp),
    .id_free            (id_free),
    .inspect_id         (inspect_id),
    .inspect_log_count  (inspect_log_count),
    .inspect_data_count (inspect_data_count),
    .err_count          (event_err_count)
  );

  // Commit path: north interface, sequencer and dependents rows
  logic [7:0] max_open;
  logic [15:0] close_timeout;
  logic [7:0] open_count;
  logic [7:0] timeout_count;
  logic timeout_valid;
  logic [ID_W-1:0] timeout_id;
  logic commit_pulse;
  logic begin_full_pulse;
  logic [31:0] inspect_state;
  logic [ERRS-1:0][3:0] commit_err_count;

  tct_commit_path u_commit_path (
    .clk              (clk_group[1]),
    .rst              (rst_core),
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
    .state_ce         (state_ce),
    .state_we         (state_we),
    .state_addr       (state_addr),
    .state_wdata      (state_wdata),
    .state_rdata      (state_rdata),
    .row_wr_en        (row_wr_en),
    .row_wr_addr      (row_wr_addr),
    .row_wr_data      (row_wr_data),
    .row_wr_mask      (row_wr_mask),
    .row_rd_en        (row_rd_en),
    .row_rd_addr      (row_rd_addr),
    .row_rd_data      (row_rd_data),
    .log_zero         (log_zero),
    .data_zero        (data_zero),
    .now_stamp        (now_stamp),
    .wm_stamp         (wm_stamp),
    .id_free          (id_free),
    .max_open         (max_open),
    .close_timeout    (close_timeout),
    .open_count       (open_count),
    .timeout_count    (timeout_count),
    .timeout_valid    (timeout_valid),
    .timeout_id       (timeout_id),
    .commit_pulse     (commit_pulse),
    .begin_full_pulse (begin_full_pulse),
    .inspect_id       (inspect_id),
    .inspect_id_next  (inspect_id_next),
    .inspect_state    (inspect_state),
    .err_count        (commit_err_count)
  );

  // Registers and status
  tct_regs u_regs (
    .clk_core           (clk_group[2]),
    .rst_core           (rst_core),
    .clk_cfg            (clk_cfg),
    .rst_cfg            (rst_cfg),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .max_open           (max_open),
    .close_timeout      (close_timeout),
    .lane_credits       (lane_credits),
    .inspect_id         (inspect_id),
    .inspect_id_next    (inspect_id_next),
    .core_up            (n_up),
    .open_count         (open_count),
    .timeout_count      (timeout_count),
    .timeout_valid      (timeout_valid),
    .timeout_id         (timeout_id),
    .commit_pulse       (commit_pulse),
    .begin_full_pulse   (begin_full_pulse),
    .inspect_state      (inspect_state),
    .inspect_log_count  (inspect_log_count),
    .inspect_data_count (inspect_data_count),
    .event_err_count    (event_err_count),
    .commit_err_count   (commit_err_count),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // Memory BIST and the TAP
  tct_mbist u_mbist (
    .clk            (clk_group[3]),
    .rst            (rst_core),
    .start_req      (bist_start_req),
    .bist_active    (bist_active),
    .bist_rd        (bist_rd),
    .bist_wr        (bist_wr),
    .bist_clear     (bist_clear),
    .bist_data      (bist_data),
    .bist_addr      (bist_addr),
    .running        (bist_running),
    .done           (bist_done)
  );

  tct_tap u_tap (
    .tck            (tap_tck),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .trst_n         (tap_trst_n),
    .bist_start_req (bist_start_req),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

endmodule
