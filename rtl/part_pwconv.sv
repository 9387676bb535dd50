module part_pwconv
  import conv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic                step_valid,
  input  logic [4:0]          step_chan,
  input  logic                step_first,
  input  logic                step_last,
  input  logic [4:0]          step_col,
  input  logic                step_epoch,
  input  logic [1:0]          step_groups,
  input  logic [1:0]          step_pw_set,
  input  logic [4:0]          step_pw_shift,

  input  logic                d_valid,
  input  logic [7:0]          d_value,
  input  logic                d_res_err,

  output logic [1:0]          ws_set,
  output logic [4:0]          ws_chan,
  input  logic [WSUM_W-1:0]   ws_value,

  input  logic                wl_req,
  input  logic                wl_write,
  input  logic [5:0]          wl_addr,
  input  logic [255:0]        wl_data,
  output logic                wl_ack,
  input  logic                eng_req,
  input  logic [5:0]          eng_addr,
  output logic                eng_grant,
  output logic [255:0]        wgt_rdata,

  input  logic                inj_armed,
  input  logic [2:0]          inj_site,
  input  logic [4:0]          inj_chan,
  input  logic [4:0]          inj_col,
  input  logic [4:0]          inj_bit,
  output logic                inj_strike,

  output logic                raw_valid,
  output logic [C*ACC_W-1:0]  raw_sum,
  output logic [4:0]          raw_col,
  output logic [1:0]          raw_groups,
  output logic [1:0]          raw_pw_set,

  output logic                res_valid,
  output logic [7:0]          res_data,
  output logic                res_epoch,
  output logic                syn_pix,
  output logic                syn_pix_epoch,
  output logic [4:0]          syn_pix_col,
  output logic                syn_row_err,
  output logic                syn_res_err
);

  localparam int STAGES = 10;
  localparam int INDEX_W = $clog2(C);
  localparam int LEVEL1 = (C + 1) / 2;
  localparam int LEVEL2 = (LEVEL1 + 1) / 2;
  localparam int LEVEL3 = (LEVEL2 + 1) / 2;

  function automatic logic [7:0] saturate(input logic signed [ACC_W:0] value);
    if (value > 25'sd127) begin
      return 8'h7f;
    end
    if (value < -25'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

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

  // step pipeline
  logic [STAGES-1:1] valid;
  logic [4:0]        chan [1:STAGES-1];
  logic              first [1:STAGES-1];
  logic              last [1:STAGES-1];
  logic [4:0]        col [1:STAGES-1];
  logic              epoch [1:STAGES-1];
  logic [1:0]        groups [1:STAGES-1];
  logic [1:0]        pw_set [1:STAGES-1];
  logic [4:0]        pw_shift [1:STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[1] <= step_valid && !flush;
      for (int i = 2; i < STAGES; i++) begin
        valid[i] <= valid[i - 1] && !flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    chan[1] <= step_chan;
    first[1] <= step_first;
    last[1] <= step_last;
    col[1] <= step_col;
    epoch[1] <= step_epoch;
    groups[1] <= step_groups;
    pw_set[1] <= step_pw_set;
    pw_shift[1] <= step_pw_shift;
    for (int i = 2; i < STAGES; i++) begin
      chan[i] <= chan[i - 1];
      first[i] <= first[i - 1];
      last[i] <= last[i - 1];
      col[i] <= col[i - 1];
      epoch[i] <= epoch[i - 1];
      groups[i] <= groups[i - 1];
      pw_set[i] <= pw_set[i - 1];
      pw_shift[i] <= pw_shift[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (d_valid == valid[7]);
    end
  end

  // weight memory, one pair read every second step
  logic         pw_read;
  logic         pw_read_q;
  logic [255:0] wgt_q;

  assign pw_read = valid[4] && !chan[4][0];
  assign wl_ack = wl_req && !pw_read;
  assign eng_grant = eng_req && !pw_read && !wl_req;

  mem_wgt u_wgt (
    .clk   (clk),
    .ce    (pw_read || wl_req || eng_grant),
    .we    (wl_ack && wl_write),
    .addr  (pw_read ? {pw_set[4], chan[4][4:1]} : (wl_req ? wl_addr : eng_addr)),
    .wdata (wl_data),
    .rdata (wgt_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_read_q <= 1'b0;
    end else begin
      pw_read_q <= pw_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pw_read_q) begin
      wgt_q <= wgt_rdata;
    end
  end

  // stage 7: weights of the channel
  logic signed [7:0]        weight7 [C];
  logic signed [WSUM_W-1:0] wsum7;

  assign ws_set = pw_set[6];
  assign ws_chan = chan[6];

  always_ff @(posedge clk) begin
    for (int o = 0; o < C; o++) begin
      weight7[o] <= chan[6][0] ? wgt_q[128 + 8 * o +: 8] : wgt_q[8 * o +: 8];
    end
    wsum7 <= ws_value;
  end

  // stage 8: products
  logic signed [15:0]         product8 [C];
  logic signed [WSUM_W+7:0]   wsum_product8;

  always_ff @(posedge clk) begin
    for (int o = 0; o < C; o++) begin
      product8[o] <= $signed(d_value) * weight7[o];
    end
    wsum_product8 <= $signed(d_value) * wsum7;
  end

  // stage 9: accumulators
  logic [ACC_W-1:0] acc [C];
  logic [ACC_W-1:0] wsum_acc;

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      for (int o = 0; o < C; o++) begin
        acc[o] <= (first[8] ? '0 : acc[o]) + ACC_W'(product8[o]);
      end
      wsum_acc <= (first[8] ? '0 : wsum_acc) + ACC_W'(wsum_product8);
    end
  end

  // residue flag of the pixel
  logic res_acc;
  logic res_pixel;

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      res_acc <= (!first[7] && res_acc) || d_res_err;
      if (last[7]) begin
        res_pixel <= (!first[7] && res_acc) || d_res_err;
      end
    end
  end

  // pixel end, fault site 1 decided a stage ahead
  logic                   pixel_end;
  logic                   inject;
  logic [INDEX_W-1:0]     inject_index;
  logic [ACC_W-1:0]       flip;
  logic [ACC_W-1:0]       summed [C];

  assign pixel_end = valid[9] && last[9];
  assign inj_strike = pixel_end && inject;

  always_ff @(posedge clk) begin
    inject <= valid[8] && last[8] && inj_armed && (inj_site == 3'd1) && (col[8] == inj_col);
    inject_index <= modulo_c(inj_chan);
    flip <= (inj_bit < 5'(ACC_W)) ? (ACC_W'(1) << inj_bit) : '0;
  end

  always_comb begin
    for (int o = 0; o < C; o++) begin
      summed[o] = acc[o];
      if (inject && (INDEX_W'(o) == inject_index)) begin
        summed[o] = acc[o] ^ flip;
      end
    end
  end

  // captured pixel
  logic [ACC_W-1:0] result [C];
  logic             capture_valid;
  logic             capture_epoch;
  logic [4:0]       capture_col;
  logic [1:0]       capture_groups;
  logic [1:0]       capture_pw_set;
  logic [4:0]       capture_shift;
  logic             capture_res;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= pixel_end && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_end) begin
      capture_epoch <= epoch[9];
      capture_col <= col[9];
      capture_groups <= groups[9];
      capture_pw_set <= pw_set[9];
      capture_shift <= pw_shift[9];
      capture_res <= res_pixel;
    end
  end

  assign raw_valid = capture_valid;
  assign raw_col = capture_col;
  assign raw_groups = capture_groups;
  assign raw_pw_set = capture_pw_set;

  always_comb begin
    for (int o = 0; o < C; o++) begin
      raw_sum[ACC_W * o +: ACC_W] = result[o];
    end
  end

  // row check, one adder level a stage
  logic [ACC_W-1:0] level1 [LEVEL1];
  logic [ACC_W-1:0] level2 [LEVEL2];
  logic [ACC_W-1:0] level3 [LEVEL3];
  logic [ACC_W-1:0] wsum1;
  logic [ACC_W-1:0] wsum2;
  logic [ACC_W-1:0] wsum3;
  logic [ACC_W-1:0] wsum4;
  logic [ACC_W-1:0] row_total;
  logic [ACC_W-1:0] row_total4;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LEVEL1; i++) begin
      level1[i] <= (2 * i + 1 < C) ? summed[2 * i] + summed[2 * i + 1] : summed[2 * i];
    end
    for (int i = 0; i < LEVEL2; i++) begin
      level2[i] <= (2 * i + 1 < LEVEL1) ? level1[2 * i] + level1[2 * i + 1] : level1[2 * i];
    end
    for (int i = 0; i < LEVEL3; i++) begin
      level3[i] <= (2 * i + 1 < LEVEL2) ? level2[2 * i] + level2[2 * i + 1] : level2[2 * i];
    end
    wsum1 <= wsum_acc;
    wsum2 <= wsum1;
    wsum3 <= wsum2;
    wsum4 <= wsum3;
    row_total4 <= row_total;
  end

  always_comb begin
    row_total = '0;
    for (int i = 0; i < LEVEL3; i++) begin
      row_total = row_total + level3[i];
    end
  end

  // result bytes, one output channel a cycle
  logic               serial_active;
  logic [INDEX_W-1:0] serial_index;
  logic               q1_valid;
  logic               q1_first;
  logic               q1_epoch;
  logic [4:0]         q1_col;
  logic               q1_res;
  logic [ACC_W-1:0]   q1_shifted;
  logic               q1_round;
  logic               q2_valid;
  logic               q2_first;
  logic               q2_epoch;
  logic [4:0]         q2_col;
  logic               q2_res;
  logic [ACC_W:0]     q2_rounded;
  logic               q3_valid;
  logic               q3_first;
  logic               q3_epoch;
  logic [4:0]         q3_col;
  logic               q3_res;
  logic [7:0]         q3_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_active <= 1'b0;
    end else if (flush) begin
      serial_active <= 1'b0;
    end else if (pixel_end) begin
      serial_active <= 1'b1;
    end else if (serial_index == INDEX_W'(C - 1)) begin
      serial_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_end) begin
      serial_index <= '0;
      for (int o = 0; o < C; o++) begin
        result[o] <= summed[o];
      end
    end else if (serial_active) begin
      serial_index <= serial_index + INDEX_W'(1);
      for (int o = 0; o < C - 1; o++) begin
        result[o] <= result[o + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && pixel_end) begin
      assert (!serial_active || (serial_index == INDEX_W'(C - 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
    end else begin
      q1_valid <= serial_active && !flush;
    end
  end

  always_ff @(posedge clk) begin
    q1_first <= serial_index == '0;
    q1_epoch <= capture_epoch;
    q1_col <= capture_col;
    q1_res <= capture_res;
    q1_shifted <= $signed(result[0]) >>> capture_shift;
    q1_round <= (capture_shift != 5'd0) && result[0][capture_shift - 5'd1];
  end

  always_ff @(posedge clk) begin
    q2_first <= q1_first;
    q2_epoch <= q1_epoch;
    q2_col <= q1_col;
    q2_res <= q1_res;
    q2_rounded <= (ACC_W + 1)'($signed(q1_shifted)) + (ACC_W + 1)'(q1_round);
  end

  always_ff @(posedge clk) begin
    q3_first <= q2_first;
    q3_epoch <= q2_epoch;
    q3_col <= q2_col;
    q3_res <= q2_res;
    q3_data <= saturate(q2_rounded);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      res_valid <= 1'b0;
      syn_pix <= 1'b0;
    end else begin
      q2_valid <= q1_valid && !flush;
      q3_valid <= q2_valid && !flush;
      res_valid <= q3_valid && !flush;
      syn_pix <= q3_valid && q3_first && !flush;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= q3_data;
    res_epoch <= q3_epoch;
    syn_pix_epoch <= q3_epoch;
    syn_pix_col <= q3_col;
    syn_row_err <= row_total4 != wsum4;
    syn_res_err <= q3_res;
  end

endmodule
