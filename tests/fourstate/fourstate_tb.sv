// Four-state start of the top: reset, a few units of traffic and register reads, watched for unknown controls.
`timescale 1ns/1ps
module fourstate_tb;

  localparam int UNITS       = 3;
  localparam int RESET_CYCLES = 40;
  localparam int WATCH_FROM  = 8;              // clk edges after rst_n falls
  localparam int RUN_CYCLES  = 3000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.3545 clk = ~clk;

  initial begin
    #1.237;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // CASE DATA
  logic [15:0] desc_mem [64];
  logic [43:0] res_mem [4096];
  logic [39:0] pred_mem [2048];
  logic [39:0] tpl_mem [2048];
  int          res_beats;
  int          pred_beats;
  int          tpl_beats;

  initial begin
    $readmemh("tests/cases/workload/desc.mem", desc_mem);
    $readmemh("tests/cases/workload/res.mem", res_mem);
    $readmemh("tests/cases/workload/pred.mem", pred_mem);
    $readmemh("tests/cases/workload/tpl.mem", tpl_mem);
    res_beats  = 0;
    pred_beats = 0;
    tpl_beats  = 0;
    for (int u = 0; u < UNITS; u++) begin
      int size;
      size = desc_mem[u][0] ? 16 : 8;
      res_beats  += size * size / 4;
      pred_beats += 2 * size - 4;
      tpl_beats  += 2 * size;
    end
  end

  // DESIGN
  logic        ip_desc_valid = 1'b0;
  logic        ip_desc_ready;
  logic [15:0] ip_desc_data = '0;
  logic        ip_res_valid = 1'b0;
  logic        ip_res_ready;
  logic [43:0] ip_res_data = '0;
  logic        ip_pred_valid = 1'b0;
  logic        ip_pred_ready;
  logic [39:0] ip_pred_data = '0;
  logic        ip_tpl_valid = 1'b0;
  logic        ip_tpl_ready;
  logic [39:0] ip_tpl_data = '0;
  logic        ec_valid;
  logic        ec_ready = 1'b1;
  logic [63:0] ec_levels;
  logic [15:0] ec_side;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] scan_out;

  ats_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ip_desc_valid (ip_desc_valid),
    .ip_desc_ready (ip_desc_ready),
    .ip_desc_data  (ip_desc_data),
    .ip_res_valid  (ip_res_valid),
    .ip_res_ready  (ip_res_ready),
    .ip_res_data   (ip_res_data),
    .ip_pred_valid (ip_pred_valid),
    .ip_pred_ready (ip_pred_ready),
    .ip_pred_data  (ip_pred_data),
    .ip_tpl_valid  (ip_tpl_valid),
    .ip_tpl_ready  (ip_tpl_ready),
    .ip_tpl_data   (ip_tpl_data),
    .ec_valid      (ec_valid),
    .ec_ready      (ec_ready),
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

  // SOURCES
  // Each stream sends its beats of the first units in order and holds a
  // beat until it is taken.
  bit traffic = 1'b0;

  initial begin
    wait (traffic);
    for (int i = 0; i < UNITS; i++) begin
      @(negedge clk);
      ip_desc_valid = 1'b1;
      ip_desc_data  = desc_mem[i];
      do @(posedge clk); while (!ip_desc_ready);
    end
    @(negedge clk);
    ip_desc_valid = 1'b0;
  end

  initial begin
    wait (traffic);
    for (int i = 0; i < res_beats; i++) begin
      @(negedge clk);
      ip_res_valid = 1'b1;
      ip_res_data  = res_mem[i];
      do @(posedge clk); while (!ip_res_ready);
    end
    @(negedge clk);
    ip_res_valid = 1'b0;
  end

  initial begin
    wait (traffic);
    for (int i = 0; i < pred_beats; i++) begin
      @(negedge clk);
      ip_pred_valid = 1'b1;
      ip_pred_data  = pred_mem[i];
      do @(posedge clk); while (!ip_pred_ready);
    end
    @(negedge clk);
    ip_pred_valid = 1'b0;
  end

  initial begin
    wait (traffic);
    for (int i = 0; i < tpl_beats; i++) begin
      @(negedge clk);
      ip_tpl_valid = 1'b1;
      ip_tpl_data  = tpl_mem[i];
      do @(posedge clk); while (!ip_tpl_ready);
    end
    @(negedge clk);
    ip_tpl_valid = 1'b0;
  end

  // REGISTER PORT
  task automatic read_register(input logic [7:0] address);
    @(negedge reg_clk);
    reg_we   = 1'b0;
    reg_addr = address;
    reg_req  = 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // UNKNOWN CONTROLS
  // A qualifier is judged only in the cycles in which its valid is high.
  int unknown = 0;
  int beats = 0;
  bit watch = 1'b0;
  bit reg_watch = 1'b0;

  task automatic judge(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("%t: %s is unknown (%b)", $realtime, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (watch) begin
      judge("ip_desc_ready", ip_desc_ready);
      judge("ip_res_ready", ip_res_ready);
      judge("ip_pred_ready", ip_pred_ready);
      judge("ip_tpl_ready", ip_tpl_ready);
      judge("ec_valid", ec_valid);
      if (ec_valid === 1'b1)
        judge("ec_side", ec_side);
      if (ec_valid === 1'b1 && ec_ready)
        beats++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_watch) begin
      judge("reg_ack", reg_ack);
      if (reg_ack === 1'b1)
        judge("reg_rdata", reg_rdata);
    end
  end

  `define LANE_CONTROLS(lane) \
    always @(posedge clk) begin \
      if (watch) begin \
        judge(`"lane.rst_n`", lane.rst_n); \
        judge(`"lane.cand_valid`", lane.cand_valid); \
        judge(`"lane.res_valid`", lane.res_valid); \
        judge(`"lane.cost_valid`", lane.cost_valid); \
        judge(`"lane.lvl_win`", lane.lvl_win); \
        judge(`"lane.lvl_rd_en`", lane.lvl_rd_en); \
        judge(`"lane.lvl_valid`", lane.lvl_valid); \
        judge(`"lane.bist_en`", lane.bist_en); \
        judge(`"lane.bist_valid`", lane.bist_valid); \
        judge(`"lane.bist_fail`", lane.bist_fail); \
        judge(`"lane.scan_en`", lane.scan_en); \
        if (lane.cand_valid === 1'b1) \
          judge(`"lane.cand_pair, size, bank`", {lane.cand_pair, lane.cand_size, lane.cand_bank}); \
        if (lane.lvl_win === 1'b1) \
          judge(`"lane.lvl_bank`", lane.lvl_bank); \
        if (lane.lvl_rd_en === 1'b1) \
          judge(`"lane.lvl_rd_bank, addr`", {lane.lvl_rd_bank, lane.lvl_rd_addr}); \
        if (lane.lvl_valid === 1'b1) \
          judge(`"lane.lvl_dest`", lane.lvl_dest); \
        if (lane.bist_valid === 1'b1) \
          judge(`"lane.bist_write, group`", {lane.bist_write, lane.bist_group}); \
      end \
    end

  `LANE_CONTROLS(dut.u_lane0)
  `LANE_CONTROLS(dut.u_lane1)
  `LANE_CONTROLS(dut.u_lane2)
  `LANE_CONTROLS(dut.u_lane3)

  always @(posedge clk) begin
    if (watch) begin
      judge("u_template.rst_n", dut.u_template.rst_n);
      judge("u_template.tpl_desc_valid", dut.u_template.tpl_desc_valid);
      judge("u_template.tpl_valid", dut.u_template.tpl_valid);
      judge("u_template.tpl_release", dut.u_template.tpl_release);
      judge("u_template.tpl_start", dut.u_template.tpl_start);
      judge("u_template.tpl_pred_valid", dut.u_template.tpl_pred_valid);
      judge("u_template.tpl_done", dut.u_template.tpl_done);
      judge("u_template.cand_valid", dut.u_template.cand_valid);
      judge("u_template.lvl_valid", dut.u_template.lvl_valid);
      judge("u_template.bist_en", dut.u_template.bist_en);
      judge("u_template.bist_valid", dut.u_template.bist_valid);
      judge("u_template.bist_fail", dut.u_template.bist_fail);
      judge("u_template.scan_en", dut.u_template.scan_en);
      if (dut.u_template.tpl_desc_valid === 1'b1)
        judge("u_template.tpl_desc", dut.u_template.tpl_desc);
      if (dut.u_template.cand_valid === 1'b1)
        judge("u_template.cand_pair, size", {dut.u_template.cand_pair, dut.u_template.cand_size});
      if (dut.u_template.lvl_valid === 1'b1)
        judge("u_template.lvl_pair", dut.u_template.lvl_pair);
      if (dut.u_template.bist_valid === 1'b1)
        judge("u_template.bist_write, group", {dut.u_template.bist_write, dut.u_template.bist_group});
    end
  end

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (WATCH_FROM) @(posedge clk);
        watch = 1'b1;
      end
      begin
        repeat (5) @(posedge reg_clk);
        reg_watch = 1'b1;
      end
    join
    repeat (RESET_CYCLES - WATCH_FROM) @(posedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    traffic = 1'b1;
    read_register(8'h00);
    read_register(8'h05);
    read_register(8'h09);
    repeat (RUN_CYCLES) @(posedge clk);
    read_register(8'h04);
    if (beats == 0)
      $error("no output beat left in %0d cycles", RUN_CYCLES);
    if (unknown != 0)
      $error("%0d unknown control values", unknown);
    else
      $display("no unknown control in %0d cycles after reset, %0d output beats", RUN_CYCLES, beats);
    $finish;
  end

endmodule
