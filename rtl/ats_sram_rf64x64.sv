// Two-port 64x64 register file with its input registers, BIST mux and read register.
module ats_sram_rf64x64 #(
  parameter bit MASKED = 1'b0                     // functional writes under a mask
) (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  // Next values of the input registers.
  input  logic        read_next,
  input  logic [5:0]  read_addr_next,
  input  logic        write_next,
  input  logic [5:0]  write_addr_next,
  input  logic [63:0] write_data_next,
  input  logic [63:0] write_mask_next,
  output logic [63:0] read_data,

  // BIST COMMAND
  input  logic        bist_en,                    // mux select, from the partition's input register
  input  logic        bist_read_next,
  input  logic        bist_write_next,
  input  logic [5:0]  bist_addr_next,
  input  logic        bist_data_next              // background bit, written to every bit
);

  logic        read_enable;
  logic [5:0]  read_addr;
  logic        write_enable;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic        bist_read;
  logic        bist_write;
  logic [5:0]  bist_addr;
  logic        bist_data;
  logic        ram_read;
  logic [5:0]  ram_read_addr;
  logic        ram_write;
  logic [5:0]  ram_write_addr;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
      bist_read    <= 1'b0;
      bist_write   <= 1'b0;
    end else begin
      read_enable  <= read_next;
      write_enable <= write_next;
      bist_read    <= bist_read_next;
      bist_write   <= bist_write_next;
    end
  end

  always_ff @(posedge clk) begin
    read_addr  <= read_addr_next;
    write_addr <= write_addr_next;
    write_data <= write_data_next;
    bist_addr  <= bist_addr_next;
    bist_data  <= bist_data_next;
  end

  if (MASKED) begin : g_mask
    logic [63:0] write_mask;

    always_ff @(posedge clk) begin
      write_mask <= write_mask_next;
    end

    assign ram_write_mask = bist_en ? '1 : write_mask;
  end else begin : g_no_mask
    assign ram_write_mask = '1;
  end

  // BIST MUX
  assign ram_read       = bist_en ? bist_read : read_enable;
  assign ram_read_addr  = bist_en ? bist_addr : read_addr;
  assign ram_write      = bist_en ? bist_write : write_enable;
  assign ram_write_addr = bist_en ? bist_addr : write_addr;
  assign ram_write_data = bist_en ? {64{bist_data}} : write_data;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ram_read),
    .wen_in    (ram_write),
    .raddr_in  (ram_read_addr),
    .waddr_in  (ram_write_addr),
    .wdata_in  (ram_write_data),
    .wmask_in  (ram_write_mask),
    .rdata_out (ram_read_data)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_data <= ram_read_data;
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
    |-> (!ram_read && !ram_write))
    else $error("macro access while the BIST select settles");
`endif

endmodule
