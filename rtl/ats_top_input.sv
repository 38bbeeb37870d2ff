// Input streams, unit contexts and input buffers.
module ats_top_input
  import ats_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // INTRA PREDICTOR
  input  logic                         ip_desc_valid,
  output logic                         ip_desc_ready,
  input  logic [DESC_W-1:0]            ip_desc_data,
  input  logic                         ip_res_valid,
  output logic                         ip_res_ready,
  input  logic [RES_DATA_W-1:0]        ip_res_data,
  input  logic                         ip_pred_valid,
  output logic                         ip_pred_ready,
  input  logic [PRED_DATA_W-1:0]       ip_pred_data,
  input  logic                         ip_tpl_valid,
  output logic                         ip_tpl_ready,
  input  logic [PRED_DATA_W-1:0]       ip_tpl_data,

  // CONFIGURATION AND CONTROL
  input  logic                         cfg_hold,
  input  logic [QP_W-1:0]              cfg_qp,
  input  logic [LAMBDA_W-1:0]          cfg_lambda,
  input  logic                         block,          // readies low
  input  logic                         clear,          // mark the buffers empty

  // UNIT CONTEXTS
  output logic [1:0]                   ctx_valid,
  output logic [1:0][DESC_W-1:0]       ctx_desc,
  output logic [1:0][QP_W-1:0]         ctx_qp,
  output logic [1:0][LAMBDA_W-1:0]     ctx_lambda,
  output logic [1:0]                   res_full,
  output logic [1:0]                   pred_full,
  output logic [1:0][5:0]              tpl_count,
  input  logic                         free,
  input  logic                         free_slot,

  // BUFFER READS
  input  logic                         res_read_en,
  input  logic                         res_read_bank,
  input  logic [5:0]                   res_read_beat,
  output logic [RES_DATA_W-1:0]        res_read_data,
  input  logic                         pred_read_en,
  input  logic                         pred_read_bank,
  input  logic [4:0]                   pred_read_beat,
  output logic [PRED_DATA_W-1:0]       pred_read_data,
  input  logic                         tpl_read_en,
  input  logic                         tpl_read_bank,
  input  logic [4:0]                   tpl_read_beat,
  output logic [PRED_DATA_W-1:0]       tpl_read_data,

  // BIST
  input  logic                         bist_en,
  input  logic                         bist_valid,
  input  logic                         bist_write,
  input  logic [4:0]                   bist_addr,
  input  logic                         bist_data,
  output logic [7:0]                   bist_fail       // residual 0-3, prediction 0-1, template 0-1
);

  // INPUT REGISTERS
  // Every stream's beat is taken into a register first and counted a cycle
  // later. A port then reaches only these flops and the select of its ready,
  // which chooses between the next ready with and without the present beat,
  // both made from registers.
  logic                   desc_in_valid;
  logic [DESC_W-1:0]      desc_in_data;
  logic [QP_W-1:0]        desc_in_qp;
  logic [LAMBDA_W-1:0]    desc_in_lambda;
  logic                   res_in_valid;
  logic [RES_DATA_W-1:0]  res_in_data;
  logic                   pred_in_valid;
  logic [PRED_DATA_W-1:0] pred_in_data;
  logic                   tpl_in_valid;
  logic [PRED_DATA_W-1:0] tpl_in_data;
  logic                   desc_take;
  logic                   res_take;
  logic                   pred_take;
  logic                   tpl_take;

  assign desc_take = ip_desc_valid & ip_desc_ready;
  assign res_take  = ip_res_valid & ip_res_ready;
  assign pred_take = ip_pred_valid & ip_pred_ready;
  assign tpl_take  = ip_tpl_valid & ip_tpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_in_valid <= 1'b0;
      res_in_valid  <= 1'b0;
      pred_in_valid <= 1'b0;
      tpl_in_valid  <= 1'b0;
    end else begin
      desc_in_valid <= desc_take;
      res_in_valid  <= res_take;
      pred_in_valid <= pred_take;
      tpl_in_valid  <= tpl_take;
    end
  end

  // QP and lambda are latched with the descriptor, as they stand when it is taken.
  always_ff @(posedge clk) begin
    desc_in_data   <= ip_desc_data;
    desc_in_qp     <= cfg_qp;
    desc_in_lambda <= cfg_lambda;
    res_in_data    <= ip_res_data;
    pred_in_data   <= ip_pred_data;
    tpl_in_data    <= ip_tpl_data;
  end

  // UNIT CONTEXTS
  logic desc_slot;
  logic desc_room_idle;
  logic desc_room_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= '0;
      desc_slot <= 1'b0;
    end else if (clear) begin
      ctx_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (free && free_slot == 1'(s))
          ctx_valid[s] <= 1'b0;
        else if (desc_in_valid && desc_slot == 1'(s))
          ctx_valid[s] <= 1'b1;
      end
      if (desc_in_valid)
        desc_slot <= ~desc_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (desc_in_valid && desc_slot == 1'(s)) begin
        ctx_desc[s]   <= desc_in_data;
        ctx_qp[s]     <= desc_in_qp;
        ctx_lambda[s] <= desc_in_lambda;
      end
    end
  end

  // A context for one more descriptor after the one in the input register,
  // without and with the present one.
  assign desc_room_idle  = ~block & ~cfg_hold & ~ctx_valid[desc_slot ^ desc_in_valid];
  assign desc_room_taken = ~block & ~cfg_hold & ~desc_in_valid & ~ctx_valid[~desc_slot];

  always_ff @(posedge clk) begin
    if (!rst_n)
      ip_desc_ready <= 1'b0;
    else
      ip_desc_ready <= desc_take ? desc_room_taken : desc_room_idle;
  end

  // RESIDUAL STREAM
  // A beat beyond the last of the receiving unit goes to the other slot.
  logic            res_slot;
  logic [1:0][6:0] res_count;
  logic [5:0]      res_final;
  logic            res_last;
  logic [1:0]      res_open;
  logic [6:0]      res_base;   // index of the next beat after the one in the input register
  logic            res_room_idle;
  logic            res_room_taken;

  assign res_final = ctx_desc[res_slot][DESC_SIZE_BIT] ? 6'd63 : 6'd15;
  assign res_last  = res_count[res_slot][5:0] == res_final;
  assign res_open  = ctx_valid & ~res_full;
  assign res_base  = res_count[res_slot] + 7'(res_in_valid);

  assign res_room_idle  = ~block & res_open[res_slot] & ((res_base <= 7'(res_final)) | res_open[~res_slot]);
  assign res_room_taken = ~block & res_open[res_slot] & ((res_base < 7'(res_final)) | res_open[~res_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_count <= '0;
      res_full  <= '0;
      res_slot  <= 1'b0;
    end else if (clear) begin
      res_count <= '0;
      res_full  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (free && free_slot == 1'(s)) begin
          res_count[s] <= '0;
          res_full[s]  <= 1'b0;
        end else if (res_in_valid && res_slot == 1'(s)) begin
          res_count[s] <= res_count[s] + 7'd1;
          if (res_last)
            res_full[s] <= 1'b1;
        end
      end
      if (res_in_valid && res_last)
        res_slot <= ~res_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ip_res_ready <= 1'b0;
    else
      ip_res_ready <= res_take ? res_room_taken : res_room_idle;
  end

  // PREDICTION EDGE STREAM
  logic            pred_slot;
  logic [1:0][4:0] pred_count;
  logic [4:0]      pred_final;
  logic            pred_last;
  logic [1:0]      pred_open;
  logic [5:0]      pred_base;
  logic            pred_room_idle;
  logic            pred_room_taken;

  assign pred_final = ctx_desc[pred_slot][DESC_SIZE_BIT] ? 5'd27 : 5'd11;
  assign pred_last  = pred_count[pred_slot] == pred_final;
  assign pred_open  = ctx_valid & ~pred_full;
  assign pred_base  = 6'(pred_count[pred_slot]) + 6'(pred_in_valid);

  assign pred_room_idle  = ~block & pred_open[pred_slot] & ((pred_base <= 6'(pred_final)) | pred_open[~pred_slot]);
  assign pred_room_taken = ~block & pred_open[pred_slot] & ((pred_base < 6'(pred_final)) | pred_open[~pred_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_count <= '0;
      pred_full  <= '0;
      pred_slot  <= 1'b0;
    end else if (clear) begin
      pred_count <= '0;
      pred_full  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (free && free_slot == 1'(s)) begin
          pred_count[s] <= '0;
          pred_full[s]  <= 1'b0;
        end else if (pred_in_valid && pred_slot == 1'(s)) begin
          pred_count[s] <= pred_count[s] + 5'd1;
          if (pred_last)
            pred_full[s] <= 1'b1;
        end
      end
      if (pred_in_valid && pred_last)
        pred_slot <= ~pred_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ip_pred_ready <= 1'b0;
    else
      ip_pred_ready <= pred_take ? pred_room_taken : pred_room_idle;
  end

  // TEMPLATE PREDICTION STREAM
  logic       tpl_slot;
  logic [4:0] tpl_final;
  logic       tpl_last;
  logic [1:0] tpl_full;
  logic [1:0] tpl_open;
  logic [5:0] tpl_base;
  logic       tpl_room_idle;
  logic       tpl_room_taken;

  assign tpl_final = ctx_desc[tpl_slot][DESC_SIZE_BIT] ? 5'd31 : 5'd15;
  assign tpl_last  = tpl_count[tpl_slot][4:0] == tpl_final;
  assign tpl_open  = ctx_valid & ~tpl_full;
  assign tpl_base  = tpl_count[tpl_slot] + 6'(tpl_in_valid);

  assign tpl_room_idle  = ~block & tpl_open[tpl_slot] & ((tpl_base <= 6'(tpl_final)) | tpl_open[~tpl_slot]);
  assign tpl_room_taken = ~block & tpl_open[tpl_slot] & ((tpl_base < 6'(tpl_final)) | tpl_open[~tpl_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_count <= '0;
      tpl_full  <= '0;
      tpl_slot  <= 1'b0;
    end else if (clear) begin
      tpl_count <= '0;
      tpl_full  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (free && free_slot == 1'(s)) begin
          tpl_count[s] <= '0;
          tpl_full[s]  <= 1'b0;
        end else if (tpl_in_valid && tpl_slot == 1'(s)) begin
          tpl_count[s] <= tpl_count[s] + 6'd1;
          if (tpl_last)
            tpl_full[s] <= 1'b1;
        end
      end
      if (tpl_in_valid && tpl_last)
        tpl_slot <= ~tpl_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ip_tpl_ready <= 1'b0;
    else
      ip_tpl_ready <= tpl_take ? tpl_room_taken : tpl_room_idle;
  end

  // BUFFER MACROS
  // Residual bank b is macros 2b and 2b+1, beats 0-31 in the first. The
  // prediction and template banks are one macro each.
  logic [3:0]       res_write;
  logic [3:0]       res_read;
  logic [3:0][45:0] res_data;
  logic [1:0]       pred_write;
  logic [1:0]       pred_read;
  logic [1:0][45:0] pred_data;
  logic [1:0]       tpl_write;
  logic [1:0]       tpl_read;
  logic [1:0][45:0] tpl_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      res_write[m] = res_in_valid & ({res_slot, res_count[res_slot][5]} == 2'(m));
      res_read[m]  = res_read_en & ({res_read_bank, res_read_beat[5]} == 2'(m));
    end
    for (int m = 0; m < 2; m++) begin
      pred_write[m] = pred_in_valid & (pred_slot == 1'(m));
      pred_read[m]  = pred_read_en & (pred_read_bank == 1'(m));
      tpl_write[m]  = tpl_in_valid & (tpl_slot == 1'(m));
      tpl_read[m]   = tpl_read_en & (tpl_read_bank == 1'(m));
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_res
    ats_sram_rf32x46 u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (res_write[m]),
      .write_addr (res_count[res_slot][4:0]),
      .write_data ({2'b00, res_in_data}),
      .read_en    (res_read[m]),
      .read_addr  (res_read_beat[4:0]),
      .read_data  (res_data[m]),
      .bist_en    (bist_en),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_fail  (bist_fail[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_pred
    ats_sram_rf32x46 u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (pred_write[m]),
      .write_addr (pred_count[pred_slot]),
      .write_data ({6'd0, pred_in_data}),
      .read_en    (pred_read[m]),
      .read_addr  (pred_read_beat),
      .read_data  (pred_data[m]),
      .bist_en    (bist_en),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_fail  (bist_fail[4 + m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_tpl
    ats_sram_rf32x46 u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (tpl_write[m]),
      .write_addr (tpl_count[tpl_slot][4:0]),
      .write_data ({6'd0, tpl_in_data}),
      .read_en    (tpl_read[m]),
      .read_addr  (tpl_read_beat),
      .read_data  (tpl_data[m]),
      .bist_en    (bist_en),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_fail  (bist_fail[6 + m])
    );
  end

  // READ DATA SELECT
  // The selects follow each read through the wrapper's three cycles.
  logic [2:0][1:0] res_select;
  logic [2:0]      pred_select;
  logic [2:0]      tpl_select;

  always_ff @(posedge clk) begin
    res_select  <= {res_select[1:0], {res_read_bank, res_read_beat[5]}};
    pred_select <= {pred_select[1:0], pred_read_bank};
    tpl_select  <= {tpl_select[1:0], tpl_read_bank};
  end

  assign res_read_data  = res_data[res_select[2]][RES_DATA_W-1:0];
  assign pred_read_data = pred_data[pred_select[2]][PRED_DATA_W-1:0];
  assign tpl_read_data  = tpl_data[tpl_select[2]][PRED_DATA_W-1:0];

endmodule
