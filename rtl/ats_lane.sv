// Transform lane: forward transform, quantization, rate and distortion of one pairing.
module ats_lane
  import ats_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CANDIDATE
  input  logic                  cand_valid,
  input  logic [3:0]            cand_pair,
  input  logic                  cand_size,
  input  logic [QP_W-1:0]       cand_qp,
  input  logic                  cand_bank,

  // RESIDUAL
  input  logic                  res_valid,
  input  logic [RES_DATA_W-1:0] res_data,

  // COST
  output logic                  cost_valid,
  output logic [RATE_W-1:0]     cost_rate,
  output logic [DIST_W-1:0]     cost_dist,
  output logic [LAST_W-1:0]     cost_last,

  // LEVELS
  input  logic                  lvl_win,
  input  logic                  lvl_bank,
  input  logic                  lvl_rd_en,
  input  logic                  lvl_rd_bank,
  input  logic [5:0]            lvl_rd_addr,
  output logic                  lvl_valid,
  output logic                  lvl_dest,
  output logic [LVL_DATA_W-1:0] lvl_data,

  // BIST
  input  logic                  bist_en,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic [1:0]            bist_group,
  output logic [3:0]            bist_fail,

  // SCAN
  input  logic                  scan_en,
  input  logic [31:0]           scan_in,
  output logic [31:0]           scan_out
);

endmodule
