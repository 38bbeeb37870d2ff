// Scan outputs of a partition's RTL, in which each segment is its lockup latch tied low.
`timescale 1ns/1ps
module scan_phase_tb;

  localparam int CHAINS = 32;
  localparam int CYCLES = 64;

  // SHIFT CLOCK
  logic clk = 1'b0;

  always #2.5 clk = ~clk;

  // DESIGN
  // The partition is chosen by the define DUT.
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // LATCH PHASE
  // With its input tied low, a latch shows its phase only from its power-up
  // state: open while clk is low, it takes the 0 at once, while a latch open
  // on the high phase keeps its old value until the first rising edge.
  int errors = 0;

  always @(scan_out) begin
    if (clk) begin
      errors++;
      $display("ERROR at %0t: scan_out changed to %08h while clk was high", $realtime, scan_out);
    end
  end

  // SHIFT
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      #1;
      if (scan_out !== '0) begin
        errors++;
        $display("ERROR at %0t: scan_out is %08h, not tied low", $realtime, scan_out);
      end
      scan_in = $urandom;
    end

    $display("%0d shift cycles, %0d errors", CYCLES, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
