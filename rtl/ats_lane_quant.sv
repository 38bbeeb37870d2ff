// Quantization, rate, distortion and last position of a unit.
module ats_lane_quant
  import ats_pkg::*;
#(
  parameter int N = COEFS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // UNIT
  input  logic                    start,
  input  logic                    start_size16,   // with start
  input  logic [QP_W-1:0]         start_qp,       // with start
  input  logic                    size16,

  // COEFFICIENTS
  input  logic                    coef_valid,
  input  logic [N*COEF_W-1:0]     coef,
  input  logic [3:0]              coef_row,
  input  logic [3:0]              coef_col,
  input  logic                    coef_last,

  // LEVEL BANK
  output logic                    level_valid,    // next values of the bank's write registers
  output logic [5:0]              level_addr,
  output logic [63:0]             level_data,
  output logic [63:0]             level_mask,

  // COST
  output logic                    cost_valid,
  output logic [RATE_W-1:0]       cost_rate,
  output logic [DIST_W-1:0]       cost_dist,
  output logic [LAST_W-1:0]       cost_last
);

  localparam int SUB = 4 / N;

  // UNIT CONSTANTS
  // The level is (|C|*scale + offset) >> qbits with offset = 85 << (qbits-8).
  // The product is shifted by qbits-8 first and 85 added after, which gives
  // the same level. The distortion term is then the carry of that addition
  // followed by bits 7:1 of the shifted product, as an 8-bit signed value.
  logic [14:0] scale;
  logic [3:0]  shift;                             // qbits - 8, 6 to 15

  always_ff @(posedge clk) begin
    if (start) begin
      scale <= quant_scale(3'(start_qp % 6'd6));
      shift <= 4'd6 + 4'(start_qp / 6'd6) + 4'(!start_size16);
    end
  end

  // TAGS
  // Stage 1 holds |C|, stage 5 the levels, stage 7 the sums of a step.
  logic [6:0] tag_valid;
  logic [6:0] tag_last;
  logic [3:0] tag_row [6];
  logic [3:0] tag_col [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[5:0], coef_valid};
      tag_last  <= {tag_last[5:0], coef_valid && coef_last};
    end
  end

  always_ff @(posedge clk) begin
    tag_row[0] <= coef_row;
    tag_col[0] <= coef_col;
    for (int s = 1; s < 6; s++) begin
      tag_row[s] <= tag_row[s-1];
      tag_col[s] <= tag_col[s-1];
    end
  end

  // LEVELS
  // |C| <= 16384, so a level is at most 26214 and never saturates, and the
  // distortion term stays within -128 to 127.
  logic signed [COEF_W-1:0] value [N];
  logic [N-1:0]             sign [5];
  logic [14:0]              magnitude [N];
  logic [21:0]              product_high [N];
  logic [22:0]              product_low [N];
  logic [28:0]              product [N];
  logic [22:0]              scaled [N];
  logic                     carry [N];
  logic [14:0]              level_abs [N];
  logic signed [7:0]        dist_term [N];
  logic [LEVEL_W-1:0]       level [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      value[i] = coef[COEF_W*i +: COEF_W];
      carry[i] = scaled[i][7:0] >= 8'd171;
      level[i] = sign[4][i] ? -LEVEL_W'(level_abs[i]) : LEVEL_W'(level_abs[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      sign[0][i]      <= value[i] < 0;
      magnitude[i]    <= 15'(value[i] < 0 ? -value[i] : value[i]);
      product_high[i] <= magnitude[i] * scale[14:8];
      product_low[i]  <= magnitude[i] * scale[7:0];
      product[i]      <= {product_high[i][20:0], 8'd0} + 29'(product_low[i]);
      scaled[i]       <= 23'(product[i] >> shift);
      level_abs[i]    <= scaled[i][22:8] + 15'(carry[i]);
      dist_term[i]    <= {carry[i], scaled[i][7:1]};
    end
    for (int s = 1; s < 5; s++) begin
      sign[s] <= sign[s-1];
    end
  end

  // LEVEL WRITE
  // Levels go to word j*(S/4)+g. With N < 4 a step writes its part of the
  // word under the mask.
  always_comb begin
    level_data = '0;
    level_mask = '0;
    for (int w = 0; w < SUB; w++) begin
      for (int i = 0; i < N; i++) begin
        level_data[LEVEL_W*(N*w+i) +: LEVEL_W] = level[i];
        level_mask[LEVEL_W*(N*w+i) +: LEVEL_W] = {LEVEL_W{32'(tag_col[4][1:0]) / N == w}};
      end
    end
  end

  assign level_valid = tag_valid[4];
  assign level_addr  = size16 ? {tag_row[4], tag_col[4][3:2]} : {2'b00, tag_row[4][2:0], tag_col[4][2]};

  // RATE AND DISTORTION TERMS
  logic [5:0]   rate_term [N];
  logic [14:0]  dist_square [N];
  logic [N-1:0] nonzero;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      rate_term[i]   <= rate_of(level_abs[i]);
      dist_square[i] <= 15'(dist_term[i] * dist_term[i]);
      nonzero[i]     <= level_abs[i] != '0;
    end
  end

  function automatic logic [5:0] rate_of(input logic [14:0] level_value);
    rate_of = 6'd1;
    for (int b = 0; b < 15; b++) begin
      if (level_value[b]) begin
        rate_of = 6'(2 * b + 4);
      end
    end
  endfunction

  // STEP SUMS
  logic [7:0]  rate_sum;
  logic [16:0] dist_sum;
  logic        last_found;
  logic [7:0]  last_index;
  logic [7:0]  rate_total;
  logic [16:0] dist_total;
  logic [3:0]  last_offset;

  always_comb begin
    rate_total  = '0;
    dist_total  = '0;
    last_offset = '0;
    for (int i = 0; i < N; i++) begin
      rate_total = rate_total + 8'(rate_term[i]);
      dist_total = dist_total + 17'(dist_square[i]);
      if (nonzero[i]) begin
        last_offset = tag_col[5] + 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    rate_sum   <= rate_total;
    dist_sum   <= dist_total;
    last_found <= |nonzero;
    last_index <= size16 ? {tag_row[5], last_offset} : {2'b00, tag_row[5][2:0], last_offset[2:0]};
  end

  // ACCUMULATION
  logic [RATE_W-1:0] rate_acc;
  logic [DIST_W-1:0] dist_acc;
  logic [LAST_W-1:0] last_acc;
  logic [RATE_W-1:0] rate_next;
  logic [DIST_W-1:0] dist_next;
  logic [LAST_W-1:0] last_next;

  assign rate_next = rate_acc + RATE_W'(rate_sum);
  assign dist_next = dist_acc + DIST_W'(dist_sum);
  assign last_next = (last_found && last_index > last_acc) ? last_index : last_acc;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rate_acc <= '0;
      dist_acc <= '0;
      last_acc <= '0;
    end else if (tag_valid[6]) begin
      rate_acc <= rate_next;
      dist_acc <= dist_next;
      last_acc <= last_next;
    end
  end

  // COST OUTPUT
  // The output registers take the unit's totals at the same edge as the
  // accumulators, so each drives only its pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_rate  <= '0;
      cost_dist  <= '0;
      cost_last  <= '0;
    end else begin
      cost_valid <= tag_last[6];
      if (tag_last[6]) begin
        cost_rate <= rate_next;
        cost_dist <= dist_next;
        cost_last <= last_next;
      end
    end
  end

endmodule
