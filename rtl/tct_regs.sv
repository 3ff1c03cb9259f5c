// Register map of the AXI4-Lite slave. The limits, BLOCK_ID and PARAMS live
// in the cfg domain. Core status lives in tct_status on clk_core, which is
// synchronous to clk_cfg, so reads of it and the write pulses to it cross
// without synchronizers.
module tct_regs
  import tct_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core,
  input  logic                 clk_cfg,
  input  logic                 rst_cfg,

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

  output logic [7:0]           max_open,
  output logic [15:0]          close_timeout,
  output logic [3:0]           lane_credits,
  output logic [ID_W-1:0]      inspect_id,
  output logic [ID_W-1:0]      inspect_id_next,

  input  logic                 core_up,
  input  logic [7:0]           open_count,
  input  logic [7:0]           timeout_count,
  input  logic                 timeout_valid,
  input  logic [ID_W-1:0]      timeout_id,
  input  logic                 commit_pulse,
  input  logic                 begin_full_pulse,
  input  logic [31:0]          inspect_state,
  input  logic [CNT_W-1:0]     inspect_log_count,
  input  logic [CNT_W-1:0]     inspect_data_count,
  input  logic [ERRS-1:0][3:0] event_err_count,
  input  logic [ERRS-1:0][3:0] commit_err_count,
  input  logic                 bist_running,
  input  logic                 bist_done,
  input  logic [MACROS-1:0]    bist_fail
);

  // Word addresses
  localparam logic [9:0] ADDR_BLOCK_ID = 10'h000;
  localparam logic [9:0] ADDR_PARAMS = 10'h001;
  localparam logic [9:0] ADDR_MAX_OPEN = 10'h004;
  localparam logic [9:0] ADDR_CLOSE_TIMEOUT = 10'h005;
  localparam logic [9:0] ADDR_LANE_CREDITS = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_ERROR_FLAGS = 10'h009;
  localparam logic [9:0] ADDR_TIMEOUT_ID = 10'h00A;
  localparam logic [9:0] ADDR_COMMITS = 10'h00C;
  localparam logic [9:0] ADDR_BEGIN_FULL = 10'h00D;
  localparam logic [9:0] ADDR_ERROR_COUNT = 10'h010;
  localparam logic [9:0] ADDR_INSPECT_ID = 10'h020;
  localparam logic [9:0] ADDR_INSPECT_STATE = 10'h021;
  localparam logic [9:0] ADDR_INSPECT_COUNTS = 10'h022;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h030;

  localparam logic [31:0] BLOCK_ID = 32'h5443_5401;
  localparam logic [31:0] PARAMS = {8'd0, 8'(GEN_W), 8'(LANE_DEPTH), 8'(IDS)};

  // Slave
  logic write_enable;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_error;
  logic [9:0] read_address;
  logic [31:0] read_data;
  logic read_error;

  tct_axi_slave u_axi_slave (
    .clk           (clk_cfg),
    .rst           (rst_cfg),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // Address decode
  function automatic logic mapped(input logic [9:0] address);
    case (address)
      ADDR_BLOCK_ID,
      ADDR_PARAMS,
      ADDR_MAX_OPEN,
      ADDR_CLOSE_TIMEOUT,
      ADDR_LANE_CREDITS,
      ADDR_STATUS,
      ADDR_ERROR_FLAGS,
      ADDR_TIMEOUT_ID,
      ADDR_COMMITS,
      ADDR_BEGIN_FULL,
      ADDR_INSPECT_ID,
      ADDR_INSPECT_STATE,
      ADDR_INSPECT_COUNTS,
      ADDR_MBIST_STATUS: mapped = 1'b1;
      default:           mapped = (address >= ADDR_ERROR_COUNT) && (address < ADDR_ERROR_COUNT + 10'(ERRS));
    endcase
  endfunction

  assign write_error = ~mapped(write_address);
  assign read_error = ~mapped(read_address);

  // Byte lanes
  // No writable field lies above bit 15, so the upper lanes go unused.
  logic [15:0] write_bits;
  logic [17:0] unused_write_high;

  assign write_bits = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign unused_write_high = {write_data[31:16], write_strobe[3:2]};

  // Limits
  logic [7:0] max_open_cfg;
  logic [15:0] close_timeout_cfg;
  logic [3:0] lane_credits_cfg;
  logic [ID_W-1:0] inspect_id_cfg;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      max_open_cfg <= MAX_OPEN_RESET;
      close_timeout_cfg <= CLOSE_TIMEOUT_RESET;
      lane_credits_cfg <= LANE_CREDITS_RESET;
      inspect_id_cfg <= '0;
    end else if (write_enable) begin
      case (write_address)
        ADDR_MAX_OPEN: begin
          max_open_cfg <= (max_open_cfg & ~write_bits[7:0]) | (write_data[7:0] & write_bits[7:0]);
        end
        ADDR_CLOSE_TIMEOUT: begin
          close_timeout_cfg <= (close_timeout_cfg & ~write_bits[15:0]) | (write_data[15:0] & write_bits[15:0]);
        end
        ADDR_LANE_CREDITS: begin
          lane_credits_cfg <= (lane_credits_cfg & ~write_bits[3:0]) | (write_data[3:0] & write_bits[3:0]);
        end
        ADDR_INSPECT_ID: begin
          inspect_id_cfg <= (inspect_id_cfg & ~write_bits[ID_W-1:0]) | (write_data[ID_W-1:0] & write_bits[ID_W-1:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // The core copy of INSPECT_ID takes this value at the next edge
  assign inspect_id_next = inspect_id_cfg;

  // Writes to the core registers
  // ERROR_FLAGS clears the bits written as one. Any write to an
  // ERROR_COUNT clears it, whatever its data and strobes.
  logic status_write;
  logic [ERRS-1:0] flag_clear;
  logic [ERRS-1:0] count_clear;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      status_write <= 1'b0;
    end else begin
      status_write <= write_enable && !write_error && (write_address == ADDR_ERROR_FLAGS || write_address[9:4] == ADDR_ERROR_COUNT[9:4]);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_address == ADDR_ERROR_FLAGS) begin
      flag_clear <= write_data[ERRS-1:0] & write_bits[ERRS-1:0];
    end else begin
      flag_clear <= '0;
    end
    for (int k = 0; k < ERRS; k++) begin
      count_clear[k] <= (write_address == ADDR_ERROR_COUNT + 10'(k));
    end
  end

  // Core side
  logic [31:0] status_word;
  logic [ERRS-1:0] error_flags;
  logic [31:0] timeout_word;
  logic [31:0] commits;
  logic [15:0] begin_full;
  logic [ERRS-1:0][15:0] error_count;
  logic [31:0] inspect_state_word;
  logic [31:0] inspect_counts_word;
  logic [MACROS-1:0] bist_fail_q;

  tct_status u_status (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .max_open_cfg        (max_open_cfg),
    .close_timeout_cfg   (close_timeout_cfg),
    .lane_credits_cfg    (lane_credits_cfg),
    .inspect_id_cfg      (inspect_id_cfg),
    .max_open            (max_open),
    .close_timeout       (close_timeout),
    .lane_credits        (lane_credits),
    .inspect_id          (inspect_id),
    .status_write        (status_write),
    .flag_clear          (flag_clear),
    .count_clear         (count_clear),
    .core_up             (core_up),
    .open_count          (open_count),
    .timeout_count       (timeout_count),
    .timeout_valid       (timeout_valid),
    .timeout_id          (timeout_id),
    .commit_pulse        (commit_pulse),
    .begin_full_pulse    (begin_full_pulse),
    .inspect_state       (inspect_state),
    .inspect_log_count   (inspect_log_count),
    .inspect_data_count  (inspect_data_count),
    .event_err_count     (event_err_count),
    .commit_err_count    (commit_err_count),
    .bist_fail           (bist_fail),
    .status_word         (status_word),
    .error_flags         (error_flags),
    .timeout_word        (timeout_word),
    .commits             (commits),
    .begin_full          (begin_full),
    .error_count         (error_count),
    .inspect_state_word  (inspect_state_word),
    .inspect_counts_word (inspect_counts_word),
    .bist_fail_q         (bist_fail_q)
  );

  // Read multiplexer
  // The BIST fail flags are shown only once done is set, because they are
  // not reset and hold the last run's result until the next start.
  logic [MACROS-1:0] bist_fail_shown;

  assign bist_fail_shown = bist_done ? bist_fail_q : '0;

  always_comb begin
    read_data = '0;
    case (read_address)
      ADDR_BLOCK_ID:       read_data = BLOCK_ID;
      ADDR_PARAMS:         read_data = PARAMS;
      ADDR_MAX_OPEN:       read_data = 32'(max_open_cfg);
      ADDR_CLOSE_TIMEOUT:  read_data = 32'(close_timeout_cfg);
      ADDR_LANE_CREDITS:   read_data = 32'(lane_credits_cfg);
      ADDR_STATUS:         read_data = status_word;
      ADDR_ERROR_FLAGS:    read_data = 32'(error_flags);
      ADDR_TIMEOUT_ID:     read_data = timeout_word;
      ADDR_COMMITS:        read_data = commits;
      ADDR_BEGIN_FULL:     read_data = 32'(begin_full);
      ADDR_INSPECT_ID:     read_data = 32'(inspect_id_cfg);
      ADDR_INSPECT_STATE:  read_data = inspect_state_word;
      ADDR_INSPECT_COUNTS: read_data = inspect_counts_word;
      ADDR_MBIST_STATUS:   read_data = {4'd0, bist_fail_shown, 13'd0, |bist_fail_shown, bist_done, bist_running};
      default: begin
        for (int k = 0; k < ERRS; k++) begin
          if (read_address == ADDR_ERROR_COUNT + 10'(k)) begin
            read_data = 32'(error_count[k]);
          end
        end
      end
    endcase
  end

endmodule
