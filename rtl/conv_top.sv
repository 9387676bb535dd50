module conv_top
  import conv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axil_aresetn,
  output logic                  ctrl_phase,

  input  logic [63:0]           feat_tdata,
  input  logic                  feat_tvalid,
  input  logic                  feat_tlast,
  output logic                  feat_tready,

  input  logic [63:0]           wgt_tdata,
  input  logic                  wgt_tvalid,
  input  logic                  wgt_tlast,
  output logic                  wgt_tready,

  output logic [63:0]           res_tdata,
  output logic                  res_tvalid,
  output logic                  res_tlast,
  output logic                  res_tuser,
  input  logic                  res_tready,

  input  logic [7:0]            axil_awaddr,
  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [31:0]           axil_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]            axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  output logic [1:0]            axil_bresp,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  input  logic [7:0]            axil_araddr,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,
  output logic                  irq,

  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0] scan_out
);

  logic ctrl_clk;
  logic phase;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic ctrl_pin_rst_n;
  logic core_pin_rst_n;
  logic [3:0] pw_sets_checked;
  logic stream_ready;

  logic cfg_en;
  logic [1:0] cfg_groups_m1;
  logic cfg_tap_set;
  logic [1:0] cfg_pw_set;
  logic [3:0] cfg_dw_shift;
  logic [4:0] cfg_pw_shift;
  logic [9:0] cfg_height;
  logic [22:0] cfg_fault;

  logic frame_start;
  logic [9:0] frame_height;
  logic frame_tap_set;
  logic [1:0] frame_pw_set;
  logic frame_busy;
  logic tlast_err_pending;
  logic wgt_err_pending;
  logic replay_pending;
  logic uncorrected_pending;
  logic [PARTS-1:0] tile_pending;
  logic [PARTS-1:0][30:0] tile_entry;

  logic verdict_valid;
  logic verdict_replay;
  logic verdict_uncorrected;
  logic [9:0] verdict_row;
  logic [4:0] verdict_col;
  logic verdict_last;
  logic tile_fault;
  logic merge_popped;

  // broadcast to the partitions
  logic [63:0] part_feat_data;
  logic [PARTS-1:0] part_feat_valid;
  logic [PARTS-1:0] part_feat_halo;
  logic [4:0] part_feat_col;
  logic [1:0] part_feat_grp;
  logic [1:0] part_feat_row;
  logic part_go;
  logic part_go_kind;
  logic [4:0] part_go_col;
  logic [1:0] part_go_row;
  logic part_go_pad_top;
  logic part_go_pad_bot;
  logic part_go_epoch;
  logic [1:0] part_go_groups;
  logic part_go_tap_set;
  logic [1:0] part_go_pw_set;
  logic [3:0] part_go_dw_shift;
  logic [4:0] part_go_pw_shift;
  logic part_wgt_valid;
  logic [63:0] part_wgt_data;
  logic part_wgt_tap;
  logic [1:0] part_wgt_set;
  logic [4:0] part_wgt_chan;
  logic part_wgt_half;
  logic part_wgt_last;
  logic part_rpl_valid;
  logic part_rpl_commit;
  logic [4:0] part_rpl_col;
  logic [1:0] part_rpl_row;
  logic part_rpl_halo;
  logic [PARTS-1:0] part_inj_en;
  logic part_inj_persist;
  logic [2:0] part_inj_site;
  logic [4:0] part_inj_chan;
  logic [4:0] part_inj_col;
  logic [4:0] part_inj_bit;

  // returns from the partitions
  logic [PARTS-1:0] part_feat_free;
  logic [PARTS-1:0][3:0] part_feat_free_slot;
  logic [PARTS-1:0] part_res_valid;
  logic [PARTS-1:0][7:0] part_res_data;
  logic [PARTS-1:0] part_res_epoch;
  logic [PARTS-1:0] part_syn_pix;
  logic [PARTS-1:0] part_syn_pix_epoch;
  logic [PARTS-1:0][4:0] part_syn_pix_col;
  logic [PARTS-1:0] part_syn_row_err;
  logic [PARTS-1:0] part_syn_res_err;
  logic [PARTS-1:0] part_syn_tile;
  logic [PARTS-1:0][15:0] part_syn_col_err;
  logic [PARTS-1:0] part_syn_seg_err;
  logic [PARTS-1:0][4:0] part_syn_seg_chan;
  logic [PARTS-1:0] part_syn_tap_err;
  logic [PARTS-1:0][4:0] part_syn_tap_chan;

  conv_clkrst u_clkrst (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_aresetn (axil_aresetn),
    .scan_en      (scan_en),
    .ctrl_clk     (ctrl_clk),
    .ctrl_phase   (ctrl_phase),
    .phase        (phase),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .ctrl_pin_rst_n (ctrl_pin_rst_n),
    .core_pin_rst_n (core_pin_rst_n),
    .stream_ready (stream_ready)
  );

  conv_regs u_regs (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst_n       (ctrl_rst_n),
    .ctrl_pin_rst_n   (ctrl_pin_rst_n),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .irq              (irq),
    .cfg_en           (cfg_en),
    .cfg_groups_m1    (cfg_groups_m1),
    .cfg_tap_set      (cfg_tap_set),
    .cfg_pw_set       (cfg_pw_set),
    .cfg_dw_shift     (cfg_dw_shift),
    .cfg_pw_shift     (cfg_pw_shift),
    .cfg_height       (cfg_height),
    .cfg_fault        (cfg_fault),
    .core_busy        (frame_busy),
    .core_tlast_err   (tlast_err_pending),
    .core_wgt_err     (wgt_err_pending),
    .core_replay      (replay_pending),
    .core_uncorrected (uncorrected_pending),
    .core_tile_valid  (tile_pending),
    .core_tile_entry  (tile_entry)
  );

  conv_dist u_dist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .phase               (phase),
    .stream_ready        (stream_ready),
    .feat_tdata          (feat_tdata),
    .feat_tvalid         (feat_tvalid),
    .feat_tlast          (feat_tlast),
    .feat_tready         (feat_tready),
    .wgt_tdata           (wgt_tdata),
    .wgt_tvalid          (wgt_tvalid),
    .wgt_tlast           (wgt_tlast),
    .wgt_tready          (wgt_tready),
    .cfg_en              (cfg_en),
    .cfg_groups_m1       (cfg_groups_m1),
    .cfg_tap_set         (cfg_tap_set),
    .cfg_pw_set          (cfg_pw_set),
    .cfg_dw_shift        (cfg_dw_shift),
    .cfg_pw_shift        (cfg_pw_shift),
    .cfg_height          (cfg_height),
    .cfg_fault           (cfg_fault),
    .verdict_valid       (verdict_valid),
    .verdict_replay      (verdict_replay),
    .verdict_row         (verdict_row),
    .verdict_col         (verdict_col),
    .verdict_last        (verdict_last),
    .merge_popped        (merge_popped),
    .pw_sets_checked     (pw_sets_checked),
    .frame_start         (frame_start),
    .frame_height        (frame_height),
    .frame_tap_set       (frame_tap_set),
    .frame_pw_set        (frame_pw_set),
    .frame_busy          (frame_busy),
    .tlast_err_pending   (tlast_err_pending),
    .wgt_err_pending     (wgt_err_pending),
    .part_feat_free      (part_feat_free),
    .part_feat_free_slot (part_feat_free_slot),
    .part_feat_data      (part_feat_data),
    .part_feat_valid     (part_feat_valid),
    .part_feat_halo      (part_feat_halo),
    .part_feat_col       (part_feat_col),
    .part_feat_grp       (part_feat_grp),
    .part_feat_row       (part_feat_row),
    .part_go             (part_go),
    .part_go_kind        (part_go_kind),
    .part_go_col         (part_go_col),
    .part_go_row         (part_go_row),
    .part_go_pad_top     (part_go_pad_top),
    .part_go_pad_bot     (part_go_pad_bot),
    .part_go_epoch       (part_go_epoch),
    .part_go_groups      (part_go_groups),
    .part_go_tap_set     (part_go_tap_set),
    .part_go_pw_set      (part_go_pw_set),
    .part_go_dw_shift    (part_go_dw_shift),
    .part_go_pw_shift    (part_go_pw_shift),
    .part_wgt_valid      (part_wgt_valid),
    .part_wgt_data       (part_wgt_data),
    .part_wgt_tap        (part_wgt_tap),
    .part_wgt_set        (part_wgt_set),
    .part_wgt_chan       (part_wgt_chan),
    .part_wgt_half       (part_wgt_half),
    .part_wgt_last       (part_wgt_last),
    .part_rpl_valid      (part_rpl_valid),
    .part_rpl_commit     (part_rpl_commit),
    .part_rpl_col        (part_rpl_col),
    .part_rpl_row        (part_rpl_row),
    .part_rpl_halo       (part_rpl_halo),
    .part_inj_en         (part_inj_en),
    .part_inj_persist    (part_inj_persist),
    .part_inj_site       (part_inj_site),
    .part_inj_chan       (part_inj_chan),
    .part_inj_col        (part_inj_col),
    .part_inj_bit        (part_inj_bit)
  );

  conv_check u_check (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .phase               (phase),
    .syn_pix             (part_syn_pix),
    .syn_pix_epoch       (part_syn_pix_epoch),
    .syn_pix_col         (part_syn_pix_col),
    .syn_row_err         (part_syn_row_err),
    .syn_res_err         (part_syn_res_err),
    .syn_tile            (part_syn_tile),
    .syn_col_err         (part_syn_col_err),
    .syn_seg_err         (part_syn_seg_err),
    .syn_seg_chan        (part_syn_seg_chan),
    .syn_tap_err         (part_syn_tap_err),
    .syn_tap_chan        (part_syn_tap_chan),
    .frame_start         (frame_start),
    .frame_height        (frame_height),
    .frame_tap_set       (frame_tap_set),
    .frame_pw_set        (frame_pw_set),
    .verdict_valid       (verdict_valid),
    .verdict_replay      (verdict_replay),
    .verdict_uncorrected (verdict_uncorrected),
    .verdict_row         (verdict_row),
    .verdict_col         (verdict_col),
    .verdict_last        (verdict_last),
    .tile_fault          (tile_fault),
    .replay_pending      (replay_pending),
    .uncorrected_pending (uncorrected_pending),
    .tile_pending        (tile_pending),
    .pw_sets_checked     (pw_sets_checked),
    .tile_entry          (tile_entry)
  );

  conv_merge u_merge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pin_rst_n           (core_pin_rst_n),
    .part_valid          (part_res_valid),
    .part_data           (part_res_data),
    .part_epoch          (part_res_epoch),
    .verdict_valid       (verdict_valid),
    .verdict_replay      (verdict_replay),
    .verdict_uncorrected (verdict_uncorrected),
    .verdict_last        (verdict_last),
    .tile_fault          (tile_fault),
    .beat_popped         (merge_popped),
    .res_tdata           (res_tdata),
    .res_tvalid          (res_tvalid),
    .res_tlast           (res_tlast),
    .res_tuser           (res_tuser),
    .res_tready          (res_tready)
  );

  // partitions, stripes 0 to 7
  conv_part u_part0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .feat_data        (part_feat_data),
    .feat_valid       (part_feat_valid[0]),
    .feat_halo        (part_feat_halo[0]),
    .feat_col         (part_feat_col),
    .feat_grp         (part_feat_grp),
    .feat_row         (part_feat_row),
    .feat_go          (part_go),
    .feat_go_kind     (part_go_kind),
    .feat_go_col      (part_go_col),
    .feat_go_row      (part_go_row),
    .feat_go_pad_top  (part_go_pad_top),
    .feat_go_pad_bot  (part_go_pad_bot),
    .feat_go_epoch    (part_go_epoch),
    .feat_go_groups   (part_go_groups),
    .feat_go_tap_set  (part_go_tap_set),
    .feat_go_pw_set   (part_go_pw_set),
    .feat_go_dw_shift (part_go_dw_shift),
    .feat_go_pw_shift (part_go_pw_shift),
    .wgt_valid        (part_wgt_valid),
    .wgt_data         (part_wgt_data),
    .wgt_tap          (part_wgt_tap),
    .wgt_set          (part_wgt_set),
    .wgt_chan         (part_wgt_chan),
    .wgt_half         (part_wgt_half),
    .wgt_last         (part_wgt_last),
    .rpl_valid        (part_rpl_valid),
    .rpl_commit       (part_rpl_commit),
    .rpl_col          (part_rpl_col),
    .rpl_row          (part_rpl_row),
    .rpl_halo         (part_rpl_halo),
    .cfg_pad_left     (1'b1),
    .cfg_pad_right    (1'b0),
    .cfg_inj_en       (part_inj_en[0]),
    .cfg_inj_persist  (part_inj_persist),
    .cfg_inj_site     (part_inj_site),
    .cfg_inj_chan     (part_inj_chan),
    .cfg_inj_col      (part_inj_col),
    .cfg_inj_bit      (part_inj_bit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 +: PART_CHAINS]),
    .feat_free        (part_feat_free[0]),
    .feat_free_slot   (part_feat_free_slot[0]),
    .res_valid        (part_res_valid[0]),
    .res_data         (part_res_data[0]),
    .res_epoch        (part_res_epoch[0]),
    .syn_pix          (part_syn_pix[0]),
    .syn_pix_epoch    (part_syn_pix_epoch[0]),
    .syn_pix_col      (part_syn_pix_col[0]),
    .syn_row_err      (part_syn_row_err[0]),
    .syn_res_err      (part_syn_res_err[0]),
    .syn_tile         (part_syn_tile[0]),
    .syn_col_err      (part_syn_col_err[0]),
    .syn_seg_err      (part_syn_seg_err[0]),
    .syn_seg_chan     (part_syn_seg_chan[0]),
    .syn_tap_err      (part_syn_tap_err[0]),
    .syn_tap_chan     (part_syn_tap_chan[0]),
    .scan_out         (scan_out[0 +: PART_CHAINS])
  );

  conv_part u_part1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .feat_data        (part_feat_data),
    .feat_valid       (part_feat_valid[1]),
    .feat_halo        (part_feat_halo[1]),
    .feat_col         (part_feat_col),
    .feat_grp         (part_feat_grp),
    .feat_row         (part_feat_row),
    .feat_go          (part_go),
    .feat_go_kind     (part_go_kind),
    .feat_go_col      (part_go_col),
    .feat_go_row      (part_go_row),
    .feat_go_pad_top  (part_go_pad_top),
    .feat_go_pad_bot  (part_go_pad_bot),
    .feat_go_epoch    (part_go_epoch),
    .feat_go_groups   (part_go_groups),
    .feat_go_tap_set  (part_go_tap_set),
    .feat_go_pw_set   (part_go_pw_set),
    .feat_go_dw_shift (part_go_dw_shift),
    .feat_go_pw_shift (part_go_pw_shift),
    .wgt_valid        (part_wgt_valid),
    .wgt_data         (part_wgt_data),
    .wgt_tap          (part_wgt_tap),
    .wgt_set          (part_wgt_set),
    .wgt_chan         (part_wgt_chan),
    .wgt_half         (part_wgt_half),
    .wgt_last         (part_wgt_last),
    .rpl_valid        (part_rpl_valid),
    .rpl_commit       (part_rpl_commit),
    .rpl_col          (part_rpl_col),
    .rpl_row          (part_rpl_row),
    .rpl_halo         (part_rpl_halo),
    .cfg_pad_left     (1'b0),
    .cfg_pad_right    (1'b0),
    .cfg_inj_en       (part_inj_en[1]),
    .cfg_inj_persist  (part_inj_persist),
    .cfg_inj_site     (part_inj_site),
    .cfg_inj_chan     (part_inj_chan),
    .cfg_inj_col      (part_inj_col),
    .cfg_inj_bit      (part_inj_bit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[12 +: PART_CHAINS]),
    .feat_free        (part_feat_free[1]),
    .feat_free_slot   (part_feat_free_slot[1]),
    .res_valid        (part_res_valid[1]),
    .res_data         (part_res_data[1]),
    .res_epoch        (part_res_epoch[1]),
    .syn_pix          (part_syn_pix[1]),
    .syn_pix_epoch    (part_syn_pix_epoch[1]),
    .syn_pix_col      (part_syn_pix_col[1]),
    .syn_row_err      (part_syn_row_err[1]),
    .syn_res_err      (part_syn_res_err[1]),
    .syn_tile         (part_syn_tile[1]),
    .syn_col_err      (part_syn_col_err[1]),
    .syn_seg_err      (part_syn_seg_err[1]),
    .syn_seg_chan     (part_syn_seg_chan[1]),
    .syn_tap_err      (part_syn_tap_err[1]),
    .syn_tap_chan     (part_syn_tap_chan[1]),
    .scan_out         (scan_out[12 +: PART_CHAINS])
  );

  conv_part u_part2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .feat_data        (part_feat_data),
    .feat_valid       (part_feat_valid[2]),
    .feat_halo        (part_feat_halo[2]),
    .feat_col         (part_feat_col),
    .feat_grp         (part_feat_grp),
    .feat_row         (part_feat_row),
    .feat_go          (part_go),
    .feat_go_kind     (part_go_kind),
    .feat_go_col      (part_go_col),
    .feat_go_row      (part_go_row),
    .feat_go_pad_top  (part_go_pad_top),
    .feat_go_pad_bot  (part_go_pad_bot),
    .feat_go_epoch    (part_go_epoch),
    .feat_go_groups   (part_go_groups),
    .feat_go_tap_set  (part_go_tap_set),
    .feat_go_pw_set   (part_go_pw_set),
    .feat_go_dw_shift (part_go_dw_shift),
    .feat_go_pw_shift (part_go_pw_shift),
    .wgt_valid        (part_wgt_valid),
    .wgt_data         (part_wgt_data),
    .wgt_tap          (part_wgt_tap),
    .wgt_set          (part_wgt_set),
    .wgt_chan         (part_wgt_chan),
    .wgt_half         (part_wgt_half),
    .wgt_last         (part_wgt_last),
    .rpl_valid        (part_rpl_valid),
    .rpl_commit       (part_rpl_commit),
    .rpl_col          (part_rpl_col),
    .rpl_row          (part_rpl_row),
    .rpl_halo         (part_rpl_halo),
    .cfg_pad_left     (1'b0),
    .cfg_pad_right    (1'b0),
    .cfg_inj_en       (part_inj_en[2]),
    .cfg_inj_persist  (part_inj_persist),
    .cfg_inj_site     (part_inj_site),
    .cfg_inj_chan     (part_inj_chan),
    .cfg_inj_col      (part_inj_col),
    .cfg_inj_bit      (part_inj_bit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[24 +: PART_CHAINS]),
    .feat_free        (part_feat_free[2]),
    .feat_free_slot   (part_feat_free_slot[2]),
    .res_valid        (part_res_valid[2]),
    .res_data         (part_res_data[2]),
    .res_epoch        (part_res_epoch[2]),
    .syn_pix          (part_syn_pix[2]),
    .syn_pix_epoch    (part_syn_pix_epoch[2]),
    .syn_pix_col      (part_syn_pix_col[2]),
    .syn_row_err      (part_syn_row_err[2]),
    .syn_res_err      (part_syn_res_err[2]),
    .syn_tile         (part_syn_tile[2]),
    .syn_col_err      (part_syn_col_err[2]),
    .syn_seg_err      (part_syn_seg_err[2]),
    .syn_seg_chan     (part_syn_seg_chan[2]),
    .syn_tap_err      (part_syn_tap_err[2]),
    .syn_tap_chan     (part_syn_tap_chan[2]),
    .scan_out         (scan_out[24 +: PART_CHAINS])
  );

  conv_part u_part3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .feat_data        (part_feat_data),
    .feat_valid       (part_feat_valid[3]),
    .feat_halo        (part_feat_halo[3]),
    .feat_col         (part_feat_col),
    .feat_grp         (part_feat_grp),
    .feat_row         (part_feat_row),
    .feat_go          (part_go),
    .feat_go_kind     (part_go_kind),
    .feat_go_col      (part_go_col),
    .feat_go_row      (part_go_row),
    .feat_go_pad_top  (part_go_pad_top),
    .feat_go_pad_bot  (part_go_pad_bot),
    .feat_go_epoch    (part_go_epoch),
    .feat_go_groups   (part_go_groups),
    .feat_go_tap_set  (part_go_tap_set),
    .feat_go_pw_set   (part_go_pw_set),
    .feat_go_dw_shift (part_go_dw_shift),
    .feat_go_pw_shift (part_go_pw_shift),
    .wgt_valid        (part_wgt_valid),
    .wgt_data         (part_wgt_data),
    .wgt_tap          (part_wgt_tap),
    .wgt_set          (part_wgt_set),
    .wgt_chan         (part_wgt_chan),
    .wgt_half         (part_wgt_half),
    .wgt_last         (part_wgt_last),
    .rpl_valid        (part_rpl_valid),
    .rpl_commit       (part_rpl_commit),
    .rpl_col          (part_rpl_col),
    .rpl_row          (part_rpl_row),
    .rpl_halo         (part_rpl_halo),
    .cfg_pad_left     (1'b0),
    .cfg_pad_right    (1'b0),
    .cfg_inj_en       (part_inj_en[3]),
    .cfg_inj_persist  (part_inj_persist),
    .cfg_inj_site     (part_inj_site),
    .cfg_inj_chan     (part_inj_chan),
    .cfg_inj_col      (part_inj_col),
    .cfg_inj_bit      (part_inj_bit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[36 +: PART_CHAINS]),
    .feat_free        (part_feat_free[3]),
    .feat_free_slot   (part_feat_free_slot[3]),
    .res_valid        (part_res_valid[3]),
    .res_data         (part_res_data[3]),
    .res_epoch        (part_res_epoch[3]),
    .syn_pix          (part_syn_pix[3]),
    .syn_pix_epoch    (part_syn_pix_epoch[3]),
    .syn_pix_col      (part_syn_pix_col[3]),
    .syn_row_err      (part_syn_row_err[3]),
    .syn_res_err      (part_syn_res_err[3]),
    .syn_tile         (part_syn_tile[3]),
    .syn_col_err      (part_syn_col_err[3]),
    .syn_seg_err      (part_syn_seg_err[3]),
    .syn_seg_chan     (part_syn_seg_chan[3]),
    .syn_tap_err      (part_syn_tap_err[3]),
    .syn_tap_chan     (part_syn_tap_chan[3]),
    .scan_out         (scan_out[36 +: PART_CHAINS])
  );

  conv_part u_part4 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .feat_data        (part_feat_data),
    .feat_valid       (part_feat_valid[4]),
    .feat_halo        (part_feat_halo[4]),
    .feat_col         (part_feat_col),
    .feat_grp         (part_feat_grp),
    .feat_row         (part_feat_row),
    .feat_go          (part_go),
    .feat_go_kind     (part_go_kind),
    .feat_go_col      (part_go_col),
    .feat_go_row      (part_go_row),
    .feat_go_pad_top  (part_go_pad_top),
    .feat_go_pad_bot  (part_go_pad_bot),
    .feat_go_epoch    (part_go_epoch),
    .feat_go_groups   (part_go_groups),
    .feat_go_tap_set  (part_go_tap_set),
    .feat_go_pw_set   (part_go_pw_set),
    .feat_go_dw_shift (part_go_dw_shift),
    .feat_go_pw_shift (part_go_pw_shift),
    .wgt_valid        (part_wgt_valid),
    .wgt_data         (part_wgt_data),
    .wgt_tap          (part_wgt_tap),
    .wgt_set          (part_wgt_set),
    .wgt_chan         (part_wgt_chan),
    .wgt_half         (part_wgt_half),
    .wgt_last         (part_wgt_last),
    .rpl_valid        (part_rpl_valid),
    .rpl_commit       (part_rpl_commit),
    .rpl_col          (part_rpl_col),
    .rpl_row          (part_rpl_row),
    .rpl_halo         (part_rpl_halo),
    .cfg_pad_left     (1'b0),
    .cfg_pad_right    (1'b0),
    .cfg_inj_en       (part_inj_en[4]),
    .cfg_inj_persist  (part_inj_persist),
    .cfg_inj_site     (part_inj_site),
    .cfg_inj_chan     (part_inj_chan),
    .cfg_inj_col      (part_inj_col),
    .cfg_inj_bit      (part_inj_bit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[48 +: PART_CHAINS]),
    .feat_free        (part_feat_free[4]),
    .feat_free_slot   (part_feat_free_slot[4]),
    .res_valid        (part_res_valid[4]),
    .res_data         (part_res_data[4]),
    .res_epoch        (part_res_epoch[4]),
    .syn_pix          (part_syn_pix[4]),
    .syn_pix_epoch    (part_syn_pix_epoch[4]),
    .syn_pix_col      (part_syn_pix_col[4]),
    .syn_row_err      (part_syn_row_err[4]),
    .syn_res_err      (part_syn_res_err[4]),
    .syn_tile         (part_syn_tile[4]),
    .syn_col_err      (part_syn_col_err[4]),
    .syn_seg_err      (part_syn_seg_err[4]),
    .syn_seg_chan     (part_syn_seg_chan[4]),
    .syn_tap_err      (part_syn_tap_err[4]),
    .syn_tap_chan     (part_syn_tap_chan[4]),
    .scan_out         (scan_out[48 +: PART_CHAINS])
  );

  conv_part u_part5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .feat_data        (part_feat_data),
    .feat_valid       (part_feat_valid[5]),
    .feat_halo        (part_feat_halo[5]),
    .feat_col         (part_feat_col),
    .feat_grp         (part_feat_grp),
    .feat_row         (part_feat_row),
    .feat_go          (part_go),
    .feat_go_kind     (part_go_kind),
    .feat_go_col      (part_go_col),
    .feat_go_row      (part_go_row),
    .feat_go_pad_top  (part_go_pad_top),
    .feat_go_pad_bot  (part_go_pad_bot),
    .feat_go_epoch    (part_go_epoch),
    .feat_go_groups   (part_go_groups),
    .feat_go_tap_set  (part_go_tap_set),
    .feat_go_pw_set   (part_go_pw_set),
    .feat_go_dw_shift (part_go_dw_shift),
    .feat_go_pw_shift (part_go_pw_shift),
    .wgt_valid        (part_wgt_valid),
    .wgt_data         (part_wgt_data),
    .wgt_tap          (part_wgt_tap),
    .wgt_set          (part_wgt_set),
    .wgt_chan         (part_wgt_chan),
    .wgt_half         (part_wgt_half),
    .wgt_last         (part_wgt_last),
    .rpl_valid        (part_rpl_valid),
    .rpl_commit       (part_rpl_commit),
    .rpl_col          (part_rpl_col),
    .rpl_row          (part_rpl_row),
    .rpl_halo         (part_rpl_halo),
    .cfg_pad_left     (1'b0),
    .cfg_pad_right    (1'b0),
    .cfg_inj_en       (part_inj_en[5]),
    .cfg_inj_persist  (part_inj_persist),
    .cfg_inj_site     (part_inj_site),
    .cfg_inj_chan     (part_inj_chan),
    .cfg_inj_col      (part_inj_col),
    .cfg_inj_bit      (part_inj_bit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[60 +: PART_CHAINS]),
    .feat_free        (part_feat_free[5]),
    .feat_free_slot   (part_feat_free_slot[5]),
    .res_valid        (part_res_valid[5]),
    .res_data         (part_res_data[5]),
    .res_epoch        (part_res_epoch[5]),
    .syn_pix          (part_syn_pix[5]),
    .syn_pix_epoch    (part_syn_pix_epoch[5]),
    .syn_pix_col      (part_syn_pix_col[5]),
    .syn_row_err      (part_syn_row_err[5]),
    .syn_res_err      (part_syn_res_err[5]),
    .syn_tile         (part_syn_tile[5]),
    .syn_col_err      (part_syn_col_err[5]),
    .syn_seg_err      (part_syn_seg_err[5]),
    .syn_seg_chan     (part_syn_seg_chan[5]),
    .syn_tap_err      (part_syn_tap_err[5]),
    .syn_tap_chan     (part_syn_tap_chan[5]),
    .scan_out         (scan_out[60 +: PART_CHAINS])
  );

  conv_part u_part6 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .feat_data        (part_feat_data),
    .feat_valid       (part_feat_valid[6]),
    .feat_halo        (part_feat_halo[6]),
    .feat_col         (part_feat_col),
    .feat_grp         (part_feat_grp),
    .feat_row         (part_feat_row),
    .feat_go          (part_go),
    .feat_go_kind     (part_go_kind),
    .feat_go_col      (part_go_col),
    .feat_go_row      (part_go_row),
    .feat_go_pad_top  (part_go_pad_top),
    .feat_go_pad_bot  (part_go_pad_bot),
    .feat_go_epoch    (part_go_epoch),
    .feat_go_groups   (part_go_groups),
    .feat_go_tap_set  (part_go_tap_set),
    .feat_go_pw_set   (part_go_pw_set),
    .feat_go_dw_shift (part_go_dw_shift),
    .feat_go_pw_shift (part_go_pw_shift),
    .wgt_valid        (part_wgt_valid),
    .wgt_data         (part_wgt_data),
    .wgt_tap          (part_wgt_tap),
    .wgt_set          (part_wgt_set),
    .wgt_chan         (part_wgt_chan),
    .wgt_half         (part_wgt_half),
    .wgt_last         (part_wgt_last),
    .rpl_valid        (part_rpl_valid),
    .rpl_commit       (part_rpl_commit),
    .rpl_col          (part_rpl_col),
    .rpl_row          (part_rpl_row),
    .rpl_halo         (part_rpl_halo),
    .cfg_pad_left     (1'b0),
    .cfg_pad_right    (1'b0),
    .cfg_inj_en       (part_inj_en[6]),
    .cfg_inj_persist  (part_inj_persist),
    .cfg_inj_site     (part_inj_site),
    .cfg_inj_chan     (part_inj_chan),
    .cfg_inj_col      (part_inj_col),
    .cfg_inj_bit      (part_inj_bit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[72 +: PART_CHAINS]),
    .feat_free        (part_feat_free[6]),
    .feat_free_slot   (part_feat_free_slot[6]),
    .res_valid        (part_res_valid[6]),
    .res_data         (part_res_data[6]),
    .res_epoch        (part_res_epoch[6]),
    .syn_pix          (part_syn_pix[6]),
    .syn_pix_epoch    (part_syn_pix_epoch[6]),
    .syn_pix_col      (part_syn_pix_col[6]),
    .syn_row_err      (part_syn_row_err[6]),
    .syn_res_err      (part_syn_res_err[6]),
    .syn_tile         (part_syn_tile[6]),
    .syn_col_err      (part_syn_col_err[6]),
    .syn_seg_err      (part_syn_seg_err[6]),
    .syn_seg_chan     (part_syn_seg_chan[6]),
    .syn_tap_err      (part_syn_tap_err[6]),
    .syn_tap_chan     (part_syn_tap_chan[6]),
    .scan_out         (scan_out[72 +: PART_CHAINS])
  );

  conv_part u_part7 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .feat_data        (part_feat_data),
    .feat_valid       (part_feat_valid[7]),
    .feat_halo        (part_feat_halo[7]),
    .feat_col         (part_feat_col),
    .feat_grp         (part_feat_grp),
    .feat_row         (part_feat_row),
    .feat_go          (part_go),
    .feat_go_kind     (part_go_kind),
    .feat_go_col      (part_go_col),
    .feat_go_row      (part_go_row),
    .feat_go_pad_top  (part_go_pad_top),
    .feat_go_pad_bot  (part_go_pad_bot),
    .feat_go_epoch    (part_go_epoch),
    .feat_go_groups   (part_go_groups),
    .feat_go_tap_set  (part_go_tap_set),
    .feat_go_pw_set   (part_go_pw_set),
    .feat_go_dw_shift (part_go_dw_shift),
    .feat_go_pw_shift (part_go_pw_shift),
    .wgt_valid        (part_wgt_valid),
    .wgt_data         (part_wgt_data),
    .wgt_tap          (part_wgt_tap),
    .wgt_set          (part_wgt_set),
    .wgt_chan         (part_wgt_chan),
    .wgt_half         (part_wgt_half),
    .wgt_last         (part_wgt_last),
    .rpl_valid        (part_rpl_valid),
    .rpl_commit       (part_rpl_commit),
    .rpl_col          (part_rpl_col),
    .rpl_row          (part_rpl_row),
    .rpl_halo         (part_rpl_halo),
    .cfg_pad_left     (1'b0),
    .cfg_pad_right    (1'b1),
    .cfg_inj_en       (part_inj_en[7]),
    .cfg_inj_persist  (part_inj_persist),
    .cfg_inj_site     (part_inj_site),
    .cfg_inj_chan     (part_inj_chan),
    .cfg_inj_col      (part_inj_col),
    .cfg_inj_bit      (part_inj_bit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[84 +: PART_CHAINS]),
    .feat_free        (part_feat_free[7]),
    .feat_free_slot   (part_feat_free_slot[7]),
    .res_valid        (part_res_valid[7]),
    .res_data         (part_res_data[7]),
    .res_epoch        (part_res_epoch[7]),
    .syn_pix          (part_syn_pix[7]),
    .syn_pix_epoch    (part_syn_pix_epoch[7]),
    .syn_pix_col      (part_syn_pix_col[7]),
    .syn_row_err      (part_syn_row_err[7]),
    .syn_res_err      (part_syn_res_err[7]),
    .syn_tile         (part_syn_tile[7]),
    .syn_col_err      (part_syn_col_err[7]),
    .syn_seg_err      (part_syn_seg_err[7]),
    .syn_seg_chan     (part_syn_seg_chan[7]),
    .syn_tap_err      (part_syn_tap_err[7]),
    .syn_tap_chan     (part_syn_tap_chan[7]),
    .scan_out         (scan_out[84 +: PART_CHAINS])
  );

  // top chains are stitched after synthesis
  assign scan_out[SCAN_PORTS-1 -: TOP_CHAINS] = '0;

endmodule
