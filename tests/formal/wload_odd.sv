// The weight stream as conv_wgt paces it, into part_wload, with the weight
// macro's port arbitrated as in part_pwconv. Pointwise reads and engine
// requests are free, except that pointwise reads never take two cycles in a
// row. Tap channels are written as soon as they are formed, since their path
// is not under test.
//
// The loader treats every address alike, so the macro is modelled by one
// word, pair 1 of set 2, where a packet of NCH 3 ends while the write of
// pair 0 may still wait. A free address made the proof too slow for pdr.
//
// Beats and read data are free in bits 63:56 and 4:0 of every 64-bit lane and
// zero elsewhere, which keeps the proof small. These bits hold every header
// field, and the data path moves each bit alike, masking only whole bytes, so
// byte 0 stands for the kept columns and byte 7 for both a kept and a dropped
// column.
module wload_odd (
  input logic         clk,
  input logic [12:0]  beat_bits,
  input logic         wgt_tvalid,
  input logic         wgt_tlast,
  input logic         stream_ready,
  input logic         phase,
  input logic         frame_busy,
  input logic         frame_first,
  input logic         start_window,
  input logic         frame_tap_set,
  input logic [1:0]   frame_pw_set,
  input logic [3:0]   pw_sets_checked,
  input logic         layer_tap_set,
  input logic [1:0]   layer_pw_set,
  input logic         tap_slot,
  input logic         tap_write_issue,
  input logic [1:0]   ws_set,
  input logic [4:0]   ws_chan,
  input logic         pw_read,
  input logic [5:0]   pw_addr,
  input logic         eng_req,
  input logic [5:0]   eng_addr,
  input logic [51:0]  other_bits
);

  localparam integer COLUMNS = 12;
  localparam integer DEADLINE = 4;

  localparam logic [5:0] WATCH = 6'b10_0001;

  function automatic [63:0] spread(input [12:0] bits);
    spread = {bits[12:5], 51'd0, bits[4:0]};
  endfunction

  logic [63:0]  wgt_tdata;
  logic [255:0] other_rdata;

  assign wgt_tdata = spread(beat_bits);
  assign other_rdata = {spread(other_bits[51:39]), spread(other_bits[38:26]), spread(other_bits[25:13]),
                        spread(other_bits[12:0])};

  // reset in the first cycle only
  logic rst_n = 1'b0;

  always @(posedge clk)
    rst_n <= 1'b1;

  // weight intake
  logic        wgt_valid;
  logic [63:0] wgt_data;
  logic        wgt_tap;
  logic [1:0]  wgt_set;
  logic [4:0]  wgt_chan;
  logic        wgt_half;
  logic        wgt_last;

  `PARSER u_wgt (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .stream_ready      (stream_ready),
    .wgt_tdata         (wgt_tdata),
    .wgt_tvalid        (wgt_tvalid),
    .wgt_tlast         (wgt_tlast),
    .wgt_tready        (),
    .frame_busy        (frame_busy),
    .frame_first       (frame_first),
    .start_window      (start_window),
    .frame_tap_set     (frame_tap_set),
    .frame_pw_set      (frame_pw_set),
    .pw_sets_checked   (pw_sets_checked),
    .layer_tap_set     (layer_tap_set),
    .layer_pw_set      (layer_pw_set),
    .start_block       (),
    .tap_slot          (tap_slot),
    .tap_write_issue   (tap_write_issue),
    .tap_write_pending (),
    .out_valid         (wgt_valid),
    .out_data          (wgt_data),
    .out_tap           (wgt_tap),
    .out_set           (wgt_set),
    .out_chan          (wgt_chan),
    .out_half          (wgt_half),
    .out_last          (wgt_last),
    .err_pending       ()
  );

  // weight loader
  logic         wl_req;
  logic         wl_write;
  logic [5:0]   wl_addr;
  logic [255:0] wl_data;
  logic         wl_ack;
  logic [255:0] rdata;

  `WLOAD u_wload (
    .clk          (clk),
    .rst_n        (rst_n),
    .wgt_valid    (wgt_valid),
    .wgt_data     (wgt_data),
    .wgt_tap      (wgt_tap),
    .wgt_set      (wgt_set),
    .wgt_chan     (wgt_chan),
    .wgt_half     (wgt_half),
    .wgt_last     (wgt_last),
    .tap_write    (1'b1),
    .tap_pending  (),
    .tap_wr_addr  (),
    .tap_wr_words (),
    .ws_set       (ws_set),
    .ws_chan      (ws_chan),
    .ws_value     (),
    .wl_req       (wl_req),
    .wl_write     (wl_write),
    .wl_addr      (wl_addr),
    .wl_data      (wl_data),
    .wl_ack       (wl_ack),
    .wl_rdata_odd (rdata[255:128]),
    .inj_armed    (1'b0),
    .inj_site     (3'd0),
    .inj_chan     (5'd0),
    .inj_col      (5'd0),
    .inj_bit      (5'd0),
    .inj_strike   ()
  );

  // port arbitration, the same terms as part_pwconv
  logic       pw_read_last;
  logic       eng_grant;
  logic       ce;
  logic       we;
  logic [5:0] addr;

  assign wl_ack = wl_req && !pw_read;
  assign eng_grant = eng_req && !pw_read && !wl_req;
  assign ce = pw_read || wl_req || eng_grant;
  assign we = wl_ack && wl_write;
  assign addr = pw_read ? pw_addr : (wl_req ? wl_addr : eng_addr);

  always @(posedge clk)
    pw_read_last <= pw_read;

  always @*
    assume (!(pw_read && pw_read_last));

  // the watched word of the macro
  logic [255:0] stored;

  always @(posedge clk) begin
    if (ce && we && (addr == WATCH))
      stored <= wl_data;
    if (ce && !we)
      rdata <= (addr == WATCH) ? stored : other_rdata;
  end

  // the word that the beats so far give the watched pair
  logic         beat_here;
  logic [63:0]  kept;
  logic [255:0] expected;
  logic [255:0] expected_next;

  assign beat_here = wgt_valid && !wgt_tap && ({wgt_set, wgt_chan[4:1]} == WATCH);

  always @* begin
    kept = wgt_data;
    if (wgt_half)
      kept[63:8 * (COLUMNS - 8)] = '0;
    expected_next = expected;
    if (beat_here)
      expected_next[{wgt_chan[0], wgt_half, 6'd0} +: 64] = kept;
  end

  always @(posedge clk)
    expected <= expected_next;

  // a completed pair is owed to the macro until written
  logic       complete;
  logic       write_here;
  logic       owed;
  logic       owed_even;
  logic [2:0] age;

  assign complete = rst_n && beat_here && wgt_half && (wgt_chan[0] || wgt_last);
  assign write_here = ce && we && (addr == WATCH);

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= 1'b0;
    end else if (complete && !write_here) begin
      owed <= 1'b1;
      owed_even <= !wgt_chan[0];
      age <= 3'd1;
    end else if (write_here) begin
      owed <= 1'b0;
    end else if (owed) begin
      age <= age + 3'd1;
    end
  end

  always @* begin
    if (rst_n) begin
      assert (!(complete && owed));
      assert (!owed || (age <= DEADLINE));
      if (write_here) begin
        assert (owed || complete);
        assert (wl_data == expected_next);
      end
      if (write_here && owed && owed_even)
        assert (wl_data[255:128] == stored[255:128]);
    end
  end

endmodule
