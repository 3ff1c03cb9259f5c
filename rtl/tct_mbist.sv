// March C- engine for all twelve macros at once. A rising edge of start_req
// from the TAP starts a run, which clears the wrappers' fail flags and then steps
// through the six march elements over addresses 0 to 127, one read or write
// per cycle. After the last read the engine waits for the wrappers' compares
// and then raises done, which stays until the next start or reset.
module tct_mbist
  import tct_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start_req,
  output logic       bist_active,
  output logic       bist_rd,
  output logic       bist_wr,
  output logic       bist_clear,
  output logic       bist_data,
  output logic [6:0] bist_addr,
  output logic       running,
  output logic       done
);

  // Local copy of the core reset, so that its fan-out stays inside the unit
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Start request from the TCK domain
  logic start_sync;
  logic start_last;
  logic start;

  tct_sync2 u_start_sync (
    .clk (clk),
    .d   (start_req),
    .q   (start_sync)
  );

  always_ff @(posedge clk) begin
    start_last <= start_sync;
  end

  assign start = start_sync & ~start_last;

  // March position
  // Elements 0 to 5 are {w0} up{r0,w1} up{r1,w0} down{r0,w1} down{r1,w0}
  // {r0}. Step 0 is the element's read, except in element 0.
  logic [2:0] element;
  logic step;
  logic [6:0] address;
  logic draining;
  logic [1:0] drain_count;

  logic read_op;
  logic descending;
  logic element_has_write;
  logic last_address;

  assign read_op = (step == 1'b0) && (element != 3'd0);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_has_write = (element != 3'd5);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      running <= 1'b0;
      draining <= 1'b0;
      done <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;

      if (start && !running) begin
        running <= 1'b1;
        done <= 1'b0;
        bist_clear <= 1'b1;
        element <= 3'd0;
        step <= 1'b0;
        address <= 7'd0;
      end else if (running && !draining) begin
        if (read_op && element_has_write) begin
          step <= 1'b1;
        end else begin
          step <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 7'd1 : address + 7'd1;
          end else if (element == 3'd5) begin
            draining <= 1'b1;
            drain_count <= 2'd0;
          end else begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
          end
        end
      end else if (draining) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == 2'd2) begin
          draining <= 1'b0;
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // BIST bus
  // The last read is compared in its wrapper three cycles after it leaves
  // here, so done waits three cycles and the fail flags are settled by then.
  assign bist_active = running;
  assign bist_rd = running & ~draining & read_op;
  assign bist_wr = running & ~draining & ~read_op;
  assign bist_data = element[0] ^ read_op;
  assign bist_addr = address;

endmodule
