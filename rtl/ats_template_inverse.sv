// Winner's reconstruction: dequantization, inverse column pass, edge-only row pass and prediction.
module ats_template_inverse
  import ats_pkg::*;
  import ats_kernel_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ACTIVE UNIT
  input  logic                        unit_start,      // the active unit's context is loaded
  input  logic                        unit_size,
  input  logic [QP_W-1:0]             unit_qp,

  // PREDICTION EDGE BEATS
  input  logic                        pred_valid,
  input  logic                        pred_size,       // size of the unit the beat belongs to
  input  logic [PRED_DATA_W-1:0]      pred_data,

  // WINNER'S LEVELS
  input  logic                        lvl_valid,
  input  logic [3:0]                  lvl_pair,
  input  logic [LVL_DATA_W-1:0]       lvl_data,

  // SHARED MULTIPLIERS
  output logic                        busy,            // from the first level beat to the end of the row pass
  output logic                        column_valid,
  output logic signed [15:0]          column_level [4],
  output logic signed [7:0]           column_coef [16],
  output logic                        row_valid,
  output logic signed [15:0]          row_sample [16],
  output logic signed [7:0]           row_coef [4][16],
  input  logic signed [23:0]          product [64],
  input  logic signed [26:0]          sum [8],

  // RECONSTRUCTED EDGE BEATS
  output logic                        rec_valid,
  output logic [4:0]                  rec_index,
  output logic [PRED_DATA_W-1:0]      rec_data
);

  localparam int ACC_W = 27;                            // 64 plus 16 products of 16 x 8 bits

  function automatic logic [1:0] horizontal_kernel(input logic [3:0] pair);
    case (pair)
      4'd0, 4'd1, 4'd2: return 2'd0;
      4'd3, 4'd4, 4'd5: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] vertical_kernel(input logic [3:0] pair);
    case (pair)
      4'd0, 4'd3, 4'd6: return 2'd0;
      4'd1, 4'd4, 4'd7: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  // DEQUANTIZATION SCALE
  logic [11:0] qp_times_43;
  logic [3:0]  qp_sixth;                                // qp / 6 for qp up to 63
  logic [2:0]  qp_remainder;
  logic [6:0]  dequant_factor;
  logic [3:0]  dequant_shift;

  assign qp_times_43  = 12'(unit_qp) * 12'd43;
  assign qp_sixth     = qp_times_43[11:8];
  assign qp_remainder = 3'(unit_qp - 6'(qp_sixth) * 6'd6);

  always_ff @(posedge clk) begin
    if (unit_start) begin
      dequant_factor <= dequant_scale(qp_remainder);
      dequant_shift  <= qp_sixth + (unit_size ? 4'd0 : 4'd1);
    end
  end

  // LEVEL BEAT COUNT
  logic [3:0] level_row;
  logic [1:0] level_group;
  logic [1:0] last_group;
  logic [3:0] last_row;
  logic       first_beat;
  logic [1:0] row_kernel;                               // h
  logic [1:0] column_kernel;                            // v
  logic [1:0] beat_column_kernel;

  assign last_group = unit_size ? 2'd3 : 2'd1;
  assign last_row   = unit_size ? 4'd15 : 4'd7;
  assign first_beat = (level_row == 4'd0) && (level_group == 2'd0);
  assign beat_column_kernel = first_beat ? vertical_kernel(lvl_pair) : column_kernel;

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      level_row   <= '0;
      level_group <= '0;
    end else if (lvl_valid) begin
      if (level_group == last_group) begin
        level_group <= '0;
        level_row   <= level_row + 4'd1;
      end else begin
        level_group <= level_group + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_valid && first_beat) begin
      row_kernel    <= horizontal_kernel(lvl_pair);
      column_kernel <= vertical_kernel(lvl_pair);
    end
  end

  // DEQUANTIZATION
  logic               d1_valid;
  logic               d1_last;
  logic [3:0]         d1_row;
  logic [1:0]         d1_kernel;
  logic signed [22:0] d1_product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= lvl_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_last   <= (level_row == last_row) && (level_group == last_group);
    d1_row    <= level_row;
    d1_kernel <= beat_column_kernel;
    for (int i = 0; i < 4; i++) begin
      d1_product[i] <= $signed(lvl_data[LEVEL_W * i +: LEVEL_W]) * $signed({1'b0, dequant_factor});
    end
  end

  logic               d2_valid;
  logic               d2_last;
  logic [3:0]         d2_row;
  logic [1:0]         d2_kernel;
  logic signed [34:0] d2_scaled [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_last   <= d1_last;
    d2_row    <= d1_row;
    d2_kernel <= d1_kernel;
    for (int i = 0; i < 4; i++) begin
      d2_scaled[i] <= (35'(d1_product[i]) <<< dequant_shift) + 35'sd32;
    end
  end

  // The clipped levels and the column kernel go to the shared multipliers.
  logic signed [28:0] d2_rounded [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      d2_rounded[i] = 29'(d2_scaled[i] >>> 6);
      if (d2_rounded[i] > 29'sd32767) begin
        column_level[i] = 16'sh7fff;
      end else if (d2_rounded[i] < -29'sd32768) begin
        column_level[i] = 16'sh8000;
      end else begin
        column_level[i] = d2_rounded[i][15:0];
      end
    end
    for (int r = 0; r < 16; r++) begin
      if (unit_size) begin
        column_coef[r] = KERNEL16[d2_kernel][d2_row][r];
      end else if (r < 8) begin
        column_coef[r] = KERNEL8[d2_kernel][d2_row[2:0]][r];
      end else begin
        column_coef[r] = '0;
      end
    end
  end

  assign column_valid = d2_valid;

  logic d3_valid;
  logic d3_last;
  logic d3_first_row;
  logic d4_valid;
  logic d4_last;
  logic d4_first_row;
  logic p_valid;
  logic p_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
      p_valid  <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
      p_valid  <= d4_valid;
    end
  end

  always_ff @(posedge clk) begin
    d3_last      <= d2_last;
    d3_first_row <= (d2_row == 4'd0);
    d4_last      <= d3_last;
    d4_first_row <= d3_first_row;
    p_last       <= d4_last;
  end

  // COLUMN PASS
  // Each row r keeps its sums in a ring of four column groups (two for 8x8).
  // A beat adds into the head and writes the tail, so after a whole unit
  // group g is back in slot g. The first row starts from the rounding
  // constant 64 instead of the head.
  logic low_clk;                                        // rows 0 to 7, slots 0 and 1
  logic high_clk;                                       // everything only 16x16 uses
  logic signed [ACC_W-1:0] column_sum [16][16];         // row, column, valid after a unit

  ats_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (p_valid),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  ats_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (p_valid && unit_size),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  for (genvar r = 0; r < 16; r++) begin : g_row
    logic signed [ACC_W-1:0] near [2][4];               // slots 0 and 1
    logic signed [ACC_W-1:0] far [2][4];                // slots 2 and 3
    logic signed [ACC_W-1:0] tail [4];

    // FIRST ROW
    // Every row has its own copy of the first-row flag, since one register
    // drove all 1,728 accumulator bits through a buffer tree of 220 ps.
    (* keep *) logic first_row;

    always_ff @(posedge clk) begin
      first_row <= d4_first_row;
    end

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign tail[i] = (first_row ? ACC_W'(64) : near[0][i]) + ACC_W'(product[4 * r + i]);
      assign column_sum[r][i]      = near[0][i];
      assign column_sum[r][4 + i]  = near[1][i];
      assign column_sum[r][8 + i]  = far[0][i];
      assign column_sum[r][12 + i] = far[1][i];
    end

    if (r < 8) begin : g_shared
      always_ff @(posedge low_clk) begin
        for (int i = 0; i < 4; i++) begin
          near[0][i] <= near[1][i];
          near[1][i] <= unit_size ? far[0][i] : tail[i];
        end
      end

      always_ff @(posedge high_clk) begin
        for (int i = 0; i < 4; i++) begin
          far[0][i] <= far[1][i];
          far[1][i] <= tail[i];
        end
      end
    end else begin : g_large
      always_ff @(posedge high_clk) begin
        for (int i = 0; i < 4; i++) begin
          near[0][i] <= near[1][i];
          near[1][i] <= far[0][i];
          far[0][i]  <= far[1][i];
          far[1][i]  <= tail[i];
        end
      end
    end
  end

  // ROW PASS SEQUENCE
  // Rows 0 to S-5 give their right four columns, one beat each, and rows S-4
  // to S-1 give S/4 beats of four columns. This is the prediction edge order.
  logic       pass_active;
  logic [4:0] pass_index;
  logic [3:0] pass_row;
  logic [1:0] pass_group;
  logic       pass_bottom;
  logic [3:0] pass_column;
  logic [4:0] last_index;

  assign last_index  = unit_size ? 5'd27 : 5'd11;
  assign pass_column = pass_bottom ? {pass_group, 2'b00} : (unit_size ? 4'd12 : 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (p_valid && p_last) begin
      pass_active <= 1'b1;
    end else if (pass_active && pass_index == last_index) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_active) begin
      pass_index  <= '0;
      pass_row    <= '0;
      pass_group  <= '0;
      pass_bottom <= 1'b0;
    end else begin
      pass_index <= pass_index + 5'd1;
      if (!pass_bottom) begin
        if (pass_row == last_row - 4'd4) begin
          pass_bottom <= 1'b1;
        end
        pass_row <= pass_row + 4'd1;
      end else if (pass_group == last_group) begin
        pass_group <= '0;
        pass_row   <= pass_row + 4'd1;
      end else begin
        pass_group <= pass_group + 2'd1;
      end
    end
  end

  // BUSY
  // The shared multipliers belong to this unit from its first level beat to
  // the end of its row pass.
  logic stream_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
    end else if (lvl_valid) begin
      stream_open <= 1'b1;
    end else if (pass_active && pass_index == last_index) begin
      stream_open <= 1'b0;
    end
  end

  assign busy = lvl_valid || stream_open;

  // ROW OPERANDS
  // Columns beyond an 8x8 unit are zero, as their sums are never written.
  logic signed [19:0] row_rounded [16];

  assign row_valid = pass_active;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      row_rounded[k] = column_sum[pass_row][k][ACC_W-1:7];
      if (!unit_size && k >= 8) begin
        row_sample[k] = '0;
      end else if (row_rounded[k] > 20'sd32767) begin
        row_sample[k] = 16'sh7fff;
      end else if (row_rounded[k] < -20'sd32768) begin
        row_sample[k] = 16'sh8000;
      end else begin
        row_sample[k] = row_rounded[k][15:0];
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 16; k++) begin
        if (unit_size) begin
          row_coef[c][k] = KERNEL16[row_kernel][k][pass_column + 4'(c)];
        end else if (k < 8) begin
          row_coef[c][k] = KERNEL8[row_kernel][k][3'(pass_column) + 3'(c)];
        end else begin
          row_coef[c][k] = '0;
        end
      end
    end
  end

  // The sums of output c are sum[2c] and sum[2c+1], four cycles on.
  logic       r1_valid;
  logic       r2_valid;
  logic       r3_valid;
  logic       r4_valid;
  logic [4:0] r1_index;
  logic [4:0] r2_index;
  logic [4:0] r3_index;
  logic [4:0] r4_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r1_valid <= pass_active;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_index <= pass_index;
    r2_index <= r1_index;
    r3_index <= r2_index;
    r4_index <= r3_index;
  end

  // EDGE RESIDUAL
  logic               r5_valid;
  logic [4:0]         r5_index;
  logic signed [10:0] residual [4];
  logic signed [18:0] row_result [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_result[c] = 19'((28'(sum[2 * c]) + 28'(sum[2 * c + 1]) + 28'sd256) >>> 9);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r5_index <= r4_index;
    for (int c = 0; c < 4; c++) begin
      if (row_result[c] > 19'sd1023) begin
        residual[c] <= 11'sd1023;
      end else if (row_result[c] < -19'sd1024) begin
        residual[c] <= -11'sd1024;
      end else begin
        residual[c] <= row_result[c][10:0];
      end
    end
  end

  // PREDICTION EDGE BUFFER
  // Beats shift down from the top as they arrive and again as the row pass
  // takes them, so the next beat needed is always in entry 0. An 8x8 unit
  // enters at entry 11.
  logic                   pred_clk;
  logic [PRED_DATA_W-1:0] pred_buffer [28];

  ats_clock_gate u_pred_gate (
    .clk       (clk),
    .enable    (pred_valid || r5_valid),
    .scan_en   (scan_en),
    .gated_clk (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    for (int entry = 0; entry < 27; entry++) begin
      pred_buffer[entry] <= pred_buffer[entry + 1];
    end
    pred_buffer[27] <= pred_data;
    if (!pred_size) begin
      pred_buffer[11] <= pred_data;
    end
  end

  // RECONSTRUCTION
  logic signed [11:0] sample_sum [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sample_sum[c] = $signed({2'b00, pred_buffer[0][SAMPLE_W * c +: SAMPLE_W]}) + 12'(residual[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= r5_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_index <= r5_index;
    for (int c = 0; c < 4; c++) begin
      if (sample_sum[c] < 12'sd0) begin
        rec_data[SAMPLE_W * c +: SAMPLE_W] <= '0;
      end else if (sample_sum[c] > 12'sd1023) begin
        rec_data[SAMPLE_W * c +: SAMPLE_W] <= 10'd1023;
      end else begin
        rec_data[SAMPLE_W * c +: SAMPLE_W] <= sample_sum[c][9:0];
      end
    end
  end

endmodule
