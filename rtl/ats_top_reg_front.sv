// Register port handshake in the reg_clk domain.
module ats_top_reg_front (
  input  logic        clk,               // reg_clk after the test mux
  input  logic        rst_n,             // synchronized reg_rst_n

  // PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TO THE CLK SIDE
  output logic        request,           // level, held until the clk side acknowledges
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [15:0] request_wdata,     // no register is wider

  // FROM THE CLK SIDE
  input  logic        back_ack,
  input  logic [31:0] back_rdata,
  input  logic        back_alive         // clk side out of reset
);

  // SYNCHRONIZERS
  // Neither has a reset: after reg_rst_n the acknowledge must show the clk
  // side's real state, or a stale one would be taken for the next access.
  logic ack_sync;
  logic alive_sync;

  ats_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (back_ack),
    .q     (ack_sync)
  );

  ats_sync u_alive_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (back_alive),
    .q     (alive_sync)
  );

  // HANDSHAKE
  // A new access is forwarded only once the clk side acknowledge is seen low.
  // After a reset the clk side can still take the request that the reset
  // withdrew and pulse its acknowledge, so forwarding also waits until such
  // a pulse has passed the synchronizer. Six cycles cover a clk no slower
  // than reg_clk.
  logic       served;
  logic       forward;
  logic       complete;
  logic       served_next;
  logic [2:0] settle;

  assign forward     = reg_req & ~request & ~served & ~ack_sync & (settle == 3'd0);
  assign complete    = request & ack_sync;
  assign served_next = (served | complete) & reg_req;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= 3'd6;
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request   <= 1'b0;
      served    <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (forward)
        request <= 1'b1;
      else if (complete)
        request <= 1'b0;
      served  <= served_next;
      reg_ack <= served_next & alive_sync;
      if (complete)
        reg_rdata <= back_rdata;
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (forward) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata[15:0];
    end
  end

endmodule
