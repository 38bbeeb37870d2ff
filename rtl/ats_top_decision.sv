// Rate-distortion decision over the four lanes.
module ats_top_decision
  import ats_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // LANE COSTS
  input  logic [3:0]                cost_valid,
  input  logic [3:0][RATE_W-1:0]    cost_rate,
  input  logic [3:0][DIST_W-1:0]    cost_dist,
  input  logic [3:0][LAST_W-1:0]    cost_last,

  // UNIT IN THE LOOP
  input  logic                      unit_bank,
  input  logic                      unit_size,
  input  logic [LAMBDA_W-1:0]       unit_lambda,
  input  logic [15:0]               unit_pairs,

  // WINNER
  output logic [3:0]                lvl_win,
  output logic                      lvl_bank,
  output logic [3:0]                lvl_pair,       // held until the next decision
  output logic                      decided,
  output logic [1:0]                decided_lane,
  output logic                      decided_bank,
  output logic                      decided_size,
  output logic [LAST_W-1:0]         decided_last,

  // STREAM WINDOW
  input  logic                      stream_done,
  output logic                      stream_block    // from the first cost to the stream's end
);

  localparam int PROD_W = LAMBDA_W + 7;
  localparam int SUM_W  = DIST_W + 1;
  localparam int J_W    = LAMBDA_W + RATE_W + 1;

  // CAPTURE
  logic [3:0]               have;
  logic [3:0][RATE_W-1:0]   rate_q;
  logic [3:0][DIST_W-1:0]   dist_q;
  logic [3:0][LAST_W-1:0]   last_q;
  logic                     all_in;

  assign all_in = &have;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have         <= '0;
      stream_block <= 1'b0;
    end else begin
      if (all_in)
        have <= cost_valid;
      else
        have <= have | cost_valid;
      if (|cost_valid)
        stream_block <= 1'b1;
      else if (stream_done)
        stream_block <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (cost_valid[i]) begin
        rate_q[i] <= cost_rate[i];
        dist_q[i] <= cost_dist[i];
        last_q[i] <= cost_last[i];
      end
    end
  end

  // LAMBDA TIMES RATE
  // The 16x14 product is taken as two 16x7 halves.
  logic                     s1_valid;
  logic [3:0][PROD_W-1:0]   product_low;
  logic [3:0][PROD_W-1:0]   product_high;
  logic [3:0][DIST_W-1:0]   s1_dist;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_low[i]  <= unit_lambda * rate_q[i][6:0];
      product_high[i] <= unit_lambda * rate_q[i][13:7];
      s1_dist[i]      <= dist_q[i];
    end
  end

  // SUM
  logic                     s2_valid;
  logic [3:0][SUM_W-1:0]    partial;
  logic [3:0][PROD_W-1:0]   s2_high;
  logic                     s3_valid;
  logic [3:0][J_W-1:0]      cost_j;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial[i] <= SUM_W'(s1_dist[i]) + SUM_W'(product_low[i]);
      s2_high[i] <= product_high[i];
      cost_j[i]  <= J_W'(partial[i]) + (J_W'(s2_high[i]) << 7);
    end
  end

  // COMPARE
  // Ties go to the lower lane, so each comparison is strict.
  logic                     s4_valid;
  logic [1:0][J_W-1:0]      pair_j;
  logic [1:0]               pair_upper;
  logic                     winner;

  always_ff @(posedge clk) begin
    pair_upper[0] <= cost_j[1] < cost_j[0];
    pair_upper[1] <= cost_j[3] < cost_j[2];
    pair_j[0]     <= (cost_j[1] < cost_j[0]) ? cost_j[1] : cost_j[0];
    pair_j[1]     <= (cost_j[3] < cost_j[2]) ? cost_j[3] : cost_j[2];
  end

  assign winner = pair_j[1] < pair_j[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      decided  <= 1'b0;
      lvl_win  <= '0;
    end else begin
      s1_valid <= all_in;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      decided  <= s4_valid;
      for (int i = 0; i < 4; i++)
        lvl_win[i] <= s4_valid & ({winner, pair_upper[winner]} == 2'(i));
    end
  end

  // WINNER RECORD
  logic [1:0] winner_lane;

  assign winner_lane = {winner, pair_upper[winner]};

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      lvl_bank     <= unit_bank;
      lvl_pair     <= unit_pairs[4 * winner_lane +: 4];
      decided_lane <= winner_lane;
      decided_bank <= unit_bank;
      decided_size <= unit_size;
      decided_last <= last_q[winner_lane];
    end
  end

endmodule
