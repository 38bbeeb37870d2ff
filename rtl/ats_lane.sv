// Transform lane, which transforms, quantizes and prices a unit under one pairing.
module ats_lane
  import ats_pkg::*;
#(
  parameter int N = COEFS_PER_CYCLE
) (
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

  // RESET
  // The reset pin is registered like every other input, so the logic
  // behind it leaves reset together with the top's own.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic                  cand_valid_q;
  logic [3:0]            cand_pair_q;
  logic                  cand_size_q;
  logic [QP_W-1:0]       cand_qp_q;
  logic                  cand_bank_q;
  logic                  res_valid_q;
  logic [RES_DATA_W-1:0] res_data_q;
  logic                  lvl_win_q;
  logic                  lvl_bank_q;
  logic                  lvl_rd_en_q;
  logic                  lvl_rd_bank_q;
  logic [5:0]            lvl_rd_addr_q;
  logic                  bist_en_q;
  logic                  bist_valid_q;
  logic                  bist_write_q;
  logic [5:0]            bist_addr_q;
  logic                  bist_data_q;
  logic [1:0]            bist_group_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid_q <= 1'b0;
      res_valid_q  <= 1'b0;
      lvl_win_q    <= 1'b0;
      lvl_rd_en_q  <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_valid_q <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid;
      res_valid_q  <= res_valid;
      lvl_win_q    <= lvl_win;
      lvl_rd_en_q  <= lvl_rd_en;
      bist_en_q    <= bist_en;
      bist_valid_q <= bist_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_pair_q   <= cand_pair;
    cand_size_q   <= cand_size;
    cand_qp_q     <= cand_qp;
    cand_bank_q   <= cand_bank;
    res_data_q    <= res_data;
    lvl_bank_q    <= lvl_bank;
    lvl_rd_bank_q <= lvl_rd_bank;
    lvl_rd_addr_q <= lvl_rd_addr;
    bist_write_q  <= bist_write;
    bist_addr_q   <= bist_addr[5:0];
    bist_data_q   <= bist_data;
    bist_group_q  <= bist_group;
  end

  // UNIT CONTEXT
  // A lane holds one unit at a time, so the next cand_valid must come after
  // the unit's cost_valid.
  logic       unit_size16;
  logic [1:0] unit_row_kind;
  logic [1:0] unit_column_kind;
  logic       unit_bank;
  logic [1:0] bank_size16;

  always_ff @(posedge clk) begin
    if (cand_valid_q) begin
      unit_size16      <= cand_size_q;
      unit_row_kind    <= 2'(cand_pair_q / 3);
      unit_column_kind <= 2'(cand_pair_q % 3);
      unit_bank        <= cand_bank_q;
      bank_size16[cand_bank_q] <= cand_size_q;
    end
  end

  // PASS 1
  logic        inter_write;
  logic [5:0]  inter_write_addr;
  logic [63:0] inter_write_data;
  logic [63:0] inter_write_mask;
  logic [6:0]  words_written;

  ats_lane_pass1 #(.N(N)) u_pass1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (cand_valid_q),
    .size16        (unit_size16),
    .kind          (unit_row_kind),
    .beat_valid    (res_valid_q),
    .beat_data     (res_data_q),
    .write_valid   (inter_write),
    .write_addr    (inter_write_addr),
    .write_data    (inter_write_data),
    .write_mask    (inter_write_mask),
    .words_written (words_written)
  );

  // PASS 2
  logic                inter_read;
  logic [5:0]          inter_read_addr;
  logic [63:0]         read_data [4];
  logic                coef_valid;
  logic [N*COEF_W-1:0] coef;
  logic [3:0]          coef_row;
  logic [3:0]          coef_col;
  logic                coef_last;

  ats_lane_pass2 #(.N(N)) u_pass2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .start         (cand_valid_q),
    .size16        (unit_size16),
    .kind          (unit_column_kind),
    .words_written (words_written),
    .read_valid    (inter_read),
    .read_addr     (inter_read_addr),
    .read_data     (read_data[{1'b0, unit_bank}]),
    .coef_valid    (coef_valid),
    .coef          (coef),
    .coef_row      (coef_row),
    .coef_col      (coef_col),
    .coef_last     (coef_last)
  );

  // QUANTIZATION
  logic        level_write;
  logic [5:0]  level_write_addr;
  logic [63:0] level_write_data;
  logic [63:0] level_write_mask;

  ats_lane_quant #(.N(N)) u_quant (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (cand_valid_q),
    .start_size16 (cand_size_q),
    .start_qp     (cand_qp_q),
    .size16       (unit_size16),
    .coef_valid   (coef_valid),
    .coef         (coef),
    .coef_row     (coef_row),
    .coef_col     (coef_col),
    .coef_last    (coef_last),
    .level_valid  (level_write),
    .level_addr   (level_write_addr),
    .level_data   (level_write_data),
    .level_mask   (level_write_mask),
    .cost_valid   (cost_valid),
    .cost_rate    (cost_rate),
    .cost_dist    (cost_dist),
    .cost_last    (cost_last)
  );

  // LEVEL OUTPUT
  logic [1:0] level_read;
  logic [5:0] level_read_addr;

  ats_lane_levels u_levels (
    .clk            (clk),
    .rst_n          (reset_n),
    .bank_size16    (bank_size16),
    .write_valid    (level_write),
    .write_bank     (unit_bank),
    .write_addr     (level_write_addr),
    .write_data     (level_write_data),
    .write_mask     (level_write_mask),
    .win            (lvl_win_q),
    .win_bank       (lvl_bank_q),
    .read_en        (lvl_rd_en_q),
    .read_bank      (lvl_rd_bank_q),
    .read_addr      (lvl_rd_addr_q),
    .bank_read      (level_read),
    .bank_read_addr (level_read_addr),
    .bank_read_data (read_data[2:3]),
    .lvl_valid      (lvl_valid),
    .lvl_dest       (lvl_dest),
    .lvl_data       (lvl_data)
  );

  // BIST
  logic bist_read_next;
  logic bist_write_next;

  ats_lane_bist u_bist (
    .clk             (clk),
    .rst_n           (reset_n),
    .bist_en         (bist_en_q),
    .bist_valid      (bist_valid_q),
    .bist_write      (bist_write_q),
    .bist_data       (bist_data_q),
    .bist_group      (bist_group_q),
    .bist_read_next  (bist_read_next),
    .bist_write_next (bist_write_next),
    .read_data       (read_data),
    .bist_fail       (bist_fail)
  );

  // REGISTER FILES
  // Banks 0 and 1 of the intermediate block, then banks 0 and 1 of the levels.
  logic [3:0]  ram_read;
  logic [5:0]  ram_read_addr [4];
  logic [3:0]  ram_write;
  logic [5:0]  ram_write_addr [4];
  logic [63:0] ram_write_data [4];
  logic [63:0] ram_write_mask [4];

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign ram_read[b]         = inter_read && unit_bank == 1'(b);
    assign ram_read_addr[b]    = inter_read_addr;
    assign ram_write[b]        = inter_write && unit_bank == 1'(b);
    assign ram_write_addr[b]   = inter_write_addr;
    assign ram_write_data[b]   = inter_write_data;
    assign ram_write_mask[b]   = inter_write_mask;
    assign ram_read[2+b]       = level_read[b];
    assign ram_read_addr[2+b]  = level_read_addr;
    assign ram_write[2+b]      = level_write && unit_bank == 1'(b);
    assign ram_write_addr[2+b] = level_write_addr;
    assign ram_write_data[2+b] = level_write_data;
    assign ram_write_mask[2+b] = level_write_mask;
  end

  for (genvar m = 0; m < 4; m++) begin : g_ram
    ats_sram_rf64x64 #(.MASKED(N < 4)) u_ram (
      .clk             (clk),
      .rst_n           (reset_n),
      .read_next       (ram_read[m]),
      .read_addr_next  (ram_read_addr[m]),
      .write_next      (ram_write[m]),
      .write_addr_next (ram_write_addr[m]),
      .write_data_next (ram_write_data[m]),
      .write_mask_next (ram_write_mask[m]),
      .read_data       (read_data[m]),
      .bist_en         (bist_en_q),
      .bist_read_next  (bist_read_next),
      .bist_write_next (bist_write_next),
      .bist_addr_next  (bist_addr_q),
      .bist_data_next  (bist_data_q)
    );
  end

  // SCAN
  // The chains are stitched after placement. Until then each output is
  // held low through its segment's lockup latch.
  for (genvar i = 0; i < 32; i++) begin : g_scan
    ats_lockup u_lockup (
      .clk (clk),
      .d   (1'b0),
      .q   (scan_out[i])
    );
  end

endmodule
