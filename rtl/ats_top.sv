// Henrietta-ATS top: input buffers, decision, level mux, output packer, registers and BIST.
module ats_top
  import ats_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // INTRA PREDICTOR
  input  logic                   ip_desc_valid,
  output logic                   ip_desc_ready,
  input  logic [DESC_W-1:0]      ip_desc_data,
  input  logic                   ip_res_valid,
  output logic                   ip_res_ready,
  input  logic [RES_DATA_W-1:0]  ip_res_data,
  input  logic                   ip_pred_valid,
  output logic                   ip_pred_ready,
  input  logic [PRED_DATA_W-1:0] ip_pred_data,
  input  logic                   ip_tpl_valid,
  output logic                   ip_tpl_ready,
  input  logic [PRED_DATA_W-1:0] ip_tpl_data,

  // ENTROPY CODER
  output logic                   ec_valid,
  input  logic                   ec_ready,
  output logic [LVL_DATA_W-1:0]  ec_levels,
  output logic [SIDE_W-1:0]      ec_side,

  // REGISTER PORT
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [31:0]            scan_in,
  output logic [31:0]            scan_out
);

  // RESETS AND REGISTER PORT CLOCK
  logic partition_rst_n;
  logic top_rst_n;
  logic reg_clk_int;
  logic reg_side_rst_n;

  ats_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n),
    .top_rst_n       (top_rst_n),
    .reg_clk_int     (reg_clk_int),
    .reg_side_rst_n  (reg_side_rst_n)
  );

  // REGISTER PORT
  logic        request;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;
  logic        back_ack;
  logic [31:0] back_rdata;
  logic        back_alive;

  ats_top_reg_front u_reg_front (
    .clk           (reg_clk_int),
    .rst_n         (reg_side_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .back_ack      (back_ack),
    .back_rdata    (back_rdata),
    .back_alive    (back_alive)
  );

  logic                   cfg_hold;
  logic [QP_W-1:0]        cfg_qp;
  logic [LAMBDA_W-1:0]    cfg_lambda;
  logic                   unit_done;
  logic                   unit_done_bank;
  logic                   status_busy;
  logic                   status_idle;
  logic                   bist_start;
  logic                   bist_running;
  logic                   bist_done;
  logic                   bist_failed;
  logic                   bist_refused;
  logic [MACRO_COUNT-1:0] bist_fail_bits;
  logic                   bist_first_valid;
  logic [5:0]             bist_first_macro;
  logic [7:0]             bist_first_addr;
  logic [31:0]            bist_cycles;
  logic [1:0]             ctx_valid;
  logic                   status_empty;

  // Empty is registered as the scheduler registers busy from the same
  // contexts, so that a STATUS read never pairs a taken descriptor with the
  // busy bit of the cycle before it.
  always_ff @(posedge clk) begin
    if (!top_rst_n)
      status_empty <= 1'b1;
    else
      status_empty <= ~|ctx_valid;
  end

  ats_top_reg_back u_reg_back (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .request          (request),
    .request_we       (request_we),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .back_ack         (back_ack),
    .back_rdata       (back_rdata),
    .back_alive       (back_alive),
    .cfg_hold         (cfg_hold),
    .cfg_qp           (cfg_qp),
    .cfg_lambda       (cfg_lambda),
    .unit_done        (unit_done),
    .status_busy      (status_busy),
    .status_empty     (status_empty),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_failed      (bist_failed),
    .bist_refused     (bist_refused),
    .bist_fail_bits   (bist_fail_bits),
    .bist_first_valid (bist_first_valid),
    .bist_first_macro (bist_first_macro),
    .bist_first_addr  (bist_first_addr),
    .bist_cycles      (bist_cycles)
  );

  // BIST CONTROLLER
  logic        bist_block;
  logic        bist_clear;
  logic        bist_en;
  logic [4:0]  partition_bist_en;
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [1:0]  bist_group;
  logic [11:0] template_fail;
  logic [3:0][3:0] lane_fail;
  logic [7:0]  input_fail;

  ats_top_bist u_bist (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .start             (bist_start),
    .idle              (status_idle),
    .block             (bist_block),
    .clear             (bist_clear),
    .bist_en           (bist_en),
    .partition_bist_en (partition_bist_en),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_group        (bist_group),
    .partition_fail    ({lane_fail, template_fail}),
    .top_fail          (input_fail),
    .running           (bist_running),
    .done              (bist_done),
    .failed            (bist_failed),
    .refused           (bist_refused),
    .fail_bits         (bist_fail_bits),
    .first_valid       (bist_first_valid),
    .first_macro       (bist_first_macro),
    .first_addr        (bist_first_addr),
    .cycles            (bist_cycles)
  );

  // INPUT BUFFERS
  logic [1:0][DESC_W-1:0]   ctx_desc;
  logic [1:0][QP_W-1:0]     ctx_qp;
  logic [1:0][LAMBDA_W-1:0] ctx_lambda;
  logic [1:0]               res_full;
  logic [1:0]               pred_full;
  logic [1:0][5:0]          tpl_count;
  logic                     free;
  logic                     free_slot;
  logic                     res_read_en;
  logic                     res_read_bank;
  logic [5:0]               res_read_beat;
  logic [RES_DATA_W-1:0]    res_read_data;
  logic                     pred_read_en;
  logic                     pred_read_bank;
  logic [4:0]               pred_read_beat;
  logic [PRED_DATA_W-1:0]   pred_read_data;
  logic                     tpl_read_en;
  logic                     tpl_read_bank;
  logic [4:0]               tpl_read_beat;
  logic [PRED_DATA_W-1:0]   tpl_read_data;

  ats_top_input u_input (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ip_desc_valid  (ip_desc_valid),
    .ip_desc_ready  (ip_desc_ready),
    .ip_desc_data   (ip_desc_data),
    .ip_res_valid   (ip_res_valid),
    .ip_res_ready   (ip_res_ready),
    .ip_res_data    (ip_res_data),
    .ip_pred_valid  (ip_pred_valid),
    .ip_pred_ready  (ip_pred_ready),
    .ip_pred_data   (ip_pred_data),
    .ip_tpl_valid   (ip_tpl_valid),
    .ip_tpl_ready   (ip_tpl_ready),
    .ip_tpl_data    (ip_tpl_data),
    .cfg_hold       (cfg_hold),
    .cfg_qp         (cfg_qp),
    .cfg_lambda     (cfg_lambda),
    .block          (bist_block),
    .clear          (bist_clear),
    .ctx_valid      (ctx_valid),
    .ctx_desc       (ctx_desc),
    .ctx_qp         (ctx_qp),
    .ctx_lambda     (ctx_lambda),
    .res_full       (res_full),
    .pred_full      (pred_full),
    .tpl_count      (tpl_count),
    .free           (free),
    .free_slot      (free_slot),
    .res_read_en    (res_read_en),
    .res_read_bank  (res_read_bank),
    .res_read_beat  (res_read_beat),
    .res_read_data  (res_read_data),
    .pred_read_en   (pred_read_en),
    .pred_read_bank (pred_read_bank),
    .pred_read_beat (pred_read_beat),
    .pred_read_data (pred_read_data),
    .tpl_read_en    (tpl_read_en),
    .tpl_read_bank  (tpl_read_bank),
    .tpl_read_beat  (tpl_read_beat),
    .tpl_read_data  (tpl_read_data),
    .bist_en        (bist_en),
    .bist_valid     (bist_valid & (bist_group == 2'(BIST_GROUP_32))),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr[4:0]),
    .bist_data      (bist_data),
    .bist_fail      (input_fail)
  );

  // UNIT SCHEDULER
  logic                   tpl_desc_valid;
  logic [DESC_W-1:0]      tpl_desc;
  logic [QP_W-1:0]        tpl_qp;
  logic                   tpl_valid;
  logic [PRED_DATA_W-1:0] tpl_data;
  logic                   tpl_release;
  logic                   tpl_start;
  logic                   tpl_pred_valid;
  logic [PRED_DATA_W-1:0] tpl_pred_data;
  logic                   tpl_done;
  logic                   pair_valid;
  logic [15:0]            pair_lanes;
  logic                   pair_size;
  logic [QP_W-1:0]        pair_qp;
  logic                   cand_valid;
  logic [15:0]            cand_pair;
  logic                   cand_size;
  logic [QP_W-1:0]        cand_qp;
  logic                   cand_bank;
  logic                   res_valid;
  logic [RES_DATA_W-1:0]  res_data;
  logic                   unit_bank;
  logic                   unit_size;
  logic [LAMBDA_W-1:0]    unit_lambda;
  logic [15:0]            unit_pairs;

  ats_top_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .ctx_valid         (ctx_valid),
    .ctx_desc          (ctx_desc),
    .ctx_qp            (ctx_qp),
    .ctx_lambda        (ctx_lambda),
    .res_full          (res_full),
    .pred_full         (pred_full),
    .tpl_count         (tpl_count),
    .free              (free),
    .free_slot         (free_slot),
    .res_read_en       (res_read_en),
    .res_read_bank     (res_read_bank),
    .res_read_beat     (res_read_beat),
    .res_read_data     (res_read_data),
    .pred_read_en      (pred_read_en),
    .pred_read_bank    (pred_read_bank),
    .pred_read_beat    (pred_read_beat),
    .pred_read_data    (pred_read_data),
    .tpl_read_en       (tpl_read_en),
    .tpl_read_bank     (tpl_read_bank),
    .tpl_read_beat     (tpl_read_beat),
    .tpl_read_data     (tpl_read_data),
    .tpl_desc_valid    (tpl_desc_valid),
    .tpl_desc          (tpl_desc),
    .tpl_qp            (tpl_qp),
    .tpl_valid         (tpl_valid),
    .tpl_data          (tpl_data),
    .tpl_release       (tpl_release),
    .tpl_start         (tpl_start),
    .tpl_pred_valid    (tpl_pred_valid),
    .tpl_pred_data     (tpl_pred_data),
    .tpl_done          (tpl_done),
    .pair_valid        (pair_valid),
    .pair_lanes        (pair_lanes),
    .pair_size         (pair_size),
    .pair_qp           (pair_qp),
    .cand_valid        (cand_valid),
    .cand_pair         (cand_pair),
    .cand_size         (cand_size),
    .cand_qp           (cand_qp),
    .cand_bank         (cand_bank),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .unit_bank         (unit_bank),
    .unit_size         (unit_size),
    .unit_lambda       (unit_lambda),
    .unit_pairs        (unit_pairs),
    .bank_release      (unit_done),
    .bank_release_slot (unit_done_bank),
    .busy              (status_busy),
    .idle              (status_idle)
  );

  // DECISION
  logic [3:0]                 cost_valid;
  logic [3:0][RATE_W-1:0]     cost_rate;
  logic [3:0][DIST_W-1:0]     cost_dist;
  logic [3:0][LAST_W-1:0]     cost_last;
  logic [3:0]                 lvl_win;
  logic                       lvl_bank;
  logic [3:0]                 lvl_pair;
  logic                       decided;
  logic [1:0]                 decided_lane;
  logic                       decided_bank;
  logic                       decided_size;
  logic [LAST_W-1:0]          decided_last;
  logic                       stream_done;
  logic                       stream_block;

  ats_top_decision u_decision (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .cost_valid   (cost_valid),
    .cost_rate    (cost_rate),
    .cost_dist    (cost_dist),
    .cost_last    (cost_last),
    .unit_bank    (unit_bank),
    .unit_size    (unit_size),
    .unit_lambda  (unit_lambda),
    .unit_pairs   (unit_pairs),
    .lvl_win      (lvl_win),
    .lvl_bank     (lvl_bank),
    .lvl_pair     (lvl_pair),
    .decided      (decided),
    .decided_lane (decided_lane),
    .decided_bank (decided_bank),
    .decided_size (decided_size),
    .decided_last (decided_last),
    .stream_done  (stream_done),
    .stream_block (stream_block)
  );

  // LEVEL MUX
  logic [3:0]                 lane_lvl_valid;
  logic [3:0]                 lane_lvl_dest;
  logic [3:0][LVL_DATA_W-1:0] lane_lvl_data;
  logic                       tpl_lvl_valid;
  logic [LVL_DATA_W-1:0]      tpl_lvl_data;
  logic                       pack_valid;
  logic [LVL_DATA_W-1:0]      pack_data;

  ats_top_level_mux u_level_mux (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .lane_valid    (lane_lvl_valid),
    .lane_dest     (lane_lvl_dest),
    .lane_data     (lane_lvl_data),
    .stream_size   (decided_size),
    .tpl_lvl_valid (tpl_lvl_valid),
    .tpl_lvl_data  (tpl_lvl_data),
    .stream_done   (stream_done),
    .pack_valid    (pack_valid),
    .pack_data     (pack_data)
  );

  // OUTPUT PACKER
  logic [3:0] lvl_rd_en;
  logic       lvl_rd_bank;
  logic [5:0] lvl_rd_addr;

  ats_top_packer u_packer (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .decided        (decided),
    .decided_lane   (decided_lane),
    .decided_bank   (decided_bank),
    .decided_size   (decided_size),
    .decided_pair   (lvl_pair),
    .decided_last   (decided_last),
    .stream_done    (stream_done),
    .stream_block   (stream_block),
    .lvl_rd_en      (lvl_rd_en),
    .lvl_rd_bank    (lvl_rd_bank),
    .lvl_rd_addr    (lvl_rd_addr),
    .pack_valid     (pack_valid),
    .pack_data      (pack_data),
    .ec_valid       (ec_valid),
    .ec_ready       (ec_ready),
    .ec_levels      (ec_levels),
    .ec_side        (ec_side),
    .unit_done      (unit_done),
    .unit_done_bank (unit_done_bank)
  );

  // TEMPLATE PARTITION
  logic [31:0] template_scan_in;
  logic [31:0] template_scan_out;

  ats_template u_template (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .tpl_desc_valid (tpl_desc_valid),
    .tpl_desc       (tpl_desc),
    .tpl_qp         (tpl_qp),
    .tpl_valid      (tpl_valid),
    .tpl_data       (tpl_data),
    .tpl_release    (tpl_release),
    .tpl_start      (tpl_start),
    .tpl_pred_valid (tpl_pred_valid),
    .tpl_pred_data  (tpl_pred_data),
    .tpl_done       (tpl_done),
    .cand_valid     (pair_valid),
    .cand_pair      (pair_lanes),
    .cand_size      (pair_size),
    .cand_qp        (pair_qp),
    .lvl_valid      (tpl_lvl_valid),
    .lvl_pair       (lvl_pair),
    .lvl_data       (tpl_lvl_data),
    .bist_en        (partition_bist_en[4]),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_group     (bist_group),
    .bist_fail      (template_fail),
    .scan_en        (scan_en),
    .scan_in        (template_scan_in),
    .scan_out       (template_scan_out)
  );

  // LANES
  // Scan order: scan_in, lane 0, lane 2, template, lane 3, lane 1, scan_out.
  logic [3:0][31:0] lane_scan_in;
  logic [3:0][31:0] lane_scan_out;

  assign lane_scan_in[0]  = scan_in;
  assign lane_scan_in[2]  = lane_scan_out[0];
  assign template_scan_in = lane_scan_out[2];
  assign lane_scan_in[3]  = template_scan_out;
  assign lane_scan_in[1]  = lane_scan_out[3];
  assign scan_out         = lane_scan_out[1];

  ats_lane u_lane0 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .cand_valid  (cand_valid),
    .cand_pair   (cand_pair[3:0]),
    .cand_size   (cand_size),
    .cand_qp     (cand_qp),
    .cand_bank   (cand_bank),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cost_valid  (cost_valid[0]),
    .cost_rate   (cost_rate[0]),
    .cost_dist   (cost_dist[0]),
    .cost_last   (cost_last[0]),
    .lvl_win     (lvl_win[0]),
    .lvl_bank    (lvl_bank),
    .lvl_rd_en   (lvl_rd_en[0]),
    .lvl_rd_bank (lvl_rd_bank),
    .lvl_rd_addr (lvl_rd_addr),
    .lvl_valid   (lane_lvl_valid[0]),
    .lvl_dest    (lane_lvl_dest[0]),
    .lvl_data    (lane_lvl_data[0]),
    .bist_en     (partition_bist_en[0]),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_group  (bist_group),
    .bist_fail   (lane_fail[0]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_in[0]),
    .scan_out    (lane_scan_out[0])
  );

  ats_lane u_lane1 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .cand_valid  (cand_valid),
    .cand_pair   (cand_pair[7:4]),
    .cand_size   (cand_size),
    .cand_qp     (cand_qp),
    .cand_bank   (cand_bank),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cost_valid  (cost_valid[1]),
    .cost_rate   (cost_rate[1]),
    .cost_dist   (cost_dist[1]),
    .cost_last   (cost_last[1]),
    .lvl_win     (lvl_win[1]),
    .lvl_bank    (lvl_bank),
    .lvl_rd_en   (lvl_rd_en[1]),
    .lvl_rd_bank (lvl_rd_bank),
    .lvl_rd_addr (lvl_rd_addr),
    .lvl_valid   (lane_lvl_valid[1]),
    .lvl_dest    (lane_lvl_dest[1]),
    .lvl_data    (lane_lvl_data[1]),
    .bist_en     (partition_bist_en[1]),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_group  (bist_group),
    .bist_fail   (lane_fail[1]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_in[1]),
    .scan_out    (lane_scan_out[1])
  );

  ats_lane u_lane2 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .cand_valid  (cand_valid),
    .cand_pair   (cand_pair[11:8]),
    .cand_size   (cand_size),
    .cand_qp     (cand_qp),
    .cand_bank   (cand_bank),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cost_valid  (cost_valid[2]),
    .cost_rate   (cost_rate[2]),
    .cost_dist   (cost_dist[2]),
    .cost_last   (cost_last[2]),
    .lvl_win     (lvl_win[2]),
    .lvl_bank    (lvl_bank),
    .lvl_rd_en   (lvl_rd_en[2]),
    .lvl_rd_bank (lvl_rd_bank),
    .lvl_rd_addr (lvl_rd_addr),
    .lvl_valid   (lane_lvl_valid[2]),
    .lvl_dest    (lane_lvl_dest[2]),
    .lvl_data    (lane_lvl_data[2]),
    .bist_en     (partition_bist_en[2]),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_group  (bist_group),
    .bist_fail   (lane_fail[2]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_in[2]),
    .scan_out    (lane_scan_out[2])
  );

  ats_lane u_lane3 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .cand_valid  (cand_valid),
    .cand_pair   (cand_pair[15:12]),
    .cand_size   (cand_size),
    .cand_qp     (cand_qp),
    .cand_bank   (cand_bank),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cost_valid  (cost_valid[3]),
    .cost_rate   (cost_rate[3]),
    .cost_dist   (cost_dist[3]),
    .cost_last   (cost_last[3]),
    .lvl_win     (lvl_win[3]),
    .lvl_bank    (lvl_bank),
    .lvl_rd_en   (lvl_rd_en[3]),
    .lvl_rd_bank (lvl_rd_bank),
    .lvl_rd_addr (lvl_rd_addr),
    .lvl_valid   (lane_lvl_valid[3]),
    .lvl_dest    (lane_lvl_dest[3]),
    .lvl_data    (lane_lvl_data[3]),
    .bist_en     (partition_bist_en[3]),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_group  (bist_group),
    .bist_fail   (lane_fail[3]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_in[3]),
    .scan_out    (lane_scan_out[3])
  );

endmodule
