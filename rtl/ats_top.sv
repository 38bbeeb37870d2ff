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

endmodule
