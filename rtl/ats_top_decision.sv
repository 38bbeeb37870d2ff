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

  localparam int SLICE_W     = LAMBDA_W + 4;
  localparam int TOP_W       = LAMBDA_W + RATE_W - 12;
  localparam int SUM_W       = DIST_W + 1;
  localparam int HIGH_W      = LAMBDA_W + RATE_W - 8;
  localparam int J_W         = LAMBDA_W + RATE_W + 1;

  // CAPTURE
  logic [3:0]               have;
  logic [3:0][RATE_W-1:0]   rate_q;
  logic [3:0][DIST_W-1:0]   dist_q;
  logic [3:0][LAST_W-1:0]   last_q;
  logic [3:0][LAMBDA_W-1:0] lambda_q;   // a copy beside each lane's products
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
        rate_q[i]   <= cost_rate[i];
        dist_q[i]   <= cost_dist[i];
        last_q[i]   <= cost_last[i];
        lambda_q[i] <= unit_lambda;
      end
    end
  end

  // LAMBDA TIMES RATE
  // The rate is taken in four-bit slices, so a stage holds a 16x4 product.
  // Each lane's cost takes its own copy of lambda, which is held from the
  // unit's start, so that no one register drives all sixteen products.
  logic                           s1_valid;
  logic [3:0][2:0][SLICE_W-1:0]   product;       // rate bits 3:0, 7:4 and 11:8
  logic [3:0][TOP_W-1:0]          product_top;   // rate bits 13:12
  logic [3:0][DIST_W-1:0]         s1_dist;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++)
        product[i][k] <= lambda_q[i] * rate_q[i][4 * k +: 4];
      product_top[i] <= lambda_q[i] * rate_q[i][RATE_W-1:12];
      s1_dist[i]     <= dist_q[i];
    end
  end

  // SUM
  logic                     s2_valid;
  logic [3:0][SUM_W-1:0]    partial;
  logic [3:0][HIGH_W-1:0]   high;
  logic                     s3_valid;
  logic [3:0][J_W-1:0]      cost_j;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial[i] <= SUM_W'(s1_dist[i]) + SUM_W'(product[i][0]) + (SUM_W'(product[i][1]) << 4);
      high[i]    <= HIGH_W'(product[i][2]) + (HIGH_W'(product_top[i]) << 4);
      cost_j[i]  <= J_W'(partial[i]) + (J_W'(high[i]) << 8);
    end
  end

  // COMPARE
  // Lanes 0 and 2 stand west of the template partition and lanes 1 and 3 east
  // of it, so each side picks its winner first, the lower lane on a tie. The
  // two winners then meet across the template partition, and that stage
  // compares them only in 8-bit parts, whose results are joined in the next.
  // A side's winner is compared as J with the upper bit of its lane number
  // below it, which sends a tie to the lower lane here too.
  localparam int KEY_W  = J_W + 1;
  localparam int PART_W = 8;
  localparam int PARTS  = KEY_W / PART_W;

  logic                     s4_valid;
  logic [1:0][J_W-1:0]      side_j;         // west, east
  logic [1:0]               side_upper;     // lane 2 or 3 won its side
  logic [1:0][LAST_W-1:0]   side_last;
  logic [1:0][KEY_W-1:0]    side_key;
  logic                     s5_valid;
  logic [PARTS-1:0]         part_less;      // east below west in this part
  logic [PARTS-1:0]         part_equal;
  logic [1:0]               cross_upper;
  logic [1:0][LAST_W-1:0]   cross_last;
  logic                     east_wins;
  logic                     s6_valid;
  logic [1:0]               winner_lane;
  logic [LAST_W-1:0]        winner_last;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      side_upper[s] <= cost_j[s + 2] < cost_j[s];
      if (cost_j[s + 2] < cost_j[s]) begin
        side_j[s]    <= cost_j[s + 2];
        side_last[s] <= last_q[s + 2];
      end else begin
        side_j[s]    <= cost_j[s];
        side_last[s] <= last_q[s];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_key
    assign side_key[s] = {side_j[s], side_upper[s]};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTS; k++) begin
      part_less[k]  <= side_key[1][PART_W * k +: PART_W] < side_key[0][PART_W * k +: PART_W];
      part_equal[k] <= side_key[1][PART_W * k +: PART_W] == side_key[0][PART_W * k +: PART_W];
    end
    cross_upper <= side_upper;
    cross_last  <= side_last;
  end

  always_comb begin
    east_wins = 1'b0;
    for (int k = 0; k < PARTS; k++)
      east_wins = part_less[k] | (part_equal[k] & east_wins);
  end

  always_ff @(posedge clk) begin
    winner_lane <= east_wins ? {cross_upper[1], 1'b1} : {cross_upper[0], 1'b0};
    winner_last <= east_wins ? cross_last[1] : cross_last[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      decided  <= 1'b0;
      lvl_win  <= '0;
    end else begin
      s1_valid <= all_in;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      decided  <= s6_valid;
      for (int i = 0; i < 4; i++)
        lvl_win[i] <= s6_valid & (winner_lane == 2'(i));
    end
  end

  // WINNER RECORD
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      lvl_bank     <= unit_bank;
      lvl_pair     <= unit_pairs[4 * winner_lane +: 4];
      decided_lane <= winner_lane;
      decided_bank <= unit_bank;
      decided_size <= unit_size;
      decided_last <= winner_last;
    end
  end

endmodule
