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

endmodule
