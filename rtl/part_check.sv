module part_check
  import conv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic               push_valid,
  input  logic [7:0]         push_d,
  input  logic [ETERM_W-1:0] push_eterm,
  input  logic               push_tap_bad,

  input  logic               raw_valid,
  input  logic [C*ACC_W-1:0] raw_sum,
  input  logic [4:0]         raw_col,
  input  logic [1:0]         raw_groups,
  input  logic [1:0]         raw_pw_set,

  input  logic               commit,

  output logic               eng_req,
  output logic [5:0]         eng_addr,
  input  logic               eng_grant,
  input  logic [255:0]       wgt_rdata,

  input  logic               inj_armed,
  input  logic [2:0]         inj_site,
  input  logic [4:0]         inj_chan,
  input  logic [4:0]         inj_col,
  input  logic [4:0]         inj_bit,
  output logic               inj_strike,

  output logic               syn_tile,
  output logic [15:0]        syn_col_err,
  output logic               syn_seg_err,
  output logic [4:0]         syn_seg_chan,
  output logic               syn_tap_err,
  output logic [4:0]         syn_tap_chan
);

  localparam int PENDING = 64;
  localparam int RING = 4;
  localparam int ENTRY_W = 8 + ETERM_W + 1;
  localparam int INDEX_W = $clog2(C);
  localparam int WORD_W = VSUM_W + SEG_W;

  // pending channel entries {tap_bad, E, d}
  logic [ENTRY_W-1:0] pending [PENDING];
  logic [6:0]         pend_wr;
  logic [6:0]         pend_commit;
  logic [6:0]         pend_rd;

  // raw sums of finished pixels
  logic [ACC_W-1:0] ring_sum [RING][C];
  logic [4:0]       ring_col [RING];
  logic [1:0]       ring_groups [RING];
  logic [1:0]       ring_pw_set [RING];
  logic [2:0]       ring_wr;
  logic [2:0]       ring_commit;
  logic [2:0]       ring_rd;

  logic [2:0]       ring_commit_next;
  logic [6:0]       pend_commit_next;

  always_comb begin
    ring_commit_next = ring_commit;
    pend_commit_next = pend_commit;
    if (commit) begin
      ring_commit_next = ring_commit + 3'd1;
      pend_commit_next = pend_commit + {2'b00, ring_groups[ring_commit[1:0]], 3'b000} + 7'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      pending[pend_wr[5:0]] <= {push_tap_bad, push_eterm, push_d};
    end
    if (raw_valid) begin
      for (int o = 0; o < C; o++) begin
        ring_sum[ring_wr[1:0]][o] <= raw_sum[ACC_W * o +: ACC_W];
      end
      ring_col[ring_wr[1:0]] <= raw_col;
      ring_groups[ring_wr[1:0]] <= raw_groups;
      ring_pw_set[ring_wr[1:0]] <= raw_pw_set;
    end
  end

  // A flush keeps the committed entries and drops the rest, including a push
  // in the cycle of the flush, which belongs to the old epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_wr <= 7'd0;
      ring_wr <= 3'd0;
    end else if (flush) begin
      pend_wr <= pend_commit_next;
      ring_wr <= ring_commit_next;
    end else begin
      if (push_valid) begin
        pend_wr <= pend_wr + 7'd1;
      end
      if (raw_valid) begin
        ring_wr <= ring_wr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_commit <= 7'd0;
      ring_commit <= 3'd0;
    end else begin
      pend_commit <= pend_commit_next;
      ring_commit <= ring_commit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push_valid) begin
        assert ((pend_wr - pend_rd) != 7'(PENDING));
      end
      if (raw_valid) begin
        assert ((ring_wr - ring_rd) != 3'(RING));
      end
      if (commit) begin
        assert (ring_commit != ring_wr);
      end
    end
  end

  // drain of committed pixels, one channel a cycle
  logic             drain;
  logic [4:0]       drain_chan;
  logic             drain_last;
  logic             drain_close;
  logic             active_bank;
  logic [1:0]       drain_groups;

  assign drain = ring_rd != ring_commit;
  assign drain_groups = ring_groups[ring_rd[1:0]];
  assign drain_last = drain_chan == {drain_groups, 3'b111};
  assign drain_close = ring_col[ring_rd[1:0]] == 5'(STRIPE_OUT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_chan <= 5'd0;
      ring_rd <= 3'd0;
      pend_rd <= 7'd0;
      active_bank <= 1'b0;
    end else if (drain) begin
      pend_rd <= pend_rd + 7'd1;
      if (drain_last) begin
        drain_chan <= 5'd0;
        ring_rd <= ring_rd + 3'd1;
        if (drain_close) begin
          active_bank <= !active_bank;
        end
      end else begin
        drain_chan <= drain_chan + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && drain) begin
      assert (pend_rd != pend_commit);
    end
  end

  // tile column sums
  // A closed tile's sums move into the engine, which subtracts the weighted
  // checksums from them, so one bank serves both tiles.
  logic [ACC_W-1:0] col_sum [C];
  logic             tile_close;
  logic             engine_clear;
  logic             engine_bank;

  assign tile_close = drain && drain_last && drain_close;

  // The raw sums are added a cycle after the pixel's first channel, from
  // registered controls, while the ring entry is still held.
  logic       col_add;
  logic [1:0] col_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_add <= 1'b0;
    end else begin
      col_add <= drain && (drain_chan == 5'd0);
    end
  end

  // The sums are data, but they are cleared by reset and at every tile close
  // to avoid a mux in front of the adder.
  always_ff @(posedge clk) begin
    col_index <= ring_rd[1:0];
    for (int o = 0; o < C; o++) begin
      if (!rst_n || tile_close) begin
        col_sum[o] <= '0;
      end else if (col_add) begin
        col_sum[o] <= col_sum[o] + ring_sum[col_index][o];
      end
    end
  end

  // read-add-write of the checksum words
  logic               d1_valid;
  logic [4:0]         d1_chan;
  logic               d1_bank;
  logic [4:0]         d1_col;
  logic               d1_close;
  logic [1:0]         d1_groups;
  logic [1:0]         d1_pw_set;
  logic [ENTRY_W-1:0] d1_entry;
  logic               d2_valid;
  logic [4:0]         d2_chan;
  logic               d2_bank;
  logic               d2_close;
  logic [1:0]         d2_groups;
  logic [1:0]         d2_pw_set;
  logic [ENTRY_W-2:0] d2_entry;
  logic               d3_valid;
  logic [4:0]         d3_chan;
  logic               d3_bank;
  logic               d3_close;
  logic [1:0]         d3_groups;
  logic [1:0]         d3_pw_set;
  logic [WORD_W-1:0]  d3_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
    end else begin
      d1_valid <= drain;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_chan <= drain_chan;
    d1_bank <= active_bank;
    d1_col <= ring_col[ring_rd[1:0]];
    d1_close <= tile_close;
    d1_groups <= drain_groups;
    d1_pw_set <= ring_pw_set[ring_rd[1:0]];
    d1_entry <= pending[pend_rd[5:0]];
    d2_chan <= d1_chan;
    d2_bank <= d1_bank;
    d2_close <= d1_close;
    d2_groups <= d1_groups;
    d2_pw_set <= d1_pw_set;
    d2_entry <= d1_entry[ENTRY_W-2:0];
    d3_chan <= d2_chan;
    d3_bank <= d2_bank;
    d3_close <= d2_close;
    d3_groups <= d2_groups;
    d3_pw_set <= d2_pw_set;
  end

  // register files and their output registers
  logic              file_ren [2];
  logic [4:0]        file_raddr [2];
  logic [WORD_W-1:0] file_rdata [2];
  logic              file_read_q [2];
  logic [WORD_W-1:0] file_q [2];
  logic              engine_read;
  logic [4:0]        engine_chan;

  for (genvar f = 0; f < 2; f++) begin : g_file
    assign file_ren[f] = (drain && (active_bank == 1'(f))) || (engine_read && (engine_bank == 1'(f)));
    assign file_raddr[f] = (drain && (active_bank == 1'(f))) ? drain_chan : engine_chan;

    mem_csum u_csum (
      .clk   (clk),
      .wen   (d3_valid && (d3_bank == 1'(f))),
      .waddr (d3_chan),
      .wdata (d3_word),
      .ren   (file_ren[f]),
      .raddr (file_raddr[f]),
      .rdata (file_rdata[f])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        file_read_q[f] <= 1'b0;
      end else begin
        file_read_q[f] <= file_ren[f];
      end
    end

    always_ff @(posedge clk) begin
      if (file_read_q[f]) begin
        file_q[f] <= file_rdata[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && drain && engine_read) begin
      assert (active_bank != engine_bank);
    end
  end

  // Words of a bank are live from their first write in a tile. The engine
  // clears the live bits instead of writing zeros back.
  logic [31:0] live [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live[0] <= '0;
      live[1] <= '0;
    end else begin
      if (engine_clear) begin
        live[engine_bank] <= '0;
      end
      if (d2_valid) begin
        live[d2_bank][d2_chan] <= 1'b1;
      end
    end
  end

  // fault sites 4 and 5, decided a stage ahead
  logic               d2_live;
  logic [VSUM_W-1:0]  v_old;
  logic [SEG_W-1:0]   seg_old;
  logic [VSUM_W-1:0]  v_new;
  logic [SEG_W-1:0]   seg_new;
  logic               inject_match;
  logic               inject_v;
  logic               inject_seg;
  logic [VSUM_W-1:0]  v_flip;
  logic [SEG_W-1:0]   seg_flip;

  assign inject_match = d1_valid && inj_armed && (d1_chan == inj_chan) && (d1_col == inj_col);

  always_ff @(posedge clk) begin
    d2_live <= live[d1_bank][d1_chan];
    inject_v <= inject_match && (inj_site == 3'd4);
    inject_seg <= inject_match && (inj_site == 3'd5);
    v_flip <= (inject_match && (inj_site == 3'd4)) ? (VSUM_W'(1) << inj_bit) : '0;
    seg_flip <= (inject_match && (inj_site == 3'd5)) ? (SEG_W'(1) << inj_bit) : '0;
  end

  assign v_old = d2_live ? file_q[d2_bank][VSUM_W-1:0] : '0;
  assign seg_old = d2_live ? file_q[d2_bank][WORD_W-1:VSUM_W] : '0;
  assign inj_strike = d2_valid && (inject_v || inject_seg);
  assign v_new = (v_old + VSUM_W'($signed(d2_entry[7:0]))) ^ v_flip;
  assign seg_new = (seg_old + SEG_W'($signed(d2_entry[8 +: ETERM_W]))) ^ seg_flip;

  always_ff @(posedge clk) begin
    d3_word <= {seg_new, v_new};
  end

  // tile tap flag, lowest failing channel
  logic [1:0] tap_err;
  logic [4:0] tap_chan [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_err <= 2'b00;
    end else begin
      if (engine_clear) begin
        tap_err[engine_bank] <= 1'b0;
      end
      if (d1_valid && d1_entry[ENTRY_W-1]) begin
        tap_err[d1_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid && d1_entry[ENTRY_W-1] && (!tap_err[d1_bank] || (d1_chan < tap_chan[d1_bank]))) begin
      tap_chan[d1_bank] <= d1_chan;
    end
  end

  // column and segment engine
  typedef enum logic [3:0] {
    IDLE,
    READ_EVEN,
    READ_ODD,
    HOLD_EVEN,
    HOLD_ODD,
    MULTIPLY,
    FINISH,
    SETTLE,
    COMPARE
  } engine_state_t;

  engine_state_t      state;
  logic [3:0]         pair;
  logic [1:0]         engine_groups;
  logic [1:0]         engine_pw_set;
  logic [INDEX_W-1:0] step;
  logic               weight_wanted;
  logic               weight_arriving;
  logic               weight_ready;
  logic [7:0]         weight_even [C];
  logic [7:0]         weight_odd [C];
  logic signed [VSUM_W-1:0] v_even;
  logic signed [VSUM_W-1:0] v_odd;
  logic               seg_bad_even;
  logic               seg_bad_odd;
  logic               product_valid;
  logic signed [VSUM_W+7:0] product_even;
  logic signed [VSUM_W+7:0] product_odd;
  logic               pair_valid;
  logic [ACC_W-1:0]   pair_sum;
  logic [ACC_W-1:0]   engine_sum [C];
  logic               seg_err;
  logic [4:0]         seg_chan;
  logic               last_pair;

  assign last_pair = pair == {engine_groups, 2'b11};
  assign engine_read = (state == READ_EVEN) || (state == READ_ODD);
  assign engine_chan = {pair, state == READ_ODD};
  assign engine_clear = state == COMPARE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (d3_valid && d3_close) begin
            state <= READ_EVEN;
          end
        end
        READ_EVEN: state <= READ_ODD;
        READ_ODD: state <= HOLD_EVEN;
        HOLD_EVEN: state <= HOLD_ODD;
        HOLD_ODD: begin
          if (weight_ready) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (step == INDEX_W'(C - 1)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (last_pair) begin
            state <= SETTLE;
          end else begin
            state <= READ_EVEN;
          end
        end
        SETTLE: state <= COMPARE;
        COMPARE: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && tile_close) begin
      assert (state == IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && d3_valid && d3_close) begin
      engine_bank <= d3_bank;
      engine_groups <= d3_groups;
      engine_pw_set <= d3_pw_set;
      pair <= 4'd0;
      seg_err <= 1'b0;
    end else begin
      if (state == FINISH) begin
        pair <= pair + 4'd1;
      end
      if (state == HOLD_EVEN) begin
        v_even <= live[engine_bank][{pair, 1'b0}] ? file_q[engine_bank][VSUM_W-1:0] : '0;
        seg_bad_even <= live[engine_bank][{pair, 1'b0}] && (file_q[engine_bank][WORD_W-1:VSUM_W] != '0);
      end
      if (state == HOLD_ODD) begin
        v_odd <= live[engine_bank][{pair, 1'b1}] ? file_q[engine_bank][VSUM_W-1:0] : '0;
        seg_bad_odd <= live[engine_bank][{pair, 1'b1}] && (file_q[engine_bank][WORD_W-1:VSUM_W] != '0);
      end
      if ((state == MULTIPLY) && (step == '0) && !seg_err) begin
        if (seg_bad_even) begin
          seg_err <= 1'b1;
          seg_chan <= {pair, 1'b0};
        end else if (seg_bad_odd) begin
          seg_err <= 1'b1;
          seg_chan <= {pair, 1'b1};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_close) begin
      for (int o = 0; o < C; o++) begin
        engine_sum[o] <= col_sum[o];
      end
    end else if (pair_valid) begin
      for (int o = 0; o < C - 1; o++) begin
        engine_sum[o] <= engine_sum[o + 1];
      end
      engine_sum[C - 1] <= engine_sum[0] - pair_sum;
    end
  end

  // weight word of the pair, read in a free weight-memory cycle
  assign eng_req = weight_wanted;
  assign eng_addr = {engine_pw_set, pair};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_wanted <= 1'b0;
      weight_arriving <= 1'b0;
      weight_ready <= 1'b0;
    end else begin
      weight_arriving <= eng_grant;
      if (state == READ_EVEN) begin
        weight_wanted <= 1'b1;
      end else if (eng_grant) begin
        weight_wanted <= 1'b0;
      end
      if (weight_arriving) begin
        weight_ready <= 1'b1;
      end else if (state == FINISH) begin
        weight_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_arriving) begin
      for (int o = 0; o < C; o++) begin
        weight_even[o] <= wgt_rdata[8 * o +: 8];
        weight_odd[o] <= wgt_rdata[128 + 8 * o +: 8];
      end
    end else if (state == MULTIPLY) begin
      for (int o = 0; o < C - 1; o++) begin
        weight_even[o] <= weight_even[o + 1];
        weight_odd[o] <= weight_odd[o + 1];
      end
    end
  end

  // two multipliers walk the output channels of the pair
  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      step <= step + INDEX_W'(1);
    end else begin
      step <= '0;
    end
    product_even <= $signed(weight_even[0]) * v_even;
    product_odd <= $signed(weight_odd[0]) * v_odd;
    pair_sum <= ACC_W'(product_even) + ACC_W'(product_odd);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      product_valid <= state == MULTIPLY;
      pair_valid <= product_valid;
    end
  end

  // tile syndrome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_tile <= 1'b0;
    end else begin
      syn_tile <= state == COMPARE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      syn_col_err <= '0;
      for (int o = 0; o < C; o++) begin
        syn_col_err[o] <= engine_sum[o] != '0;
      end
      syn_seg_err <= seg_err;
      syn_seg_chan <= seg_chan;
      syn_tap_err <= tap_err[engine_bank];
      syn_tap_chan <= tap_chan[engine_bank];
    end
  end

endmodule
