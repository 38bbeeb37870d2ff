// Level output, streaming a bank to the template path or reading one word for the packer.
module ats_lane_levels
  import ats_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // BANK CONTENTS
  input  logic [1:0]            bank_size16,      // size of the unit that wrote each bank
  input  logic                  write_valid,      // level write, as it enters the bank's registers
  input  logic                  write_bank,
  input  logic [5:0]            write_addr,
  input  logic [63:0]           write_data,
  input  logic [63:0]           write_mask,

  // REQUESTS
  input  logic                  win,
  input  logic                  win_bank,
  input  logic                  read_en,
  input  logic                  read_bank,
  input  logic [5:0]            read_addr,

  // LEVEL BANKS
  output logic [1:0]            bank_read,        // next values of each bank's read registers
  output logic [5:0]            bank_read_addr,
  input  logic [63:0]           bank_read_data [2],

  // OUTPUT
  output logic                  lvl_valid,
  output logic                  lvl_dest,
  output logic [LVL_DATA_W-1:0] lvl_data
);

  // FIRST WORDS
  // Words 0 and 1 of each bank are kept here as well, so a stream can start
  // before the first read of the bank returns.
  logic [63:0] first_word [2][2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 2; w++) begin
        if (write_valid && write_bank == 1'(b) && write_addr == 6'(w)) begin
          first_word[b][w] <= (first_word[b][w] & ~write_mask) | (write_data & write_mask);
        end
      end
    end
  end

  // STREAM
  // In the cycle of win the bank's word 2 is read, while words 0 and 1
  // come from the registers in this and the next cycle.
  logic       stream_active;
  logic       stream_bank;
  logic [5:0] stream_addr;
  logic       stream_second;
  logic [5:0] stream_end;

  assign stream_end = bank_size16[stream_bank] ? 6'd63 : 6'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_second <= 1'b0;
    end else if (win) begin
      stream_active <= 1'b1;
      stream_second <= 1'b1;
    end else begin
      stream_second <= 1'b0;
      if (stream_active && stream_addr == stream_end) begin
        stream_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win) begin
      stream_bank <= win_bank;
      stream_addr <= 6'd3;
    end else if (stream_active) begin
      stream_addr <= stream_addr + 6'd1;
    end
  end

  // BANK READS
  // The top never lets a packer read's answer fall inside a stream, so a
  // packer read never meets a stream read on a bank.
  logic issue_stream;
  logic issue_bank;

  assign issue_stream   = win || stream_active;
  assign issue_bank     = read_en ? read_bank : (win ? win_bank : stream_bank);
  assign bank_read_addr = read_en ? read_addr : (win ? 6'd2 : stream_addr);

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign bank_read[b] = (read_en || issue_stream) && issue_bank == 1'(b);
  end

  // ANSWER TAGS
  // A bank read is in the bank's read register three cycles after it is
  // issued, and a first-word beat is one cycle behind its issue.
  logic [2:0] memory_valid;
  logic [2:0] memory_dest;
  logic [2:0] memory_bank;
  logic       word_valid;
  logic       word_index;
  logic       word_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= '0;
      word_valid   <= 1'b0;
    end else begin
      memory_valid <= {memory_valid[1:0], read_en || issue_stream};
      word_valid   <= win || stream_second;
    end
  end

  always_ff @(posedge clk) begin
    memory_dest <= {memory_dest[1:0], read_en};
    memory_bank <= {memory_bank[1:0], issue_bank};
    word_index  <= stream_second;
    word_bank   <= win ? win_bank : stream_bank;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_valid <= 1'b0;
      lvl_dest  <= 1'b0;
    end else begin
      lvl_valid <= word_valid || memory_valid[2];
      lvl_dest  <= !word_valid && memory_dest[2];
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      lvl_data <= first_word[word_bank][word_index];
    end else if (memory_valid[2]) begin
      lvl_data <= bank_read_data[memory_bank[2]];
    end
  end

endmodule
