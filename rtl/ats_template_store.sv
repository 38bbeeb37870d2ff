// Template store: above rows and left columns in SRAM, their valid bits, write-back and BIST.
module ats_template_store
  import ats_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // DESCRIBED UNIT
  input  logic                        desc_size,
  input  logic [8:0]                  desc_x,
  input  logic [3:0]                  desc_y,
  input  logic                        desc_above,
  input  logic                        desc_left,
  output logic                        use_above,
  output logic                        use_left,

  // TEMPLATE READS
  input  logic                        above_req,
  output logic                        above_grant,
  output logic [3:0][159:0]           above_rd,
  input  logic                        left_req,
  input  logic [1:0]                  left_step,
  output logic [3:0][39:0]            left_rd,

  // ACTIVE UNIT WRITE-BACK
  input  logic                        unit_start,      // the active unit's context is loaded
  input  logic                        unit_size,
  input  logic [8:0]                  unit_x,
  input  logic [3:0]                  unit_y,
  input  logic                        rec_valid,
  input  logic [4:0]                  rec_index,
  input  logic [PRED_DATA_W-1:0]      rec_data,
  output logic                        wb_done,

  // BIST
  input  logic                        bist_en,
  input  logic                        bist_valid,
  input  logic                        bist_write,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic [1:0]                  bist_group,
  output logic [11:0]                 bist_fail
);

  // VALID BITS
  // One bit per 8 columns of the above rows and per 8 rows of the left
  // columns. They clear while bist_en is high, so the store is empty once
  // BIST ends. The above lookup takes two cycles, a 32-bit slice first and
  // then the unit's bits.
  logic [479:0] above_valid;
  logic [15:0]  left_valid;
  logic [31:0]  above_slice;
  logic [1:0]   above_pair;
  logic [1:0]   left_pair;

  always_ff @(posedge clk) begin
    above_slice <= above_valid[{desc_x[8:5], 5'd0} +: 32];
  end

  assign above_pair = above_slice[{desc_x[4:1], 1'b0} +: 2];
  assign left_pair  = left_valid[{desc_y[3:1], 1'b0} +: 2];

  always_ff @(posedge clk) begin
    use_above <= desc_above && (desc_size ? (&above_pair) : above_pair[desc_x[0]]);
    use_left  <= desc_left && (desc_size ? (&left_pair) : left_pair[desc_y[0]]);
  end

  // WRITE-BACK BEATS
  // Beat i < S-4 is row i, columns S-4 to S-1, for the left columns. Later
  // beats carry the bottom rows, S/4 beats each, for the above rows, and the
  // last beat of each row also ends a left word.
  logic       rec_bottom;
  logic [4:0] rec_offset;
  logic [1:0] rec_row;                                  // above row a
  logic [1:0] rec_group;
  logic       rec_row_end;
  logic       rec_left;
  logic [1:0] rec_left_slot;
  logic       rec_left_end;
  logic [1:0] rec_left_word;
  logic       rec_last;
  logic [7:0] unit_word;
  logic [4:0] unit_left_word;

  assign rec_bottom    = unit_size ? (rec_index >= 5'd12) : (rec_index >= 5'd4);
  assign rec_offset    = rec_index - (unit_size ? 5'd12 : 5'd4);
  assign rec_row       = unit_size ? rec_offset[3:2] : rec_offset[2:1];
  assign rec_group     = unit_size ? rec_offset[1:0] : {1'b0, rec_offset[0]};
  assign rec_row_end   = rec_valid && rec_bottom && (rec_group == (unit_size ? 2'd3 : 2'd1));
  assign rec_left      = rec_valid && (!rec_bottom || rec_row_end);
  assign rec_left_slot = rec_bottom ? rec_row : rec_index[1:0];
  assign rec_left_end  = rec_left && (rec_left_slot == 2'd3);
  assign rec_left_word = rec_bottom ? (unit_size ? 2'd3 : 2'd1) : rec_index[3:2];
  assign rec_last      = rec_valid && (rec_index == (unit_size ? 5'd27 : 5'd11));
  assign unit_word      = unit_x[8:1];
  assign unit_left_word = {unit_y, 1'b0} + 5'(rec_left_word);

  // An 8x8 unit fills half an above word, so the word is read at the start
  // of the unit and the new samples are merged into it.
  logic       merge_read;
  logic [2:0] merge_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_read    <= 1'b0;
      merge_pending <= '0;
    end else begin
      merge_read    <= unit_start && !unit_size;
      merge_pending <= {merge_pending[1:0], merge_read};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      above_valid <= '0;
      left_valid  <= '0;
    end else if (rec_last) begin
      above_valid[unit_x] <= 1'b1;
      left_valid[unit_y]  <= 1'b1;
      if (unit_size) begin
        above_valid[unit_x + 9'd1] <= 1'b1;
        left_valid[unit_y + 4'd1]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_done <= 1'b0;
    end else begin
      wb_done <= rec_last;
    end
  end

  // ABOVE PORT
  // The write-back has the port first, and the template read waits for a
  // cycle in which no pair is written or read for a merge.
  logic [3:0]          above_ce;
  logic [3:0]          above_we;
  logic [3:0][7:0]     above_addr;
  logic [3:0][159:0]   above_wd;
  logic                wb_above_busy;

  assign wb_above_busy = merge_read || rec_row_end;
  assign above_grant   = above_req && !wb_above_busy;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (!rst_n) begin
        above_ce[a] <= 1'b0;
        above_we[a] <= 1'b0;
      end else if (rec_row_end && rec_row == 2'(a)) begin
        above_ce[a] <= 1'b1;
        above_we[a] <= 1'b1;
      end else if (merge_read || above_grant) begin
        above_ce[a] <= 1'b1;
        above_we[a] <= 1'b0;
      end else begin
        above_ce[a] <= 1'b0;
        above_we[a] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (wb_above_busy) begin
        above_addr[a] <= unit_word;
      end else begin
        above_addr[a] <= desc_x[8:1];
      end
    end
  end

  // Each 10-bit slot of a bottom row word takes the merge word or a new sample.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (merge_pending[2]) begin
          above_wd[a][SAMPLE_W * slot +: SAMPLE_W] <= above_rd[a][SAMPLE_W * slot +: SAMPLE_W];
        end else if (rec_valid && rec_bottom && rec_row == 2'(a)
                     && 2'(slot / 4) == (unit_size ? rec_group : {unit_x[0], rec_group[0]})) begin
          above_wd[a][SAMPLE_W * slot +: SAMPLE_W] <= rec_data[SAMPLE_W * (slot % 4) +: SAMPLE_W];
        end
      end
    end
  end

  // LEFT PORT
  // Template reads come only after the write-back of the unit before, so the
  // two never meet.
  logic                left_ce;
  logic                left_we;
  logic [4:0]          left_addr;
  logic [3:0][39:0]    left_wd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_ce <= 1'b0;
      left_we <= 1'b0;
    end else begin
      left_ce <= rec_left_end || left_req;
      left_we <= rec_left_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_left_end) begin
      left_addr <= unit_left_word;
    end else begin
      left_addr <= {desc_y, 1'b0} + 5'(left_step);
    end
  end

  // Slots are written under a compare, not at a computed offset. A netlist
  // written out from a variable part-select selects at a negative offset,
  // which the simulator reads wrongly.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (rec_left && rec_left_slot == 2'(slot)) begin
          left_wd[b][SAMPLE_W * slot +: SAMPLE_W] <= rec_data[SAMPLE_W * b +: SAMPLE_W];
        end
      end
    end
  end

  // BIST COMMAND
  logic       bist_above_ce;
  logic       bist_left_ce;
  logic [2:0] check_above;
  logic [2:0] check_left;
  logic [2:0] check_data;
  logic       bist_en_before;
  logic       bist_start;

  assign bist_above_ce = bist_valid && (bist_group == 2'(BIST_GROUP_256));
  assign bist_left_ce  = bist_valid && (bist_group == 2'(BIST_GROUP_32));

  // A read is compared when its data reaches the read registers, three
  // cycles after the command leaves the input registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_above <= '0;
      check_left  <= '0;
    end else begin
      check_above <= {check_above[1:0], bist_above_ce && !bist_write};
      check_left  <= {check_left[1:0], bist_left_ce && !bist_write};
    end
  end

  always_ff @(posedge clk) begin
    check_data     <= {check_data[1:0], bist_data};
    bist_en_before <= bist_en;
  end

  assign bist_start = bist_en && !bist_en_before;

  // MACROS
  logic [127:0] wide_rd [4];
  logic [31:0]  narrow_rd [4];
  logic [45:0]  column_rd [4];
  logic [11:0]  mismatch;

  for (genvar a = 0; a < 4; a++) begin : g_above
    ats_sram_sp256x128 u_wide (
      .clk            (clk),
      .rst_n          (rst_n),
      .ce             (above_ce[a]),
      .we             (above_we[a]),
      .addr           (above_addr[a]),
      .wd             (above_wd[a][127:0]),
      .rd             (wide_rd[a]),
      .bist_en        (bist_en),
      .bist_ce_next   (bist_above_ce),
      .bist_we_next   (bist_write),
      .bist_addr_next (bist_addr),
      .bist_data_next (bist_data)
    );

    ats_sram_sp256x32 u_narrow (
      .clk            (clk),
      .rst_n          (rst_n),
      .ce             (above_ce[a]),
      .we             (above_we[a]),
      .addr           (above_addr[a]),
      .wd             (above_wd[a][159:128]),
      .rd             (narrow_rd[a]),
      .bist_en        (bist_en),
      .bist_ce_next   (bist_above_ce),
      .bist_we_next   (bist_write),
      .bist_addr_next (bist_addr),
      .bist_data_next (bist_data)
    );

    assign above_rd[a]      = {narrow_rd[a], wide_rd[a]};
    assign mismatch[a]      = check_above[2] && (wide_rd[a] != {128{check_data[2]}});
    assign mismatch[4 + a]  = check_above[2] && (narrow_rd[a] != {32{check_data[2]}});
  end

  for (genvar b = 0; b < 4; b++) begin : g_left
    ats_sram_sp32x46 u_column (
      .clk            (clk),
      .rst_n          (rst_n),
      .ce             (left_ce),
      .we             (left_we),
      .addr           (left_addr),
      .wd             ({6'd0, left_wd[b]}),
      .rd             (column_rd[b]),
      .bist_en        (bist_en),
      .bist_ce_next   (bist_left_ce),
      .bist_we_next   (bist_write),
      .bist_addr_next (bist_addr[4:0]),
      .bist_data_next (bist_data)
    );

    assign left_rd[b]      = column_rd[b][39:0];
    assign mismatch[8 + b] = check_left[2] && (column_rd[b] != {46{check_data[2]}});
  end

  // FAIL BITS
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
