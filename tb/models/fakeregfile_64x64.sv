// Simulation model of the fakeregfile_64x64 two-port register file.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // FAULT INJECTION
  // +stuck_macro=<instance path as %m prints it> +stuck_bit=B +stuck_value=V
  // reads bit B of that instance as V, in every word or, with +stuck_addr=A,
  // in word A only.
  bit     stuck = 1'b0;
  int     stuck_addr = -1;
  int     stuck_bit = 0;
  int     stuck_value = 0;
  string  stuck_macro;

  // The RTL prints a macro's path as u_lane3.g_ram[2].u_ram.u_ram, and a
  // netlist that sign-off flattened as u_u_lane3.u_g_ram[2].u_ram.u_ram, so
  // every part of the path is compared without its leading u_ prefixes.
  function automatic string plain_path(string path);
    string plain = "";
    string part;
    int    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        part = path.substr(start, i - 1);
        while (part.len() > 2 && part.substr(0, 1) == "u_")
          part = part.substr(2, part.len() - 1);
        plain = (start == 0) ? part : {plain, ".", part};
        start = i + 1;
      end
    end
    return plain;
  endfunction

  initial begin
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      stuck = (plain_path(stuck_macro) == plain_path($sformatf("%m")));
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      if (stuck && stuck_addr < 0) begin
        $display("%m: bit %0d stuck at %0d", stuck_bit, stuck_value[0]);
      end else if (stuck) begin
        $display("%m: word %0d bit %0d stuck at %0d", stuck_addr, stuck_bit, stuck_value[0]);
      end
    end
  end

  // WRITE PORT
  // A mask bit of 1 writes its data bit.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (stuck && (stuck_addr < 0 || stuck_addr == int'(raddr_in))) begin
        rdata_out[stuck_bit] <= stuck_value[0];
      end
    end
  end

  // READ DURING WRITE
  // A read of the word being written in the same cycle returns no defined
  // data. Pins before reset hold random or unknown values, so the check
  // starts only after IDLE_EDGES clock edges with both enables low.
  localparam int IDLE_EDGES = 4;

  int idle_count = 0;

  always_ff @(posedge rclk) begin
    if (idle_count < IDLE_EDGES) begin
      idle_count <= (ren_in === 1'b0 && wen_in === 1'b0) ? idle_count + 1 : 0;
    end else if (ren_in === 1'b1 && wen_in === 1'b1 && (raddr_in == waddr_in) === 1'b1) begin
      $error("%m: read and write of word %0d in one cycle", raddr_in);
    end
  end

endmodule
