module part_wload
  import conv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              wgt_valid,
  input  logic [63:0]       wgt_data,
  input  logic              wgt_tap,
  input  logic [1:0]        wgt_set,
  input  logic [4:0]        wgt_chan,
  input  logic              wgt_half,
  input  logic              wgt_last,

  input  logic              tap_write,
  output logic              tap_pending,
  output logic [5:0]        tap_wr_addr,
  output logic [83:0]       tap_wr_words,

  input  logic [1:0]        ws_set,
  input  logic [4:0]        ws_chan,
  output logic [WSUM_W-1:0] ws_value,

  output logic              wl_req,
  output logic              wl_write,
  output logic [5:0]        wl_addr,
  output logic [255:0]      wl_data,
  input  logic              wl_ack,
  input  logic [127:0]      wl_rdata_odd,

  input  logic              inj_armed,
  input  logic [2:0]        inj_site,
  input  logic [4:0]        inj_chan,
  input  logic [4:0]        inj_col,
  input  logic [4:0]        inj_bit,
  output logic              inj_strike
);

  localparam int INDEX_W = $clog2(C);

  function automatic logic [INDEX_W-1:0] modulo_c(input logic [4:0] value);
    logic [5:0] rest;
    rest = {1'b0, value};
    for (int i = 0; i < 3; i++) begin
      if (rest >= 6'(C)) begin
        rest = rest - 6'(C);
      end
    end
    return INDEX_W'(rest);
  endfunction

  // bytes of output channels at or above C are dropped
  function automatic logic [63:0] keep_columns(input logic [63:0] beat, input logic half);
    logic [63:0] kept;
    for (int i = 0; i < 8; i++) begin
      kept[8 * i +: 8] = ((8 * int'(half) + i) < C) ? beat[8 * i +: 8] : 8'd0;
    end
    return kept;
  endfunction

  logic tap_beat;
  logic pw_beat;

  assign tap_beat = wgt_valid && wgt_tap;
  assign pw_beat = wgt_valid && !wgt_tap;

  // tap channel assembly
  logic [63:0]       tap_low;
  logic [71:0]       taps;
  logic              rows_valid;
  logic [71:0]       rows_taps;
  logic [5:0]        rows_addr;
  logic [9:0]        row_sum [3];
  logic [TSUM_W-1:0] tap_sum;
  logic [83:0]       tap_words;

  assign taps = {wgt_data[7:0], tap_low};

  always_ff @(posedge clk) begin
    if (tap_beat && !wgt_half) begin
      tap_low <= wgt_data;
    end
    if (tap_beat && wgt_half) begin
      for (int a = 0; a < 3; a++) begin
        row_sum[a] <= 10'($signed(taps[24 * a +: 8])) + 10'($signed(taps[24 * a + 8 +: 8])) + 10'($signed(taps[24 * a + 16 +: 8]));
      end
      rows_taps <= taps;
      rows_addr <= {wgt_set[0], wgt_chan};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= tap_beat && wgt_half;
    end
  end

  assign tap_sum = TSUM_W'($signed(row_sum[0])) + TSUM_W'($signed(row_sum[1])) + TSUM_W'($signed(row_sum[2]));

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      tap_words[28 * a +: 28] = {tap_sum[4 * a +: 4], rows_taps[24 * a +: 24]};
    end
  end

  // two pending tap channels, written by the tap write slot
  logic [89:0] tap_buffer [2];
  logic [1:0]  tap_count;
  logic        tap_pop;
  logic        tap_inject;
  logic [27:0] tap_flip;
  logic [4:0]  tap_bit;

  assign tap_pop = tap_write && (tap_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_count <= 2'd0;
    end else begin
      tap_count <= tap_count + 2'(rows_valid) - 2'(tap_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (tap_pop) begin
      tap_buffer[0] <= tap_buffer[1];
    end
    if (rows_valid) begin
      if (tap_count == 2'd0 || (tap_count == 2'd1 && tap_pop)) begin
        tap_buffer[0] <= {rows_addr, tap_words};
      end else begin
        tap_buffer[1] <= {rows_addr, tap_words};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rows_valid) begin
      assert ((tap_count != 2'd2) || tap_pop);
    end
  end

  // fault site 3 inverts a bit of the kernel-row 0 word
  assign tap_bit = (inj_bit >= 5'd28) ? (inj_bit - 5'd28) : inj_bit;
  assign tap_inject = tap_pop && inj_armed && (inj_site == 3'd3) && (tap_buffer[0][88:84] == inj_chan);
  assign tap_flip = tap_inject ? (28'd1 << tap_bit) : 28'd0;

  assign tap_pending = tap_count != 2'd0;
  assign tap_wr_addr = tap_buffer[0][89:84];
  assign tap_wr_words = {tap_buffer[0][83:28], tap_buffer[0][27:0] ^ tap_flip};

  // pointwise pair word
  logic [63:0]  pair [4];
  logic [63:0]  pair_next [4];
  logic         pair_done;
  logic         write_pending;
  logic [5:0]   pending_addr;
  logic         fill_beat;
  logic         last_beat;
  logic         fill_read;
  logic         fill_arriving;
  logic         fill_valid;
  logic         last_valid;
  logic         last_write;
  logic         beat_write;
  logic [255:0] word;
  logic         word_odd;
  logic         pw_inject;
  logic [INDEX_W+2:0] pw_bit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_next[i] = pair[i];
    end
    if (pw_beat) begin
      pair_next[{wgt_chan[0], wgt_half}] = keep_columns(wgt_data, wgt_half);
    end
  end

  // A packet that ends on an even channel must leave the odd channel of its
  // last pair as it was, and the macro has no write mask. That odd half is
  // read back into the pair register and written with the even channel.
  always_ff @(posedge clk) begin
    pair[0] <= pair_next[0];
    pair[1] <= pair_next[1];
    pair[2] <= fill_arriving ? keep_columns(wl_rdata_odd[63:0], 1'b0) : pair_next[2];
    pair[3] <= fill_arriving ? keep_columns(wl_rdata_odd[127:64], 1'b1) : pair_next[3];
  end

  assign pair_done = pw_beat && wgt_half && wgt_chan[0];
  assign fill_beat = pw_beat && !wgt_half && !wgt_chan[0] && wgt_last;
  assign last_beat = pw_beat && wgt_half && !wgt_chan[0] && wgt_last;
  assign last_write = fill_valid && last_valid;

  // requests in order: odd pair write, read-back, last pair write
  assign beat_write = pair_done && !write_pending;
  assign wl_req = pair_done || write_pending || fill_read || last_write;
  assign wl_write = !fill_read || pair_done || write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      fill_read <= 1'b0;
      fill_arriving <= 1'b0;
      fill_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      write_pending <= (pair_done || write_pending) && !wl_ack;
      fill_read <= fill_beat || (fill_read && !(wl_ack && !wl_write));
      fill_arriving <= fill_read && wl_ack && !wl_write;
      if (fill_arriving) begin
        fill_valid <= 1'b1;
      end else if (last_write && wl_ack) begin
        fill_valid <= 1'b0;
      end
      if (last_beat) begin
        last_valid <= 1'b1;
      end else if (last_write && wl_ack) begin
        last_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done || fill_beat) begin
      pending_addr <= {wgt_set, wgt_chan[4:1]};
    end
  end

  // Pointwise reads never take two cycles in a row, so a completed pair is
  // written in its own cycle or the next, before the next pair can reach it.
  // The port paces the packets that end on an even channel, so the read-back
  // and the last write are done before the next packet's payload arrives.
  always_ff @(posedge clk) begin
    if (rst_n && pair_done) begin
      assert (!write_pending);
    end
    if (rst_n && fill_beat) begin
      assert (!write_pending || wl_ack);
    end
    if (rst_n && pw_beat && !last_beat) begin
      assert (!fill_read && !fill_arriving && !fill_valid && !last_valid);
    end
  end

  // No beat arrives with the last pair's write, so pair_next equals pair
  // then and the word select stays a register.
  assign word_odd = pair_done || write_pending;
  assign wl_addr = beat_write ? {wgt_set, wgt_chan[4:1]} : pending_addr;
  assign word = write_pending ? {pair[3], pair[2], pair[1], pair[0]}
                              : {pair_next[3], pair_next[2], pair_next[1], pair_next[0]};

  // fault site 2 inverts bit BIT mod 8 of W[COL mod C][CHAN]
  assign pw_inject = wl_ack && wl_write && inj_armed && (inj_site == 3'd2) && (wl_addr[3:0] == inj_chan[4:1]) && (word_odd || !inj_chan[0]);
  assign pw_bit = {modulo_c(inj_col), inj_bit[2:0]};
  assign wl_data = word ^ (pw_inject ? (256'd1 << {inj_chan[0], pw_bit}) : 256'd0);

  assign inj_strike = tap_inject || pw_inject;

  // weight sums, formed half a channel at a time
  logic                     ws_beat [2];
  logic                     ws_half [2];
  logic [1:0]               ws_beat_set [2];
  logic [4:0]               ws_beat_chan [2];
  logic [8:0]               ws_pairs [4];
  logic [WSUM_W-1:0]        ws_part;
  logic [WSUM_W-1:0]        ws_low;
  logic [WSUM_W-1:0]        ws_store [4][32];
  logic [63:0]              kept;

  assign kept = keep_columns(wgt_data, wgt_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ws_beat[0] <= 1'b0;
      ws_beat[1] <= 1'b0;
    end else begin
      ws_beat[0] <= pw_beat;
      ws_beat[1] <= ws_beat[0];
    end
  end

  always_ff @(posedge clk) begin
    ws_half[0] <= wgt_half;
    ws_beat_set[0] <= wgt_set;
    ws_beat_chan[0] <= wgt_chan;
    ws_half[1] <= ws_half[0];
    ws_beat_set[1] <= ws_beat_set[0];
    ws_beat_chan[1] <= ws_beat_chan[0];
    for (int i = 0; i < 4; i++) begin
      ws_pairs[i] <= 9'($signed(kept[16 * i +: 8])) + 9'($signed(kept[16 * i + 8 +: 8]));
    end
    ws_part <= WSUM_W'($signed(ws_pairs[0])) + WSUM_W'($signed(ws_pairs[1])) + WSUM_W'($signed(ws_pairs[2])) + WSUM_W'($signed(ws_pairs[3]));
    if (ws_beat[1] && !ws_half[1]) begin
      ws_low <= ws_part;
    end
    if (ws_beat[1] && ws_half[1]) begin
      ws_store[ws_beat_set[1]][ws_beat_chan[1]] <= ws_low + ws_part;
    end
  end

  assign ws_value = ws_store[ws_set][ws_chan];

endmodule
