// Ranker: the four cheapest of the nine pairings, ties to the lower pairing.
module ats_template_rank
  import ats_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        start,
  input  logic                        use_above,
  input  logic                        use_left,
  input  logic [2:0][TCOST_W-1:0]     h_cost,
  input  logic [2:0][TCOST_W-1:0]     v_cost,

  output logic                        done,
  output logic [15:0]                 pairs            // lane i's pairing at [4i+3:4i]
);

  // PAIRING COSTS
  logic               sum_valid;
  logic [TCOST_W:0]   pair_cost [9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      pair_cost[p] <= (use_above ? (TCOST_W + 1)'(h_cost[p / 3]) : '0)
                    + (use_left ? (TCOST_W + 1)'(v_cost[p % 3]) : '0);
    end
  end

  // COMPARISONS
  // ahead[p][q] is set when pairing q ranks ahead of pairing p.
  logic               compare_valid;
  logic [8:0]         ahead [9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      for (int q = 0; q < 9; q++) begin
        if (q < p) begin
          ahead[p][q] <= (pair_cost[q] <= pair_cost[p]);
        end else if (q > p) begin
          ahead[p][q] <= (pair_cost[q] < pair_cost[p]);
        end else begin
          ahead[p][q] <= 1'b0;
        end
      end
    end
  end

  // LANE PAIRINGS
  logic [3:0]         position [9];
  logic [15:0]        lane_pairs;

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      position[p] = 4'(ahead[p][0]) + 4'(ahead[p][1]) + 4'(ahead[p][2]) + 4'(ahead[p][3]) + 4'(ahead[p][4])
                  + 4'(ahead[p][5]) + 4'(ahead[p][6]) + 4'(ahead[p][7]) + 4'(ahead[p][8]);
    end
    lane_pairs = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int p = 0; p < 9; p++) begin
        if (position[p] == 4'(lane)) begin
          lane_pairs[4 * lane +: 4] = lane_pairs[4 * lane +: 4] | 4'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      pairs <= lane_pairs;
    end
  end

endmodule
