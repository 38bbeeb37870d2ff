// Level mux from the four lanes to the template partition and the output packer.
module ats_top_level_mux
  import ats_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // LANES
  input  logic [3:0]                  lane_valid,
  input  logic [3:0]                  lane_dest,
  input  logic [3:0][LVL_DATA_W-1:0]  lane_data,

  // TEMPLATE PARTITION
  input  logic                        stream_size,
  output logic                        tpl_lvl_valid,
  output logic [LVL_DATA_W-1:0]       tpl_lvl_data,
  output logic                        stream_done,

  // OUTPUT PACKER
  output logic                        pack_valid,
  output logic [LVL_DATA_W-1:0]       pack_data
);

  // SELECT
  // Only the winner streams to the template and only the unit being packed
  // answers reads, so each path is a plain OR of the lanes by destination.
  logic                  stream_any;
  logic                  read_any;
  logic [LVL_DATA_W-1:0] stream_word;
  logic [LVL_DATA_W-1:0] read_word;

  always_comb begin
    stream_any  = 1'b0;
    read_any    = 1'b0;
    stream_word = '0;
    read_word   = '0;
    for (int i = 0; i < 4; i++) begin
      stream_any  = stream_any | (lane_valid[i] & ~lane_dest[i]);
      read_any    = read_any | (lane_valid[i] & lane_dest[i]);
      stream_word = stream_word | (lane_data[i] & {LVL_DATA_W{lane_valid[i] & ~lane_dest[i]}});
      read_word   = read_word | (lane_data[i] & {LVL_DATA_W{lane_valid[i] & lane_dest[i]}});
    end
  end

  // TEMPLATE PATH
  logic [5:0] stream_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_lvl_valid <= 1'b0;
      stream_beat   <= '0;
      stream_done   <= 1'b0;
    end else begin
      tpl_lvl_valid <= stream_any;
      stream_done   <= 1'b0;
      if (tpl_lvl_valid) begin
        if (stream_beat == (stream_size ? 6'd63 : 6'd15)) begin
          stream_beat <= '0;
          stream_done <= 1'b1;
        end else begin
          stream_beat <= stream_beat + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tpl_lvl_data <= stream_word;
  end

  // PACKER PATH
  // Two stages carry the answers to the east strip.
  logic                  read_s1_valid;
  logic [LVL_DATA_W-1:0] read_s1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s1_valid <= 1'b0;
      pack_valid    <= 1'b0;
    end else begin
      read_s1_valid <= read_any;
      pack_valid    <= read_s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_s1_data <= read_word;
    pack_data    <= read_s1_data;
  end

endmodule
