// One kernel row (frequency index) of one transform kind, zero past the unit size.
module ats_lane_kernel_rom
  import ats_kernel_pkg::*;
(
  input  logic              size16,
  input  logic [1:0]        kind,               // 0 DCT-II, 1 DST-VII, 2 DCT-VIII
  input  logic [3:0]        index,
  output logic [15:0][7:0]  row
);

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (size16) begin
        row[n] = KERNEL16[kind][index][n];
      end else if (n < 8) begin
        row[n] = KERNEL8[kind][index[2:0]][n];
      end else begin
        row[n] = '0;
      end
    end
  end

endmodule
