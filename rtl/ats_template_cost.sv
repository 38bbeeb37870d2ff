// Template cost predictor: template residual, three 1-D transforms and sums of magnitudes.
module ats_template_cost
  import ats_pkg::*;
  import ats_kernel_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // UNIT SET-UP
  input  logic                        unit_valid,      // a descriptor was taken, the buffer refills
  input  logic                        unit_size,       // 1 = 16x16
  input  logic                        unit_half,       // x[0], which half of the above word an 8x8 unit uses
  input  logic                        tpl_valid,
  input  logic [PRED_DATA_W-1:0]      tpl_data,

  // STORE READS
  output logic                        above_req,
  input  logic                        above_grant,
  input  logic [3:0][159:0]           above_rd,
  input  logic                        left_go,         // the unit before has written back
  output logic                        left_req,
  output logic [1:0]                  left_step,
  input  logic [3:0][39:0]            left_rd,

  // SHARED MULTIPLIERS
  input  logic                        mul_free,        // no level stream or row pass this cycle
  output logic                        request,
  output logic signed [10:0]          request_sample [64],
  output logic signed [7:0]           request_coef [64],
  input  logic signed [26:0]          sum [8],

  // COSTS
  output logic                        cost_valid,
  output logic [2:0][TCOST_W-1:0]     h_cost,
  output logic [2:0][TCOST_W-1:0]     v_cost
);

  typedef enum logic [3:0] {
    IDLE,
    FILL,
    ABOVE_READ,
    ABOVE_WAIT,
    ABOVE_READY,
    ABOVE_RUN,
    LEFT_WAIT,
    LEFT_READ,
    LEFT_LOAD,
    LEFT_READY,
    LEFT_RUN,
    DRAIN
  } state_t;

  state_t state;

  // TEMPLATE PREDICTION BUFFER
  // Beats shift down from the top, so after 2S beats beat 0 sits in entry 0.
  // An 8x8 unit enters at entry 15.
  logic                   buffer_clk;
  logic [PRED_DATA_W-1:0] buffer [32];
  logic [5:0]             beat_count;
  logic                   buffer_full;

  ats_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (tpl_valid),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int entry = 0; entry < 31; entry++) begin
      buffer[entry] <= buffer[entry + 1];
    end
    buffer[31] <= tpl_data;
    if (!unit_size) begin
      buffer[15] <= tpl_data;
    end
  end

  assign buffer_full = unit_size ? (beat_count == 6'd32) : (beat_count == 6'd16);

  function automatic logic [SAMPLE_W-1:0] sample(input logic [PRED_DATA_W-1:0] beat, input int index);
    return beat[SAMPLE_W * index +: SAMPLE_W];
  endfunction

  // SEQUENCE
  logic [3:0] k;
  logic [1:0] vector;                                   // 16x16: one vector a pass, 8x8: two
  logic [1:0] last_vector;
  logic [1:0] step;
  logic [2:0] above_pending;
  logic [2:0] left_pending;
  logic [1:0] left_pending_step [3];
  logic       load_above;
  logic       load_left;
  logic [1:0] load_step;
  logic [3:0] last_k;
  logic [1:0] last_step;
  logic       run;
  logic       run_side;                                 // 0 above, 1 left
  logic       left_done;

  assign last_k      = unit_size ? 4'd15 : 4'd7;
  assign last_vector = unit_size ? 2'd3 : 2'd1;
  assign last_step = unit_size ? 2'd3 : 2'd1;
  assign load_above = above_pending[2];
  assign load_left  = left_pending[2];
  assign load_step  = left_pending_step[2];

  assign above_req = (state == ABOVE_READ);
  assign left_req  = (state == LEFT_READ);
  assign left_step = step;
  // A run gives way to the level stream of the unit in flight and starts
  // again once the row pass is over.
  assign run       = ((state == ABOVE_RUN) || (state == LEFT_RUN)) && mul_free;
  assign run_side  = (state == LEFT_RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      beat_count <= '0;
      k          <= '0;
      step       <= '0;
    end else if (unit_valid) begin
      state      <= FILL;
      beat_count <= {5'd0, tpl_valid};
    end else begin
      case (state)
        FILL: begin
          if (tpl_valid) begin
            beat_count <= beat_count + 6'd1;
          end
          if (buffer_full) begin
            state <= ABOVE_READ;
          end
        end
        ABOVE_READ: begin
          if (above_grant) begin
            state <= ABOVE_WAIT;
          end
        end
        ABOVE_WAIT: begin
          if (load_above) begin
            state <= ABOVE_RUN;
            k      <= '0;
            vector <= '0;
          end
        end
        ABOVE_READY: begin
          state <= ABOVE_RUN;
          k      <= '0;
          vector <= '0;
        end
        ABOVE_RUN: begin
          if (!mul_free) begin
            state <= ABOVE_READY;
          end else begin
            k <= k + 4'd1;
            if (k == last_k) begin
              k      <= '0;
              vector <= vector + 2'd1;
              if (vector == last_vector) begin
                state <= LEFT_WAIT;
              end
            end
          end
        end
        LEFT_WAIT: begin
          if (left_go) begin
            state <= LEFT_READ;
            step  <= '0;
          end
        end
        LEFT_READ: begin
          step <= step + 2'd1;
          if (step == last_step) begin
            state <= LEFT_LOAD;
          end
        end
        LEFT_LOAD: begin
          if (load_left && load_step == last_step) begin
            state <= LEFT_RUN;
            k      <= '0;
            vector <= '0;
          end
        end
        LEFT_READY: begin
          state <= LEFT_RUN;
          k      <= '0;
          vector <= '0;
        end
        LEFT_RUN: begin
          if (!mul_free) begin
            state <= LEFT_READY;
          end else begin
            k <= k + 4'd1;
            if (k == last_k) begin
              k      <= '0;
              vector <= vector + 2'd1;
              if (vector == last_vector) begin
                state <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          if (left_done) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Read data reaches the read registers three cycles after the request is granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_pending <= '0;
      left_pending  <= '0;
    end else begin
      above_pending <= {above_pending[1:0], above_req && above_grant};
      left_pending  <= {left_pending[1:0], left_req};
    end
  end

  always_ff @(posedge clk) begin
    left_pending_step[0] <= step;
    left_pending_step[1] <= left_pending_step[0];
    left_pending_step[2] <= left_pending_step[1];
  end

  // OPERANDS
  // Vector v is above row v or left column v, and element n runs along it. The
  // above rows load in one cycle, the left columns four elements a cycle,
  // so each group of four elements has its own clock gate.
  logic signed [RESID_W-1:0] operand [4][16];

  for (genvar group = 0; group < 4; group++) begin : g_operand
    logic                      group_clk;
    logic signed [RESID_W-1:0] element [4][4];          // vector, element 4*group+j

    ats_clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (load_above || (load_left && load_step == 2'(group))),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int v = 0; v < 4; v++) begin
        for (int j = 0; j < 4; j++) begin
          if (load_above) begin
            if (!unit_size && group < 2) begin
              element[v][j] <= $signed({1'b0, above_rd[v][SAMPLE_W * (4 * group + j + 8 * unit_half) +: SAMPLE_W]})
                             - $signed({1'b0, sample(buffer[2 * v + group], j)});
            end else begin
              element[v][j] <= $signed({1'b0, above_rd[v][SAMPLE_W * (4 * group + j) +: SAMPLE_W]})
                             - $signed({1'b0, sample(buffer[4 * v + group], j)});
            end
          end else begin
            if (!unit_size && group < 2) begin
              element[v][j] <= $signed({1'b0, left_rd[v][SAMPLE_W * j +: SAMPLE_W]})
                             - $signed({1'b0, sample(buffer[8 + 4 * group + j], v)});
            end else begin
              element[v][j] <= $signed({1'b0, left_rd[v][SAMPLE_W * j +: SAMPLE_W]})
                             - $signed({1'b0, sample(buffer[16 + 4 * group + j], v)});
            end
          end
        end
      end
    end

    for (genvar v = 0; v < 4; v++) begin : g_vector
      for (genvar j = 0; j < 4; j++) begin : g_element
        assign operand[v][4 * group + j] = element[v][j];
      end
    end
  end

  // REQUESTS
  // One frequency k a cycle on the shared multipliers, sums 2t and 2t+1 for
  // transform t. DCT-VIII row k is DST-VII row k reversed, with the sign of
  // odd k, so its magnitudes come from the DST-VII row over the reversed
  // vector. A 16x16 pass takes one vector, split over the two sums. An 8x8
  // pass takes two vectors, one a sum. Sums 6 and 7 stay zero, as do the
  // samples beyond an 8x8 unit, so that stale or unknown values never reach
  // the multipliers.
  always_comb begin
    for (int m = 0; m < 64; m++) begin
      automatic int t = m / 16;
      automatic int s = (m / 8) % 2;
      automatic int j = m % 8;
      automatic int n = unit_size ? 8 * s + j : j;
      automatic int r = unit_size ? 15 - n : 7 - j;
      automatic int v = unit_size ? int'(vector) : 2 * int'(vector[0]) + s;
      if (t == 3) begin
        request_sample[m] = '0;
        request_coef[m]   = '0;
      end else begin
        request_sample[m] = operand[v][t == 2 ? r : n];
        request_coef[m]   = unit_size ? KERNEL16[t == 0 ? 0 : 1][k][n]
                                      : KERNEL8[t == 0 ? 0 : 1][k[2:0]][j];
      end
    end
  end

  assign request = run;

  // The sums arrive four cycles after the request.
  logic [3:0] s_valid;
  logic [3:0] s_first;
  logic [3:0] s_last;
  logic [3:0] s_side;
  logic [3:0] s_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= '0;
    end else begin
      s_valid <= {s_valid[2:0], run};
    end
  end

  always_ff @(posedge clk) begin
    s_first <= {s_first[2:0], (k == 4'd0) && (vector == 2'd0)};
    s_last  <= {s_last[2:0], (k == last_k) && (vector == last_vector)};
    s_side  <= {s_side[2:0], run_side};
    s_size  <= {s_size[2:0], unit_size};
  end

  // COEFFICIENTS
  logic                     c_valid;
  logic                     c_first;
  logic                     c_last;
  logic                     c_side;
  logic signed [22:0]       coef [3][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= s_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    c_first <= s_first[3];
    c_last  <= s_last[3];
    c_side  <= s_side[3];
    for (int t = 0; t < 3; t++) begin
      if (s_size[3]) begin
        coef[t][0] <= 23'(sum[2 * t] + sum[2 * t + 1]);
        coef[t][1] <= '0;
      end else begin
        coef[t][0] <= 23'(sum[2 * t]);
        coef[t][1] <= 23'(sum[2 * t + 1]);
      end
    end
  end

  // MAGNITUDES
  logic                     a_valid;
  logic                     a_first;
  logic                     a_last;
  logic                     a_side;
  logic [15:0]              magnitude [3][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_first <= c_first;
    a_last  <= c_last;
    a_side  <= c_side;
    for (int t = 0; t < 3; t++) begin
      for (int s = 0; s < 2; s++) begin
        magnitude[t][s] <= 16'((coef[t][s][22] ? -coef[t][s] : coef[t][s]) >>> 5);
      end
    end
  end

  // PAIR SUMS
  logic                     t_valid;
  logic                     t_first;
  logic                     t_last;
  logic                     t_side;
  logic [16:0]              total [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    t_first <= a_first;
    t_last  <= a_last;
    t_side  <= a_side;
    for (int t = 0; t < 3; t++) begin
      total[t] <= 17'(magnitude[t][0]) + 17'(magnitude[t][1]);
    end
  end

  // ACCUMULATION
  always_ff @(posedge clk) begin
    if (t_valid) begin
      for (int t = 0; t < 3; t++) begin
        if (t_side) begin
          v_cost[t] <= t_first ? TCOST_W'(total[t]) : v_cost[t] + TCOST_W'(total[t]);
        end else begin
          h_cost[t] <= t_first ? TCOST_W'(total[t]) : h_cost[t] + TCOST_W'(total[t]);
        end
      end
    end
  end

  assign left_done = t_valid && t_last && t_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= left_done;
    end
  end

endmodule
