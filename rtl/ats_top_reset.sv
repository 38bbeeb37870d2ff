// Reset synchronizers and pipeline for both clock domains, and the register port clock mux.
module ats_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic partition_rst_n,          // to every partition's input register
  output logic top_rst_n,                // the top's own clk logic
  output logic reg_clk_int,              // register port clock after the test mux
  output logic reg_side_rst_n            // the top's own reg_clk logic
);

  // PIPE RESET
  logic rst_sync;
  logic top_rst_stage;

  ats_sync u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_sync)
  );

  // The partitions register this once more at their pins, so both paths are
  // two flops long after the synchronizer and every level leaves reset together.
  always_ff @(posedge clk) begin
    partition_rst_n <= rst_sync;
    top_rst_stage   <= rst_sync;
    top_rst_n       <= top_rst_stage;
  end

  // REGISTER PORT CLOCK AND RESET
  ats_clock_mux u_reg_clock_mux (
    .func_clk  (reg_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (reg_clk_int)
  );

  ats_sync u_reg_rst_sync (
    .clk   (reg_clk_int),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (reg_side_rst_n)
  );

endmodule
