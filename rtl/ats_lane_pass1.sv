// Forward transform pass 1 over the rows of the residual.
module ats_lane_pass1
  import ats_pkg::*;
#(
  parameter int N = COEFS_PER_CYCLE
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // UNIT
  input  logic                  start,
  input  logic                  size16,
  input  logic [1:0]            kind,

  // RESIDUAL
  input  logic                  beat_valid,
  input  logic [RES_DATA_W-1:0] beat_data,

  // INTERMEDIATE BANK
  output logic                  write_valid,      // next values of the bank's write registers
  output logic [5:0]            write_addr,
  output logic [63:0]           write_data,
  output logic [63:0]           write_mask,
  output logic [6:0]            words_written     // words whose write registers are loaded
);

  localparam int SUB    = 4 / N;                  // steps per 64-bit word
  localparam int PROD_W = 18;                     // |sample x kernel| <= 1024 x 91
  localparam int SUM_W  = PROD_W + 4;             // |sum| <= 16 x 1024 x 64

  logic signed [RESID_W-1:0] beat [4];
  logic signed [RESID_W-1:0] fill [12];
  logic signed [RESID_W-1:0] work [16];
  logic signed [RESID_W-1:0] work_next [16];
  logic [1:0]                slot;
  logic [1:0]                slot_now;
  logic                      row_end;

  logic                      step_active;
  logic [3:0]                step;
  logic [3:0]                last_step;
  logic [3:0]                step_next;
  logic                      kernel_load;
  logic [15:0][7:0]          kernel_row [N];
  logic signed [7:0]         kernel [N][16];

  logic signed [PROD_W-1:0]  product [N][16];
  logic signed [PROD_W-1:0]  round_value;
  logic signed [PROD_W+1:0]  quad_sum [N][4];
  logic signed [SUM_W-1:0]   total [N];
  logic signed [SUM_W-1:0]   result [N];

  logic [1:0]                tag_valid;
  logic [1:0]                tag_sub [2];

  // ROW ASSEMBLY
  // The last beat of a row goes straight into the work row, so the row's
  // steps start in the next cycle. An 8x8 unit clears the upper half, which
  // keeps unknown samples after reset out of its sums.
  for (genvar i = 0; i < 4; i++) begin : g_beat
    assign beat[i] = beat_data[RESID_W*i +: RESID_W];
  end

  assign slot_now = start ? 2'd0 : slot;
  assign row_end  = beat_valid && slot_now == (size16 ? 2'd3 : 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (start || beat_valid) begin
      slot <= (beat_valid && !row_end) ? slot_now + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !row_end) begin
      for (int i = 0; i < 4; i++) begin
        fill[4*slot_now+i] <= beat[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      work_next[i]    = fill[i];
      work_next[4+i]  = size16 ? fill[4+i] : beat[i];
      work_next[8+i]  = size16 ? fill[8+i] : '0;
      work_next[12+i] = size16 ? beat[i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      work <= work_next;
    end
  end

  // STEPS
  // A row takes S/N steps, step s giving coefficients N*s to N*s+N-1.
  assign last_step = size16 ? 4'(16 / N - 1) : 4'(8 / N - 1);
  assign step_next = row_end ? 4'd0 : step + 4'd1;
  assign kernel_load = row_end || (step_active && step != last_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step        <= '0;
    end else if (row_end) begin
      step_active <= 1'b1;
      step        <= '0;
    end else if (step_active) begin
      step_active <= step != last_step;
      step        <= step + 4'd1;
    end
  end

  // KERNELS
  for (genvar i = 0; i < N; i++) begin : g_kernel
    ats_lane_kernel_rom u_rom (
      .size16 (size16),
      .kind   (kind),
      .index  (4'(N * step_next + i)),
      .row    (kernel_row[i])
    );

    always_ff @(posedge clk) begin
      if (kernel_load) begin
        for (int c = 0; c < 16; c++) begin
          kernel[i][c] <= kernel_row[i][c];
        end
      end
    end
  end

  // MULTIPLIERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int c = 0; c < 16; c++) begin
        product[i][c] <= work[c] * kernel[i][c];
      end
    end
  end

  // SUMS
  assign round_value = size16 ? PROD_W'(32) : PROD_W'(16);

  for (genvar i = 0; i < N; i++) begin : g_tree
    ats_lane_adder_tree #(.IN_W(PROD_W)) u_tree (
      .clk         (clk),
      .terms       (product[i]),
      .round_value (round_value),
      .quad_sum    (quad_sum[i])
    );

    // No clip is needed. A row of a kernel sums to at most 64*S in
    // magnitude, so |A| <= 16384 for any 11-bit residual.
    assign total[i]  = SUM_W'(quad_sum[i][0]) + SUM_W'(quad_sum[i][1]) + SUM_W'(quad_sum[i][2])
                     + SUM_W'(quad_sum[i][3]);
    assign result[i] = size16 ? total[i] >>> 6 : total[i] >>> 5;
  end

  // WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], step_active};
    end
  end

  always_ff @(posedge clk) begin
    tag_sub[0] <= 2'(step % SUB);
    tag_sub[1] <= tag_sub[0];
  end

  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int w = 0; w < SUB; w++) begin
      for (int i = 0; i < N; i++) begin
        write_data[16*(N*w+i) +: 16] = result[i][15:0];
        write_mask[16*(N*w+i) +: 16] = {16{tag_sub[1] == 2'(w)}};
      end
    end
  end

  assign write_valid = tag_valid[1];
  assign write_addr  = words_written[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= '0;
    end else if (start) begin
      words_written <= '0;
    end else if (write_valid && tag_sub[1] == 2'(SUB - 1)) begin
      words_written <= words_written + 7'd1;
    end
  end

  // RESIDUAL PACE
  // A row's steps restart at its last beat, so with N below 4 a beat sooner
  // than SUB cycles after the one before cuts the steps of the row before.
`ifndef SYNTHESIS
  if (SUB > 1) begin : g_pace_check
    logic [1:0] beat_wait;

    always_ff @(posedge clk) begin
      if (!rst_n)
        beat_wait <= '0;
      else if (beat_valid)
        beat_wait <= 2'(SUB - 1);
      else if (beat_wait != 2'd0)
        beat_wait <= beat_wait - 2'd1;
    end

    assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> beat_wait == 2'd0)
      else $error("residual beat %0d cycle(s) after the one before, under the %0d that N = %0d needs",
                  SUB - int'(beat_wait), SUB, N);
  end
`endif

endmodule
