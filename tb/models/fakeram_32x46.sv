// Simulation model of the fakeram_32x46 macro: a write replaces the whole word.
module fakeram_32x46 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [4:0]        addr_in,
  input  logic [45:0]       wd_in,
  output logic [45:0]       rd_out
);

  logic [45:0] mem [32];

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
      if (stuck) begin
        $display("%m: bit %0d stuck at %0d", stuck_bit, stuck_value[0]);
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (stuck && (stuck_addr < 0 || stuck_addr == int'(addr_in))) begin
        rd_out[stuck_bit] <= stuck_value[0];
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
