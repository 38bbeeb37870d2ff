// Forward transform pass 2 over the columns of the intermediate block.
module ats_lane_pass2
  import ats_pkg::*;
#(
  parameter int N = COEFS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // UNIT
  input  logic                    start,
  input  logic                    size16,
  input  logic [1:0]              kind,

  // INTERMEDIATE BANK
  input  logic [6:0]              words_written,
  output logic                    read_valid,     // next values of the bank's read registers
  output logic [5:0]              read_addr,
  input  logic [63:0]             read_data,      // the bank's read register

  // COEFFICIENTS
  output logic                    coef_valid,
  output logic [N*COEF_W-1:0]     coef,
  output logic [3:0]              coef_row,       // j
  output logic [3:0]              coef_col,       // column of coefficient 0
  output logic                    coef_last
);

  localparam int SUB    = 4 / N;                  // steps per output row of a group
  localparam int PROD_W = 22;                     // |A x kernel| <= 16384 x 91
  localparam int SUM_W  = PROD_W + 4;

  // READ SEQUENCER
  // Words are read in the order of the groups, row by row, each only once
  // pass 1 has loaded its write registers. The last read of a group waits
  // until the compute of the group before it ends within four cycles, so
  // the work buffer is free when the new group lands in it.
  logic       read_active;
  logic [3:0] read_row;
  logic [1:0] read_group;
  logic [5:0] since_last;
  logic [5:0] group_cycles;
  logic [5:0] read_addr_now;
  logic       read_last_row;
  logic       read_last_group;
  logic       read_spaced;
  logic       read_go;

  assign read_last_row   = read_row == (size16 ? 4'd15 : 4'd7);
  assign read_last_group = read_group == (size16 ? 2'd3 : 2'd1);
  assign read_addr_now   = size16 ? {read_row, read_group} : {2'b00, read_row[2:0], read_group[0]};
  assign group_cycles    = size16 ? 6'(16 * SUB) : 6'(8 * SUB);
  assign read_spaced     = !read_last_row || read_group == 2'd0 || since_last >= group_cycles;
  assign read_go         = read_active && read_spaced && {1'b0, read_addr_now} < words_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_row    <= '0;
      read_group  <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_row    <= '0;
      read_group  <= '0;
    end else if (read_go) begin
      read_row <= read_last_row ? 4'd0 : read_row + 4'd1;
      if (read_last_row) begin
        read_group  <= read_group + 2'd1;
        read_active <= !read_last_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last <= '0;
    end else if (read_go && read_last_row) begin
      since_last <= 6'd1;
    end else if (since_last != 6'd63) begin
      since_last <= since_last + 6'd1;
    end
  end

  assign read_valid = read_go;
  assign read_addr  = read_addr_now;

  // READ TAGS
  // A read issued in cycle c is in the read register in cycle c+3 and
  // lands in its load slot at the end of that cycle.
  logic [2:0] landing;
  logic [3:0] landing_row [3];
  logic [3:0] group_done;
  logic [1:0] done_group [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing    <= '0;
      group_done <= '0;
    end else begin
      landing    <= {landing[1:0], read_go};
      group_done <= {group_done[2:0], read_go && read_last_row};
    end
  end

  always_ff @(posedge clk) begin
    landing_row[0] <= read_row;
    done_group[0]  <= read_group;
    for (int s = 1; s < 3; s++) begin
      landing_row[s] <= landing_row[s-1];
    end
    for (int s = 1; s < 4; s++) begin
      done_group[s] <= done_group[s-1];
    end
  end

  // COLUMN BUFFERS
  // The load buffer takes one word a cycle from the bank. When a group is
  // complete the whole of it moves to the work buffer, which the
  // multipliers read. Both are clock-gated, so they clock only when
  // loaded.
  logic        copy;
  logic [63:0] load_word [16];
  logic [63:0] work_word [16];
  logic [15:0] load_clk;
  logic        work_clk;

  assign copy = group_done[3];

  for (genvar r = 0; r < 16; r++) begin : g_load
    logic [63:0] word;

    ats_clock_gate u_gate (
      .clk       (clk),
      .enable    (landing[2] && landing_row[2] == 4'(r)),
      .scan_en   (scan_en),
      .gated_clk (load_clk[r])
    );

    always_ff @(posedge load_clk[r]) begin
      word <= read_data;
    end

    assign load_word[r] = word;
  end

  ats_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_word <= load_word;
  end

  // STEPS
  // Each step gives N coefficients of one output row j. A row takes SUB
  // steps and a group S rows.
  logic       step_active;
  logic [3:0] step_row;
  logic [1:0] step_sub;
  logic [1:0] step_group;
  logic [3:0] last_row;
  logic [1:0] last_group;
  logic       step_row_end;
  logic [3:0] kernel_index;
  logic       step_last;

  assign last_row     = size16 ? 4'd15 : 4'd7;
  assign last_group   = size16 ? 2'd3 : 2'd1;
  assign step_row_end = step_sub == 2'(SUB - 1);
  assign step_last    = step_active && step_row_end && step_row == last_row && step_group == last_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_row    <= '0;
      step_sub    <= '0;
      step_group  <= '0;
    end else if (copy) begin
      step_active <= 1'b1;
      step_row    <= '0;
      step_sub    <= '0;
      step_group  <= done_group[3];
    end else if (step_active) begin
      step_sub <= step_row_end ? 2'd0 : step_sub + 2'd1;
      if (step_row_end) begin
        step_row    <= step_row + 4'd1;
        step_active <= step_row != last_row;
      end
    end
  end

  // KERNEL
  logic [15:0][7:0]  kernel_row;
  logic signed [7:0] kernel [16];

  assign kernel_index = copy ? 4'd0 : (step_row_end ? step_row + 4'd1 : step_row);

  ats_lane_kernel_rom u_rom (
    .size16 (size16),
    .kind   (kind),
    .index  (kernel_index),
    .row    (kernel_row)
  );

  always_ff @(posedge clk) begin
    if (copy || step_active) begin
      for (int r = 0; r < 16; r++) begin
        kernel[r] <= kernel_row[r];
      end
    end
  end

  // MULTIPLIERS
  // The intermediate values lie within -16384 to 16368, so their low 15
  // bits are the whole value.
  logic signed [COEF_W-2:0] operand [N][16];
  logic signed [PROD_W-1:0] product [N][16];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int r = 0; r < 16; r++) begin
        operand[i][r] = work_word[r][COEF_W*(N*step_sub+i) +: COEF_W-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int r = 0; r < 16; r++) begin
        product[i][r] <= operand[i][r] * kernel[r];
      end
    end
  end

  // SUMS
  // As in pass 1 no clip is needed, since |C| <= 16384. An 8x8 unit takes only
  // the first two quads of each tree, because rows 8 to 15 of the work
  // buffer are never loaded for it and stay unknown after reset.
  logic signed [PROD_W-1:0] round_value;
  logic signed [PROD_W+1:0] quad_sum [N][4];
  logic signed [PROD_W+1:0] upper [N][2];
  logic signed [SUM_W-1:0]  total [N];
  logic signed [SUM_W-1:0]  result [N];

  assign round_value = size16 ? PROD_W'(512) : PROD_W'(256);

  for (genvar i = 0; i < N; i++) begin : g_tree
    ats_lane_adder_tree #(.IN_W(PROD_W)) u_tree (
      .clk         (clk),
      .terms       (product[i]),
      .round_value (round_value),
      .quad_sum    (quad_sum[i])
    );

    assign upper[i][0] = size16 ? quad_sum[i][2] : '0;
    assign upper[i][1] = size16 ? quad_sum[i][3] : '0;
    assign total[i]    = SUM_W'(quad_sum[i][0]) + SUM_W'(quad_sum[i][1]) + SUM_W'(upper[i][0])
                       + SUM_W'(upper[i][1]);
    assign result[i]   = size16 ? total[i] >>> 10 : total[i] >>> 9;
  end

  // OUTPUT
  logic [1:0] tag_valid;
  logic [1:0] tag_last;
  logic [3:0] tag_row [2];
  logic [3:0] tag_col [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid  <= '0;
      tag_last   <= '0;
      coef_valid <= 1'b0;
      coef_last  <= 1'b0;
    end else begin
      tag_valid  <= {tag_valid[0], step_active};
      tag_last   <= {tag_last[0], step_last};
      coef_valid <= tag_valid[1];
      coef_last  <= tag_last[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_row[0] <= step_row;
    tag_col[0] <= 4'({step_group, 2'b00} + N * step_sub);
    tag_row[1] <= tag_row[0];
    tag_col[1] <= tag_col[0];
    coef_row   <= tag_row[1];
    coef_col   <= tag_col[1];
    for (int i = 0; i < N; i++) begin
      coef[COEF_W*i +: COEF_W] <= result[i][COEF_W-1:0];
    end
  end

endmodule
