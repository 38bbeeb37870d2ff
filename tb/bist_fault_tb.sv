// BIST run through the register port, with the macro models' stuck-bit plusargs.
`timescale 1ns/1ps
module bist_fault_tb;

  // CLOCKS AND RESETS
  real  clk_half_ns = 0.3545;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
  end

  always #(clk_half_ns) clk = ~clk;

  initial begin
    #1.237;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // DESIGN
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        ip_desc_ready;
  logic        ip_res_ready;
  logic        ip_pred_ready;
  logic        ip_tpl_ready;
  logic        ec_valid;
  logic [63:0] ec_levels;
  logic [15:0] ec_side;
  logic [31:0] scan_out;

  ats_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ip_desc_valid (1'b0),
    .ip_desc_ready (ip_desc_ready),
    .ip_desc_data  (16'd0),
    .ip_res_valid  (1'b0),
    .ip_res_ready  (ip_res_ready),
    .ip_res_data   (44'd0),
    .ip_pred_valid (1'b0),
    .ip_pred_ready (ip_pred_ready),
    .ip_pred_data  (40'd0),
    .ip_tpl_valid  (1'b0),
    .ip_tpl_ready  (ip_tpl_ready),
    .ip_tpl_data   (40'd0),
    .ec_valid      (ec_valid),
    .ec_ready      (1'b1),
    .ec_levels     (ec_levels),
    .ec_side       (ec_side),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // REGISTER PORT
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  // WATCHDOG
  initial begin
    repeat (200000) @(posedge clk);
    $display("BENCH FAIL: watchdog, the BIST did not finish");
    $finish;
  end

  // RUN
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] fail_lo;
  logic [31:0] fail_hi;
  logic [31:0] first;
  logic [31:0] cycles;
  int          polls;

  initial begin
    repeat (20) @(posedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    access(1'b0, 8'h00, '0, value);
    if (value != 32'h4154_5301) begin
      $display("BENCH FAIL: ID reads %08h", value);
      $finish;
    end

    access(1'b1, 8'h08, 32'd1, value);
    polls = 0;
    do begin
      repeat (20) @(posedge reg_clk);
      access(1'b0, 8'h09, '0, status);
      polls++;
    end while ((status[0] || !status[1]) && !status[3] && polls < 500);

    access(1'b0, 8'h0A, '0, fail_lo);
    access(1'b0, 8'h0B, '0, fail_hi);
    access(1'b0, 8'h0C, '0, first);
    access(1'b0, 8'h0D, '0, cycles);
    $display("BIST status=%08h fail_lo=%08h fail_hi=%08h first=%08h cycles=%0d",
             status, fail_lo, fail_hi, first, cycles);
    $display("BENCH DONE");
    $finish;
  end

endmodule
