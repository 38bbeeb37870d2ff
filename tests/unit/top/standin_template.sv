// Behavioural stand-in for ats_template with the partition's port contract.
module ats_template
  import ats_pkg::*;
  import standin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tpl_desc_valid,
  input  logic [DESC_W-1:0]      tpl_desc,
  input  logic [QP_W-1:0]        tpl_qp,
  input  logic                   tpl_valid,
  input  logic [PRED_DATA_W-1:0] tpl_data,
  output logic                   tpl_release,
  input  logic                   tpl_start,
  input  logic                   tpl_pred_valid,
  input  logic [PRED_DATA_W-1:0] tpl_pred_data,
  output logic                   tpl_done,
  output logic                   cand_valid,
  output logic [15:0]            cand_pair,
  output logic                   cand_size,
  output logic [QP_W-1:0]        cand_qp,
  input  logic                   lvl_valid,
  input  logic [3:0]             lvl_pair,
  input  logic [LVL_DATA_W-1:0]  lvl_data,
  input  logic                   bist_en,
  input  logic                   bist_valid,
  input  logic                   bist_write,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic [1:0]             bist_group,
  output logic [11:0]            bist_fail,
  input  logic                   scan_en,
  input  logic [31:0]            scan_in,
  output logic [31:0]            scan_out
);

  // SETTINGS
  int cand_delay    = 40;
  int release_delay = 8;
  int done_delay    = 60;
  int fail_macro    = -1;
  int fail_addr     = -1;
  int fail_nth      = 1;              // the read of the address that fails first

  initial begin
    void'($value$plusargs("cand_delay=%d", cand_delay));
    void'($value$plusargs("release_delay=%d", release_delay));
    void'($value$plusargs("done_delay=%d", done_delay));
    void'($value$plusargs("fail_macro=%d", fail_macro));
    void'($value$plusargs("fail_addr=%d", fail_addr));
    void'($value$plusargs("fail_nth=%d", fail_nth));
  end

  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // RECORDS FOR THE TESTBENCH
  logic [DESC_W-1:0]      seen_desc [$];
  logic [QP_W-1:0]        seen_qp [$];
  logic [PRED_DATA_W-1:0] seen_tpl [$];
  logic [PRED_DATA_W-1:0] seen_pred [$];
  logic [LVL_DATA_W-1:0]  seen_levels [$];
  logic [3:0]             seen_pair [$];
  int                     starts;

  // UNIT SET-UP
  logic              held;            // a descriptor is in the template buffer
  logic [DESC_W-1:0] held_desc;
  logic [QP_W-1:0]   held_qp;
  int                held_beats;
  logic              loop_busy;       // between start and done
  int                release_timer;
  int                cand_timer;
  int                pred_beats;
  int                pred_total;
  int                lvl_beats;
  int                lvl_total;
  int                done_timer;
  logic [DESC_W-1:0] loop_desc;
  logic [QP_W-1:0]   loop_qp;
  logic [3:0]        stream_pair;

  always @(posedge clk) begin
    if (!reset_n) begin
      held          <= 1'b0;
      loop_busy     <= 1'b0;
      release_timer <= 0;
      cand_timer    <= 0;
      done_timer    <= 0;
      pred_total    <= 0;
      pred_beats    <= 0;
      lvl_total     <= 0;
      lvl_beats     <= 0;
      tpl_release   <= 1'b0;
      tpl_done      <= 1'b0;
      cand_valid    <= 1'b0;
      seen_desc.delete();
      seen_qp.delete();
      seen_tpl.delete();
      seen_pred.delete();
      seen_levels.delete();
      seen_pair.delete();
      starts        <= 0;
    end else begin
      tpl_release <= 1'b0;
      tpl_done    <= 1'b0;
      cand_valid  <= 1'b0;

      if (tpl_desc_valid) begin
        if (held)
          $error("%m: descriptor sent without a credit");
        held       <= 1'b1;
        held_desc  <= tpl_desc;
        held_qp    <= tpl_qp;
        held_beats <= 0;
        seen_desc.push_back(tpl_desc);
        seen_qp.push_back(tpl_qp);
      end
      if (tpl_valid) begin
        if (!held && !tpl_desc_valid)
          $error("%m: template beat without a descriptor");
        if (held_beats == (held_desc[DESC_SIZE_BIT] ? 32 : 16))
          $error("%m: too many template beats");
        held_beats <= held_beats + 1;
        seen_tpl.push_back(tpl_data);
      end

      if (tpl_start) begin
        if (!held || held_beats != (held_desc[DESC_SIZE_BIT] ? 32 : 16))
          $error("%m: start without a complete template");
        if (loop_busy)
          $error("%m: start before the previous unit's write-back");
        loop_busy     <= 1'b1;
        loop_desc     <= held_desc;
        loop_qp       <= held_qp;
        release_timer <= release_delay;
        cand_timer    <= cand_delay;
        pred_beats    <= 0;
        pred_total    <= held_desc[DESC_SIZE_BIT] ? 28 : 12;
        lvl_beats     <= 0;
        lvl_total     <= held_desc[DESC_SIZE_BIT] ? 64 : 16;
        starts        <= starts + 1;
      end

      if (tpl_pred_valid) begin
        if (!loop_busy || pred_beats == pred_total)
          $error("%m: unexpected prediction edge beat");
        pred_beats <= pred_beats + 1;
        seen_pred.push_back(tpl_pred_data);
      end

      if (release_timer != 0) begin
        release_timer <= release_timer - 1;
        if (release_timer == 1) begin
          held        <= 1'b0;
          tpl_release <= 1'b1;
        end
      end

      if (cand_timer != 0) begin
        cand_timer <= cand_timer - 1;
        if (cand_timer == 1) begin
          cand_valid <= 1'b1;
          cand_pair  <= pairs_of(loop_desc);
          cand_size  <= loop_desc[DESC_SIZE_BIT];
          cand_qp    <= loop_qp;
        end
      end

      if (lvl_valid) begin
        if (!loop_busy || lvl_beats == lvl_total)
          $error("%m: unexpected level beat");
        if (lvl_beats != 0 && lvl_pair != stream_pair)
          $error("%m: lvl_pair changed during the stream");
        stream_pair <= lvl_pair;
        lvl_beats   <= lvl_beats + 1;
        seen_levels.push_back(lvl_data);
        if (lvl_beats == 0)
          seen_pair.push_back(lvl_pair);
        if (lvl_beats + 1 == lvl_total)
          done_timer <= done_delay;
      end

      if (done_timer != 0) begin
        done_timer <= done_timer - 1;
        if (done_timer == 1) begin
          if (pred_beats != pred_total)
            $error("%m: write-back before all prediction edge beats");
          loop_busy <= 1'b0;
          tpl_done  <= 1'b1;
        end
      end
    end
  end

  // BIST
  int                        settle;
  logic                      bist_en_previous;
  logic [BIST_LAT-2:0]       fail_delay_en;
  logic [BIST_LAT-2:0][11:0] fail_delay_bits;
  int                        ops_256;
  int                        ops_32;
  int                        reads_of_address;

  always @(posedge clk) begin
    if (!reset_n) begin
      bist_fail        <= '0;
      bist_en_previous <= 1'b0;
      settle           <= 0;
      fail_delay_en    <= '0;
      ops_256          <= 0;
      ops_32           <= 0;
      reads_of_address <= 0;
    end else begin
      logic [11:0] hit;
      logic        counted;

      bist_en_previous <= bist_en;
      if (bist_en != bist_en_previous)
        settle <= BIST_SETTLE - 1;
      else if (settle != 0)
        settle <= settle - 1;
      if (bist_valid && (!bist_en || settle != 0 || bist_en != bist_en_previous))
        $error("%m: BIST command outside the settled select");
      if (bist_en && (tpl_desc_valid || tpl_valid || tpl_start || tpl_pred_valid || lvl_valid))
        $error("%m: functional traffic while bist_en is high");
      if (bist_en && !bist_en_previous) begin
        ops_256 <= 0;
        ops_32  <= 0;
      end else if (bist_valid && bist_group == 2'(BIST_GROUP_256)) begin
        ops_256 <= ops_256 + 1;
      end else if (bist_valid && bist_group == 2'(BIST_GROUP_32)) begin
        ops_32 <= ops_32 + 1;
      end
      if (!bist_en && bist_en_previous && (ops_256 != 2560 || ops_32 != 320))
        $error("%m: %0d and %0d March operations, expected 2560 and 320", ops_256, ops_32);
      counted = bist_valid && !bist_write && int'(bist_addr) == fail_addr && fail_macro >= 0 && fail_macro < 12
                && bist_group == ((fail_macro < 8) ? 2'(BIST_GROUP_256) : 2'(BIST_GROUP_32));
      if (bist_en && !bist_en_previous)
        reads_of_address <= 0;
      else if (counted)
        reads_of_address <= reads_of_address + 1;
      hit = '0;
      for (int j = 0; j < 12; j++)
        if (counted && fail_macro == j && reads_of_address + 1 >= fail_nth)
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
