// Functions shared by the partition stand-ins and the top's unit testbench.
package standin_pkg;

  import ats_pkg::*;

  // The four pairings the template stand-in gives lanes 0 to 3.
  function automatic logic [15:0] pairs_of(input logic [DESC_W-1:0] desc);
    int base;
    base = int'(desc) % 9;
    return {4'((base + 7) % 9), 4'((base + 4) % 9), 4'((base + 2) % 9), 4'(base)};
  endfunction

  // Running digest of a unit's residual beats.
  function automatic logic [31:0] fold(input logic [31:0] digest, input logic [RES_DATA_W-1:0] beat);
    return digest * 32'd5 + beat[31:0] + {20'd0, beat[43:32]};
  endfunction

  // One unit in sixteen gives all four lanes one cost, to exercise the tie rule.
  function automatic logic tie_unit(input logic [31:0] digest);
    return digest[3:0] == 4'd0;
  endfunction

  // Another one in sixteen gives one cost to the lanes whose pairings are
  // all odd or all even, which ties two or three lanes, across both sides of
  // the decision's comparison as well as within one.
  function automatic logic parity_unit(input logic [31:0] digest);
    return digest[3:0] == 4'd1;
  endfunction

  function automatic logic [RATE_W-1:0] rate_of(input logic [31:0] digest, input logic [3:0] pair);
    if (tie_unit(digest) || parity_unit(digest))
      return RATE_W'(digest[13:6]);
    return RATE_W'(digest[13:6]) + RATE_W'(pair) * RATE_W'(3);
  endfunction

  function automatic logic [DIST_W-1:0] dist_of(input logic [31:0] digest, input logic [3:0] pair);
    if (tie_unit(digest))
      return DIST_W'(digest[31:14]);
    if (parity_unit(digest))
      return DIST_W'(digest[31:14]) + (DIST_W'(pair[0]) << 9);
    return DIST_W'(digest[31:14]) ^ (DIST_W'(pair) << 9);
  endfunction

  function automatic logic [LAST_W-1:0] last_of(input logic [31:0] digest, input logic [3:0] pair);
    return digest[7:0] ^ {4'd0, pair};
  endfunction

  // A lane's levels are its residual samples plus its pairing.
  function automatic logic [LVL_DATA_W-1:0] levels_of(input logic [RES_DATA_W-1:0] beat, input logic [3:0] pair);
    logic [LVL_DATA_W-1:0] word;
    for (int i = 0; i < 4; i++)
      word[16 * i +: 16] = {{5{beat[11 * i + 10]}}, beat[11 * i +: 11]} + 16'(pair);
    return word;
  endfunction

endpackage
