// Unit scheduler: template forwarding, unit start, prediction edge send and residual launch.
module ats_top_scheduler
  import ats_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // UNIT CONTEXTS
  input  logic [1:0]               ctx_valid,
  input  logic [1:0][DESC_W-1:0]   ctx_desc,
  input  logic [1:0][QP_W-1:0]     ctx_qp,
  input  logic [1:0][LAMBDA_W-1:0] ctx_lambda,
  input  logic [1:0]               res_full,
  input  logic [1:0]               pred_full,
  input  logic [1:0][5:0]          tpl_count,
  output logic                     free,
  output logic                     free_slot,

  // BUFFER READS
  output logic                     res_read_en,
  output logic                     res_read_bank,
  output logic [5:0]               res_read_beat,
  input  logic [RES_DATA_W-1:0]    res_read_data,
  output logic                     pred_read_en,
  output logic                     pred_read_bank,
  output logic [4:0]               pred_read_beat,
  input  logic [PRED_DATA_W-1:0]   pred_read_data,
  output logic                     tpl_read_en,
  output logic                     tpl_read_bank,
  output logic [4:0]               tpl_read_beat,
  input  logic [PRED_DATA_W-1:0]   tpl_read_data,

  // TEMPLATE PARTITION
  output logic                     tpl_desc_valid,
  output logic [DESC_W-1:0]        tpl_desc,
  output logic [QP_W-1:0]          tpl_qp,
  output logic                     tpl_valid,
  output logic [PRED_DATA_W-1:0]   tpl_data,
  input  logic                     tpl_release,
  output logic                     tpl_start,
  output logic                     tpl_pred_valid,
  output logic [PRED_DATA_W-1:0]   tpl_pred_data,
  input  logic                     tpl_done,
  input  logic                     pair_valid,
  input  logic [15:0]              pair_lanes,
  input  logic                     pair_size,
  input  logic [QP_W-1:0]          pair_qp,

  // LANES
  output logic                     cand_valid,
  output logic [15:0]              cand_pair,
  output logic                     cand_size,
  output logic [QP_W-1:0]          cand_qp,
  output logic                     cand_bank,
  output logic                     res_valid,
  output logic [RES_DATA_W-1:0]    res_data,

  // UNIT IN THE LOOP
  output logic                     unit_bank,
  output logic                     unit_size,
  output logic [LAMBDA_W-1:0]      unit_lambda,
  output logic [15:0]              unit_pairs,
  input  logic                     bank_release,
  input  logic                     bank_release_slot,

  // STATUS
  output logic                     busy,
  output logic                     idle
);

  // TEMPLATE FORWARDING
  logic       fwd_slot;
  logic       fwd_active;
  logic [5:0] fwd_beat;
  logic [5:0] fwd_total;
  logic [1:0] fwd_done;
  logic [1:0] credit;
  logic       desc_send;
  logic       tpl_issue;
  logic [2:0] tpl_pipe_valid;
  logic [2:0] tpl_pipe_last;
  logic       tpl_out_last;
  logic [1:0] started;

  assign fwd_total = ctx_desc[fwd_slot][DESC_SIZE_BIT] ? 6'd32 : 6'd16;
  assign desc_send = ~fwd_active & ctx_valid[fwd_slot] & ~fwd_done[fwd_slot] & (credit != 2'd0);
  assign tpl_issue = fwd_active & (fwd_beat != fwd_total) & (fwd_beat < tpl_count[fwd_slot]);

  assign tpl_read_en   = tpl_issue;
  assign tpl_read_bank = fwd_slot;
  assign tpl_read_beat = fwd_beat[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_slot       <= 1'b0;
      fwd_active     <= 1'b0;
      fwd_beat       <= '0;
      credit         <= 2'd1;
      tpl_desc_valid <= 1'b0;
      tpl_pipe_valid <= '0;
      tpl_valid      <= 1'b0;
      tpl_out_last   <= 1'b0;
    end else begin
      if (desc_send) begin
        fwd_active <= 1'b1;
        fwd_beat   <= '0;
      end else if (tpl_out_last) begin
        fwd_active <= 1'b0;
        fwd_slot   <= ~fwd_slot;
      end else if (tpl_issue) begin
        fwd_beat <= fwd_beat + 6'd1;
      end
      credit         <= credit - {1'b0, desc_send} + {1'b0, tpl_release};
      tpl_desc_valid <= desc_send;
      tpl_pipe_valid <= {tpl_pipe_valid[1:0], tpl_issue};
      tpl_valid      <= tpl_pipe_valid[2];
      tpl_out_last   <= tpl_pipe_valid[2] & tpl_pipe_last[2];
    end
  end

  always_ff @(posedge clk) begin
    tpl_pipe_last <= {tpl_pipe_last[1:0], fwd_beat == fwd_total - 6'd1};
    tpl_data      <= tpl_read_data;
    if (desc_send) begin
      tpl_desc <= ctx_desc[fwd_slot];
      tpl_qp   <= ctx_qp[fwd_slot];
    end
  end

  // UNIT START
  // A unit starts with all its input buffered and forwarded, the previous
  // write-back done and its level bank drained to the entropy coder.
  logic       start_slot;
  logic       loop_free;
  logic [1:0] bank_busy;
  logic       can_start;
  logic       unit_held;

  assign can_start = ctx_valid[start_slot] & res_full[start_slot] & pred_full[start_slot]
                   & fwd_done[start_slot] & ~started[start_slot] & loop_free & ~bank_busy[start_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_slot <= 1'b0;
      started    <= '0;
      fwd_done   <= '0;
      loop_free  <= 1'b1;
      bank_busy  <= '0;
      tpl_start  <= 1'b0;
      unit_held  <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (free && free_slot == 1'(s)) begin
          started[s]  <= 1'b0;
          fwd_done[s] <= 1'b0;
        end else begin
          if (can_start && start_slot == 1'(s))
            started[s] <= 1'b1;
          if (tpl_out_last && fwd_slot == 1'(s))
            fwd_done[s] <= 1'b1;
        end
        if (can_start && start_slot == 1'(s))
          bank_busy[s] <= 1'b1;
        else if (bank_release && bank_release_slot == 1'(s))
          bank_busy[s] <= 1'b0;
      end
      if (can_start) begin
        start_slot <= ~start_slot;
        loop_free  <= 1'b0;
        unit_held  <= 1'b1;
      end else begin
        if (tpl_done)
          loop_free <= 1'b1;
        if (free)
          unit_held <= 1'b0;
      end
      tpl_start <= can_start;
    end
  end

  always_ff @(posedge clk) begin
    if (can_start) begin
      unit_bank   <= start_slot;
      unit_size   <= ctx_desc[start_slot][DESC_SIZE_BIT];
      unit_lambda <= ctx_lambda[start_slot];
    end
  end

  // PREDICTION EDGE SEND
  logic       pred_active;
  logic [4:0] pred_beat;
  logic [2:0] pred_pipe_valid;

  assign pred_read_en   = pred_active;
  assign pred_read_bank = unit_bank;
  assign pred_read_beat = pred_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_active     <= 1'b0;
      pred_beat       <= '0;
      pred_pipe_valid <= '0;
      tpl_pred_valid  <= 1'b0;
    end else begin
      if (can_start) begin
        pred_active <= 1'b1;
        pred_beat   <= '0;
      end else if (pred_active) begin
        pred_beat <= pred_beat + 5'd1;
        if (pred_beat == (unit_size ? 5'd27 : 5'd11))
          pred_active <= 1'b0;
      end
      pred_pipe_valid <= {pred_pipe_valid[1:0], pred_active};
      tpl_pred_valid  <= pred_pipe_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    tpl_pred_data <= pred_read_data;
  end

  // PAIRINGS TO THE LANES
  logic              pair_a_valid;
  logic [15:0]       pair_a_lanes;
  logic              pair_a_size;
  logic [QP_W-1:0]   pair_a_qp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_a_valid <= 1'b0;
      cand_valid   <= 1'b0;
    end else begin
      pair_a_valid <= pair_valid;
      cand_valid   <= pair_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_a_lanes <= pair_lanes;
    pair_a_size  <= pair_size;
    pair_a_qp    <= pair_qp;
    cand_pair    <= pair_a_lanes;
    cand_size    <= pair_a_size;
    cand_qp      <= pair_a_qp;
    cand_bank    <= unit_bank;
    if (pair_a_valid)
      unit_pairs <= pair_a_lanes;
  end

  // RESIDUAL LAUNCH
  // Four beats are read ahead into a small queue after the start. The pairing
  // then releases them one every 4/N cycles, the pace of a lane's pass 1, and
  // the queue refills behind them, so beat 0 reaches the lanes one cycle
  // after cand_valid.
  localparam int RES_PACE = 4 / COEFS_PER_CYCLE;

  typedef enum logic [1:0] {
    RES_IDLE,
    RES_FILL,
    RES_LAUNCH
  } res_state_t;

  res_state_t                res_state;
  logic [6:0]                res_beat;
  logic [6:0]                res_total;
  logic [6:0]                res_popped;
  logic [2:0]                res_used;
  logic [2:0]                queue_count;
  logic [1:0]                queue_write;
  logic [1:0]                queue_read;
  logic [3:0][RES_DATA_W-1:0] queue;
  logic                      res_armed;
  logic                      res_issue;
  logic                      res_pop;
  logic                      res_first_pop;
  logic [2:0]                res_pipe_valid;
  logic                      res_s1_valid;
  logic [RES_DATA_W-1:0]     res_s1_data;
  logic                      res_paced;

  if (RES_PACE == 1) begin : g_every_cycle
    assign res_paced = 1'b1;
  end else begin : g_paced
    logic [1:0] res_wait;

    assign res_paced = res_wait == 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        res_wait <= '0;
      else if (res_pop)
        res_wait <= 2'(RES_PACE - 1);
      else if (res_wait != 2'd0)
        res_wait <= res_wait - 2'd1;
    end
  end

  assign res_total     = unit_size ? 7'd64 : 7'd16;
  assign res_first_pop = (res_state == RES_FILL) & (res_armed | pair_a_valid) & (queue_count == 3'd4);
  assign res_pop       = ((res_state == RES_LAUNCH) & res_paced) | res_first_pop;
  assign res_issue     = (res_state != RES_IDLE) & (res_beat != res_total) & ((res_used != 3'd4) | res_pop);

  assign res_read_en   = res_issue;
  assign res_read_bank = unit_bank;
  assign res_read_beat = res_beat[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_state      <= RES_IDLE;
      res_beat       <= '0;
      res_popped     <= '0;
      res_used       <= '0;
      queue_count    <= '0;
      queue_write    <= '0;
      queue_read     <= '0;
      res_armed      <= 1'b0;
      res_pipe_valid <= '0;
      res_s1_valid   <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      case (res_state)
        RES_IDLE: begin
          if (can_start) begin
            res_state  <= RES_FILL;
            res_beat   <= '0;
            res_popped <= '0;
            res_armed  <= 1'b0;
          end
        end
        RES_FILL: begin
          if (res_first_pop)
            res_state <= RES_LAUNCH;
          else if (pair_a_valid)
            res_armed <= 1'b1;
        end
        default: begin
          if (res_pop && res_popped == res_total - 7'd1)
            res_state <= RES_IDLE;
        end
      endcase
      if (res_issue)
        res_beat <= res_beat + 7'd1;
      if (res_pop)
        res_popped <= res_popped + 7'd1;
      res_used       <= res_used + {2'd0, res_issue} - {2'd0, res_pop};
      res_pipe_valid <= {res_pipe_valid[1:0], res_issue};
      queue_count    <= queue_count + {2'd0, res_pipe_valid[2]} - {2'd0, res_pop};
      if (res_pipe_valid[2])
        queue_write <= queue_write + 2'd1;
      if (res_pop)
        queue_read <= queue_read + 2'd1;
      res_s1_valid <= res_pop;
      res_valid    <= res_s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (res_pipe_valid[2])
      queue[queue_write] <= res_read_data;
    res_s1_data <= queue[queue_read];
    res_data    <= res_s1_data;
  end

  // CONTEXT RELEASE
  // The context is free once every read of its buffers has been issued.
  assign free      = unit_held & ~can_start & ~pred_active & (res_state == RES_IDLE);
  assign free_slot = unit_bank;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      idle <= 1'b0;
    end else begin
      busy <= (|ctx_valid) | ~loop_free | (|bank_busy);
      idle <= ~(|ctx_valid) & loop_free & ~(|bank_busy) & (credit == 2'd1) & ~fwd_active;
    end
  end

endmodule
