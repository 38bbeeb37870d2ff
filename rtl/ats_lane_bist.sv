// BIST decode, read compare and sticky fail bits of the lane's register files.
module ats_lane_bist
  import ats_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND
  // From the partition's input registers.
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic [1:0]  bist_group,

  // MACROS
  output logic        bist_read_next,
  output logic        bist_write_next,
  input  logic [63:0] read_data [4],              // read registers of intermediate 0, 1 and level 0, 1

  output logic [3:0]  bist_fail
);

  logic       selected;
  logic [2:0] check;
  logic [2:0] expected;
  logic [3:0] mismatch;
  logic       mismatch_valid;
  logic       enable_before;

  assign selected        = bist_en && bist_valid && bist_group == 2'(BIST_GROUP_64);
  assign bist_read_next  = selected && !bist_write;
  assign bist_write_next = selected && bist_write;

  // COMPARE
  // A read issued from the input registers is in the read registers three
  // cycles later. The compare is registered and then folded into the
  // sticky bits, which are the output registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check          <= '0;
      mismatch_valid <= 1'b0;
    end else begin
      check          <= {check[1:0], bist_read_next};
      mismatch_valid <= check[2];
    end
  end

  always_ff @(posedge clk) begin
    expected <= {expected[1:0], bist_data};
    for (int m = 0; m < 4; m++) begin
      mismatch[m] <= read_data[m] != {64{expected[2]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_before <= 1'b0;
      bist_fail     <= '0;
    end else begin
      enable_before <= bist_en;
      if (bist_en && !enable_before) begin
        bist_fail <= '0;
      end else if (mismatch_valid) begin
        bist_fail <= bist_fail | mismatch;
      end
    end
  end

endmodule
