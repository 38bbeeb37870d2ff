// Register port access in the clk domain, with the configuration and status registers.
module ats_top_reg_back
  import ats_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // FROM THE REG_CLK SIDE
  input  logic                request,
  input  logic                request_we,
  input  logic [7:0]          request_addr,
  input  logic [15:0]         request_wdata,
  output logic                back_ack,
  output logic [31:0]         back_rdata,
  output logic                back_alive,

  // CONFIGURATION
  output logic                cfg_hold,
  output logic [QP_W-1:0]     cfg_qp,
  output logic [LAMBDA_W-1:0] cfg_lambda,

  // STATUS
  input  logic                unit_done,      // a unit's last beat has left
  input  logic                status_busy,
  input  logic                status_empty,

  // BIST
  output logic                bist_start,
  input  logic                bist_running,
  input  logic                bist_done,
  input  logic                bist_failed,
  input  logic                bist_refused,
  input  logic [MACRO_COUNT-1:0] bist_fail_bits,
  input  logic                bist_first_valid,
  input  logic [5:0]          bist_first_macro,
  input  logic [7:0]          bist_first_addr,
  input  logic [31:0]         bist_cycles
);

  // SYNCHRONIZER
  logic request_sync;

  ats_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // HANDSHAKE
  // The acknowledge keeps its value through a clk reset while the request
  // stays up, so an access that completed just before the reset is neither
  // repeated nor lost. An access taken but not yet performed is taken again.
  logic        taken;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic        take;

  assign take = request_sync & ~back_ack & ~taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken    <= 1'b0;
      back_ack <= back_ack & request_sync;
    end else begin
      taken <= take;
      if (taken)
        back_ack <= 1'b1;
      else if (!request_sync)
        back_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      back_alive <= 1'b0;
    else
      back_alive <= 1'b1;
  end

  // WRITES
  logic write;
  logic unit_clear;

  assign write      = taken & access_we;
  assign unit_clear = write & (access_addr == REG_CONTROL) & access_wdata[1];

  logic [31:0] unit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold   <= 1'b0;
      cfg_qp     <= QP_RESET;
      cfg_lambda <= LAMBDA_RESET;
      unit_count <= '0;
      bist_start <= 1'b0;
    end else begin
      if (write && access_addr == REG_CONTROL)
        cfg_hold <= access_wdata[0];
      if (write && access_addr == REG_QP)
        cfg_qp <= (access_wdata[5:0] > 6'd51) ? 6'd51 : access_wdata[5:0];
      if (write && access_addr == REG_LAMBDA)
        cfg_lambda <= access_wdata[15:0];
      if (unit_clear)
        unit_count <= '0;
      else if (unit_done)
        unit_count <= unit_count + 32'd1;
      bist_start <= write & (access_addr == REG_BIST_CTRL) & access_wdata[0];
    end
  end

  // READS
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      REG_ID:           read_value = ATS_ID;
      REG_CONTROL:      read_value = {31'd0, cfg_hold};
      REG_QP:           read_value = {26'd0, cfg_qp};
      REG_LAMBDA:       read_value = {16'd0, cfg_lambda};
      REG_UNIT_COUNT:   read_value = unit_count;
      REG_STATUS:       read_value = {29'd0, bist_running, status_empty, status_busy};
      REG_BIST_STATUS:  read_value = {28'd0, bist_refused, bist_failed, bist_done, bist_running};
      REG_BIST_FAIL_LO: read_value = bist_fail_bits[31:0];
      REG_BIST_FAIL_HI: read_value = {28'd0, bist_fail_bits[35:32]};
      REG_BIST_FIRST:   read_value = {bist_first_valid, 9'd0, bist_first_macro, 8'd0, bist_first_addr};
      REG_BIST_CYCLES:  read_value = bist_cycles;
      default:          read_value = '0;
    endcase
  end

  // Read data is not reset, so an access completed just before a clk reset
  // still returns its value.
  always_ff @(posedge clk) begin
    if (taken && !access_we)
      back_rdata <= read_value;
  end

endmodule
