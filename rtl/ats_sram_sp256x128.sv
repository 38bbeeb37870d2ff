// Single-port 256x128 SRAM with its BIST input mux and read register.
module ats_sram_sp256x128 (
  input  logic               clk,
  input  logic               rst_n,

  // FUNCTIONAL PORT
  // Driven straight from the parent's registers.
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [127:0]       wd,
  output logic [127:0]       rd,

  // BIST COMMAND
  input  logic               bist_en,            // mux select, from the partition's input register
  input  logic               bist_ce_next,
  input  logic               bist_we_next,
  input  logic [7:0]         bist_addr_next,
  input  logic               bist_data_next      // background bit, written to every bit
);

  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic               bist_data;
  logic               ram_ce;
  logic               ram_we;
  logic [7:0]         ram_addr;
  logic [127:0]       ram_wd;
  logic [127:0]       ram_rd;

  // BIST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
    end else begin
      bist_ce <= bist_ce_next;
    end
  end

  always_ff @(posedge clk) begin
    bist_we   <= bist_we_next;
    bist_addr <= bist_addr_next;
    bist_data <= bist_data_next;
  end

  // BIST MUX
  assign ram_ce   = bist_en ? bist_ce : ce;
  assign ram_we   = bist_en ? bist_we : we;
  assign ram_addr = bist_en ? bist_addr : addr;
  assign ram_wd   = bist_en ? {128{bist_data}} : wd;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (ram_rd)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    rd <= ram_rd;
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
    ((bist_en != $past(bist_en, 1))
     || ($past(bist_en, 1) != $past(bist_en, 2))
     || ($past(bist_en, 2) != $past(bist_en, 3))
     || ($past(bist_en, 3) != $past(bist_en, 4))
     || ($past(bist_en, 4) != $past(bist_en, 5))
     || ($past(bist_en, 5) != $past(bist_en, 6))
     || ($past(bist_en, 6) != $past(bist_en, 7))
     || ($past(bist_en, 7) != $past(bist_en, 8))
     || ($past(bist_en, 8) != $past(bist_en, 9)))
    |-> (!ram_ce))
    else $error("macro access while the BIST select settles");
`endif

endmodule
