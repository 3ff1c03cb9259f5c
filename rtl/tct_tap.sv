// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the two memory BIST
// instructions. MBIST_START raises bist_start_req on the falling TCK edge in
// Update-DR and the next Capture-DR lowers it again, and the BIST engine
// starts on its synchronized rising edge. MBIST_STAT captures the
// synchronized done flag and, only while it is set, the failure bits, which
// are stable from before done rises until the next start.
module tct_tap
  import tct_pkg::*;
(
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              trst_n,
  output logic              bist_start_req,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  // Instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STAT = 4'h9;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h1000_0001;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The parallel output is updated on the falling edge, as the standard asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST status from the core domain
  // After a start, done_sync stays stale for two TCK cycles while new fail
  // bits may rise. No capture can fall in that window, because MBIST_STAT
  // must first be loaded into the IR, which takes more than ten TCK cycles.
  logic done_sync;
  logic [13:0] bist_status;

  tct_sync2 u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  always_comb begin
    bist_status[0] = done_sync;
    bist_status[1] = done_sync & (|bist_fail);
    bist_status[13:2] = done_sync ? bist_fail : '0;
  end

  // Data registers
  // One shift register serves every instruction. Its serial input enters at
  // bit 31, 13 or 0 to give the selected register's length.
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (instruction)
      IR_IDCODE:     dr_shifted[31] = tdi;
      IR_MBIST_STAT: dr_shifted[13] = tdi;
      default:       dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:     dr_shift <= IDCODE;
        IR_MBIST_STAT: dr_shift <= {18'd0, bist_status};
        default:       dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST start request
  // Only a rising edge starts a run, so the fall at tap_trst_n never does.
  // Each level lasts at least two TCK periods, because a Capture-DR lies
  // between two Update-DR states.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_req <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_START && dr_shift[0]) begin
      bist_start_req <= 1'b1;
    end else if (state == CAPTURE_DR) begin
      bist_start_req <= 1'b0;
    end
  end

  // Test data out, changed on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
