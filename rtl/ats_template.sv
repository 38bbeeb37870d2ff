// Template partition: template store, cost predictor, ranker, inverse transform and write-back.
module ats_template
  import ats_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // UNIT SET-UP
  input  logic                   tpl_desc_valid,
  input  logic [DESC_W-1:0]      tpl_desc,
  input  logic [QP_W-1:0]        tpl_qp,
  input  logic                   tpl_valid,
  input  logic [PRED_DATA_W-1:0] tpl_data,
  output logic                   tpl_release,

  // UNIT START AND WRITE-BACK
  input  logic                   tpl_start,
  input  logic                   tpl_pred_valid,
  input  logic [PRED_DATA_W-1:0] tpl_pred_data,
  output logic                   tpl_done,

  // PAIRINGS
  output logic                   cand_valid,
  output logic [15:0]            cand_pair,
  output logic                   cand_size,
  output logic [QP_W-1:0]        cand_qp,

  // WINNER'S LEVELS
  input  logic                   lvl_valid,
  input  logic [3:0]             lvl_pair,
  input  logic [LVL_DATA_W-1:0]  lvl_data,

  // BIST
  input  logic                   bist_en,
  input  logic                   bist_valid,
  input  logic                   bist_write,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic [1:0]             bist_group,
  output logic [11:0]            bist_fail,

  // SCAN
  input  logic                   scan_en,
  input  logic [31:0]            scan_in,
  output logic [31:0]            scan_out
);

  // INPUT REGISTERS
  logic                   rst_n_q;
  logic                   desc_valid_q;
  logic [DESC_W-1:0]      desc_q;
  logic [QP_W-1:0]        qp_q;
  logic                   tpl_valid_q;
  logic [PRED_DATA_W-1:0] tpl_data_q;
  logic                   start_q;
  logic                   pred_valid_q;
  logic [PRED_DATA_W-1:0] pred_data_q;
  logic                   lvl_valid_q;
  logic [3:0]             lvl_pair_q;
  logic [LVL_DATA_W-1:0]  lvl_data_q;
  logic                   bist_en_q;
  logic                   bist_valid_q;
  logic                   bist_write_q;
  logic [7:0]             bist_addr_q;
  logic                   bist_data_q;
  logic [1:0]             bist_group_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      desc_valid_q <= 1'b0;
      tpl_valid_q  <= 1'b0;
      start_q      <= 1'b0;
      pred_valid_q <= 1'b0;
      lvl_valid_q  <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= tpl_desc_valid;
      tpl_valid_q  <= tpl_valid;
      start_q      <= tpl_start;
      pred_valid_q <= tpl_pred_valid;
      lvl_valid_q  <= lvl_valid;
      bist_en_q    <= bist_en;
      bist_valid_q <= bist_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_q       <= tpl_desc;
    qp_q         <= tpl_qp;
    tpl_data_q   <= tpl_data;
    pred_data_q  <= tpl_pred_data;
    lvl_pair_q   <= lvl_pair;
    lvl_data_q   <= lvl_data;
    bist_write_q <= bist_write;
    bist_addr_q  <= bist_addr;
    bist_data_q  <= bist_data;
    bist_group_q <= bist_group;
  end

  // DESCRIBED UNIT
  // The unit whose template prediction is in the buffer. Its costs may be
  // ready before tpl_start, and the pairings leave once both have happened.
  logic            desc_size;
  logic [8:0]      desc_x;
  logic [3:0]      desc_y;
  logic            desc_above;
  logic            desc_left;
  logic [QP_W-1:0] desc_qp;
  logic            desc_started;
  logic            ranked;
  logic            send;

  always_ff @(posedge clk) begin
    if (desc_valid_q) begin
      desc_size  <= desc_q[DESC_SIZE_BIT];
      desc_x     <= desc_q[DESC_X_LSB +: 9];
      desc_y     <= desc_q[DESC_Y_LSB +: 4];
      desc_above <= desc_q[DESC_ABOVE_BIT];
      desc_left  <= desc_q[DESC_LEFT_BIT];
      desc_qp    <= qp_q;
    end
  end

  // ACTIVE UNIT
  // The unit between tpl_start and its write-back.
  logic            unit_size;
  logic [8:0]      unit_x;
  logic [3:0]      unit_y;
  logic [QP_W-1:0] unit_qp;
  logic            unit_start;
  logic            unit_busy;
  logic            wb_done;

  always_ff @(posedge clk) begin
    if (start_q) begin
      unit_size <= desc_size;
      unit_x    <= desc_x;
      unit_y    <= desc_y;
      unit_qp   <= desc_qp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      unit_start   <= 1'b0;
      unit_busy    <= 1'b0;
      desc_started <= 1'b0;
    end else begin
      unit_start <= start_q;
      if (start_q) begin
        unit_busy <= 1'b1;
      end else if (wb_done) begin
        unit_busy <= 1'b0;
      end
      if (start_q) begin
        desc_started <= 1'b1;
      end else if (send) begin
        desc_started <= 1'b0;
      end
    end
  end

  // SHARED MULTIPLIERS
  // The column pass, the row pass and the cost predictor take turns. The
  // inverse transform owns the multipliers from a unit's first level beat to
  // the end of its row pass, and the cost predictor waits meanwhile.
  logic               inverse_busy;
  logic               column_valid;
  logic signed [15:0] column_level [4];
  logic signed [7:0]  column_coef [16];
  logic               row_valid;
  logic signed [15:0] row_sample [16];
  logic signed [7:0]  row_coef [4][16];
  logic               cost_request;
  logic signed [10:0] cost_sample [64];
  logic signed [7:0]  cost_coef [64];
  logic signed [23:0] product [64];
  logic signed [26:0] sum [8];

  ats_template_products u_products (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .column_valid (column_valid),
    .column_level (column_level),
    .column_coef  (column_coef),
    .row_valid    (row_valid),
    .row_sample   (row_sample),
    .row_coef     (row_coef),
    .cost_valid   (cost_request),
    .cost_sample  (cost_sample),
    .cost_coef    (cost_coef),
    .product      (product),
    .sum          (sum)
  );

  // COST PREDICTOR
  logic                    cost_size;
  logic                    above_req;
  logic                    above_grant;
  logic [3:0][159:0]       above_rd;
  logic                    left_go;
  logic                    left_req;
  logic [1:0]              left_step;
  logic [3:0][39:0]        left_rd;
  logic                    cost_valid;
  logic [2:0][TCOST_W-1:0] h_cost;
  logic [2:0][TCOST_W-1:0] v_cost;

  // The left columns wait for the write-back of the unit before this one.
  assign left_go   = desc_started || !unit_busy || wb_done;
  assign cost_size = desc_valid_q ? desc_q[DESC_SIZE_BIT] : desc_size;

  ats_template_cost u_cost (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .unit_valid     (desc_valid_q),
    .unit_size      (cost_size),
    .unit_half      (desc_x[0]),
    .tpl_valid      (tpl_valid_q),
    .tpl_data       (tpl_data_q),
    .above_req      (above_req),
    .above_grant    (above_grant),
    .above_rd       (above_rd),
    .left_go        (left_go),
    .left_req       (left_req),
    .left_step      (left_step),
    .left_rd        (left_rd),
    .mul_free       (!inverse_busy),
    .request        (cost_request),
    .request_sample (cost_sample),
    .request_coef   (cost_coef),
    .sum            (sum),
    .cost_valid     (cost_valid),
    .h_cost         (h_cost),
    .v_cost         (v_cost)
  );

  // RANKER
  logic        use_above;
  logic        use_left;
  logic        rank_done;
  logic [15:0] rank_pairs;

  ats_template_rank u_rank (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .start     (cost_valid),
    .use_above (use_above),
    .use_left  (use_left),
    .h_cost    (h_cost),
    .v_cost    (v_cost),
    .done      (rank_done),
    .pairs     (rank_pairs)
  );

  assign send = ranked && desc_started;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ranked <= 1'b0;
    end else if (rank_done) begin
      ranked <= 1'b1;
    end else if (send) begin
      ranked <= 1'b0;
    end
  end

  // INVERSE TRANSFORM
  logic                   rec_valid;
  logic [4:0]             rec_index;
  logic [PRED_DATA_W-1:0] rec_data;

  ats_template_inverse u_inverse (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .unit_start   (unit_start),
    .unit_size    (unit_size),
    .unit_qp      (unit_qp),
    .pred_valid   (pred_valid_q),
    .pred_size    (start_q ? desc_size : unit_size),
    .pred_data    (pred_data_q),
    .lvl_valid    (lvl_valid_q),
    .lvl_pair     (lvl_pair_q),
    .lvl_data     (lvl_data_q),
    .busy         (inverse_busy),
    .column_valid (column_valid),
    .column_level (column_level),
    .column_coef  (column_coef),
    .row_valid    (row_valid),
    .row_sample   (row_sample),
    .row_coef     (row_coef),
    .product      (product),
    .sum          (sum),
    .rec_valid    (rec_valid),
    .rec_index    (rec_index),
    .rec_data     (rec_data)
  );

  // STORE
  logic [11:0] fail;

  ats_template_store u_store (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .desc_size   (desc_size),
    .desc_x      (desc_x),
    .desc_y      (desc_y),
    .desc_above  (desc_above),
    .desc_left   (desc_left),
    .use_above   (use_above),
    .use_left    (use_left),
    .above_req   (above_req),
    .above_grant (above_grant),
    .above_rd    (above_rd),
    .left_req    (left_req),
    .left_step   (left_step),
    .left_rd     (left_rd),
    .unit_start  (unit_start),
    .unit_size   (unit_size),
    .unit_x      (unit_x),
    .unit_y      (unit_y),
    .rec_valid   (rec_valid),
    .rec_index   (rec_index),
    .rec_data    (rec_data),
    .wb_done     (wb_done),
    .bist_en     (bist_en_q),
    .bist_valid  (bist_valid_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_group  (bist_group_q),
    .bist_fail   (fail)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tpl_release <= 1'b0;
      tpl_done    <= 1'b0;
      cand_valid  <= 1'b0;
      bist_fail   <= '0;
    end else begin
      tpl_release <= send;
      tpl_done    <= wb_done;
      cand_valid  <= send;
      bist_fail   <= fail;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cand_pair <= rank_pairs;
      cand_size <= desc_size;
      cand_qp   <= desc_qp;
    end
  end

  // SCAN
  // The chains are stitched after placement. Until then each output is a
  // lockup latch holding 0.
  for (genvar chain = 0; chain < 32; chain++) begin : g_scan
    ats_lockup u_lockup (
      .clk (clk),
      .d   (1'b0),
      .q   (scan_out[chain])
    );
  end

endmodule
