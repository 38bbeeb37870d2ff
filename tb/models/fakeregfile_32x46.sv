// Simulation model of the fakeregfile_32x46 two-port register file.
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [4:0]  raddr_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  // FAULT INJECTION
  // A stuck cell is chosen by parameter or by plusargs:
  // +stuck_macro=<hierarchical name of this instance> +stuck_addr=A +stuck_bit=B +stuck_value=V
  // +stuck_after=R holds the cell good for its first R reads.
  parameter bit         STUCK_ENABLE = 1'b0;
  parameter int         STUCK_ADDR   = 0;
  parameter int         STUCK_BIT    = 0;
  parameter bit         STUCK_VALUE  = 1'b0;

  bit       stuck_enable;
  int       stuck_addr;
  int       stuck_bit;
  bit       stuck_value;
  int       stuck_after;
  int       reads = 0;
  string    stuck_name;
  int       plus_value;

  initial begin
    stuck_enable = STUCK_ENABLE;
    stuck_addr   = STUCK_ADDR;
    stuck_bit    = STUCK_BIT;
    stuck_value  = STUCK_VALUE;
    stuck_after  = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_name)) begin
      if (stuck_name == $sformatf("%m")) begin
        stuck_enable = 1'b1;
        if ($value$plusargs("stuck_addr=%d", plus_value))
          stuck_addr = plus_value;
        if ($value$plusargs("stuck_bit=%d", plus_value))
          stuck_bit = plus_value;
        if ($value$plusargs("stuck_value=%d", plus_value))
          stuck_value = plus_value[0];
        if ($value$plusargs("stuck_after=%d", plus_value))
          stuck_after = plus_value;
        $display("%m: cell %0d bit %0d stuck at %0d", stuck_addr, stuck_bit, stuck_value);
      end
    end
  end

  // ARRAY
  logic [45:0] memory [32];
  logic [45:0] word;

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_comb begin
    word = memory[raddr_in];
    if (stuck_enable && int'(raddr_in) == stuck_addr && reads >= stuck_after)
      word[stuck_bit] = stuck_value;
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= word;
    if (ren_in && int'(raddr_in) == stuck_addr)
      reads <= reads + 1;
  end

  // Both ports run on one clock in this design, so a read of the word being
  // written in the same cycle returns an undefined value in the macro.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in)
      $error("%m: read and write of word %0d in one cycle", raddr_in);
  end

endmodule
