module conv_part
  import conv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [63:0]            feat_data,
  input  logic                   feat_valid,
  input  logic                   feat_halo,
  input  logic [4:0]             feat_col,
  input  logic [1:0]             feat_grp,
  input  logic [1:0]             feat_row,
  input  logic                   feat_go,
  input  logic                   feat_go_kind,
  input  logic [4:0]             feat_go_col,
  input  logic [1:0]             feat_go_row,
  input  logic                   feat_go_pad_top,
  input  logic                   feat_go_pad_bot,
  input  logic                   feat_go_epoch,
  input  logic [1:0]             feat_go_groups,
  input  logic                   feat_go_tap_set,
  input  logic [1:0]             feat_go_pw_set,
  input  logic [3:0]             feat_go_dw_shift,
  input  logic [4:0]             feat_go_pw_shift,

  input  logic                   wgt_valid,
  input  logic [63:0]            wgt_data,
  input  logic                   wgt_tap,
  input  logic [1:0]             wgt_set,
  input  logic [4:0]             wgt_chan,
  input  logic                   wgt_half,
  input  logic                   wgt_last,

  input  logic                   rpl_valid,
  input  logic                   rpl_commit,
  input  logic [4:0]             rpl_col,
  input  logic [1:0]             rpl_row,
  input  logic                   rpl_halo,

  input  logic                   cfg_pad_left,
  input  logic                   cfg_pad_right,
  input  logic                   cfg_inj_en,
  input  logic                   cfg_inj_persist,
  input  logic [2:0]             cfg_inj_site,
  input  logic [4:0]             cfg_inj_chan,
  input  logic [4:0]             cfg_inj_col,
  input  logic [4:0]             cfg_inj_bit,

  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL

  output logic                   feat_free,
  output logic [3:0]             feat_free_slot,
  output logic                   res_valid,
  output logic [7:0]             res_data,
  output logic                   res_epoch,
  output logic                   syn_pix,
  output logic                   syn_pix_epoch,
  output logic [4:0]             syn_pix_col,
  output logic                   syn_row_err,
  output logic                   syn_res_err,
  output logic                   syn_tile,
  output logic [15:0]            syn_col_err,
  output logic                   syn_seg_err,
  output logic [4:0]             syn_seg_chan,
  output logic                   syn_tap_err,
  output logic [4:0]             syn_tap_chan,
  output logic [PART_CHAINS-1:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // input registers
  logic        reset_q;
  logic [63:0] feat_data_q;
  logic        feat_valid_q;
  logic        feat_halo_q;
  logic [4:0]  feat_col_q;
  logic [1:0]  feat_grp_q;
  logic [1:0]  feat_row_q;
  logic        go_q;
  logic        go_kind_q;
  logic [4:0]  go_col_q;
  logic [1:0]  go_row_q;
  logic        go_pad_top_q;
  logic        go_pad_bot_q;
  logic        go_epoch_q;
  logic [1:0]  go_groups_q;
  logic        go_tap_set_q;
  logic [1:0]  go_pw_set_q;
  logic [3:0]  go_dw_shift_q;
  logic [4:0]  go_pw_shift_q;
  logic        wgt_valid_q;
  logic [63:0] wgt_data_q;
  logic        wgt_tap_q;
  logic [1:0]  wgt_set_q;
  logic [4:0]  wgt_chan_q;
  logic        wgt_half_q;
  logic        wgt_last_q;
  logic        rpl_valid_q;
  logic        rpl_commit_q;
  logic [4:0]  rpl_col_q;
  logic [1:0]  rpl_row_q;
  logic        rpl_halo_q;
  logic        pad_left_q;
  logic        pad_right_q;
  logic        inj_en_q;
  logic        inj_persist_q;
  logic [2:0]  inj_site_q;
  logic [4:0]  inj_chan_q;
  logic [4:0]  inj_col_q;
  logic [4:0]  inj_bit_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      feat_valid_q <= 1'b0;
      feat_halo_q <= 1'b0;
      go_q <= 1'b0;
      wgt_valid_q <= 1'b0;
      rpl_valid_q <= 1'b0;
      inj_en_q <= 1'b0;
    end else begin
      feat_valid_q <= feat_valid;
      feat_halo_q <= feat_halo;
      go_q <= feat_go;
      wgt_valid_q <= wgt_valid;
      rpl_valid_q <= rpl_valid;
      inj_en_q <= cfg_inj_en;
    end
  end

  always_ff @(posedge clk) begin
    feat_data_q <= feat_data;
    feat_col_q <= feat_col;
    feat_grp_q <= feat_grp;
    feat_row_q <= feat_row;
    go_kind_q <= feat_go_kind;
    go_col_q <= feat_go_col;
    go_row_q <= feat_go_row;
    go_pad_top_q <= feat_go_pad_top;
    go_pad_bot_q <= feat_go_pad_bot;
    go_epoch_q <= feat_go_epoch;
    go_groups_q <= feat_go_groups;
    go_tap_set_q <= feat_go_tap_set;
    go_pw_set_q <= feat_go_pw_set;
    go_dw_shift_q <= feat_go_dw_shift;
    go_pw_shift_q <= feat_go_pw_shift;
    wgt_data_q <= wgt_data;
    wgt_tap_q <= wgt_tap;
    wgt_set_q <= wgt_set;
    wgt_chan_q <= wgt_chan;
    wgt_half_q <= wgt_half;
    wgt_last_q <= wgt_last;
    rpl_commit_q <= rpl_commit;
    rpl_col_q <= rpl_col;
    rpl_row_q <= rpl_row;
    rpl_halo_q <= rpl_halo;
    pad_left_q <= cfg_pad_left;
    pad_right_q <= cfg_pad_right;
    inj_persist_q <= cfg_inj_persist;
    inj_site_q <= cfg_inj_site;
    inj_chan_q <= cfg_inj_chan;
    inj_col_q <= cfg_inj_col;
    inj_bit_q <= cfg_inj_bit;
  end

  // fault injection arming
  logic inj_fired;
  logic inj_armed;
  logic strike_dw;
  logic strike_pw;
  logic strike_wl;
  logic strike_check;

  assign inj_armed = inj_en_q && (inj_persist_q || !inj_fired);

  always_ff @(posedge clk) begin
    if (!reset_q || !inj_en_q) begin
      inj_fired <= 1'b0;
    end else if (strike_dw || strike_pw || strike_wl || strike_check) begin
      inj_fired <= 1'b1;
    end
  end

  // sequencer
  logic       flush;
  logic       tap_pending;
  logic       tap_write;
  logic       fetch_valid;
  logic       fetch_upper;
  logic [1:0] fetch_offset;
  logic [1:0] fetch_group;
  logic [4:0] fetch_column;
  logic [1:0] fetch_row;
  logic       fetch_pad_top;
  logic       fetch_pad_bot;
  logic       step_valid;
  logic [4:0] step_chan;
  logic       step_first;
  logic       step_last;
  logic [4:0] step_col;
  logic       step_epoch;
  logic [1:0] step_groups;
  logic       step_tap_set;
  logic [1:0] step_pw_set;
  logic [3:0] step_dw_shift;
  logic [4:0] step_pw_shift;

  part_seq u_seq (
    .clk           (clk),
    .rst_n         (reset_q),
    .go            (go_q),
    .go_kind       (go_kind_q),
    .go_col        (go_col_q),
    .go_row        (go_row_q),
    .go_pad_top    (go_pad_top_q),
    .go_pad_bot    (go_pad_bot_q),
    .go_epoch      (go_epoch_q),
    .go_groups     (go_groups_q),
    .go_tap_set    (go_tap_set_q),
    .go_pw_set     (go_pw_set_q),
    .go_dw_shift   (go_dw_shift_q),
    .go_pw_shift   (go_pw_shift_q),
    .tap_pending   (tap_pending),
    .flush         (flush),
    .fetch_valid   (fetch_valid),
    .fetch_upper   (fetch_upper),
    .fetch_offset  (fetch_offset),
    .fetch_group   (fetch_group),
    .fetch_column  (fetch_column),
    .fetch_row     (fetch_row),
    .fetch_pad_top (fetch_pad_top),
    .fetch_pad_bot (fetch_pad_bot),
    .step_valid    (step_valid),
    .step_chan     (step_chan),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_col      (step_col),
    .step_epoch    (step_epoch),
    .step_groups   (step_groups),
    .step_tap_set  (step_tap_set),
    .step_pw_set   (step_pw_set),
    .step_dw_shift (step_dw_shift),
    .step_pw_shift (step_pw_shift),
    .tap_write     (tap_write)
  );

  // line buffer and window
  logic [71:0] window;
  logic        free_next;
  logic [3:0]  free_slot_next;

  part_linebuf u_linebuf (
    .clk            (clk),
    .rst_n          (reset_q),
    .flush          (flush),
    .feat_valid     (feat_valid_q),
    .feat_halo      (feat_halo_q),
    .feat_data      (feat_data_q),
    .feat_col       (feat_col_q),
    .feat_grp       (feat_grp_q),
    .feat_row       (feat_row_q),
    .rpl_valid      (rpl_valid_q),
    .rpl_col        (rpl_col_q),
    .rpl_row        (rpl_row_q),
    .rpl_halo       (rpl_halo_q),
    .cfg_pad_left   (pad_left_q),
    .cfg_pad_right  (pad_right_q),
    .fetch_valid    (fetch_valid),
    .fetch_upper    (fetch_upper),
    .fetch_offset   (fetch_offset),
    .fetch_group    (fetch_group),
    .fetch_column   (fetch_column),
    .fetch_row      (fetch_row),
    .fetch_pad_top  (fetch_pad_top),
    .fetch_pad_bot  (fetch_pad_bot),
    .step_valid     (step_valid),
    .step_byte      (step_chan[2:0]),
    .window         (window),
    .feat_free      (free_next),
    .feat_free_slot (free_slot_next)
  );

  // weight intake
  logic [5:0]        tap_wr_addr;
  logic [83:0]       tap_wr_words;
  logic [1:0]        ws_set;
  logic [4:0]        ws_chan;
  logic [WSUM_W-1:0] ws_value;
  logic              wl_req;
  logic              wl_write;
  logic [5:0]        wl_addr;
  logic [255:0]      wl_data;
  logic              wl_ack;
  logic [255:0]      wgt_rdata;

  part_wload u_wload (
    .clk          (clk),
    .rst_n        (reset_q),
    .wgt_valid    (wgt_valid_q),
    .wgt_data     (wgt_data_q),
    .wgt_tap      (wgt_tap_q),
    .wgt_set      (wgt_set_q),
    .wgt_chan     (wgt_chan_q),
    .wgt_half     (wgt_half_q),
    .wgt_last     (wgt_last_q),
    .tap_write    (tap_write),
    .tap_pending  (tap_pending),
    .tap_wr_addr  (tap_wr_addr),
    .tap_wr_words (tap_wr_words),
    .ws_set       (ws_set),
    .ws_chan      (ws_chan),
    .ws_value     (ws_value),
    .wl_req       (wl_req),
    .wl_write     (wl_write),
    .wl_addr      (wl_addr),
    .wl_data      (wl_data),
    .wl_ack       (wl_ack),
    .wl_rdata_odd (wgt_rdata[255:128]),
    .inj_armed    (inj_armed),
    .inj_site     (inj_site_q),
    .inj_chan     (inj_chan_q),
    .inj_col      (inj_col_q),
    .inj_bit      (inj_bit_q),
    .inj_strike   (strike_wl)
  );

  // depthwise
  logic               dw_valid;
  logic [7:0]         dw_d;
  logic [ETERM_W-1:0] dw_eterm;
  logic               dw_tap_bad;
  logic               dw_res_err;

  part_dwconv u_dwconv (
    .clk           (clk),
    .rst_n         (reset_q),
    .flush         (flush),
    .step_valid    (step_valid),
    .step_chan     (step_chan),
    .step_col      (step_col),
    .step_tap_set  (step_tap_set),
    .step_dw_shift (step_dw_shift),
    .tap_write     (tap_write),
    .tap_wr_valid  (tap_pending),
    .tap_wr_addr   (tap_wr_addr),
    .tap_wr_words  (tap_wr_words),
    .window        (window),
    .inj_armed     (inj_armed),
    .inj_site      (inj_site_q),
    .inj_chan      (inj_chan_q),
    .inj_col       (inj_col_q),
    .inj_bit       (inj_bit_q),
    .inj_strike    (strike_dw),
    .out_valid     (dw_valid),
    .out_d         (dw_d),
    .out_eterm     (dw_eterm),
    .out_tap_bad   (dw_tap_bad),
    .out_res_err   (dw_res_err)
  );

  // pointwise
  logic               eng_req;
  logic [5:0]         eng_addr;
  logic               eng_grant;
  logic               raw_valid;
  logic [C*ACC_W-1:0] raw_sum;
  logic [4:0]         raw_col;
  logic [1:0]         raw_groups;
  logic [1:0]         raw_pw_set;
  logic               res_valid_next;
  logic [7:0]         res_data_next;
  logic               res_epoch_next;
  logic               syn_pix_next;
  logic               syn_pix_epoch_next;
  logic [4:0]         syn_pix_col_next;
  logic               syn_row_err_next;
  logic               syn_res_err_next;

  part_pwconv u_pwconv (
    .clk           (clk),
    .rst_n         (reset_q),
    .flush         (flush),
    .step_valid    (step_valid),
    .step_chan     (step_chan),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_col      (step_col),
    .step_epoch    (step_epoch),
    .step_groups   (step_groups),
    .step_pw_set   (step_pw_set),
    .step_pw_shift (step_pw_shift),
    .d_valid       (dw_valid),
    .d_value       (dw_d),
    .d_res_err     (dw_res_err),
    .ws_set        (ws_set),
    .ws_chan       (ws_chan),
    .ws_value      (ws_value),
    .wl_req        (wl_req),
    .wl_write      (wl_write),
    .wl_addr       (wl_addr),
    .wl_data       (wl_data),
    .wl_ack        (wl_ack),
    .eng_req       (eng_req),
    .eng_addr      (eng_addr),
    .eng_grant     (eng_grant),
    .wgt_rdata     (wgt_rdata),
    .inj_armed     (inj_armed),
    .inj_site      (inj_site_q),
    .inj_chan      (inj_chan_q),
    .inj_col       (inj_col_q),
    .inj_bit       (inj_bit_q),
    .inj_strike    (strike_pw),
    .raw_valid     (raw_valid),
    .raw_sum       (raw_sum),
    .raw_col       (raw_col),
    .raw_groups    (raw_groups),
    .raw_pw_set    (raw_pw_set),
    .res_valid     (res_valid_next),
    .res_data      (res_data_next),
    .res_epoch     (res_epoch_next),
    .syn_pix       (syn_pix_next),
    .syn_pix_epoch (syn_pix_epoch_next),
    .syn_pix_col   (syn_pix_col_next),
    .syn_row_err   (syn_row_err_next),
    .syn_res_err   (syn_res_err_next)
  );

  // checksums and tile syndrome
  logic        syn_tile_next;
  logic [15:0] syn_col_err_next;
  logic        syn_seg_err_next;
  logic [4:0]  syn_seg_chan_next;
  logic        syn_tap_err_next;
  logic [4:0]  syn_tap_chan_next;

  part_check u_check (
    .clk          (clk),
    .rst_n        (reset_q),
    .flush        (flush),
    .push_valid   (dw_valid),
    .push_d       (dw_d),
    .push_eterm   (dw_eterm),
    .push_tap_bad (dw_tap_bad),
    .raw_valid    (raw_valid),
    .raw_sum      (raw_sum),
    .raw_col      (raw_col),
    .raw_groups   (raw_groups),
    .raw_pw_set   (raw_pw_set),
    .commit       (rpl_valid_q && rpl_commit_q),
    .eng_req      (eng_req),
    .eng_addr     (eng_addr),
    .eng_grant    (eng_grant),
    .wgt_rdata    (wgt_rdata),
    .inj_armed    (inj_armed),
    .inj_site     (inj_site_q),
    .inj_chan     (inj_chan_q),
    .inj_col      (inj_col_q),
    .inj_bit      (inj_bit_q),
    .inj_strike   (strike_check),
    .syn_tile     (syn_tile_next),
    .syn_col_err  (syn_col_err_next),
    .syn_seg_err  (syn_seg_err_next),
    .syn_seg_chan (syn_seg_chan_next),
    .syn_tap_err  (syn_tap_err_next),
    .syn_tap_chan (syn_tap_chan_next)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      feat_free <= 1'b0;
      res_valid <= 1'b0;
      syn_pix <= 1'b0;
      syn_tile <= 1'b0;
    end else begin
      feat_free <= free_next;
      res_valid <= res_valid_next;
      syn_pix <= syn_pix_next;
      syn_tile <= syn_tile_next;
    end
  end

  always_ff @(posedge clk) begin
    feat_free_slot <= free_slot_next;
    res_data <= res_data_next;
    res_epoch <= res_epoch_next;
    syn_pix_epoch <= syn_pix_epoch_next;
    syn_pix_col <= syn_pix_col_next;
    syn_row_err <= syn_row_err_next;
    syn_res_err <= syn_res_err_next;
    syn_col_err <= syn_col_err_next;
    syn_seg_err <= syn_seg_err_next;
    syn_seg_chan <= syn_seg_chan_next;
    syn_tap_err <= syn_tap_err_next;
    syn_tap_chan <= syn_tap_chan_next;
  end

endmodule
