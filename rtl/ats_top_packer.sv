// Output packer: reads the winner's level bank at the pace of ec_ready.
module ats_top_packer
  import ats_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // DECISION
  input  logic                   decided,
  input  logic [1:0]             decided_lane,
  input  logic                   decided_bank,
  input  logic                   decided_size,
  input  logic [3:0]             decided_pair,
  input  logic [LAST_W-1:0]      decided_last,
  input  logic                   stream_done,
  input  logic                   stream_block,

  // LANE READS
  output logic [3:0]             lvl_rd_en,
  output logic                   lvl_rd_bank,
  output logic [5:0]             lvl_rd_addr,
  input  logic                   pack_valid,
  input  logic [LVL_DATA_W-1:0]  pack_data,

  // ENTROPY CODER
  output logic                   ec_valid,
  input  logic                   ec_ready,
  output logic [LVL_DATA_W-1:0]  ec_levels,
  output logic [SIDE_W-1:0]      ec_side,

  // UNIT DONE
  output logic                   unit_done,
  output logic                   unit_done_bank
);

  // A read is answered LANE_RD_LAT cycles after it reaches the lane, two
  // stages out and two back, and a slot is reserved from issue to pop.
  localparam int DEPTH = LANE_RD_LAT + 6;
  localparam int PTR_W = $clog2(DEPTH);

  // UNIT RECORDS
  logic [1:0]              info_ready;
  logic [1:0][1:0]         info_lane;
  logic [1:0]              info_size;
  logic [1:0][3:0]         info_pair;
  logic [1:0][LAST_W-1:0]  info_last;
  logic                    stream_bank;

  always_ff @(posedge clk) begin
    if (decided) begin
      info_lane[decided_bank] <= decided_lane;
      info_size[decided_bank] <= decided_size;
      info_pair[decided_bank] <= decided_pair;
      info_last[decided_bank] <= decided_last;
      stream_bank             <= decided_bank;
    end
  end

  // ISSUE
  // Reads stop from the first cost of a unit until its stream has reached the
  // template, so no answer can land inside a lane's level stream.
  logic             pack_bank;
  logic [5:0]       pack_beat;
  logic             block_q;
  logic [PTR_W:0]   reserved;
  logic             issue;
  logic             issue_last;
  logic             pop;

  assign issue      = info_ready[pack_bank] & ~block_q & (reserved != (PTR_W + 1)'(DEPTH));
  assign issue_last = pack_beat == (info_size[pack_bank] ? 6'd63 : 6'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_ready <= '0;
      pack_bank  <= 1'b0;
      pack_beat  <= '0;
      block_q    <= 1'b0;
    end else begin
      block_q <= stream_block;
      for (int b = 0; b < 2; b++) begin
        if (stream_done && stream_bank == 1'(b))
          info_ready[b] <= 1'b1;
        else if (issue && issue_last && pack_bank == 1'(b))
          info_ready[b] <= 1'b0;
      end
      if (issue) begin
        if (issue_last) begin
          pack_beat <= '0;
          pack_bank <= ~pack_bank;
        end else begin
          pack_beat <= pack_beat + 6'd1;
        end
      end
    end
  end

  // READ COMMAND
  logic [3:0] read_s1_en;
  logic       read_s1_bank;
  logic [5:0] read_s1_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s1_en <= '0;
      lvl_rd_en  <= '0;
    end else begin
      for (int i = 0; i < 4; i++)
        read_s1_en[i] <= issue & (info_lane[pack_bank] == 2'(i));
      lvl_rd_en <= read_s1_en;
    end
  end

  always_ff @(posedge clk) begin
    read_s1_bank <= pack_bank;
    read_s1_addr <= pack_beat;
    lvl_rd_bank  <= read_s1_bank;
    lvl_rd_addr  <= read_s1_addr;
  end

  // QUEUE
  // A slot is claimed at issue with the beat's flags, and its levels are
  // filled in when the answer returns, in issue order.
  logic [DEPTH-1:0][2:0]            queue_flags;  // bank, first, last
  logic [DEPTH-1:0][LVL_DATA_W-1:0] queue_levels;
  logic [PTR_W-1:0]                 claim_ptr;
  logic [PTR_W-1:0]                 fill_ptr;
  logic [PTR_W-1:0]                 read_ptr;
  logic [PTR_W:0]                   filled;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + PTR_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_ptr <= '0;
      fill_ptr  <= '0;
      read_ptr  <= '0;
      filled    <= '0;
      reserved  <= '0;
    end else begin
      if (issue)
        claim_ptr <= next_ptr(claim_ptr);
      if (pack_valid)
        fill_ptr <= next_ptr(fill_ptr);
      if (pop)
        read_ptr <= next_ptr(read_ptr);
      filled   <= filled + (PTR_W + 1)'(pack_valid) - (PTR_W + 1)'(pop);
      reserved <= reserved + (PTR_W + 1)'(issue) - (PTR_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      queue_flags[claim_ptr] <= {pack_bank, pack_beat == 6'd0, issue_last};
    if (pack_valid)
      queue_levels[fill_ptr] <= pack_data;
  end

  // OUTPUT
  // The queue feeds the output register and a spare entry behind it, and is
  // read only while the spare is empty, so ec_ready reaches nothing but the
  // output register's enables and the valid bits.
  logic [2:0]            head_flags;
  logic [SIDE_W-1:0]     head_side;
  logic                  spare_valid;
  logic [LVL_DATA_W-1:0] spare_levels;
  logic [SIDE_W-1:0]     spare_side;
  logic                  spare_bank;
  logic                  out_bank;
  logic [LVL_DATA_W-1:0] next_levels;
  logic [SIDE_W-1:0]     next_side;
  logic                  next_bank;

  // The enable is built once for every eight output bits and once for the
  // valid bits. ec_ready arrives late, and the copies keep its load to eleven
  // gates that each drive a few flops, where one gate would drive eighty.
  (* dont_touch *) logic [10:0] advance;

  assign head_flags = queue_flags[read_ptr];
  assign head_side  = {1'b0, head_flags[0], head_flags[1], info_last[head_flags[2]],
                       info_size[head_flags[2]], info_pair[head_flags[2]]};
  assign pop        = (filled != '0) & ~spare_valid;
  assign advance    = {11{~ec_valid | ec_ready}};

  assign next_levels = spare_valid ? spare_levels : queue_levels[read_ptr];
  assign next_side   = spare_valid ? spare_side : head_side;
  assign next_bank   = spare_valid ? spare_bank : head_flags[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ec_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance[10]) begin
        ec_valid    <= spare_valid | pop;
        spare_valid <= 1'b0;
      end else if (pop) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (advance[g])
        ec_levels[8 * g +: 8] <= next_levels[8 * g +: 8];
    end
    for (int g = 0; g < 2; g++) begin
      if (advance[8 + g])
        ec_side[8 * g +: 8] <= next_side[8 * g +: 8];
    end
    if (advance[10])
      out_bank <= next_bank;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      spare_levels <= queue_levels[read_ptr];
      spare_side   <= head_side;
      spare_bank   <= head_flags[2];
    end
  end

  // UNIT DONE
  // The last beat's transfer is registered at the port before it goes to the
  // scheduler and the unit counter, which sit far from the ec_ pins.
  logic end_taken;
  logic end_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_taken <= 1'b0;
      unit_done <= 1'b0;
    end else begin
      end_taken <= ec_valid & ec_ready & ec_side[SIDE_END_BIT];
      unit_done <= end_taken;
    end
  end

  always_ff @(posedge clk) begin
    end_bank       <= out_bank;
    unit_done_bank <= end_bank;
  end

endmodule
