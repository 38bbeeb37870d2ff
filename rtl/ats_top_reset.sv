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
  localparam int HOLD_CYCLES = 16;

  logic       rst_sync;
  logic [3:0] hold_count;
  logic       hold_done;
  logic       pipe_rst_n;
  logic       top_rst_stage;

  ats_sync u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_sync)
  );

  // HOLD COUNT
  // Every pulse that the synchronizer sees holds the pipe in reset for
  // HOLD_CYCLES more cycles. The reg_clk side must see back_alive low across
  // two of its edges, and a BIST select dropped by the reset must settle for
  // ten cycles before the first macro access.
  always_ff @(posedge clk) begin
    if (!rst_sync) begin
      hold_count <= '0;
      hold_done  <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
      hold_done  <= hold_count == 4'(HOLD_CYCLES - 1);
    end
  end

  // The synchronizer output also clears the reset directly, so the count
  // adds no cycle before the ports see a reset.
  assign pipe_rst_n = rst_sync & hold_done;

  // The partitions register this once more at their pins, so both paths are
  // two flops long after the hold count and every level leaves reset together.
  always_ff @(posedge clk) begin
    partition_rst_n <= pipe_rst_n;
    top_rst_stage   <= pipe_rst_n;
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
