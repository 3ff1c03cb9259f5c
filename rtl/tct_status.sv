// Core-domain side of the registers. It counts errors, commits and full
// BEGINs, keeps the error flags, and holds registered copies of the status
// that other units report, so that every status read comes from a flip-flop
// beside the slave and reads as its reset value in core reset. It also
// carries the limits from the cfg domain to the core, clamped to their
// working ranges.
module tct_status
  import tct_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Limits from the cfg domain and their core copies
  input  logic [7:0]                 max_open_cfg,
  input  logic [15:0]                close_timeout_cfg,
  input  logic [3:0]                 lane_credits_cfg,
  input  logic [ID_W-1:0]            inspect_id_cfg,
  output logic [7:0]                 max_open,
  output logic [15:0]                close_timeout,
  output logic [3:0]                 lane_credits,
  output logic [ID_W-1:0]            inspect_id,

  // Writes from the cfg domain
  input  logic                       status_write,
  input  logic [ERRS-1:0]            flag_clear,
  input  logic [ERRS-1:0]            count_clear,

  // Core state
  input  logic                       core_up,
  input  logic [7:0]                 open_count,
  input  logic [7:0]                 timeout_count,
  input  logic                       timeout_valid,
  input  logic [ID_W-1:0]            timeout_id,
  input  logic                       commit_pulse,
  input  logic                       begin_full_pulse,
  input  logic [31:0]                inspect_state,
  input  logic [CNT_W-1:0]           inspect_log_count,
  input  logic [CNT_W-1:0]           inspect_data_count,
  input  logic [ERRS-1:0][3:0]       event_err_count,
  input  logic [ERRS-1:0][3:0]       commit_err_count,
  input  logic [MACROS-1:0]          bist_fail,

  // Register values
  output logic [31:0]                status_word,
  output logic [ERRS-1:0]            error_flags,
  output logic [31:0]                timeout_word,
  output logic [31:0]                commits,
  output logic [15:0]                begin_full,
  output logic [ERRS-1:0][15:0]      error_count,
  output logic [31:0]                inspect_state_word,
  output logic [31:0]                inspect_counts_word,
  output logic [MACROS-1:0]          bist_fail_q
);

  // Local copy of the core reset, so that its fan-out stays inside the unit
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Limits
  always_ff @(posedge clk) begin
    max_open <= (max_open_cfg > 8'(IDS)) ? 8'(IDS) : max_open_cfg;
    close_timeout <= close_timeout_cfg;
    if (lane_credits_cfg == 4'd0) begin
      lane_credits <= 4'd1;
    end else if (lane_credits_cfg > 4'(LANE_DEPTH)) begin
      lane_credits <= 4'(LANE_DEPTH);
    end else begin
      lane_credits <= lane_credits_cfg;
    end
    inspect_id <= inspect_id_cfg;
  end

  // Event inputs, registered beside the counters
  logic [ERRS-1:0][4:0] error_increment;
  logic commit_seen;
  logic begin_full_seen;

  always_ff @(posedge clk) begin
    for (int k = 0; k < ERRS; k++) begin
      error_increment[k] <= 5'(event_err_count[k]) + 5'(commit_err_count[k]);
    end
    commit_seen <= commit_pulse;
    begin_full_seen <= begin_full_pulse;
  end

  // Error flags and counts
  // A clear and new events in one cycle leave the new events counted and
  // the flag set. The clk_cfg write pulse lasts until the next clk_cfg edge,
  // which may be long after while cfg_clk_en is low, so only its first core
  // cycle clears.
  logic status_write_seen;
  logic status_clear;
  logic [ERRS-1:0] flags_next;
  logic [ERRS-1:0][15:0] count_next;

  always_ff @(posedge clk) begin
    status_write_seen <= status_write;
  end

  assign status_clear = status_write & ~status_write_seen;

  always_comb begin
    for (int k = 0; k < ERRS; k++) begin
      logic [16:0] sum;

      if (status_clear && count_clear[k]) begin
        sum = 17'(error_increment[k]);
      end else begin
        sum = 17'(error_count[k]) + 17'(error_increment[k]);
      end
      count_next[k] = sum[16] ? 16'hFFFF : sum[15:0];

      if (error_increment[k] != 5'd0) begin
        flags_next[k] = 1'b1;
      end else if (status_clear && flag_clear[k]) begin
        flags_next[k] = 1'b0;
      end else begin
        flags_next[k] = error_flags[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      error_flags <= '0;
      error_count <= '0;
    end else begin
      error_flags <= flags_next;
      error_count <= count_next;
    end
  end

  // Commit and full-BEGIN counts
  always_ff @(posedge clk) begin
    if (rst_local) begin
      commits <= '0;
      begin_full <= '0;
    end else begin
      if (commit_seen) begin
        commits <= commits + 32'd1;
      end
      if (begin_full_seen && begin_full != 16'hFFFF) begin
        begin_full <= begin_full + 16'd1;
      end
    end
  end

  // Status copies
  always_ff @(posedge clk) begin
    if (rst_local) begin
      status_word <= '0;
      timeout_word <= '0;
      inspect_state_word <= '0;
      inspect_counts_word <= '0;
    end else begin
      status_word <= {8'd0, timeout_count, open_count, 7'd0, core_up};
      timeout_word <= {timeout_valid, 24'd0, timeout_id};
      inspect_state_word <= inspect_state;
      inspect_counts_word <= {6'd0, inspect_data_count, 6'd0, inspect_log_count};
    end
  end

  // The fail flags are read only together with done, which comes later.
  always_ff @(posedge clk) begin
    bist_fail_q <= bist_fail;
  end

endmodule
