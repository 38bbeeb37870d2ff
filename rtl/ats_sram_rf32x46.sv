// Wrapper of the two-port 32x46 register file with its BIST mux and fail compare.
module ats_sram_rf32x46 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic        read_en,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,         // three cycles after read_en

  // BIST
  input  logic        bist_en,
  input  logic        bist_valid,        // already qualified by the depth group
  input  logic        bist_write,
  input  logic [4:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  // INPUT REGISTERS
  logic        func_wen_q;
  logic [4:0]  func_waddr_q;
  logic [45:0] func_wdata_q;
  logic        func_ren_q;
  logic [4:0]  func_raddr_q;
  logic        bist_sel_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [4:0]  bist_addr_q;
  logic        bist_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      func_wen_q <= 1'b0;
      func_ren_q <= 1'b0;
      bist_sel_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      func_wen_q <= write_en;
      func_ren_q <= read_en;
      bist_sel_q <= bist_en;
      bist_wen_q <= bist_valid & bist_write;
      bist_ren_q <= bist_valid & ~bist_write;
    end
  end

  always_ff @(posedge clk) begin
    func_waddr_q <= write_addr;
    func_wdata_q <= write_data;
    func_raddr_q <= read_addr;
    bist_addr_q  <= bist_addr;
    bist_data_q  <= bist_data;
  end

  // BIST MUX
  logic        macro_wen;
  logic        macro_ren;
  logic [4:0]  macro_waddr;
  logic [4:0]  macro_raddr;
  logic [45:0] macro_wdata;
  logic [45:0] macro_rdata;

  assign macro_wen   = bist_sel_q ? bist_wen_q : func_wen_q;
  assign macro_ren   = bist_sel_q ? bist_ren_q : func_ren_q;
  assign macro_waddr = bist_sel_q ? bist_addr_q : func_waddr_q;
  assign macro_raddr = bist_sel_q ? bist_addr_q : func_raddr_q;
  assign macro_wdata = bist_sel_q ? {46{bist_data_q}} : func_wdata_q;

  // MACRO
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .wen_in    (macro_wen),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // READ REGISTER
  logic [45:0] rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

  assign read_data = rdata_q;

  // BIST COMPARE
  logic check_d1;
  logic check_d2;
  logic expect_d1;
  logic expect_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_d1  <= 1'b0;
      check_d2  <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_d1 <= bist_sel_q & bist_ren_q;
      check_d2 <= check_d1;
      if (bist_en && !bist_sel_q)
        bist_fail <= 1'b0;
      else if (check_d2 && rdata_q != {46{expect_d2}})
        bist_fail <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    expect_d1 <= bist_data_q;
    expect_d2 <= expect_d1;
  end

  // SELECT SETTLING
  // The select paths are timed as a ten-cycle multicycle, so the macro must
  // see no access in the nine cycles after the select changes. The check
  // starts at the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ((bist_sel_q != $past(bist_sel_q, 1))
     || ($past(bist_sel_q, 1) != $past(bist_sel_q, 2))
     || ($past(bist_sel_q, 2) != $past(bist_sel_q, 3))
     || ($past(bist_sel_q, 3) != $past(bist_sel_q, 4))
     || ($past(bist_sel_q, 4) != $past(bist_sel_q, 5))
     || ($past(bist_sel_q, 5) != $past(bist_sel_q, 6))
     || ($past(bist_sel_q, 6) != $past(bist_sel_q, 7))
     || ($past(bist_sel_q, 7) != $past(bist_sel_q, 8))
     || ($past(bist_sel_q, 8) != $past(bist_sel_q, 9)))
    |-> (!macro_ren && !macro_wen))
    else $error("macro access while the BIST select settles");
`endif

endmodule
