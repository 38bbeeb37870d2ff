// Shared multiplier array: 64 products of 16 x 8 bits and eight sums of eight products.
module ats_template_products (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // COLUMN PASS
  // Product 4r+i is level i times the kernel entry of row r.
  input  logic               column_valid,
  input  logic signed [15:0] column_level [4],
  input  logic signed [7:0]  column_coef [16],

  // ROW PASS
  // Product 16c+k is sample k times the kernel entry for output c.
  input  logic               row_valid,
  input  logic signed [15:0] row_sample [16],
  input  logic signed [7:0]  row_coef [4][16],

  // TEMPLATE COST
  // Product m is sample m times kernel entry m, as the cost predictor lays
  // them out.
  input  logic               cost_valid,
  input  logic signed [10:0] cost_sample [64],
  input  logic signed [7:0]  cost_coef [64],

  // RESULTS
  // Products three cycles and sums four cycles after the request.
  output logic signed [23:0] product [64],
  output logic signed [26:0] sum [8]                  // products 8g to 8g+7
);

  // OPERANDS
  logic               operand_clk;
  logic               operand_valid;
  logic signed [15:0] multiplicand [64];
  logic signed [7:0]  multiplier [64];

  ats_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (column_valid || row_valid || cost_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int m = 0; m < 64; m++) begin
      if (column_valid) begin
        multiplicand[m] <= column_level[m % 4];
        multiplier[m]   <= column_coef[m / 4];
      end else if (row_valid) begin
        multiplicand[m] <= row_sample[m % 16];
        multiplier[m]   <= row_coef[m / 16][m % 16];
      end else begin
        multiplicand[m] <= 16'(cost_sample[m]);
        multiplier[m]   <= cost_coef[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= column_valid || row_valid || cost_valid;
    end
  end

  // PARTIAL PRODUCTS
  // A 16 x 8 product did not fit one cycle at the slow corner, so each
  // multiplier is split into its signed upper and unsigned lower nibble and
  // the two partial products are added in the next stage.
  logic               partial_clk;
  logic               partial_valid;
  logic signed [19:0] partial_high [64];
  logic signed [20:0] partial_low [64];

  ats_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int m = 0; m < 64; m++) begin
      partial_high[m] <= multiplicand[m] * $signed(multiplier[m][7:4]);
      partial_low[m]  <= multiplicand[m] * $signed({1'b0, multiplier[m][3:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  // PRODUCTS
  logic product_clk;
  logic product_valid;

  ats_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int m = 0; m < 64; m++) begin
      product[m] <= (24'(partial_high[m]) <<< 4) + 24'(partial_low[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  // SUMS
  logic sum_clk;

  ats_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int g = 0; g < 8; g++) begin
      sum[g] <= 27'(product[8 * g])     + 27'(product[8 * g + 1]) + 27'(product[8 * g + 2])
              + 27'(product[8 * g + 3]) + 27'(product[8 * g + 4]) + 27'(product[8 * g + 5])
              + 27'(product[8 * g + 6]) + 27'(product[8 * g + 7]);
    end
  end

endmodule
