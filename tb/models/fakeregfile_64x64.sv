// Simulation model of the fakeregfile_64x64 macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // FAULT INJECTION
  // +stuck_macro=<instance path as %m prints it> +stuck_bit=N +stuck_value=V
  // holds one bit of every word of that instance at V.
  bit     stuck = 1'b0;
  int     stuck_bit = 0;
  int     stuck_value = 0;
  string  stuck_macro;

  initial begin
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      stuck = (stuck_macro == $sformatf("%m"));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
    end
  end

  // WRITE PORT
  // A mask bit of 1 writes its data bit.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (stuck) begin
        rdata_out[stuck_bit] <= stuck_value[0];
      end
    end
  end

  // A read of the word being written in the same cycle returns no defined data.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      $error("%m: read and write of word %0d in one cycle", raddr_in);
    end
  end

endmodule
