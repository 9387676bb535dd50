module conv_dist
  import conv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   phase,
  input  logic                   stream_ready,

  input  logic [63:0]            feat_tdata,
  input  logic                   feat_tvalid,
  input  logic                   feat_tlast,
  output logic                   feat_tready,
  input  logic [63:0]            wgt_tdata,
  input  logic                   wgt_tvalid,
  input  logic                   wgt_tlast,
  output logic                   wgt_tready,

  input  logic                   cfg_en,
  input  logic [1:0]             cfg_groups_m1,
  input  logic                   cfg_tap_set,
  input  logic [1:0]             cfg_pw_set,
  input  logic [3:0]             cfg_dw_shift,
  input  logic [4:0]             cfg_pw_shift,
  input  logic [9:0]             cfg_height,
  input  logic [22:0]            cfg_fault,

  input  logic                   verdict_valid,
  input  logic                   verdict_replay,
  input  logic [9:0]             verdict_row,
  input  logic [4:0]             verdict_col,
  input  logic                   verdict_last,
  input  logic                   merge_popped,
  input  logic [3:0]             pw_sets_checked,

  output logic                   frame_start,
  output logic [9:0]             frame_height,
  output logic                   frame_tap_set,
  output logic [1:0]             frame_pw_set,
  output logic                   frame_busy,
  output logic                   tlast_err_pending,
  output logic                   wgt_err_pending,

  input  logic [PARTS-1:0]       part_feat_free,
  input  logic [PARTS-1:0][3:0]  part_feat_free_slot,

  output logic [63:0]            part_feat_data,
  output logic [PARTS-1:0]       part_feat_valid,
  output logic [PARTS-1:0]       part_feat_halo,
  output logic [4:0]             part_feat_col,
  output logic [1:0]             part_feat_grp,
  output logic [1:0]             part_feat_row,
  output logic                   part_go,
  output logic                   part_go_kind,
  output logic [4:0]             part_go_col,
  output logic [1:0]             part_go_row,
  output logic                   part_go_pad_top,
  output logic                   part_go_pad_bot,
  output logic                   part_go_epoch,
  output logic [1:0]             part_go_groups,
  output logic                   part_go_tap_set,
  output logic [1:0]             part_go_pw_set,
  output logic [3:0]             part_go_dw_shift,
  output logic [4:0]             part_go_pw_shift,
  output logic                   part_wgt_valid,
  output logic [63:0]            part_wgt_data,
  output logic                   part_wgt_tap,
  output logic [1:0]             part_wgt_set,
  output logic [4:0]             part_wgt_chan,
  output logic                   part_wgt_half,
  output logic                   part_wgt_last,
  output logic                   part_rpl_valid,
  output logic                   part_rpl_commit,
  output logic [4:0]             part_rpl_col,
  output logic [1:0]             part_rpl_row,
  output logic                   part_rpl_halo,
  output logic [PARTS-1:0]       part_inj_en,
  output logic                   part_inj_persist,
  output logic [2:0]             part_inj_site,
  output logic [4:0]             part_inj_chan,
  output logic [4:0]             part_inj_col,
  output logic [4:0]             part_inj_bit
);

  localparam int SKID_DEPTH = 4;
  localparam int SLOTS = 12;
  localparam int LAST_COL = STRIPE_OUT - 1;
  localparam int START_GUARD = 31;
  localparam int RESERVE_W = $clog2(MERGE_GROUPS * C + 1);

  // beat position in the stream order
  typedef struct packed {
    logic [9:0] row;
    logic [4:0] step;
    logic [1:0] grp;
    logic [2:0] part;
    logic       tail;
  } order_t;

  localparam order_t ORDER_START = {10'd0, 5'd0, 2'd0, 3'd1, 1'b0};

  function automatic order_t order_next(input order_t at, input logic [1:0] groups_m1, input logic [9:0] height_m1);
    order_t next;
    next = at;
    if (at.tail) begin
      if (at.grp == groups_m1) begin
        next = ORDER_START;
        next.row = (at.row == height_m1) ? 10'd0 : at.row + 1'b1;
      end else begin
        next.grp = at.grp + 1'b1;
      end
    end else if (at.part == 3'(PARTS - 1)) begin
      if (at.grp == groups_m1) begin
        next.grp = 2'd0;
        if (at.step == 5'(LAST_COL)) begin
          next.tail = 1'b1;
        end else begin
          next.step = at.step + 1'b1;
          next.part = 3'd0;
        end
      end else begin
        next.grp = at.grp + 1'b1;
        next.part = (at.step == 5'd0) ? 3'd1 : 3'd0;
      end
    end else begin
      next.part = at.part + 1'b1;
    end
    return next;
  endfunction

  // normal and halo strobes of a beat, and the slots its group-0 word takes
  function automatic logic [2*PARTS-1:0] order_targets(input logic [4:0] step, input logic [2:0] part, input logic tail);
    logic [PARTS-1:0] valid;
    logic [PARTS-1:0] halo;
    valid = '0;
    halo = '0;
    if (tail) begin
      halo[PARTS-1] = 1'b1;
    end else begin
      valid[part] = 1'b1;
      if (step <= 5'd1 && part != 3'd0)
        halo[part - 1'b1] = 1'b1;
    end
    return {halo, valid};
  endfunction

  function automatic logic [PARTS*SLOTS-1:0] order_slots(input order_t at);
    logic [PARTS*SLOTS-1:0] slots;
    logic [6:0] ring;
    logic [6:0] halo;
    slots = '0;
    ring = 7'(SLOTS * int'(at.part) + int'(at.step[2:0]));
    halo = 7'(SLOTS * (int'(at.part) - 1) + 8 + 2 * int'(at.row[0]) + int'(at.step[0]));
    if (at.grp == 2'd0) begin
      if (at.tail) begin
        slots[SLOTS * (PARTS - 1) + 8 + 2 * int'(at.row[0])] = 1'b1;
      end else begin
        slots[ring] = 1'b1;
        if (at.step <= 5'd1 && at.part != 3'd0)
          slots[halo] = 1'b1;
      end
    end
    return slots;
  endfunction

  // core copies of the control registers
  logic en_q;
  logic [1:0] groups_q;
  logic tap_set_q;
  logic [1:0] pw_set_q;
  logic [3:0] dw_shift_q;
  logic [4:0] pw_shift_q;
  logic [9:0] height_q;
  logic [22:0] fault_q;

  // frame registers
  logic [1:0] frame_groups_m1;
  logic [3:0] frame_dw_shift;
  logic [4:0] frame_pw_shift;
  logic [9:0] frame_height_m1;
  logic [5:0] frame_spacing_m1;
  logic [9:0] frame_row_m1;
  logic [4:0] start_guard;
  logic [5:0] channels_q;

  // feature intake
  logic pin_valid;
  logic [63:0] pin_data;
  logic pin_last;
  logic head_valid;
  logic [64:0] head;
  logic [$clog2(SKID_DEPTH+1)-1:0] skid_count;
  logic first_beat;
  logic port_open;
  logic port_more;
  logic [9:0] port_beats;
  logic [9:0] port_rows;

  // stream order
  order_t order;
  order_t order_after;
  logic stream_done;
  logic [PARTS-1:0] target_valid;
  logic [PARTS-1:0] target_halo;
  logic [PARTS-1:0][SLOTS-1:0] target_slots;
  logic [PARTS-1:0][SLOTS-1:0] slot_busy;
  logic [PARTS-1:0][SLOTS-1:0] slot_freed;
  logic [PARTS-1:0][4:0] free_spine;
  logic slots_free;
  logic step_end;
  logic row_end;
  logic frame_end;
  logic dispatch;
  logic start_now;
  logic [9:0] rows_done;
  logic [4:0] steps_done;
  logic retire_pending;
  logic [4:0] retire_col;
  logic retire_halo;
  logic retire_request;

  // scheduler
  logic v_valid;
  logic v_replay;
  logic [9:0] v_row;
  logic [4:0] v_col;
  logic v_last;
  logic replay_now;
  logic release_now;
  logic replay_hold;
  logic epoch;
  logic [9:0] sched_row;
  logic [4:0] sched_col;
  logic sched_done;
  logic sched_last_row;
  logic [5:0] spacing;
  logic [RESERVE_W-1:0] reserve;
  logic [1:0] inflight;
  logic available;
  logic ready;
  logic issue_pixel;
  logic issue_tap_write;
  logic reissue;
  logic tap_slot;

  // weight intake
  logic wgt_start_block;
  logic tap_write_pending;
  logic wgt_valid;
  logic [63:0] wgt_data;
  logic wgt_tap;
  logic [1:0] wgt_set;
  logic [4:0] wgt_chan;
  logic wgt_half;
  logic wgt_last;

  // source registers of the spine
  logic [PARTS-1:0] src_feat_valid;
  logic [PARTS-1:0] src_feat_halo;
  logic [63:0] src_feat_data;
  logic [4:0] src_feat_col;
  logic [1:0] src_feat_grp;
  logic [1:0] src_feat_row;
  logic src_go;
  logic src_go_kind;
  logic [4:0] src_go_col;
  logic [1:0] src_go_row;
  logic src_go_pad_top;
  logic src_go_pad_bot;
  logic src_go_epoch;
  logic [1:0] src_go_groups;
  logic src_go_tap_set;
  logic [1:0] src_go_pw_set;
  logic [3:0] src_go_dw_shift;
  logic [4:0] src_go_pw_shift;
  logic src_rpl_valid;
  logic src_rpl_commit;
  logic [4:0] src_rpl_col;
  logic [1:0] src_rpl_row;
  logic src_rpl_halo;
  logic [PARTS-1:0] src_inj_en;
  logic [18:0] src_inj;

  // control register copies
  always_ff @(posedge clk) begin
    en_q <= cfg_en;
    groups_q <= cfg_groups_m1;
    tap_set_q <= cfg_tap_set;
    pw_set_q <= cfg_pw_set;
    dw_shift_q <= cfg_dw_shift;
    pw_shift_q <= cfg_pw_shift;
    height_q <= cfg_height;
    fault_q <= cfg_fault;
  end

  assign channels_q = {1'b0, groups_q, 3'd0} + 6'd8;

  // beats a row at CIN = 8 x (groups + 1), less one
  function automatic logic [9:0] row_beats_m1(input logic [1:0] groups_m1);
    return 10'(240 * (int'(groups_m1) + 1) - 1);
  endfunction

  // frame start at the port
  // A frame starts on the edge that takes its first beat into the pin
  // register. Between frames the port opens only once the previous frame
  // has passed its last verdict and the guard, with CTRL.EN set and no
  // packet loading into LAYER's sets, so whatever it takes is a first beat.
  assign first_beat = pin_valid & ~frame_busy;
  assign port_open = ~frame_busy & en_q & (start_guard == '0) & ~wgt_start_block;

  // Beats still due at the port, the one in the pin register and the one
  // that tready may take on this edge counted off.
  assign port_more = (port_rows != '0) | (port_beats > 10'(pin_valid) + 10'(feat_tready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beats <= '0;
      port_rows <= '0;
    end else if (first_beat) begin
      port_beats <= row_beats_m1(groups_q);
      port_rows <= (height_q < 10'd2) ? 10'd1 : height_q - 1'b1;
    end else if (pin_valid) begin
      if (port_beats == '0) begin
        port_beats <= frame_row_m1;
        port_rows <= port_rows - 1'b1;
      end else begin
        port_beats <= port_beats - 1'b1;
      end
    end
  end

  // feature pin register and skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      feat_tready <= 1'b0;
    end else begin
      pin_valid <= feat_tvalid & feat_tready;
      feat_tready <= stream_ready & (skid_count + pin_valid <= ($clog2(SKID_DEPTH+1))'(SKID_DEPTH - 2))
                   & (frame_busy ? port_more : (pin_valid | port_open));
    end
    pin_data <= feat_tdata;
    pin_last <= feat_tlast;
  end

  conv_skid #(.WIDTH(65), .DEPTH(SKID_DEPTH)) u_feat_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pin_valid),
    .push_data  ({pin_last, pin_data}),
    .pop        (dispatch),
    .head_valid (head_valid),
    .head_data  (head),
    .count      (skid_count)
  );

  // slot credits returned by the partitions
  for (genvar k = 0; k < PARTS; k++) begin : g_free
    conv_pipe #(.WIDTH(5), .STAGES(SPINE_IN), .RESET(1'b1)) u_free_spine (
      .clk   (clk),
      .rst_n (rst_n),
      .in    ({part_feat_free[k], part_feat_free_slot[k]}),
      .out   (free_spine[k])
    );

    assign slot_freed[k] = {{(SLOTS-1){1'b0}}, free_spine[k][4]} << free_spine[k][3:0];
  end

  // dispatch of one feature beat
  assign slots_free = ~|(slot_busy & target_slots);
  assign dispatch = head_valid & frame_busy & ~stream_done & slots_free & ~replay_hold;
  assign start_now = first_beat;

  assign step_end = ~order.tail & (order.part == 3'(PARTS - 1)) & (order.grp == frame_groups_m1);
  assign row_end = order.tail & (order.grp == frame_groups_m1);
  assign frame_end = row_end & (order.row == frame_height_m1);
  assign order_after = order_next(order, frame_groups_m1, frame_height_m1);
  assign retire_request = dispatch & (order.row == 10'd0) & ((step_end & (order.step != 5'(LAST_COL))) | row_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= ORDER_START;
      {target_halo, target_valid} <= order_targets(5'd0, 3'd1, 1'b0);
      target_slots <= order_slots(ORDER_START);
      stream_done <= 1'b0;
      slot_busy <= '0;
      retire_pending <= 1'b0;
      tlast_err_pending <= 1'b0;
      src_feat_valid <= '0;
      src_feat_halo <= '0;
    end else begin
      slot_busy <= (slot_busy & ~slot_freed) | (dispatch ? target_slots : '0);
      if (dispatch) begin
        order <= order_after;
        {target_halo, target_valid} <= order_targets(order_after.step, order_after.part, order_after.tail);
        target_slots <= order_slots(order_after);
      end
      if (start_now)
        stream_done <= 1'b0;
      else if (dispatch && frame_end)
        stream_done <= 1'b1;
      if (retire_request)
        retire_pending <= 1'b1;
      else if (!release_now)
        retire_pending <= 1'b0;
      tlast_err_pending <= (dispatch & (head[64] != frame_end)) | (tlast_err_pending & ~phase);
      src_feat_valid <= dispatch ? target_valid : '0;
      src_feat_halo <= dispatch ? target_halo : '0;
    end
    if (retire_request) begin
      retire_col <= order.step;
      retire_halo <= row_end;
    end
    if (start_now) begin
      rows_done <= '0;
      steps_done <= '0;
    end else if (dispatch && row_end) begin
      rows_done <= rows_done + 1'b1;
      steps_done <= '0;
    end else if (dispatch && step_end) begin
      steps_done <= order.step + 1'b1;
    end
    src_feat_data <= head[63:0];
    src_feat_col <= order.tail ? 5'd0 : order.step;
    src_feat_grp <= order.grp;
    src_feat_row <= order.row[1:0];
  end

  // frame registers, loaded by the first beat of a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      frame_start <= 1'b0;
      start_guard <= '0;
    end else begin
      frame_start <= start_now;
      if (start_now)
        frame_busy <= 1'b1;
      else if (release_now && v_last)
        frame_busy <= 1'b0;
      // the partitions may still be retiring the last row, so the next frame waits
      if (release_now && v_last)
        start_guard <= 5'(START_GUARD - 1);
      else if (start_guard != '0)
        start_guard <= start_guard - 1'b1;
    end
    if (start_now) begin
      frame_groups_m1 <= groups_q;
      frame_row_m1 <= row_beats_m1(groups_q);
      frame_tap_set <= tap_set_q;
      frame_pw_set <= pw_set_q;
      frame_dw_shift <= dw_shift_q;
      frame_pw_shift <= (pw_shift_q > 5'd23) ? 5'd23 : pw_shift_q;
      frame_height <= (height_q < 10'd2) ? 10'd2 : height_q;
      frame_height_m1 <= (height_q < 10'd2) ? 10'd1 : height_q - 1'b1;
      frame_spacing_m1 <= (channels_q > 6'(C)) ? channels_q - 1'b1 : 6'(C - 1);
    end
  end

  // verdicts from the checker
  always_ff @(posedge clk) begin
    if (!rst_n)
      v_valid <= 1'b0;
    else
      v_valid <= verdict_valid;
    v_replay <= verdict_replay;
    v_row <= verdict_row;
    v_col <= verdict_col;
    v_last <= verdict_last;
  end

  assign replay_now = v_valid & v_replay;
  assign release_now = v_valid & ~v_replay;

  // pixel scheduler
  assign sched_last_row = sched_row == frame_height_m1;

  always_comb begin
    if (sched_last_row)
      available = rows_done == frame_height;
    else
      available = ({1'b0, rows_done} >= {1'b0, sched_row} + 11'd2)
                | ((rows_done == sched_row + 1'b1) & (sched_col <= 5'(LAST_COL - 2)) & (steps_done >= sched_col + 5'd3));
  end

  assign issue_pixel = frame_busy & ~sched_done & ready & (reserve <= RESERVE_W'((MERGE_GROUPS - 1) * C)) & (spacing == '0)
                     & ~tap_write_pending & ~replay_now;
  assign issue_tap_write = tap_write_pending;

  // The first pixel after a replay can follow the previous one within a few
  // cycles, so it opens no tap slot.
  assign tap_slot = issue_pixel & ~reissue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      sched_done <= 1'b1;
      spacing <= '0;
      reserve <= '0;
      inflight <= '0;
      epoch <= 1'b0;
      replay_hold <= 1'b0;
      reissue <= 1'b0;
      src_go <= 1'b0;
      src_rpl_valid <= 1'b0;
    end else begin
      // the ready flag is one cycle behind, so it is dropped whenever the position moves
      ready <= available & ~start_now & ~replay_now & ~issue_pixel;

      if (start_now) begin
        sched_row <= '0;
        sched_col <= '0;
        sched_done <= 1'b0;
        spacing <= '0;
      end else if (replay_now) begin
        sched_row <= v_row;
        sched_col <= v_col;
        sched_done <= 1'b0;
        spacing <= '0;
      end else if (issue_pixel) begin
        if (sched_col == 5'(LAST_COL)) begin
          sched_col <= '0;
          sched_row <= sched_row + 1'b1;
          sched_done <= sched_last_row;
        end else begin
          sched_col <= sched_col + 1'b1;
        end
        spacing <= frame_spacing_m1;
      end else if (spacing != '0 && !issue_tap_write) begin
        spacing <= spacing - 1'b1;
      end

      reserve <= reserve
               + (issue_pixel ? RESERVE_W'(C) : '0)
               - RESERVE_W'(merge_popped)
               - (replay_now ? RESERVE_W'(C * inflight) : '0);
      if (replay_now)
        inflight <= '0;
      else
        inflight <= inflight + issue_pixel - release_now;

      if (replay_now)
        epoch <= ~epoch;
      if (replay_now)
        replay_hold <= 1'b1;
      else if (release_now)
        replay_hold <= 1'b0;
      if (replay_now)
        reissue <= 1'b1;
      else if (issue_pixel)
        reissue <= 1'b0;

      src_go <= issue_pixel | issue_tap_write;
      src_rpl_valid <= release_now | retire_pending;
    end
    src_go_kind <= issue_tap_write;
    src_go_col <= sched_col;
    src_go_row <= sched_row[1:0];
    src_go_pad_top <= sched_row == '0;
    src_go_pad_bot <= sched_last_row;
    src_go_epoch <= epoch;
    src_go_groups <= frame_groups_m1;
    src_go_tap_set <= frame_tap_set;
    src_go_pw_set <= frame_pw_set;
    src_go_dw_shift <= frame_dw_shift;
    src_go_pw_shift <= frame_pw_shift;

    // commit notices in verdict order, row 0 retires in the gaps
    if (release_now) begin
      src_rpl_commit <= 1'b1;
      src_rpl_col <= v_col;
      src_rpl_row <= v_row[1:0] + 1'b1;
      src_rpl_halo <= v_col == 5'(LAST_COL);
    end else begin
      src_rpl_commit <= 1'b0;
      src_rpl_col <= retire_col;
      src_rpl_row <= 2'd0;
      src_rpl_halo <= retire_halo;
    end
  end

  // fault injection settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_inj_en <= '0;
    end else begin
      for (int k = 0; k < PARTS; k++)
        src_inj_en[k] <= fault_q[0] & (fault_q[7:5] == 3'(k));
    end
    src_inj <= {fault_q[1], fault_q[4:2], fault_q[12:8], fault_q[17:13], fault_q[22:18]};
  end

  // weight intake
  conv_wgt u_wgt (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .stream_ready      (stream_ready),
    .wgt_tdata         (wgt_tdata),
    .wgt_tvalid        (wgt_tvalid),
    .wgt_tlast         (wgt_tlast),
    .wgt_tready        (wgt_tready),
    .frame_busy        (frame_busy),
    .frame_first       (first_beat),
    .start_window      (feat_tready & ~frame_busy),
    .frame_tap_set     (frame_tap_set),
    .frame_pw_set      (frame_pw_set),
    .pw_sets_checked   (pw_sets_checked),
    .layer_tap_set     (tap_set_q),
    .layer_pw_set      (pw_set_q),
    .start_block       (wgt_start_block),
    .tap_slot          (tap_slot),
    .tap_write_issue   (issue_tap_write),
    .tap_write_pending (tap_write_pending),
    .out_valid         (wgt_valid),
    .out_data          (wgt_data),
    .out_tap           (wgt_tap),
    .out_set           (wgt_set),
    .out_chan          (wgt_chan),
    .out_half          (wgt_half),
    .out_last          (wgt_last),
    .err_pending       (wgt_err_pending)
  );

  // broadcast spine, the same depth for every signal
  conv_pipe #(.WIDTH(PARTS + PARTS + 1 + 1 + 1 + PARTS), .STAGES(SPINE_OUT), .RESET(1'b1)) u_spine_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({src_feat_valid, src_feat_halo, src_go, wgt_valid, src_rpl_valid, src_inj_en}),
    .out   ({part_feat_valid, part_feat_halo, part_go, part_wgt_valid, part_rpl_valid, part_inj_en})
  );

  conv_pipe #(.WIDTH(64 + 5 + 2 + 2), .STAGES(SPINE_OUT), .RESET(1'b0)) u_spine_feat (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({src_feat_data, src_feat_col, src_feat_grp, src_feat_row}),
    .out   ({part_feat_data, part_feat_col, part_feat_grp, part_feat_row})
  );

  conv_pipe #(.WIDTH(1 + 5 + 2 + 1 + 1 + 1 + 2 + 1 + 2 + 4 + 5), .STAGES(SPINE_OUT), .RESET(1'b0)) u_spine_go (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({src_go_kind, src_go_col, src_go_row, src_go_pad_top, src_go_pad_bot, src_go_epoch,
             src_go_groups, src_go_tap_set, src_go_pw_set, src_go_dw_shift, src_go_pw_shift}),
    .out   ({part_go_kind, part_go_col, part_go_row, part_go_pad_top, part_go_pad_bot, part_go_epoch,
             part_go_groups, part_go_tap_set, part_go_pw_set, part_go_dw_shift, part_go_pw_shift})
  );

  conv_pipe #(.WIDTH(64 + 1 + 2 + 5 + 1 + 1), .STAGES(SPINE_OUT), .RESET(1'b0)) u_spine_wgt (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({wgt_data, wgt_tap, wgt_set, wgt_chan, wgt_half, wgt_last}),
    .out   ({part_wgt_data, part_wgt_tap, part_wgt_set, part_wgt_chan, part_wgt_half, part_wgt_last})
  );

  conv_pipe #(.WIDTH(1 + 5 + 2 + 1 + 19), .STAGES(SPINE_OUT), .RESET(1'b0)) u_spine_rpl (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({src_rpl_commit, src_rpl_col, src_rpl_row, src_rpl_halo, src_inj}),
    .out   ({part_rpl_commit, part_rpl_col, part_rpl_row, part_rpl_halo,
             part_inj_persist, part_inj_site, part_inj_chan, part_inj_col, part_inj_bit})
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(retire_request && retire_pending && release_now))
        else $error("row 0 retire notice overrun");
      assert (!(release_now && inflight == '0))
        else $error("verdict without a group in flight");
      assert (!(issue_pixel && !available))
        else $error("pixel issued before its data");
    end
  end

endmodule
