// Behavioural stand-in for ats_lane with the partition's port contract and latencies.
module ats_lane
  import ats_pkg::*;
  import standin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cand_valid,
  input  logic [3:0]            cand_pair,
  input  logic                  cand_size,
  input  logic [QP_W-1:0]       cand_qp,
  input  logic                  cand_bank,
  input  logic                  res_valid,
  input  logic [RES_DATA_W-1:0] res_data,
  output logic                  cost_valid,
  output logic [RATE_W-1:0]     cost_rate,
  output logic [DIST_W-1:0]     cost_dist,
  output logic [LAST_W-1:0]     cost_last,
  input  logic                  lvl_win,
  input  logic                  lvl_bank,
  input  logic                  lvl_rd_en,
  input  logic                  lvl_rd_bank,
  input  logic [5:0]            lvl_rd_addr,
  output logic                  lvl_valid,
  output logic                  lvl_dest,
  output logic [LVL_DATA_W-1:0] lvl_data,
  input  logic                  bist_en,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic [1:0]            bist_group,
  output logic [3:0]            bist_fail,
  input  logic                  scan_en,
  input  logic [31:0]           scan_in,
  output logic [31:0]           scan_out
);

  // SETTINGS
  int    index;
  int    cost_delay = 20;
  int    fail_macro = -1;
  int    fail_addr  = -1;
  int    fail_nth   = 1;               // the read of the address that fails first
  string name;

  initial begin
    name  = $sformatf("%m");
    index = name.getc(name.len() - 1) - "0";
    void'($value$plusargs("cost_delay=%d", cost_delay));
    void'($value$plusargs("fail_macro=%d", fail_macro));
    void'($value$plusargs("fail_addr=%d", fail_addr));
    void'($value$plusargs("fail_nth=%d", fail_nth));
  end

  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // RESIDUAL AND COST
  logic                  expecting;
  logic [3:0]            pair;
  logic                  size;
  logic                  bank;
  int                    beats;
  logic [31:0]           digest;
  int                    res_since;                // cycles since the last residual beat
  int                    cost_timer;
  logic [LVL_DATA_W-1:0] levels [2][64];
  logic [3:0]            unit_pair;
  logic                  unit_size;
  logic                  unit_bank;
  logic [31:0]           unit_digest;

  always @(posedge clk) begin
    if (!reset_n) begin
      expecting    <= 1'b0;
      res_since    <= 0;
      cost_timer   <= 0;
      cost_valid   <= 1'b0;
    end else begin
      logic [3:0]  use_pair;
      logic        use_bank;
      logic        use_size;
      logic [31:0] use_digest;
      int          use_beats;

      use_pair   = cand_valid ? cand_pair : pair;
      use_bank   = cand_valid ? cand_bank : bank;
      use_size   = cand_valid ? cand_size : size;
      use_digest = cand_valid ? 32'd0 : digest;
      use_beats  = cand_valid ? 0 : beats;

      if (cand_valid) begin
        if (expecting)
          $error("%m: pairing while the previous residual is incomplete");
        if (cost_timer != 0)
          $error("%m: pairing before the previous cost was reported");
        expecting <= 1'b1;
        pair      <= cand_pair;
        size      <= cand_size;
        bank      <= cand_bank;
        beats     <= 0;
        digest    <= '0;
      end

      res_since <= res_valid ? 1 : res_since + 1;
      if (res_valid) begin
        if (!expecting && !cand_valid)
          $error("%m: residual beat without a pairing");
        if (use_beats != 0 && res_since != 4 / COEFS_PER_CYCLE)
          $error("%m: residual beat %0d cycles after the one before, not %0d", res_since, 4 / COEFS_PER_CYCLE);
        levels[use_bank][use_beats] <= levels_of(res_data, use_pair);
        digest <= fold(use_digest, res_data);
        beats  <= use_beats + 1;
        if (use_beats == (use_size ? 63 : 15)) begin
          expecting   <= 1'b0;
          cost_timer  <= cost_delay;
          unit_pair   <= use_pair;
          unit_size   <= use_size;
          unit_bank   <= use_bank;
          unit_digest <= fold(use_digest, res_data);
        end
      end

      cost_valid <= 1'b0;
      if (cost_timer != 0) begin
        cost_timer <= cost_timer - 1;
        if (cost_timer == 1) begin
          cost_valid <= 1'b1;
          cost_rate  <= rate_of(unit_digest, unit_pair);
          cost_dist  <= dist_of(unit_digest, unit_pair);
          cost_last  <= last_of(unit_digest, unit_pair);
        end
      end
    end
  end

  // LEVEL STREAM AND READS
  int              start_wait;
  logic            streaming;
  int              stream_beat;
  int              stream_total;
  logic            stream_bank;
  logic [2:0]      read_delay_en;
  logic [2:0]      read_delay_bank;
  logic [2:0][5:0] read_delay_addr;

  always @(posedge clk) begin
    if (!reset_n) begin
      start_wait    <= 0;
      streaming     <= 1'b0;
      read_delay_en <= '0;
      lvl_valid     <= 1'b0;
    end else begin
      logic emit;

      emit = (start_wait == 1) || streaming;
      if (lvl_win) begin
        if (start_wait != 0 || streaming)
          $error("%m: lvl_win during a stream");
        if (lvl_bank != unit_bank)
          $error("%m: lvl_win for bank %0d, unit in bank %0d", lvl_bank, unit_bank);
        start_wait   <= LANE_WIN_LAT - 1;
        stream_bank  <= lvl_bank;
        stream_beat  <= 0;
        stream_total <= unit_size ? 64 : 16;
      end else if (start_wait != 0) begin
        start_wait <= start_wait - 1;
      end

      read_delay_en   <= {read_delay_en[1:0], lvl_rd_en};
      read_delay_bank <= {read_delay_bank[1:0], lvl_rd_bank};
      read_delay_addr <= {read_delay_addr[1:0], lvl_rd_addr};

      lvl_valid <= 1'b0;
      if (emit) begin
        if (read_delay_en[2])
          $error("%m: a packer read answers inside the level stream");
        lvl_valid   <= 1'b1;
        lvl_dest    <= 1'b0;
        lvl_data    <= levels[stream_bank][stream_beat];
        stream_beat <= stream_beat + 1;
        streaming   <= stream_beat + 1 != stream_total;
      end else if (read_delay_en[2]) begin
        lvl_valid <= 1'b1;
        lvl_dest  <= 1'b1;
        lvl_data  <= levels[read_delay_bank[2]][read_delay_addr[2]];
      end
    end
  end

  // BIST
  int                     settle;
  logic                   bist_en_previous;
  logic [BIST_LAT-2:0]    fail_delay_en;
  logic [BIST_LAT-2:0][3:0] fail_delay_bits;
  int                     ops;
  int                     reads_of_address;

  always @(posedge clk) begin
    if (!reset_n) begin
      bist_fail        <= '0;
      bist_en_previous <= 1'b0;
      settle           <= 0;
      fail_delay_en    <= '0;
      ops              <= 0;
      reads_of_address <= 0;
    end else begin
      logic [3:0] hit;
      logic       counted;

      bist_en_previous <= bist_en;
      if (bist_en != bist_en_previous)
        settle <= BIST_SETTLE - 1;
      else if (settle != 0)
        settle <= settle - 1;
      if (bist_valid && (!bist_en || settle != 0 || bist_en != bist_en_previous))
        $error("%m: BIST command outside the settled select");
      if (bist_en && (cand_valid || res_valid || lvl_win || lvl_rd_en))
        $error("%m: functional traffic while bist_en is high");
      if (bist_en && !bist_en_previous)
        ops <= 0;
      else if (bist_valid && bist_group == 2'(BIST_GROUP_64))
        ops <= ops + 1;
      if (!bist_en && bist_en_previous && ops != 640)
        $error("%m: %0d March operations on the 64-word group, expected 640", ops);

      counted = bist_valid && !bist_write && bist_group == 2'(BIST_GROUP_64) && int'(bist_addr) == fail_addr;
      if (bist_en && !bist_en_previous)
        reads_of_address <= 0;
      else if (counted)
        reads_of_address <= reads_of_address + 1;
      hit = '0;
      for (int j = 0; j < 4; j++)
        if (counted && fail_macro == 12 + 4 * index + j && reads_of_address + 1 >= fail_nth)
          hit[j] = 1'b1;
      fail_delay_en   <= {fail_delay_en[BIST_LAT-3:0], |hit};
      fail_delay_bits <= {fail_delay_bits[BIST_LAT-3:0], hit};
      if (bist_en && !bist_en_previous)
        bist_fail <= '0;
      else if (fail_delay_en[BIST_LAT-2])
        bist_fail <= bist_fail | fail_delay_bits[BIST_LAT-2];
    end
  end

endmodule
