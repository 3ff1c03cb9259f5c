// Two-entry CLOSE and DEPEND buffer with a registered ready
module tct_north_req
  import tct_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [STAMP_W-1:0] now_stamp,
  input  logic [STAMP_W-1:0] wm_stamp,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [WIDTH-1:0]   in_data,
  output logic               out_valid_next,
  output logic [WIDTH-1:0]   out_data,
  output logic [WIDTH-1:0]   out_data_next,
  output logic [STAMP_W-1:0] out_stamp,
  output logic               out_passed,
  input  logic               out_pop
);

  logic out_valid;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic [STAMP_W-1:0] spare_stamp;
  logic spare_passed;
  logic accept;
  logic head_free;
  logic head_load;
  logic spare_next;
  logic head_pass_now;
  logic spare_pass_now;

  function automatic logic stamp_passed(input logic [STAMP_W-1:0] stamp);
    logic [STAMP_W-1:0] distance;
    distance = wm_stamp - stamp;
    return distance != '0 && !distance[STAMP_W-1];
  endfunction

  assign accept = in_valid && in_ready;
  assign head_free = !out_valid || out_pop;
  assign head_load = head_free && (spare_valid || accept);
  // Entries compare their stamp with the watermark while they wait. A CLOSE
  // can sit behind a DEPEND for over a hundred cycles of releases, and its
  // stamp must not wrap before the slice takes over the compare.
  assign head_pass_now = out_passed || stamp_passed(out_stamp);
  assign spare_pass_now = spare_passed || stamp_passed(spare_stamp);

  always_comb begin
    spare_next = spare_valid;
    if (head_free) begin
      spare_next = spare_valid && accept;
    end else if (accept) begin
      spare_next = 1'b1;
    end
  end

  // The head's valid is given as the value that it takes at the next edge, and
  // so is its data beside the data itself, so that the commit path can
  // register its lookup's select and ID (tct_commit_path.sv, head_valid and
  // look_a_id)
  always_comb begin
    out_valid_next = out_valid;
    if (rst) begin
      out_valid_next = 1'b0;
    end else if (head_free) begin
      out_valid_next = spare_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= out_valid_next;
    if (rst) begin
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      in_ready <= !spare_next;
    end
  end

  assign out_data_next = head_load ? (spare_valid ? spare_data : in_data) : out_data;

  // A new entry cannot have passed, since the watermark is never newer than now
  always_ff @(posedge clk) begin
    out_data <= out_data_next;
    if (head_load) begin
      out_stamp <= spare_valid ? spare_stamp : now_stamp;
      out_passed <= spare_valid && spare_pass_now;
    end else begin
      out_passed <= head_pass_now;
    end
    if (accept && !(head_free && !spare_valid)) begin
      spare_data <= in_data;
      spare_stamp <= now_stamp;
      spare_passed <= 1'b0;
    end else begin
      spare_passed <= spare_pass_now;
    end
  end

endmodule
