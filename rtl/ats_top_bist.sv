// Memory BIST controller: March C- over the three depth groups, fail collection.
module ats_top_bist
  import ats_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // CONTROL
  input  logic                   start,
  input  logic                   idle,
  output logic                   block,          // every ip ready low
  output logic                   clear,          // mark the input buffers empty

  // COMMAND
  output logic                   bist_en,
  output logic [4:0]             partition_bist_en, // lanes 0 to 3 and the template, one register each
  output logic                   bist_valid,
  output logic                   bist_write,
  output logic [7:0]             bist_addr,
  output logic                   bist_data,
  output logic [1:0]             bist_group,

  // FAIL BITS
  input  logic [27:0]            partition_fail, // at the partitions' pins
  input  logic [7:0]             top_fail,       // from the top's own wrappers

  // STATUS
  output logic                   running,
  output logic                   done,
  output logic                   failed,
  output logic                   refused,
  output logic [MACRO_COUNT-1:0] fail_bits,
  output logic                   first_valid,
  output logic [5:0]             first_macro,
  output logic [7:0]             first_addr,
  output logic [31:0]            cycles
);

  // A descriptor can still be taken at the first edge after block rises. It
  // reaches its context one edge later and idle the edge after, so idle is
  // read at the fifth edge after the start, one later than it must be.
  localparam int QUIET_CYCLES = 5;
  localparam int DRAIN_CYCLES = BIST_LAT + 4;
  localparam int FAIL_LAT     = BIST_LAT + 1;   // command register to the aligned fail bits
  localparam int TOP_LAT      = 4;              // wrapper input to its fail register

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_QUIET,
    PHASE_SETTLE_IN,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_SETTLE_OUT
  } phase_t;

  phase_t                 phase;
  logic [3:0]             wait_count;
  logic [1:0]             group;
  logic [2:0]             element;
  logic                   second;         // the write of a read-write pair
  logic [7:0]             address;
  logic [7:0]             last_address;
  logic [31:0]            run_cycles;
  logic [MACRO_COUNT-1:0] fail_aligned;   // every macro's fail bit, aligned to one address tap

  // MARCH C- SEQUENCE
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  logic paired;
  logic op_write;
  logic op_data;
  logic element_end;
  logic next_down;

  assign last_address = (group == 2'(BIST_GROUP_256)) ? 8'd255 :
                        (group == 2'(BIST_GROUP_64))  ? 8'd63  : 8'd31;
  assign paired       = (element != 3'd0) & (element != 3'd5);
  assign op_write     = (element == 3'd0) | (paired & second);
  assign op_data      = paired & (second ^ ~element[0]);
  assign element_end  = (element == 3'd3 || element == 3'd4) ? (address == 8'd0) : (address == last_address);
  assign next_down    = (element == 3'd2) | (element == 3'd3);

  assign block   = phase != PHASE_IDLE;
  assign running = (phase != PHASE_IDLE) & (phase != PHASE_QUIET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= PHASE_IDLE;
      wait_count  <= '0;
      group       <= '0;
      element     <= '0;
      second      <= 1'b0;
      address     <= '0;
      done        <= 1'b0;
      failed      <= 1'b0;
      refused     <= 1'b0;
      fail_bits   <= '0;
      cycles      <= '0;
      run_cycles  <= '0;
      clear       <= 1'b0;
    end else begin
      clear <= 1'b0;
      if (running)
        run_cycles <= run_cycles + 32'd1;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase      <= PHASE_QUIET;
            wait_count <= 4'(QUIET_CYCLES - 1);
          end
        end
        PHASE_QUIET: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (idle) begin
            phase      <= PHASE_SETTLE_IN;
            wait_count <= 4'(BIST_SETTLE - 1);
            done       <= 1'b0;
            failed     <= 1'b0;
            refused    <= 1'b0;
            fail_bits  <= '0;
            run_cycles <= '0;
          end else begin
            phase   <= PHASE_IDLE;
            refused <= 1'b1;
          end
        end
        PHASE_SETTLE_IN: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            phase   <= PHASE_MARCH;
            group   <= 2'(BIST_GROUP_256);
            element <= '0;
            second  <= 1'b0;
            address <= '0;
          end
        end
        PHASE_MARCH: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              if (element == 3'd3 || element == 3'd4)
                address <= address - 8'd1;
              else
                address <= address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_down ? last_address : 8'd0;
            end else if (group != 2'(BIST_GROUP_32)) begin
              group   <= group + 2'd1;
              element <= '0;
              address <= '0;
            end else begin
              phase      <= PHASE_DRAIN;
              wait_count <= 4'(DRAIN_CYCLES - 1);
            end
          end
        end
        PHASE_DRAIN: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            phase      <= PHASE_SETTLE_OUT;
            wait_count <= 4'(BIST_SETTLE - 1);
            fail_bits  <= fail_aligned;
          end
        end
        default: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            phase  <= PHASE_IDLE;
            done   <= 1'b1;
            failed <= |fail_bits;
            cycles <= run_cycles;
            clear  <= 1'b1;
          end
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  // Each partition takes the select from a register of its own, placed at
  // its pins: a single register crossed the template partition to the far
  // lanes and missed the select mode's single-cycle path by 77 ps.
  logic select_next;

  assign select_next = (phase == PHASE_SETTLE_IN) | (phase == PHASE_MARCH) | (phase == PHASE_DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en           <= 1'b0;
      partition_bist_en <= '0;
      bist_valid        <= 1'b0;
    end else begin
      bist_en           <= select_next;
      partition_bist_en <= {5{select_next}};
      bist_valid        <= phase == PHASE_MARCH;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= op_write;
    bist_addr  <= address;
    bist_data  <= op_data;
    bist_group <= group;
  end

  // FAIL ALIGNMENT
  // The top's wrappers answer sooner than the partitions, so their bits are
  // delayed to match and one address tap serves all 36 macros.
  logic [27:0]                           partition_fail_q;
  logic [FAIL_LAT-TOP_LAT-1:0][7:0]      top_fail_delay;
  logic [MACRO_COUNT-1:0]                fail_previous;
  logic [FAIL_LAT:0][7:0]                address_delay;

  always_ff @(posedge clk) begin
    partition_fail_q <= partition_fail;
    top_fail_delay   <= {top_fail_delay[FAIL_LAT-TOP_LAT-2:0], top_fail};
    address_delay    <= {address_delay[FAIL_LAT-1:0], bist_addr};
    fail_previous    <= fail_aligned;
  end

  assign fail_aligned = {top_fail_delay[FAIL_LAT-TOP_LAT-1], partition_fail_q};

  // FIRST FAILURE
  // The fail bits come from all over the die, so the bits that rose are
  // registered before the search for the lowest, and the address tap is one
  // cycle later to match.
  logic [MACRO_COUNT-1:0] fail_new;
  logic [5:0]             fail_lowest;

  always_ff @(posedge clk) begin
    fail_new <= fail_aligned & ~fail_previous;
  end

  always_comb begin
    fail_lowest = '0;
    for (int m = MACRO_COUNT - 1; m >= 0; m--) begin
      if (fail_new[m])
        fail_lowest = 6'(m);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_macro <= '0;
      first_addr  <= '0;
    end else if (phase == PHASE_SETTLE_IN) begin
      first_valid <= 1'b0;
      first_macro <= '0;
      first_addr  <= '0;
    end else if ((phase == PHASE_MARCH || phase == PHASE_DRAIN) && !first_valid && fail_new != '0) begin
      first_valid <= 1'b1;
      first_macro <= fail_lowest;
      first_addr  <= address_delay[FAIL_LAT];
    end
  end

endmodule
