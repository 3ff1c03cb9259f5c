// North channel registers: input buffers, the completion register and the
// output queues of the BEGIN responses, notices and commit records
module tct_north
  import tct_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [STAMP_W-1:0]  now_stamp,
  input  logic [STAMP_W-1:0]  wm_stamp,

  // Ports
  input  logic                n_open_valid,
  output logic                n_open_ready,
  input  logic [SRC_W-1:0]    n_open_src,
  input  logic [ADDR_W-1:0]   n_open_addr,
  input  logic [UTAG_W-1:0]   n_open_utag,
  output logic                n_open_rsp_valid,
  input  logic                n_open_rsp_ready,
  output logic                n_open_rsp_ok,
  output logic [ID_W-1:0]     n_open_rsp_id,
  output logic [GEN_W-1:0]    n_open_rsp_gen,
  output logic [SRC_W-1:0]    n_open_rsp_src,
  input  logic                n_req_valid,
  output logic                n_req_ready,
  input  logic                n_req_op,
  input  logic [ID_W-1:0]     n_req_id,
  input  logic [GEN_W-1:0]    n_req_gen,
  input  logic [ID_W-1:0]     n_req_dep_id,
  input  logic [GEN_W-1:0]    n_req_dep_gen,
  output logic                n_note_valid,
  input  logic                n_note_ready,
  output logic                n_note_kind,
  output logic [ID_W-1:0]     n_note_id,
  output logic [GEN_W-1:0]    n_note_gen,
  output logic [SRC_W-1:0]    n_note_src,
  output logic                n_crec_valid,
  input  logic                n_crec_ready,
  output logic [ID_W-1:0]     n_crec_id,
  output logic [GEN_W-1:0]    n_crec_gen,
  output logic [ADDR_W-1:0]   n_crec_addr,
  output logic [UTAG_W-1:0]   n_crec_utag,
  input  logic                n_cdone_valid,
  input  logic [ID_W-1:0]     n_cdone_id,
  input  logic [GEN_W-1:0]    n_cdone_gen,
  output logic                n_up,

  // BEGIN at the head
  output logic                open_valid,
  output logic [SRC_W-1:0]    open_src,
  output logic [ADDR_W-1:0]   open_addr,
  output logic [UTAG_W-1:0]   open_utag,
  input  logic                open_pop,

  // CLOSE or DEPEND at the head
  output logic                req_valid_next,
  output logic [ID_W-1:0]     req_id_next,
  output logic                req_op,
  output logic [ID_W-1:0]     req_id,
  output logic [GEN_W-1:0]    req_gen,
  output logic [ID_W-1:0]     req_dep_id,
  output logic [GEN_W-1:0]    req_dep_gen,
  output logic [STAMP_W-1:0]  req_stamp,
  output logic                req_passed,
  input  logic                req_pop,

  // Registered completion
  output logic                cdone_valid,
  output logic [ID_W-1:0]     cdone_id,
  output logic [GEN_W-1:0]    cdone_gen,

  // Output queues
  input  logic                rsp_push,
  input  logic                rsp_ok,
  input  logic [ID_W-1:0]     rsp_id,
  input  logic [GEN_W-1:0]    rsp_gen,
  input  logic [SRC_W-1:0]    rsp_src,
  output logic                rsp_full,
  input  logic                notice_push,
  input  logic                notice_kind,
  input  logic [ID_W-1:0]     notice_id,
  input  logic [GEN_W-1:0]    notice_gen,
  input  logic [SRC_W-1:0]    notice_src,
  output logic                notice_full,
  output logic                notice_taken,
  input  logic                crec_push,
  input  logic [ID_W-1:0]     crec_id,
  input  logic [GEN_W-1:0]    crec_gen,
  input  logic [ADDR_W-1:0]   crec_addr,
  input  logic [UTAG_W-1:0]   crec_utag,
  output logic [1:0]          crec_behind,
  output logic                commit_pulse
);

  // Local copy of the core reset, so that its fan-out stays inside the unit
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  localparam int OPEN_W = SRC_W + ADDR_W + UTAG_W;
  localparam int REQ_W = 1 + 2 * (ID_W + GEN_W);
  localparam int RSP_W = 1 + ID_W + GEN_W + SRC_W;
  localparam int NOTE_W = 1 + ID_W + GEN_W + SRC_W;
  localparam int CREC_W = ID_W + GEN_W + ADDR_W + UTAG_W;

  // Link state
  always_ff @(posedge clk) begin
    n_up <= !rst_local;
  end

  // BEGIN requests
  tct_north_skid #(.WIDTH(OPEN_W)) u_open (
    .clk       (clk),
    .rst       (rst_local),
    .in_valid  (n_open_valid),
    .in_ready  (n_open_ready),
    .in_data   ({n_open_src, n_open_addr, n_open_utag}),
    .out_valid (open_valid),
    .out_data  ({open_src, open_addr, open_utag}),
    .out_pop   (open_pop)
  );

  // CLOSE and DEPEND requests
  logic [REQ_W-1:0] req_next;
  logic unused_req_next;

  assign req_id_next = req_next[REQ_W-2 -: ID_W];
  assign unused_req_next = ^{req_next[REQ_W-1], req_next[REQ_W-ID_W-2:0]};

  tct_north_req #(.WIDTH(REQ_W)) u_req (
    .clk        (clk),
    .rst        (rst_local),
    .now_stamp  (now_stamp),
    .wm_stamp   (wm_stamp),
    .in_valid   (n_req_valid),
    .in_ready   (n_req_ready),
    .in_data    ({n_req_op, n_req_id, n_req_gen, n_req_dep_id, n_req_dep_gen}),
    .out_valid_next (req_valid_next),
    .out_data   ({req_op, req_id, req_gen, req_dep_id, req_dep_gen}),
    .out_data_next (req_next),
    .out_stamp  (req_stamp),
    .out_passed (req_passed),
    .out_pop    (req_pop)
  );

  // Completions are always taken
  always_ff @(posedge clk) begin
    if (rst_local) begin
      cdone_valid <= 1'b0;
    end else begin
      cdone_valid <= n_cdone_valid;
    end
  end

  always_ff @(posedge clk) begin
    cdone_id <= n_cdone_id;
    cdone_gen <= n_cdone_gen;
  end

  // BEGIN responses
  tct_north_outq #(.WIDTH(RSP_W), .DEPTH(2)) u_rsp (
    .clk       (clk),
    .rst       (rst_local),
    .push      (rsp_push),
    .push_data ({rsp_ok, rsp_id, rsp_gen, rsp_src}),
    .behind    (rsp_full),
    .out_valid (n_open_rsp_valid),
    .out_data  ({n_open_rsp_ok, n_open_rsp_id, n_open_rsp_gen, n_open_rsp_src}),
    .out_ready (n_open_rsp_ready)
  );

  // Notices
  tct_north_outq #(.WIDTH(NOTE_W), .DEPTH(2)) u_note (
    .clk       (clk),
    .rst       (rst_local),
    .push      (notice_push),
    .push_data ({notice_kind, notice_id, notice_gen, notice_src}),
    .behind    (notice_full),
    .out_valid (n_note_valid),
    .out_data  ({n_note_kind, n_note_id, n_note_gen, n_note_src}),
    .out_ready (n_note_ready)
  );

  assign notice_taken = n_note_valid && n_note_ready;

  // Commit records
  tct_north_outq #(.WIDTH(CREC_W), .DEPTH(3)) u_crec (
    .clk       (clk),
    .rst       (rst_local),
    .push      (crec_push),
    .push_data ({crec_id, crec_gen, crec_addr, crec_utag}),
    .behind    (crec_behind),
    .out_valid (n_crec_valid),
    .out_data  ({n_crec_id, n_crec_gen, n_crec_addr, n_crec_utag}),
    .out_ready (n_crec_ready)
  );

  always_ff @(posedge clk) begin
    if (rst_local) begin
      commit_pulse <= 1'b0;
    end else begin
      commit_pulse <= n_crec_valid && n_crec_ready;
    end
  end

endmodule
