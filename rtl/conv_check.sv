module conv_check
  import conv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      phase,

  input  logic [PARTS-1:0]          syn_pix,
  input  logic [PARTS-1:0]          syn_pix_epoch,
  input  logic [PARTS-1:0][4:0]     syn_pix_col,
  input  logic [PARTS-1:0]          syn_row_err,
  input  logic [PARTS-1:0]          syn_res_err,
  input  logic [PARTS-1:0]          syn_tile,
  input  logic [PARTS-1:0][15:0]    syn_col_err,
  input  logic [PARTS-1:0]          syn_seg_err,
  input  logic [PARTS-1:0][4:0]     syn_seg_chan,
  input  logic [PARTS-1:0]          syn_tap_err,
  input  logic [PARTS-1:0][4:0]     syn_tap_chan,

  input  logic                      frame_start,
  input  logic [9:0]                frame_height,
  input  logic                      frame_tap_set,
  input  logic [1:0]                frame_pw_set,

  output logic                      verdict_valid,
  output logic                      verdict_replay,
  output logic                      verdict_uncorrected,
  output logic [9:0]                verdict_row,
  output logic [4:0]                verdict_col,
  output logic                      verdict_last,
  output logic                      tile_fault,

  output logic                      replay_pending,
  output logic                      uncorrected_pending,
  output logic [PARTS-1:0]          tile_pending,
  output logic [3:0]                pw_sets_checked,
  output logic [PARTS-1:0][30:0]    tile_entry
);

  localparam int PIX_W = 1 + 1 + 5 + 1 + 1;
  // only the C live bits of the column syndrome are carried, the rest are tied low in the partition
  localparam int TILE_W = 1 + C + 1 + 5 + 1 + 5;
  localparam int RECORDS = 2;
  localparam int VERDICT_BUDGET = 12;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_PIXEL = 3'd1;
  localparam logic [2:0] KIND_ELEMENT = 3'd2;
  localparam logic [2:0] KIND_COLUMN = 3'd3;
  localparam logic [2:0] KIND_DEPTHWISE = 3'd4;
  localparam logic [2:0] KIND_TAP = 3'd5;

  logic [PARTS-1:0][PIX_W-1:0] pix_port;
  logic [PARTS-1:0][PIX_W-1:0] pix_spine;
  logic [PARTS-1:0][TILE_W-1:0] tile_port;
  logic [PARTS-1:0][TILE_W-1:0] tile_spine;
  logic [PIX_W-1:0] pix_word [PARTS];
  logic [TILE_W-1:0] tile_word [PARTS];

  logic in_pix;
  logic in_epoch;
  logic [4:0] in_col;
  logic [PARTS-1:0] in_fail;
  logic [PARTS-1:0] in_tile;
  logic [PARTS-1:0] in_col_any;
  logic [PARTS-1:0][4:0] in_col_chan;
  logic [PARTS-1:0] in_seg_err;
  logic [PARTS-1:0][4:0] in_seg_chan;
  logic [PARTS-1:0] in_tap_err;
  logic [PARTS-1:0][4:0] in_tap_chan;

  logic epoch;
  logic decide_valid;
  logic [4:0] decide_col;
  logic [PARTS-1:0] decide_fail;
  logic decide_any_fail;

  logic [9:0] group_row;
  logic [4:0] group_col;
  logic group_replayed;
  logic [9:0] height_m1;
  logic frame_start_q;
  logic verdict_release;
  logic [PARTS-1:0] verdict_fail;

  logic [9:0] open_row;
  logic open_tap_set;
  logic [1:0] open_pw_set;
  logic [PARTS-1:0] open_unc;
  logic [PARTS-1:0][4:0] open_first;
  logic [PARTS-1:0][4:0] open_last;

  logic [RECORDS-1:0] record_valid;
  logic [PARTS-1:0] record_seen [RECORDS];
  logic [9:0] record_row [RECORDS];
  logic record_tap_set [RECORDS];
  logic [1:0] record_pw_set [RECORDS];
  logic [PARTS-1:0] record_unc [RECORDS];
  logic [PARTS-1:0][4:0] record_first [RECORDS];
  logic [PARTS-1:0][4:0] record_last [RECORDS];
  logic record_write_ptr;
  logic [PARTS-1:0] record_read_ptr;
  logic close_row;
  logic [PARTS-1:0] update_unc;
  logic [PARTS-1:0][4:0] update_first;
  logic [PARTS-1:0][4:0] update_last;
  logic verdict_wait;
  logic [3:0] verdict_age;

  logic [PARTS-1:0] cross_slot;
  logic [PARTS-1:0] cross_unc;
  logic [PARTS-1:0] cross_col_any;
  logic [PARTS-1:0][4:0] cross_col_chan;
  logic [PARTS-1:0][2:0] cross_kind;
  logic [PARTS-1:0][4:0] cross_chan;
  logic [PARTS-1:0][4:0] cross_first;
  logic [PARTS-1:0][4:0] cross_last;
  logic [PARTS-1:0] cross_valid;
  logic [PARTS-1:0][30:0] cross_entry;

  function automatic logic [4:0] first_set(input logic [15:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i])
        index = 5'(i);
    end
    return index;
  endfunction

  // spine stage and input register
  for (genvar k = 0; k < PARTS; k++) begin : g_port
    assign pix_port[k] = {syn_pix[k], syn_pix_epoch[k], syn_pix_col[k], syn_row_err[k], syn_res_err[k]};
    assign tile_port[k] = {syn_tile[k], syn_col_err[k][C-1:0], syn_seg_err[k], syn_seg_chan[k], syn_tap_err[k], syn_tap_chan[k]};
    assign pix_word[k] = pix_spine[k];
    assign tile_word[k] = tile_spine[k];
  end

  conv_pipe #(.WIDTH(PARTS * PIX_W), .STAGES(SPINE_IN), .RESET(1'b0)) u_pix_spine (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (pix_port),
    .out   (pix_spine)
  );

  conv_pipe #(.WIDTH(PARTS * TILE_W), .STAGES(SPINE_IN), .RESET(1'b0)) u_tile_spine (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (tile_port),
    .out   (tile_spine)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pix <= 1'b0;
      in_tile <= '0;
    end else begin
      in_pix <= pix_word[0][PIX_W-1];
      for (int k = 0; k < PARTS; k++)
        in_tile[k] <= tile_word[k][TILE_W-1];
    end
    in_epoch <= pix_word[0][PIX_W-2];
    in_col <= pix_word[0][6:2];
    for (int k = 0; k < PARTS; k++) begin
      in_fail[k] <= pix_word[k][1] | pix_word[k][0];
      in_col_any[k] <= |tile_word[k][TILE_W-2 -: C];
      in_col_chan[k] <= first_set(16'(tile_word[k][TILE_W-2 -: C]));
      in_seg_err[k] <= tile_word[k][11];
      in_seg_chan[k] <= tile_word[k][10:6];
      in_tap_err[k] <= tile_word[k][5];
      in_tap_chan[k] <= tile_word[k][4:0];
    end
  end

  // decision, one cycle from the input register
  assign decide_valid = in_pix & (in_epoch == epoch);
  assign decide_col = in_col;
  assign decide_fail = in_fail;
  assign decide_any_fail = |in_fail;

  // verdict
  always_ff @(posedge clk) begin
    frame_start_q <= frame_start;
    height_m1 <= frame_height - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_replay <= 1'b0;
      verdict_uncorrected <= 1'b0;
      epoch <= 1'b0;
      group_row <= '0;
      group_col <= '0;
      group_replayed <= 1'b0;
    end else begin
      verdict_valid <= decide_valid;
      verdict_replay <= decide_valid & decide_any_fail & ~group_replayed;
      verdict_uncorrected <= decide_valid & decide_any_fail & group_replayed;
      if (frame_start_q) begin
        group_row <= '0;
        group_col <= '0;
        group_replayed <= 1'b0;
      end else if (decide_valid) begin
        if (decide_any_fail && !group_replayed) begin
          group_replayed <= 1'b1;
          epoch <= ~epoch;
        end else begin
          group_replayed <= 1'b0;
          if (group_col == 5'(STRIPE_OUT - 1)) begin
            group_col <= '0;
            group_row <= group_row + 1'b1;
          end else begin
            group_col <= group_col + 1'b1;
          end
        end
      end
    end
    verdict_row <= group_row;
    verdict_col <= group_col;
    verdict_last <= (group_row == height_m1) & (group_col == 5'(STRIPE_OUT - 1));
    verdict_fail <= decide_fail;
  end

  assign verdict_release = verdict_valid & ~verdict_replay;

  // open tile record of the current verdict row
  assign close_row = verdict_release & (verdict_col == 5'(STRIPE_OUT - 1));

  always_comb begin
    update_unc = open_unc;
    update_first = open_first;
    update_last = open_last;
    if (verdict_uncorrected) begin
      for (int k = 0; k < PARTS; k++) begin
        if (verdict_fail[k]) begin
          if (!open_unc[k])
            update_first[k] = verdict_col;
          update_last[k] = verdict_col;
          update_unc[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_unc <= '0;
    end else if (frame_start_q) begin
      open_unc <= '0;
    end else if (close_row) begin
      open_unc <= '0;
    end else begin
      open_unc <= update_unc;
    end
    open_first <= update_first;
    open_last <= update_last;
    if (frame_start_q) begin
      open_row <= '0;
      open_tap_set <= frame_tap_set;
      open_pw_set <= frame_pw_set;
    end else if (close_row) begin
      open_row <= verdict_row + 1'b1;
    end
  end

  // closed records wait for the tile syndromes of their row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      for (int r = 0; r < RECORDS; r++)
        record_seen[r] <= '0;
      record_write_ptr <= 1'b0;
      record_read_ptr <= '0;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (record_valid[r] && (&record_seen[r])) begin
          record_valid[r] <= 1'b0;
          record_seen[r] <= '0;
        end
      end
      for (int k = 0; k < PARTS; k++) begin
        if (in_tile[k]) begin
          record_seen[record_read_ptr[k]][k] <= 1'b1;
          record_read_ptr[k] <= ~record_read_ptr[k];
        end
      end
      if (close_row) begin
        record_valid[record_write_ptr] <= 1'b1;
        record_write_ptr <= ~record_write_ptr;
      end
    end
    if (close_row) begin
      record_row[record_write_ptr] <= open_row;
      record_tap_set[record_write_ptr] <= open_tap_set;
      record_pw_set[record_write_ptr] <= open_pw_set;
      record_unc[record_write_ptr] <= update_unc;
      record_first[record_write_ptr] <= update_first;
      record_last[record_write_ptr] <= update_last;
    end
  end

  // pointwise sets that the column engines still read
  always_comb begin
    pw_sets_checked = '0;
    for (int r = 0; r < RECORDS; r++) begin
      if (record_valid[r])
        pw_sets_checked[record_pw_set[r]] = 1'b1;
    end
    if (close_row)
      pw_sets_checked[open_pw_set] = 1'b1;
  end

  // tile crossing, first kind that applies
  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      cross_slot[k] = record_read_ptr[k];
      cross_unc[k] = record_unc[cross_slot[k]][k];
      cross_col_any[k] = in_col_any[k];
      cross_col_chan[k] = in_col_chan[k];
      cross_chan[k] = 5'd0;
      cross_first[k] = 5'd0;
      cross_last[k] = 5'(STRIPE_OUT - 1);
      if (in_tap_err[k]) begin
        cross_kind[k] = KIND_TAP;
        cross_chan[k] = in_tap_chan[k];
      end else if (in_seg_err[k]) begin
        cross_kind[k] = KIND_DEPTHWISE;
        cross_chan[k] = in_seg_chan[k];
      end else if (cross_unc[k] && cross_col_any[k]) begin
        cross_kind[k] = KIND_ELEMENT;
        cross_chan[k] = cross_col_chan[k];
        cross_first[k] = record_first[cross_slot[k]][k];
        cross_last[k] = record_last[cross_slot[k]][k];
      end else if (cross_col_any[k]) begin
        cross_kind[k] = KIND_COLUMN;
        cross_chan[k] = cross_col_chan[k];
      end else if (cross_unc[k]) begin
        cross_kind[k] = KIND_PIXEL;
        cross_first[k] = record_first[cross_slot[k]][k];
        cross_last[k] = record_last[cross_slot[k]][k];
      end else begin
        cross_kind[k] = KIND_NONE;
      end
      cross_valid[k] = in_tile[k] & (cross_kind[k] != KIND_NONE);
      cross_entry[k] = {cross_kind[k], record_row[cross_slot[k]], cross_chan[k], cross_first[k], cross_last[k],
                        record_tap_set[cross_slot[k]], record_pw_set[cross_slot[k]]};
    end
  end

  // events held until a control edge takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pending <= 1'b0;
      uncorrected_pending <= 1'b0;
      tile_pending <= '0;
      tile_fault <= 1'b0;
    end else begin
      replay_pending <= verdict_replay | (replay_pending & ~phase);
      uncorrected_pending <= verdict_uncorrected | (uncorrected_pending & ~phase);
      tile_pending <= cross_valid | (tile_pending & ~{PARTS{phase}});
      tile_fault <= |cross_valid;
    end
    for (int k = 0; k < PARTS; k++) begin
      if (cross_valid[k])
        tile_entry[k] <= cross_entry[k];
    end
  end

  // verdict no later than 12 cycles after the partition output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_wait <= 1'b0;
      verdict_age <= '0;
    end else if (syn_pix[0] && syn_pix_epoch[0] == epoch) begin
      verdict_wait <= 1'b1;
      verdict_age <= 4'd1;
    end else if (verdict_valid) begin
      verdict_wait <= 1'b0;
    end else if (verdict_wait && verdict_age != 4'hF) begin
      verdict_age <= verdict_age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!verdict_wait || verdict_age <= 4'(VERDICT_BUDGET))
        else $error("verdict later than %0d cycles after the syndrome", VERDICT_BUDGET);
      assert (!verdict_valid || verdict_wait)
        else $error("verdict without a syndrome");
      assert (syn_pix == '0 || syn_pix == '1)
        else $error("partitions out of lockstep");
      assert (!decide_valid || decide_col == group_col)
        else $error("syndrome column does not match the group in order");
      for (int k = 0; k < PARTS; k++) begin
        assert (!in_tile[k] || (record_valid[record_read_ptr[k]] && !record_seen[record_read_ptr[k]][k]))
          else $error("tile syndrome without a closed record");
        assert (!(cross_valid[k] && tile_pending[k] && !phase))
          else $error("tile entry lost before it was taken");
      end
      assert (!(close_row && record_valid[record_write_ptr] && !(&record_seen[record_write_ptr])))
        else $error("tile record overrun");
    end
  end

endmodule
