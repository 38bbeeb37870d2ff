// Scan shift through every chain of a stitched netlist, checked against the traced lengths.
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 32;
  localparam int MARGIN = 64;                  // cycles shifted beyond the longest chain

  // SHIFT CLOCK
  logic clk = 1'b0;

  always #2.5 clk = ~clk;

  // DESIGN
  // The level is chosen by the define DUT, and TEST_MODE_PORT marks the top,
  // whose register port registers take clk in test mode.
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef TEST_MODE_PORT
  `DUT dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .reg_clk   (1'b0),
    .reg_rst_n (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `DUT dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CHAINS
  // One word a chain: its length in flops times two, plus one where the
  // chain inverts.
  logic [31:0] chain_words [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          longest;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      chain_file = "chains.mem";
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i]   = int'(chain_words[i] >> 1);
      inverted[i] = chain_words[i][0];
      if (length[i] > longest)
        longest = length[i];
    end
  end

  // SHIFT
  // A bit driven after one falling edge reaches the chain's lockup latch
  // output after the falling edge that follows its length in rising edges,
  // where it is sampled before the next bit is driven.
  bit history [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed = 0;

  initial begin
    #0.1;
    for (int i = 0; i < CHAINS; i++) begin
      mismatches[i]     = 0;
      first_mismatch[i] = -1;
    end
    for (int t = 0; t < longest + MARGIN; t++) begin
      @(negedge clk);
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i] && scan_out[i] !== (history[i][t - length[i]] ^ inverted[i])) begin
          if (mismatches[i] == 0)
            first_mismatch[i] = t;
          mismatches[i]++;
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        bit value;
        value = 1'($urandom);
        scan_in[i] = value;
        history[i].push_back(value);
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits out as shifted in", i, length[i],
                 inverted[i] ? "inverted" : "not inverted", longest + MARGIN - length[i]);
      end else begin
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at cycle %0d", i, length[i],
                 inverted[i] ? "inverted" : "not inverted", mismatches[i], longest + MARGIN - length[i],
                 first_mismatch[i]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule
