// Commit path: north interface, sequencer slices and core, dependents rows
module tct_commit_path
  import tct_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // North ports
  input  logic                      n_open_valid,
  output logic                      n_open_ready,
  input  logic [SRC_W-1:0]          n_open_src,
  input  logic [ADDR_W-1:0]         n_open_addr,
  input  logic [UTAG_W-1:0]         n_open_utag,
  output logic                      n_open_rsp_valid,
  input  logic                      n_open_rsp_ready,
  output logic                      n_open_rsp_ok,
  output logic [ID_W-1:0]           n_open_rsp_id,
  output logic [GEN_W-1:0]          n_open_rsp_gen,
  output logic [SRC_W-1:0]          n_open_rsp_src,
  input  logic                      n_req_valid,
  output logic                      n_req_ready,
  input  logic                      n_req_op,
  input  logic [ID_W-1:0]           n_req_id,
  input  logic [GEN_W-1:0]          n_req_gen,
  input  logic [ID_W-1:0]           n_req_dep_id,
  input  logic [GEN_W-1:0]          n_req_dep_gen,
  output logic                      n_note_valid,
  input  logic                      n_note_ready,
  output logic                      n_note_kind,
  output logic [ID_W-1:0]           n_note_id,
  output logic [GEN_W-1:0]          n_note_gen,
  output logic [SRC_W-1:0]          n_note_src,
  output logic                      n_crec_valid,
  input  logic                      n_crec_ready,
  output logic [ID_W-1:0]           n_crec_id,
  output logic [GEN_W-1:0]          n_crec_gen,
  output logic [ADDR_W-1:0]         n_crec_addr,
  output logic [UTAG_W-1:0]         n_crec_utag,
  input  logic                      n_cdone_valid,
  input  logic [ID_W-1:0]           n_cdone_id,
  input  logic [GEN_W-1:0]          n_cdone_gen,
  output logic                      n_up,

  // State memories
  output logic [1:0]                state_ce,
  output logic [1:0]                state_we,
  output logic [1:0][ID_W-1:0]      state_addr,
  output logic [1:0][MEM_W-1:0]     state_wdata,
  input  logic [1:0][MEM_W-1:0]     state_rdata,

  // Dependents rows
  output logic [1:0]                row_wr_en,
  output logic [1:0][ID_W-1:0]      row_wr_addr,
  output logic [1:0][MEM_W-1:0]     row_wr_data,
  output logic [1:0][MEM_W-1:0]     row_wr_mask,
  output logic [1:0]                row_rd_en,
  output logic [1:0][ID_W-1:0]      row_rd_addr,
  input  logic [1:0][MEM_W-1:0]     row_rd_data,

  // Event path
  input  logic [IDS-1:0]            log_zero,
  input  logic [IDS-1:0]            data_zero,
  input  logic [STAMP_W-1:0]        now_stamp,
  input  logic [STAMP_W-1:0]        wm_stamp,
  output logic [IDS-1:0]            id_free,

  // Limits and status
  input  logic [7:0]                max_open,
  input  logic [15:0]               close_timeout,
  output logic [7:0]                open_count,
  output logic [7:0]                timeout_count,
  output logic                      timeout_valid,
  output logic [ID_W-1:0]           timeout_id,
  output logic                      commit_pulse,
  output logic                      begin_full_pulse,
  input  logic [ID_W-1:0]           inspect_id,
  input  logic [ID_W-1:0]           inspect_id_next,
  output logic [31:0]               inspect_state,
  output logic [ERRS-1:0][3:0]      err_count
);

  // North interface
  logic open_valid;
  logic [SRC_W-1:0] open_src;
  logic [ADDR_W-1:0] open_addr;
  logic [UTAG_W-1:0] open_utag;
  logic open_pop;
  logic req_valid_next;
  logic [ID_W-1:0] req_id_next;
  logic req_op;
  logic [ID_W-1:0] req_id;
  logic [GEN_W-1:0] req_gen;
  logic [ID_W-1:0] req_dep_id;
  logic [GEN_W-1:0] req_dep_gen;
  logic [STAMP_W-1:0] req_stamp;
  logic req_passed;
  logic req_pop;
  logic cdone_valid;
  logic [ID_W-1:0] cdone_id;
  logic [GEN_W-1:0] cdone_gen;
  logic rsp_push;
  logic rsp_ok;
  logic [ID_W-1:0] rsp_id;
  logic [GEN_W-1:0] rsp_gen;
  logic [SRC_W-1:0] rsp_src;
  logic rsp_full;
  logic notice_push;
  logic notice_kind;
  logic [ID_W-1:0] notice_id;
  logic [GEN_W-1:0] notice_gen;
  logic [SRC_W-1:0] notice_src;
  logic notice_full;
  logic notice_taken;
  logic crec_push;
  logic [ID_W-1:0] crec_id;
  logic [GEN_W-1:0] crec_gen;
  logic [ADDR_W-1:0] crec_addr;
  logic [UTAG_W-1:0] crec_utag;
  logic [1:0] crec_behind;

  tct_north u_north (
    .clk              (clk),
    .rst              (rst),
    .now_stamp        (now_stamp),
    .wm_stamp         (wm_stamp),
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
    .open_valid       (open_valid),
    .open_src         (open_src),
    .open_addr        (open_addr),
    .open_utag        (open_utag),
    .open_pop         (open_pop),
    .req_valid_next   (req_valid_next),
    .req_id_next      (req_id_next),
    .req_op           (req_op),
    .req_id           (req_id),
    .req_gen          (req_gen),
    .req_dep_id       (req_dep_id),
    .req_dep_gen      (req_dep_gen),
    .req_stamp        (req_stamp),
    .req_passed       (req_passed),
    .req_pop          (req_pop),
    .cdone_valid      (cdone_valid),
    .cdone_id         (cdone_id),
    .cdone_gen        (cdone_gen),
    .rsp_push         (rsp_push),
    .rsp_ok           (rsp_ok),
    .rsp_id           (rsp_id),
    .rsp_gen          (rsp_gen),
    .rsp_src          (rsp_src),
    .rsp_full         (rsp_full),
    .notice_push      (notice_push),
    .notice_kind      (notice_kind),
    .notice_id        (notice_id),
    .notice_gen       (notice_gen),
    .notice_src       (notice_src),
    .notice_full      (notice_full),
    .notice_taken     (notice_taken),
    .crec_push        (crec_push),
    .crec_id          (crec_id),
    .crec_gen         (crec_gen),
    .crec_addr        (crec_addr),
    .crec_utag        (crec_utag),
    .crec_behind      (crec_behind),
    .commit_pulse     (commit_pulse)
  );

  // Inspection
  // The A lookup reads the inspected ID in cycles without a request. After
  // INSPECT_ID changes it takes the lookup from the request head for one
  // cycle, so that the word shown under steady requests is of the new ID:
  // head_valid is the head's valid while the core copy of INSPECT_ID equals
  // the ID last looked up for inspection. head_valid is a register, computed
  // from the values that the head's valid, the core copy of INSPECT_ID and
  // the last inspected ID take at the next edge, and so is the lookup's ID,
  // head_valid ? req_id : inspect_id, so that neither the compare nor the
  // select stands between a register and the lookup.
  logic [ID_W-1:0] inspect_id_shown;
  logic [ID_W-1:0] inspect_shown_next;
  logic inspect_due_next;
  logic inspect_load;
  logic head_valid;
  logic head_valid_next;
  logic [ID_W-1:0] look_a_id;

  assign inspect_load = !head_valid;
  assign inspect_shown_next = inspect_load ? inspect_id : inspect_id_shown;
  assign inspect_due_next = inspect_id_next != inspect_shown_next;
  assign head_valid_next = req_valid_next && !inspect_due_next;

  always_ff @(posedge clk) begin
    inspect_id_shown <= inspect_shown_next;
    head_valid <= head_valid_next;
    look_a_id <= head_valid_next ? req_id_next : inspect_id_next;
  end

  // State check and dependents rows
  logic [BANKS-1:0] look_a_open;
  logic [BANKS-1:0] look_b_live;
  logic [BANKS-1:0] look_x_sent;
  logic close_valid;
  logic [ID_W-1:0] close_id;
  logic [STAMP_W-1:0] close_stamp;
  logic close_passed;
  logic raise_valid;
  logic [ID_W-1:0] raise_id;
  logic done_valid;
  logic [ID_W-1:0] done_id;
  logic [IDS-1:0] release_bits;
  logic err_stale;
  logic err_self;
  logic err_cdone;

  tct_row_pipe u_row_pipe (
    .clk          (clk),
    .rst          (rst),
    .req_valid    (head_valid),
    .req_op       (req_op),
    .req_id       (req_id),
    .req_dep_id   (req_dep_id),
    .req_stamp    (req_stamp),
    .req_passed   (req_passed),
    .req_pop      (req_pop),
    .cdone_valid  (cdone_valid),
    .cdone_id     (cdone_id),
    .look_a_open  (look_a_open),
    .look_b_live  (look_b_live),
    .look_x_sent  (look_x_sent),
    .row_wr_en    (row_wr_en),
    .row_wr_addr  (row_wr_addr),
    .row_wr_data  (row_wr_data),
    .row_wr_mask  (row_wr_mask),
    .row_rd_en    (row_rd_en),
    .row_rd_addr  (row_rd_addr),
    .row_rd_data  (row_rd_data),
    .close_valid  (close_valid),
    .close_id     (close_id),
    .close_stamp  (close_stamp),
    .close_passed (close_passed),
    .raise_valid  (raise_valid),
    .raise_id     (raise_id),
    .done_valid   (done_valid),
    .done_id      (done_id),
    .release_bits (release_bits),
    .err_stale    (err_stale),
    .err_self     (err_self),
    .err_cdone    (err_cdone)
  );

  // Sequencer slices, one per counter bank
  logic [BANKS-1:0] alloc_valid;
  logic [BANKS-1:0][BANK_IDX_W-1:0] alloc_index;
  logic [BANKS-1:0][GEN_W-1:0] alloc_gen;
  logic [BANKS-1:0] alloc_take;
  logic alloc_macro;
  logic [BANKS-1:0] commit_valid;
  logic [BANKS-1:0][BANK_IDX_W-1:0] commit_index;
  logic [BANKS-1:0][GEN_W-1:0] commit_gen;
  logic [BANKS-1:0] commit_macro;
  logic [BANKS-1:0] commit_take;
  logic [BANKS-1:0] note_valid;
  logic [BANKS-1:0][BANK_IDX_W-1:0] note_index;
  logic [BANKS-1:0] note_kind;
  logic [BANKS-1:0][GEN_W-1:0] note_gen;
  logic [BANKS-1:0][SRC_W-1:0] note_src;
  logic [BANKS-1:0] note_take;
  logic told_valid;
  logic [ID_W-1:0] told_id;
  logic epoch;
  logic [BANKS-1:0][BANK_IDX_W:0] free_count;
  logic [BANKS-1:0][BANK_IDX_W:0] slice_timeout_count;
  logic [BANKS-1:0] slice_timeout_valid;
  logic [BANKS-1:0][BANK_IDX_W-1:0] slice_timeout_index;
  logic [BANKS-1:0][31:0] slice_inspect;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slice
    logic [BANK_IDS-1:0] bank_log_zero;
    logic [BANK_IDS-1:0] bank_data_zero;
    logic [BANK_IDS-1:0] bank_free;
    logic [BANK_IDS-1:0] bank_release;

    for (genvar i = 0; i < BANK_IDS; i++) begin : g_id
      assign bank_log_zero[i] = log_zero[BANKS * i + bank];
      assign bank_data_zero[i] = data_zero[BANKS * i + bank];
      assign bank_release[i] = release_bits[BANKS * i + bank];
      assign id_free[BANKS * i + bank] = bank_free[i];
    end

    tct_seq_slice #(.BANK(bank)) u_slice (
      .clk           (clk),
      .rst           (rst),
      .log_zero      (bank_log_zero),
      .data_zero     (bank_data_zero),
      .wm_stamp      (wm_stamp),
      .id_free       (bank_free),
      .alloc_valid   (alloc_valid[bank]),
      .alloc_index   (alloc_index[bank]),
      .alloc_gen     (alloc_gen[bank]),
      .alloc_take    (alloc_take[bank]),
      .alloc_macro   (alloc_macro),
      .alloc_src     (open_src),
      .commit_valid  (commit_valid[bank]),
      .commit_index  (commit_index[bank]),
      .commit_gen    (commit_gen[bank]),
      .commit_macro  (commit_macro[bank]),
      .commit_take   (commit_take[bank]),
      .note_valid    (note_valid[bank]),
      .note_index    (note_index[bank]),
      .note_kind     (note_kind[bank]),
      .note_gen      (note_gen[bank]),
      .note_src      (note_src[bank]),
      .note_take     (note_take[bank]),
      .told_valid    (told_valid),
      .told_id       (told_id),
      .look_a_id     (look_a_id),
      .look_a_gen    (req_gen),
      .look_b_id     (req_dep_id),
      .look_b_gen    (req_dep_gen),
      .look_x_id     (cdone_id),
      .look_x_gen    (cdone_gen),
      .look_a_open   (look_a_open[bank]),
      .look_b_live   (look_b_live[bank]),
      .look_x_sent   (look_x_sent[bank]),
      .close_valid   (close_valid),
      .close_id      (close_id),
      .close_stamp   (close_stamp),
      .close_passed  (close_passed),
      .raise_valid   (raise_valid),
      .raise_id      (raise_id),
      .cdone_valid   (done_valid),
      .cdone_id      (done_id),
      .release_bits  (bank_release),
      .epoch         (epoch),
      .free_count    (free_count[bank]),
      .timeout_count (slice_timeout_count[bank]),
      .timeout_valid (slice_timeout_valid[bank]),
      .timeout_index (slice_timeout_index[bank]),
      .inspect_load  (inspect_load),
      .inspect_word  (slice_inspect[bank])
    );
  end

  // Sequencer core
  logic timeout_taken;

  tct_seq_core u_core (
    .clk                 (clk),
    .rst                 (rst),
    .open_valid          (open_valid),
    .open_src            (open_src),
    .open_addr           (open_addr),
    .open_utag           (open_utag),
    .open_pop            (open_pop),
    .rsp_full            (rsp_full),
    .rsp_push            (rsp_push),
    .rsp_ok              (rsp_ok),
    .rsp_id              (rsp_id),
    .rsp_gen             (rsp_gen),
    .rsp_src             (rsp_src),
    .alloc_valid         (alloc_valid),
    .alloc_index         (alloc_index),
    .alloc_gen           (alloc_gen),
    .alloc_take          (alloc_take),
    .alloc_macro         (alloc_macro),
    .commit_valid        (commit_valid),
    .commit_index        (commit_index),
    .commit_gen          (commit_gen),
    .commit_macro        (commit_macro),
    .commit_take         (commit_take),
    .note_valid          (note_valid),
    .note_index          (note_index),
    .note_kind           (note_kind),
    .note_gen            (note_gen),
    .note_src            (note_src),
    .note_take           (note_take),
    .crec_two            (crec_behind[0]),
    .crec_full           (crec_behind[1]),
    .crec_push           (crec_push),
    .crec_id             (crec_id),
    .crec_gen            (crec_gen),
    .crec_addr           (crec_addr),
    .crec_utag           (crec_utag),
    .notice_full         (notice_full),
    .notice_push         (notice_push),
    .notice_kind         (notice_kind),
    .notice_id           (notice_id),
    .notice_gen          (notice_gen),
    .notice_src          (notice_src),
    .notice_taken        (notice_taken),
    .notice_taken_kind   (n_note_kind),
    .notice_taken_id     (n_note_id),
    .told_valid          (told_valid),
    .told_id             (told_id),
    .timeout_taken       (timeout_taken),
    .state_ce            (state_ce),
    .state_we            (state_we),
    .state_addr          (state_addr),
    .state_wdata         (state_wdata),
    .state_rdata         (state_rdata),
    .max_open            (max_open),
    .close_timeout       (close_timeout),
    .epoch               (epoch),
    .free_count          (free_count),
    .slice_timeout_count (slice_timeout_count),
    .slice_timeout_valid (slice_timeout_valid),
    .slice_timeout_index (slice_timeout_index),
    .slice_inspect       (slice_inspect),
    .inspect_load        (inspect_load),
    .inspect_bank        (inspect_id[1:0]),
    .open_count          (open_count),
    .timeout_count       (timeout_count),
    .timeout_valid       (timeout_valid),
    .timeout_id          (timeout_id),
    .begin_full_pulse    (begin_full_pulse),
    .inspect_state       (inspect_state)
  );

  // Error events of this cycle, already registered at their source
  always_comb begin
    err_count = '0;
    err_count[ERR_CDONE_UNEXPECTED] = 4'(err_cdone);
    err_count[ERR_REQ_STALE] = 4'(err_stale);
    err_count[ERR_DEP_SELF] = 4'(err_self);
    err_count[ERR_CLOSE_TIMEOUT] = 4'(timeout_taken);
  end

endmodule
