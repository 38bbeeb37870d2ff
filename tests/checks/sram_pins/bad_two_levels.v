module sram_case (clk, bist_en, bist_addr, func_addr, bist_data, func_data, func_we, func_re, rd_bits);
  input clk;
  input bist_en;
  input bist_addr;
  input func_addr;
  input bist_data;
  input func_data;
  input func_we;
  input func_re;
  output [1:0] rd_bits;
  wire select_n;
  wire select_q;
  wire select_q_n;
  wire bist_addr_q;
  wire func_addr_q;
  wire bist_data_q;
  wire func_data_q;
  wire func_we_q;
  wire func_re_q;
  wire raddr_mux;
  wire func_pick;
  wire raddr_buf;
  wire waddr_mux;
  wire data_low;
  wire data_high;
  wire data_mux;
  wire write_mux;
  wire read_mux_n;
  wire read_mux;
  wire one;
  wire [63:0] rdata;
  wire rdata_0_buf;
  wire rd_0_n;
  wire rd_1_n;

  // REGISTERS
  DFFHQNx1_ASAP7_75t_R \select_q$_DFF_P_ (.CLK(clk), .D(bist_en), .QN(select_q_n));
  INVx1_ASAP7_75t_R u_select (.A(select_q_n), .Y(select_q));
  DFFHQNx1_ASAP7_75t_R \bist_addr_q$_DFF_P_ (.CLK(clk), .D(bist_addr), .QN(bist_addr_q));
  DFFHQNx1_ASAP7_75t_R \func_addr_q$_DFF_P_ (.CLK(clk), .D(func_addr), .QN(func_addr_q));
  DFFHQNx1_ASAP7_75t_R \bist_data_q$_DFF_P_ (.CLK(clk), .D(bist_data), .QN(bist_data_q));
  DFFHQNx1_ASAP7_75t_R \func_data_q$_DFF_P_ (.CLK(clk), .D(func_data), .QN(func_data_q));
  DFFHQNx1_ASAP7_75t_R \func_we_q$_DFF_P_ (.CLK(clk), .D(func_we), .QN(func_we_q));
  DFFHQNx1_ASAP7_75t_R \func_re_q$_DFF_P_ (.CLK(clk), .D(func_re), .QN(func_re_q));

  // BIST MUXES
  INVx1_ASAP7_75t_R u_select_n (.A(select_q), .Y(select_n));
  AO22x1_ASAP7_75t_R u_pick (.A1(func_we_q), .A2(func_addr_q), .B1(func_re_q), .B2(func_data_q), .Y(func_pick));
  AO22x1_ASAP7_75t_R u_raddr (.A1(select_q), .A2(bist_addr_q), .B1(select_n), .B2(func_pick), .Y(raddr_mux));
  BUFx2_ASAP7_75t_R u_raddr_buf (.A(raddr_mux), .Y(raddr_buf));
  OAI22xp5_ASAP7_75t_R u_waddr (.A1(select_q_n), .A2(bist_addr_q), .B1(select_q), .B2(func_addr_q), .Y(waddr_mux));
  NAND2xp5_ASAP7_75t_R u_data_low (.A(select_q), .B(bist_data_q), .Y(data_low));
  NAND2xp5_ASAP7_75t_R u_data_high (.A(select_q_n), .B(func_data_q), .Y(data_high));
  NAND2xp5_ASAP7_75t_R u_data (.A(data_low), .B(data_high), .Y(data_mux));
  AND2x2_ASAP7_75t_R u_write (.A(select_q_n), .B(func_we_q), .Y(write_mux));
  AOI22xp5_ASAP7_75t_R u_read (.A1(select_q), .A2(bist_data_q), .B1(select_n), .B2(func_re_q), .Y(read_mux_n));
  INVx1_ASAP7_75t_R u_read_n (.A(read_mux_n), .Y(read_mux));
  TIEHIx1_ASAP7_75t_R u_one (.H(one));

  // MACRO
  fakeregfile_64x64 u_bank (
    .rclk(clk),
    .wclk(clk),
    .raddr_in({6{raddr_buf}}),
    .waddr_in({6{waddr_mux}}),
    .wdata_in({64{data_mux}}),
    .wmask_in({64{one}}),
    .wen_in(write_mux),
    .ren_in(read_mux),
    .rdata_out(rdata)
  );

  // READ REGISTERS
  HB1xp67_ASAP7_75t_R u_rdata_hold (.A(rdata[0]), .Y(rdata_0_buf));
  DFFHQNx1_ASAP7_75t_R \rd_q[0]$_DFF_P_ (.CLK(clk), .D(rdata_0_buf), .QN(rd_0_n));
  DFFHQNx1_ASAP7_75t_R \rd_q[1]$_DFF_P_ (.CLK(clk), .D(rdata[1]), .QN(rd_1_n));
  INVx1_ASAP7_75t_R u_rd_0 (.A(rd_0_n), .Y(rd_bits[0]));
  INVx1_ASAP7_75t_R u_rd_1 (.A(rd_1_n), .Y(rd_bits[1]));
endmodule
