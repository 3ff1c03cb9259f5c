// Counter bank for the IDs of one residue modulo four. Two keyed updates a
// cycle arrive from the merge network and are registered here with the index
// decoded to one-hot selects. Each slot then reads its counter, adds the net
// count and writes the sum back, and the zero flags follow a cycle later.
module tct_counter_bank
  import tct_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [BANK_KEYS-1:0]                  update_valid,
  input  logic [BANK_KEYS-1:0][BANK_IDX_W-1:0]  update_index,
  input  logic [BANK_KEYS-1:0]                  update_class,
  input  logic [BANK_KEYS-1:0][DELTA_W-1:0]     update_delta,
  input  logic [BANK_KEYS-1:0][ISSUE_W-1:0]     update_issues,
  input  logic [BANK_IDS-1:0]                   id_free,
  input  logic [BANK_IDX_W-1:0]                 inspect_index,
  output logic [BANK_IDS-1:0]                   log_zero,
  output logic [BANK_IDS-1:0]                   data_zero,
  output logic [CNT_W-1:0]                      inspect_log_count,
  output logic [CNT_W-1:0]                      inspect_data_count,
  output logic [ISSUE_W-1:0]                    free_issues
);

  // Local copy of the core reset, so that its fan-out stays inside the unit
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Transport register
  logic [BANK_IDS-1:0] select [BANK_KEYS];
  logic [BANK_KEYS-1:0] key_class;
  logic [DELTA_W-1:0] key_delta [BANK_KEYS];
  logic [ISSUE_W-1:0] key_issues [BANK_KEYS];
  logic [BANK_IDX_W-1:0] key_index [BANK_KEYS];

  for (genvar slot = 0; slot < BANK_KEYS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst_local) begin
        select[slot] <= '0;
      end else begin
        for (int i = 0; i < BANK_IDS; i++) begin
          select[slot][i] <= update_valid[slot] & (update_index[slot] == BANK_IDX_W'(i));
        end
      end
    end

    always_ff @(posedge clk) begin
      key_class[slot] <= update_class[slot];
      key_delta[slot] <= update_delta[slot];
      key_issues[slot] <= update_issues[slot];
      key_index[slot] <= update_index[slot];
    end
  end

  // Read, add and write back
  // Every count is backed by a valid tag in a lane, so a count never leaves
  // 0 to 512 and the add needs no saturation. The merge network never gives
  // two slots the same key, so at most one slot writes a counter.
  logic [CNT_W-1:0] log_count [BANK_IDS];
  logic [CNT_W-1:0] data_count [BANK_IDS];
  logic [CNT_W-1:0] updated [BANK_KEYS];

  for (genvar slot = 0; slot < BANK_KEYS; slot++) begin : g_adder
    logic [BANK_IDS-1:0] slot_select;
    logic [CNT_W-1:0] log_read;
    logic [CNT_W-1:0] data_read;
    logic [CNT_W-1:0] current;

    assign slot_select = select[slot];

    always_comb begin
      log_read = '0;
      data_read = '0;
      for (int i = 0; i < BANK_IDS; i++) begin
        log_read = log_read | ({CNT_W{slot_select[i]}} & log_count[i]);
        data_read = data_read | ({CNT_W{slot_select[i]}} & data_count[i]);
      end
    end

    assign current = (key_class[slot] == CLASS_DATA) ? data_read : log_read;
    assign updated[slot] = current
                         + {{(CNT_W-DELTA_W){key_delta[slot][DELTA_W-1]}}, key_delta[slot]};
  end

  for (genvar index = 0; index < BANK_IDS; index++) begin : g_id
    logic [BANK_KEYS-1:0] log_hit;
    logic [BANK_KEYS-1:0] data_hit;

    for (genvar slot = 0; slot < BANK_KEYS; slot++) begin : g_hit
      assign log_hit[slot] = select[slot][index] & (key_class[slot] == CLASS_LOG);
      assign data_hit[slot] = select[slot][index] & (key_class[slot] == CLASS_DATA);
    end

    always_ff @(posedge clk) begin
      if (rst_local) begin
        log_count[index] <= '0;
        data_count[index] <= '0;
      end else begin
        for (int s = 0; s < BANK_KEYS; s++) begin
          if (log_hit[s]) begin
            log_count[index] <= updated[s];
          end
          if (data_hit[s]) begin
            data_count[index] <= updated[s];
          end
        end
      end
    end

    // Zero flags
    always_ff @(posedge clk) begin
      if (rst_local) begin
        log_zero[index] <= 1'b1;
        data_zero[index] <= 1'b1;
      end else begin
        log_zero[index] <= log_count[index] == '0;
        data_zero[index] <= data_count[index] == '0;
      end
    end
  end

  // Issues counted for FREE IDs
  // A BEGIN can still take an ID for two cycles after its count leaves
  // zero, because the zero flags and the allocation candidate are
  // registered. An issue is flagged only if its ID is FREE at the count and
  // still FREE after those two cycles, and otherwise it counts for the new
  // life.
  localparam int FREE_DELAY = 3;

  logic [BANK_KEYS-1:0] free_held [FREE_DELAY];
  logic [BANK_IDX_W-1:0] free_index [FREE_DELAY][BANK_KEYS];
  logic [ISSUE_W-1:0] free_count [FREE_DELAY][BANK_KEYS];
  logic [ISSUE_W-1:0] next_free_issues;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      for (int stage = 0; stage < FREE_DELAY; stage++) begin
        free_held[stage] <= '0;
      end
    end else begin
      for (int s = 0; s < BANK_KEYS; s++) begin
        free_held[0][s] <= |(select[s] & id_free);
      end
      for (int stage = 1; stage < FREE_DELAY; stage++) begin
        free_held[stage] <= free_held[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BANK_KEYS; s++) begin
      free_index[0][s] <= key_index[s];
      free_count[0][s] <= key_issues[s];
      for (int stage = 1; stage < FREE_DELAY; stage++) begin
        free_index[stage][s] <= free_index[stage-1][s];
        free_count[stage][s] <= free_count[stage-1][s];
      end
    end
  end

  always_comb begin
    next_free_issues = '0;
    for (int s = 0; s < BANK_KEYS; s++) begin
      logic still_free;
      still_free = 1'b0;
      for (int i = 0; i < BANK_IDS; i++) begin
        still_free |= free_index[FREE_DELAY-1][s] == BANK_IDX_W'(i) && id_free[i];
      end
      if (free_held[FREE_DELAY-1][s] && still_free) begin
        next_free_issues = next_free_issues + free_count[FREE_DELAY-1][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      free_issues <= '0;
    end else begin
      free_issues <= next_free_issues;
    end
  end

  // Inspection
  always_ff @(posedge clk) begin
    inspect_log_count <= '0;
    inspect_data_count <= '0;
    for (int i = 0; i < BANK_IDS; i++) begin
      if (inspect_index == BANK_IDX_W'(i)) begin
        inspect_log_count <= log_count[i];
        inspect_data_count <= data_count[i];
      end
    end
  end

endmodule
