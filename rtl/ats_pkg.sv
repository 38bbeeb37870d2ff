// Sizes, formats and fixed latencies shared by every level.
package ats_pkg;

  // SIZING
  parameter int COEFS_PER_CYCLE = 4;              // N: coefficients per lane per cycle, 2 or 4

  // SAMPLE FORMATS
  parameter int SAMPLE_W   = 10;                  // reconstructed and predicted samples, unsigned
  parameter int RESID_W    = 11;                  // residual samples, signed
  parameter int COEF_W     = 16;                  // intermediate and transform coefficients, signed
  parameter int LEVEL_W    = 16;                  // quantized levels, signed
  parameter int KERNEL_W   = 8;                   // kernel entries, signed

  // STREAM WIDTHS
  parameter int RES_DATA_W  = 4 * RESID_W;        // 44
  parameter int PRED_DATA_W = 4 * SAMPLE_W;       // 40
  parameter int DESC_W      = 16;
  parameter int LVL_DATA_W  = 4 * LEVEL_W;        // 64
  parameter int SIDE_W      = 16;

  // DESCRIPTOR FIELDS
  parameter int DESC_SIZE_BIT  = 0;               // 1 = 16x16
  parameter int DESC_X_LSB     = 1;               // x in 8-sample units, 9 bits
  parameter int DESC_Y_LSB     = 10;              // y within the CTU in 8-row units, 4 bits
  parameter int DESC_ABOVE_BIT = 14;
  parameter int DESC_LEFT_BIT  = 15;

  // SIDE INFORMATION FIELDS
  parameter int SIDE_PAIR_LSB  = 0;               // 4 bits, pairing 3*h + v
  parameter int SIDE_SIZE_BIT  = 4;
  parameter int SIDE_LAST_LSB  = 5;               // 8 bits, raster index of the last nonzero level
  parameter int SIDE_FIRST_BIT = 13;
  parameter int SIDE_END_BIT   = 14;

  // COST AND DECISION WIDTHS
  parameter int RATE_W = 14;
  parameter int DIST_W = 24;
  parameter int LAST_W = 8;
  parameter int QP_W   = 6;
  parameter int LAMBDA_W = 16;
  parameter int TCOST_W  = 22;                    // one side's template cost

  // QUANTIZATION TABLES
  function automatic logic [14:0] quant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: return 15'd26214;
      3'd1: return 15'd23302;
      3'd2: return 15'd20560;
      3'd3: return 15'd18396;
      3'd4: return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  function automatic logic [6:0] dequant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: return 7'd40;
      3'd1: return 7'd45;
      3'd2: return 7'd51;
      3'd3: return 7'd57;
      3'd4: return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  // PARTITION LATENCIES
  // Counted from the cycle in which a command is at the partition's input pins
  // to the cycle in which the answer is at its output pins.
  parameter int LANE_WIN_LAT = 3;                 // lvl_win to beat 0 of the stream
  parameter int LANE_RD_LAT  = 5;                 // lvl_rd_en to its lvl_valid beat
  parameter int BIST_LAT     = 6;                 // a BIST read to its bist_fail update

  // BIST
  parameter int BIST_GROUP_256 = 0;
  parameter int BIST_GROUP_64  = 1;
  parameter int BIST_GROUP_32  = 2;
  parameter int BIST_SETTLE    = 10;              // idle cycles after every bist_en change
  parameter int MACRO_COUNT    = 36;

  // REGISTER MAP
  parameter logic [7:0] REG_ID          = 8'h00;
  parameter logic [7:0] REG_CONTROL     = 8'h01;
  parameter logic [7:0] REG_QP          = 8'h02;
  parameter logic [7:0] REG_LAMBDA      = 8'h03;
  parameter logic [7:0] REG_UNIT_COUNT  = 8'h04;
  parameter logic [7:0] REG_STATUS      = 8'h05;
  parameter logic [7:0] REG_BIST_CTRL   = 8'h08;
  parameter logic [7:0] REG_BIST_STATUS = 8'h09;
  parameter logic [7:0] REG_BIST_FAIL_LO = 8'h0A;
  parameter logic [7:0] REG_BIST_FAIL_HI = 8'h0B;
  parameter logic [7:0] REG_BIST_FIRST  = 8'h0C;
  parameter logic [7:0] REG_BIST_CYCLES = 8'h0D;

  parameter logic [31:0] ATS_ID         = 32'h4154_5301;
  parameter logic [5:0]  QP_RESET       = 6'd32;
  parameter logic [15:0] LAMBDA_RESET   = 16'd64;

endpackage
