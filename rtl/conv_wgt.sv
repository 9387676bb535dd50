module conv_wgt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        stream_ready,

  input  logic [63:0] wgt_tdata,
  input  logic        wgt_tvalid,
  input  logic        wgt_tlast,
  output logic        wgt_tready,

  input  logic        frame_busy,
  input  logic        frame_first,
  input  logic        start_window,
  input  logic        frame_tap_set,
  input  logic [1:0]  frame_pw_set,
  input  logic [3:0]  pw_sets_checked,
  input  logic        layer_tap_set,
  input  logic [1:0]  layer_pw_set,
  output logic        start_block,

  input  logic        tap_slot,
  input  logic        tap_write_issue,
  output logic        tap_write_pending,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_tap,
  output logic [1:0]  out_set,
  output logic [4:0]  out_chan,
  output logic        out_half,
  output logic        out_last,

  output logic        err_pending
);

  localparam logic [3:0] KIND_TAPS = 4'd1;
  localparam logic [3:0] KIND_POINTWISE = 4'd2;
  localparam int TAP_GAP = 16;
  localparam int PACE = 2;

  logic pin_valid;
  logic [63:0] pin_data;
  logic pin_last;

  logic in_packet;
  logic kind_tap;
  logic [1:0] set;
  logic [4:0] chan;
  logic half;
  logic [4:0] last_chan;
  logic hold;
  logic tap_allow;
  logic [4:0] tap_gap;
  logic [1:0] pace;

  logic next_in_packet;
  logic next_kind_tap;
  logic [1:0] next_set;
  logic [4:0] next_chan;
  logic next_half;
  logic [4:0] next_last_chan;
  logic next_hold;
  logic next_tap_allow;
  logic next_tap_write;
  logic header_now;
  logic emit;
  logic error;
  logic packet_end;
  logic set_in_use;
  logic payload_waits;
  logic start_wait;
  logic tap_ok;
  logic pace_start;
  logic want;
  logic want_after;
  logic ready_next;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= wgt_tvalid & wgt_tready;
    pin_data <= wgt_tdata;
    pin_last <= wgt_tlast;
  end

  // packet parser
  assign packet_end = (chan == last_chan) & half;

  always_comb begin
    next_in_packet = in_packet;
    next_kind_tap = kind_tap;
    next_set = set;
    next_chan = chan;
    next_half = half;
    next_last_chan = last_chan;
    next_tap_write = tap_write_pending & ~tap_write_issue;
    // A channel still waiting for its second beat sends its tap write after
    // this pixel command, so it takes the pixel's slot.
    next_tap_allow = tap_allow | (tap_slot & ~(in_packet & kind_tap & half));
    header_now = 1'b0;
    emit = 1'b0;
    error = 1'b0;
    if (pin_valid) begin
      if (!in_packet) begin
        if (pin_data[63:60] == KIND_TAPS || pin_data[63:60] == KIND_POINTWISE) begin
          header_now = 1'b1;
          next_in_packet = 1'b1;
          next_kind_tap = pin_data[63:60] == KIND_TAPS;
          next_set = (pin_data[63:60] == KIND_TAPS) ? {1'b0, pin_data[56]} : pin_data[57:56];
          next_chan = '0;
          next_half = 1'b0;
          next_last_chan = pin_data[4:0];
          error = pin_last;
        end else begin
          error = 1'b1;
        end
      end else begin
        emit = 1'b1;
        error = pin_last != packet_end;
        next_half = ~half;
        if (half)
          next_chan = chan + 1'b1;
        if (packet_end)
          next_in_packet = 1'b0;
        if (kind_tap && half)
          next_tap_write = 1'b1;
        if (kind_tap && !half)
          next_tap_allow = 1'b0;
      end
    end
  end

  // a packet into a set of the frame in flight waits after its header
  // the column engines read a frame's pointwise set until its last tile is checked
  // A frame whose first beat is in the feature pin register loads LAYER's sets on this edge.
  assign set_in_use = (frame_busy & (next_kind_tap ? (next_set[0] == frame_tap_set) : (next_set == frame_pw_set)))
                    | (frame_first & (next_kind_tap ? (next_set[0] == layer_tap_set) : (next_set == layer_pw_set)))
                    | (~next_kind_tap & pw_sets_checked[next_set]);
  assign payload_waits = (next_chan == '0) & ~next_half;
  assign next_hold = next_in_packet & set_in_use & (hold | payload_waits);

  // A header taken on the edge before a frame's first feature beat is seen
  // only after that beat. Its payload waits one cycle, so the hold above can
  // still act before the first payload beat.
  assign start_wait = header_now & start_window;

  // at most one tap channel per command period, and one per TAP_GAP cycles
  // without a frame, so the partition never holds more than its two channels
  assign tap_ok = ~next_tap_write & (next_tap_allow | (~frame_busy & (tap_gap == '0)));

  // The partitions read back the odd half of the last pair of a pointwise
  // packet that ends on an even channel, so the next beats wait PACE cycles
  // more to leave them the weight-memory cycles for that read and its write.
  assign pace_start = emit & packet_end & ~kind_tap & ~last_chan[0];

  always_comb begin
    if (pace_start || pace != '0)
      want = 1'b0;
    else if (!next_in_packet)
      want = 1'b1;
    else if (next_hold || start_wait)
      want = 1'b0;
    else if (!next_kind_tap || next_half)
      want = 1'b1;
    else
      want = tap_ok;
  end

  // tready is registered, so one more beat may arrive at this edge
  always_comb begin
    if (!next_in_packet || next_hold)
      want_after = 1'b0;
    else if ((next_chan == next_last_chan) && next_half)
      want_after = 1'b1;
    else if (!next_kind_tap || !next_half)
      want_after = 1'b1;
    else
      want_after = 1'b0;
  end

  assign ready_next = stream_ready & (wgt_tready ? want_after : want);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_tready <= 1'b0;
      in_packet <= 1'b0;
      hold <= 1'b0;
      tap_allow <= 1'b0;
      tap_write_pending <= 1'b0;
      tap_gap <= '0;
      pace <= '0;
      out_valid <= 1'b0;
      err_pending <= 1'b0;
    end else begin
      wgt_tready <= ready_next;
      in_packet <= next_in_packet;
      hold <= next_hold;
      tap_allow <= next_tap_allow;
      tap_write_pending <= next_tap_write;
      if (tap_write_issue)
        tap_gap <= 5'(TAP_GAP - 1);
      else if (tap_gap != '0)
        tap_gap <= tap_gap - 1'b1;
      if (pace_start)
        pace <= 2'(PACE);
      else if (pace != '0)
        pace <= pace - 1'b1;
      out_valid <= emit;
      err_pending <= error | (err_pending & ~phase);
    end
    kind_tap <= next_kind_tap;
    set <= next_set;
    chan <= next_chan;
    half <= next_half;
    last_chan <= next_last_chan;
    out_data <= pin_data;
    out_tap <= kind_tap;
    out_set <= set;
    out_chan <= chan;
    out_half <= half;
    out_last <= ~kind_tap & (chan == last_chan);
  end

  // no frame starts while a packet into one of LAYER's sets is under way
  assign start_block = next_in_packet & (next_kind_tap ? (next_set[0] == layer_tap_set) : (next_set == layer_pw_set));

endmodule
