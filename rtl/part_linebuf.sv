module part_linebuf
  import conv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        feat_valid,
  input  logic        feat_halo,
  input  logic [63:0] feat_data,
  input  logic [4:0]  feat_col,
  input  logic [1:0]  feat_grp,
  input  logic [1:0]  feat_row,

  input  logic        rpl_valid,
  input  logic [4:0]  rpl_col,
  input  logic [1:0]  rpl_row,
  input  logic        rpl_halo,

  input  logic        cfg_pad_left,
  input  logic        cfg_pad_right,

  input  logic        fetch_valid,
  input  logic        fetch_upper,
  input  logic [1:0]  fetch_offset,
  input  logic [1:0]  fetch_group,
  input  logic [4:0]  fetch_column,
  input  logic [1:0]  fetch_row,
  input  logic        fetch_pad_top,
  input  logic        fetch_pad_bot,

  input  logic        step_valid,
  input  logic [2:0]  step_byte,

  output logic [71:0] window,

  output logic        feat_free,
  output logic [3:0]  feat_free_slot
);

  localparam int NOTICES = 8;

  // early store
  logic [63:0] ring_data [8][4];
  logic [3:0]  ring_valid [8];
  logic [6:0]  ring_tag [8];
  logic [63:0] halo_data [4][4];
  logic [3:0]  halo_valid [4];
  logic [1:0]  halo_row [4];

  logic        retire_busy;
  logic [4:0]  retire_col;
  logic [1:0]  retire_row;
  logic        retire_halo;
  logic [1:0]  retire_phase;
  logic [1:0]  retire_group;
  logic        retire_match;
  logic [3:0]  retire_mask;
  logic [3:0]  retire_slot;
  logic [4:0]  retire_column;
  logic        retire_write;
  logic        retire_advance;
  logic        retire_phase_end;
  logic        retire_done;
  logic        retire_halo_slot;
  logic [2:0]  retire_ring_index;
  logic [1:0]  retire_halo_index;

  always_ff @(posedge clk) begin
    if (feat_valid) begin
      ring_data[feat_col[2:0]][feat_grp] <= feat_data;
      ring_tag[feat_col[2:0]] <= {feat_col, feat_row};
    end
    if (feat_halo) begin
      halo_data[{feat_row[0], feat_col[0]}][feat_grp] <= feat_data;
      halo_row[{feat_row[0], feat_col[0]}] <= feat_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        ring_valid[i] <= 4'd0;
      end
      for (int i = 0; i < 4; i++) begin
        halo_valid[i] <= 4'd0;
      end
    end else begin
      if (retire_done && !retire_halo_slot) begin
        ring_valid[retire_ring_index] <= 4'd0;
      end
      if (retire_done && retire_halo_slot) begin
        halo_valid[retire_halo_index] <= 4'd0;
      end
      if (feat_valid) begin
        ring_valid[feat_col[2:0]][feat_grp] <= 1'b1;
      end
      if (feat_halo) begin
        halo_valid[{feat_row[0], feat_col[0]}][feat_grp] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(feat_valid && feat_halo));
    end
  end

  // fetch address
  logic        pad_column;
  logic [1:0]  look_row;
  logic [3:0]  look_slot;
  logic [3:0]  read_slot;
  logic [1:0]  read_group;
  logic        look_hit;
  logic [63:0] look_data;
  logic        zero_macro;
  logic        zero_bottom;
  logic        from_slot;
  logic        read_macro;
  logic [7:0]  read_addr;

  assign pad_column = ((fetch_column == 5'd0) && cfg_pad_left) || ((fetch_column == 5'd31) && cfg_pad_right);

  // The upper cycles fetch the top row from the macro and the bottom row from
  // the early store. The other cycles fetch the middle row, which may still
  // sit in the early store.
  assign look_row = fetch_upper ? fetch_row + 2'd1 : fetch_row;

  always_comb begin
    if (fetch_column[4:1] == 4'b1111) begin
      look_slot = {2'b10, look_row[0], fetch_column[0]};
      look_hit = halo_valid[look_slot[1:0]][fetch_group] && (halo_row[look_slot[1:0]] == look_row);
    end else begin
      look_slot = {1'b0, fetch_column[2:0]};
      look_hit = ring_valid[look_slot[2:0]][fetch_group] && (ring_tag[look_slot[2:0]] == {fetch_column, look_row});
    end
  end

  // The fetch and the retire engine share one read port of the early store.
  // A retire write waits for a cycle without fetch, two in every eight during
  // a pixel.
  always_comb begin
    read_slot = fetch_valid ? look_slot : retire_slot;
    read_group = fetch_valid ? fetch_group : retire_group;
    if (read_slot[3]) begin
      look_data = halo_data[read_slot[1:0]][read_group];
    end else begin
      look_data = ring_data[read_slot[2:0]][read_group];
    end
  end

  assign zero_macro = pad_column || (fetch_upper && fetch_pad_top);
  assign zero_bottom = pad_column || fetch_pad_bot;
  assign from_slot = !fetch_upper && look_hit;
  assign read_macro = fetch_valid && !zero_macro && !from_slot;
  assign read_addr = {fetch_upper ? !fetch_row[0] : fetch_row[0], fetch_column, fetch_group};

  always_ff @(posedge clk) begin
    if (rst_n && fetch_valid && fetch_upper && !zero_bottom) begin
      assert (look_hit);
    end
  end

  // fetch pipeline
  logic        f1_valid;
  logic        f1_upper;
  logic [1:0]  f1_offset;
  logic        f1_zero_macro;
  logic        f1_zero_bottom;
  logic        f1_from_slot;
  logic        f1_read;
  logic [63:0] f1_slot;
  logic        f2_valid;
  logic        f2_upper;
  logic [1:0]  f2_offset;
  logic        f2_zero_macro;
  logic        f2_zero_bottom;
  logic        f2_from_slot;
  logic [63:0] f2_slot;
  logic [63:0] macro_rdata;
  logic [63:0] macro_q;
  logic [63:0] fetch_top [3];
  logic [63:0] fetch_mid [3];
  logic [63:0] fetch_bot [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      f1_valid <= fetch_valid && !flush;
      f2_valid <= f1_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    f1_upper <= fetch_upper;
    f1_offset <= fetch_offset;
    f1_zero_macro <= zero_macro;
    f1_zero_bottom <= zero_bottom;
    f1_from_slot <= from_slot;
    f1_read <= read_macro;
    f1_slot <= look_data;
    f2_upper <= f1_upper;
    f2_offset <= f1_offset;
    f2_zero_macro <= f1_zero_macro;
    f2_zero_bottom <= f1_zero_bottom;
    f2_from_slot <= f1_from_slot;
    f2_slot <= f1_slot;
    if (f1_read) begin
      macro_q <= macro_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      if (f2_upper) begin
        fetch_top[f2_offset] <= f2_zero_macro ? 64'd0 : macro_q;
        fetch_bot[f2_offset] <= f2_zero_bottom ? 64'd0 : f2_slot;
      end else begin
        fetch_mid[f2_offset] <= f2_zero_macro ? 64'd0 : (f2_from_slot ? f2_slot : macro_q);
      end
    end
  end

  // window of the channel in compute
  logic        t1_valid;
  logic [2:0]  t1_byte;
  logic [63:0] window_reg [9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= step_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    t1_byte <= step_byte;
    if (t1_valid) begin
      for (int b = 0; b < 3; b++) begin
        if (t1_byte == 3'd0) begin
          window_reg[b] <= fetch_top[b];
          window_reg[3 + b] <= fetch_mid[b];
          window_reg[6 + b] <= fetch_bot[b];
        end else begin
          window_reg[b] <= {8'd0, window_reg[b][63:8]};
          window_reg[3 + b] <= {8'd0, window_reg[3 + b][63:8]};
          window_reg[6 + b] <= {8'd0, window_reg[6 + b][63:8]};
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      window[8 * i +: 8] = window_reg[i][7:0];
    end
  end

  // retire notices
  logic [7:0] notice [NOTICES];
  logic [3:0] notice_wr;
  logic [3:0] notice_rd;
  logic       notice_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_wr <= 4'd0;
      notice_rd <= 4'd0;
    end else begin
      if (rpl_valid) begin
        notice_wr <= notice_wr + 4'd1;
      end
      if (notice_take) begin
        notice_rd <= notice_rd + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rpl_valid) begin
      notice[notice_wr[2:0]] <= {rpl_col, rpl_row, rpl_halo};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rpl_valid) begin
      assert ((notice_wr - notice_rd) != 4'(NOTICES));
    end
  end

  // retire engine

  assign notice_take = !retire_busy && (notice_wr != notice_rd);
  assign retire_halo_slot = retire_phase != 2'd0;
  assign retire_ring_index = retire_col[2:0];
  assign retire_halo_index = {retire_row[0], retire_phase == 2'd2};

  always_comb begin
    if (retire_halo_slot) begin
      retire_mask = halo_valid[retire_halo_index];
      retire_match = (retire_mask != 4'd0) && (halo_row[retire_halo_index] == retire_row);
      retire_slot = {2'b10, retire_halo_index};
      retire_column = {4'b1111, retire_phase == 2'd2};
    end else begin
      retire_mask = ring_valid[retire_ring_index];
      retire_match = (retire_mask != 4'd0) && (ring_tag[retire_ring_index] == {retire_col, retire_row});
      retire_slot = {1'b0, retire_ring_index};
      retire_column = retire_col;
    end
  end

  assign retire_write = retire_busy && retire_match && retire_mask[retire_group] && !fetch_valid;
  assign retire_advance = retire_busy && (!retire_match || !retire_mask[retire_group] || retire_write);
  assign retire_phase_end = retire_advance && (!retire_match || (retire_group == 2'd3));
  assign retire_done = retire_advance && retire_match && (retire_group == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_busy <= 1'b0;
    end else if (notice_take) begin
      retire_busy <= 1'b1;
    end else if (retire_phase_end && ((retire_phase == 2'd2) || ((retire_phase == 2'd0) && !retire_halo))) begin
      retire_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_take) begin
      {retire_col, retire_row, retire_halo} <= notice[notice_rd[2:0]];
      retire_phase <= 2'd0;
      retire_group <= 2'd0;
    end else if (retire_phase_end) begin
      retire_phase <= retire_phase + 2'd1;
      retire_group <= 2'd0;
    end else if (retire_advance) begin
      retire_group <= retire_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feat_free <= 1'b0;
    end else begin
      feat_free <= retire_done;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_done) begin
      feat_free_slot <= retire_slot;
    end
  end

  // line buffer macro
  mem_lbuf u_lbuf (
    .clk   (clk),
    .ce    (read_macro || retire_write),
    .we    (retire_write),
    .addr  (read_macro ? read_addr : {retire_row[0], retire_column, retire_group}),
    .wdata (look_data),
    .rdata (macro_rdata)
  );

endmodule
