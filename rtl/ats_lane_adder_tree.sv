// First level of a sixteen-term adder tree, four registered sums of four terms.
module ats_lane_adder_tree #(
  parameter int IN_W = 18
) (
  input  logic                   clk,
  input  logic signed [IN_W-1:0] terms [16],
  input  logic signed [IN_W-1:0] round_value,     // added to the first sum
  output logic signed [IN_W+1:0] quad_sum [4]     // quad_sum[q] holds terms 4q to 4q+3
);

  logic signed [IN_W+1:0] term [16];
  logic signed [IN_W+1:0] round_term;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      term[t] = (IN_W+2)'(terms[t]);
    end
    round_term = (IN_W+2)'(round_value);
  end

  // A four-term sum is one carry-save level and one carry-propagate adder,
  // shorter than the multiplier stage ahead of it. The rounding value has
  // a single bit set, so it costs the first sum a row of half adders.
  always_ff @(posedge clk) begin
    quad_sum[0] <= term[0] + term[1] + term[2] + term[3] + round_term;
    for (int q = 1; q < 4; q++) begin
      quad_sum[q] <= term[4*q] + term[4*q+1] + term[4*q+2] + term[4*q+3];
    end
  end

endmodule
