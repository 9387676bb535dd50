module part_dwconv
  import conv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic               step_valid,
  input  logic [4:0]         step_chan,
  input  logic [4:0]         step_col,
  input  logic               step_tap_set,
  input  logic [3:0]         step_dw_shift,

  input  logic               tap_write,
  input  logic               tap_wr_valid,
  input  logic [5:0]         tap_wr_addr,
  input  logic [83:0]        tap_wr_words,

  input  logic [71:0]        window,

  input  logic               inj_armed,
  input  logic [2:0]         inj_site,
  input  logic [4:0]         inj_chan,
  input  logic [4:0]         inj_col,
  input  logic [4:0]         inj_bit,
  output logic               inj_strike,

  output logic               out_valid,
  output logic [7:0]         out_d,
  output logic [ETERM_W-1:0] out_eterm,
  output logic               out_tap_bad,
  output logic               out_res_err
);

  localparam int STAGES = 7;

  // residues modulo 3, coded 0 to 2
  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3) begin
      return 2'(sum - 3'd3);
    end
    return sum[1:0];
  endfunction

  function automatic logic [1:0] fold3(input logic [1:0] pair);
    return (pair == 2'd3) ? 2'd0 : pair;
  endfunction

  function automatic logic [1:0] mul3(input logic [1:0] a, input logic [1:0] b);
    if ((a == 2'd0) || (b == 2'd0)) begin
      return 2'd0;
    end
    return (a == b) ? 2'd1 : 2'd2;
  endfunction

  // A two's complement value of even width is the unsigned value less
  // 2^width * sign, and 2^width is 1 modulo 3.
  function automatic logic [1:0] residue8(input logic [7:0] value);
    logic [1:0] part [4];
    for (int i = 0; i < 4; i++) begin
      part[i] = fold3(value[2 * i +: 2]);
    end
    return add3(add3(add3(part[0], part[1]), add3(part[2], part[3])), value[7] ? 2'd2 : 2'd0);
  endfunction

  function automatic logic [1:0] residue20(input logic [DW_W-1:0] value);
    logic [1:0] part [16];
    for (int i = 0; i < 16; i++) begin
      part[i] = 2'd0;
    end
    for (int i = 0; i < DW_W / 2; i++) begin
      part[i] = fold3(value[2 * i +: 2]);
    end
    part[DW_W / 2] = value[DW_W - 1] ? 2'd2 : 2'd0;
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        part[i] = add3(part[2 * i], part[2 * i + 1]);
      end
    end
    return part[0];
  endfunction

  function automatic logic [7:0] saturate(input logic signed [DW_W:0] value);
    if (value > 21'sd127) begin
      return 8'h7f;
    end
    if (value < -21'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // step pipeline
  logic [STAGES-1:1] valid;
  logic [4:0]        chan [1:STAGES-1];
  logic [4:0]        col [1:STAGES-1];
  logic [3:0]        shift [1:STAGES-1];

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
    col[1] <= step_col;
    shift[1] <= step_dw_shift;
    for (int i = 2; i < STAGES; i++) begin
      chan[i] <= chan[i - 1];
      col[i] <= col[i - 1];
      shift[i] <= shift[i - 1];
    end
  end

  // tap memories, three kernel rows
  logic        tap_we;
  logic [5:0]  tap_addr;
  logic [27:0] tap_rdata [3];
  logic [27:0] tap_q [3];

  assign tap_we = tap_write && tap_wr_valid;
  assign tap_addr = tap_we ? tap_wr_addr : {step_tap_set, step_chan};

  for (genvar a = 0; a < 3; a++) begin : g_tap
    mem_tap u_tap (
      .clk   (clk),
      .ce    (step_valid || tap_we),
      .we    (tap_we),
      .addr  (tap_addr),
      .wdata (tap_wr_words[28 * a +: 28]),
      .rdata (tap_rdata[a])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(step_valid && tap_write));
    end
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int a = 0; a < 3; a++) begin
        tap_q[a] <= tap_rdata[a];
      end
    end
  end

  // stage 2: taps and inputs
  logic signed [7:0] w [9];
  logic signed [7:0] p [9];
  logic [TSUM_W-1:0] stored_sum;
  logic              first_col;
  logic              last_col;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      w[i] = tap_q[i / 3][8 * (i % 3) +: 8];
      p[i] = window[8 * i +: 8];
    end
  end

  assign stored_sum = {tap_q[2][27:24], tap_q[1][27:24], tap_q[0][27:24]};
  assign first_col = col[2] == 5'd0;
  assign last_col = col[2] == 5'(STRIPE_OUT - 1);

  // stage 3: products, kernel-row sums, residues
  logic signed [15:0] product3 [9];
  logic signed [9:0]  row_taps3 [3];
  logic signed [9:0]  coef3 [3];
  logic signed [7:0]  centre3 [3];
  logic [1:0]         residue3 [9];
  logic [TSUM_W-1:0]  stored3;
  logic               first3;
  logic               last3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      product3[i] <= w[i] * p[i];
      residue3[i] <= mul3(residue8(w[i]), residue8(p[i]));
    end
    for (int a = 0; a < 3; a++) begin
      row_taps3[a] <= 10'(w[3 * a]) + 10'(w[3 * a + 1]) + 10'(w[3 * a + 2]);
      centre3[a] <= p[3 * a + 1];
      if (first_col) begin
        coef3[a] <= 10'(w[3 * a]) + 10'(w[3 * a + 1]);
      end else if (last_col) begin
        coef3[a] <= 10'(w[3 * a + 1]) + 10'(w[3 * a + 2]);
      end else begin
        coef3[a] <= 10'(w[3 * a]) + 10'(w[3 * a + 1]) + 10'(w[3 * a + 2]);
      end
    end
    stored3 <= stored_sum;
    first3 <= first_col;
    last3 <= last_col;
  end

  // stage 4: row sums and the segment terms
  // With E = D - sum_a T[a], the end-column corrections fold into the
  // coefficient: T[a] = (w0 + w1) M + P[a][0] at column 0,
  // (w1 + w2) M + P[a][2] at column 29 and R[a] M elsewhere.
  logic signed [17:0] row_sum4 [3];
  logic signed [17:0] centre_term4 [3];
  logic signed [15:0] edge_term4 [3];
  logic [1:0]         residue4;
  logic               tap_bad4;
  logic [1:0]         residue_acc;
  logic [TSUM_W-1:0]  tap_total;

  always_comb begin
    residue_acc = add3(add3(add3(residue3[0], residue3[1]), add3(residue3[2], residue3[3])), add3(add3(residue3[4], residue3[5]), add3(residue3[6], residue3[7])));
    residue_acc = add3(residue_acc, residue3[8]);
    tap_total = TSUM_W'(row_taps3[0]) + TSUM_W'(row_taps3[1]) + TSUM_W'(row_taps3[2]);
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      row_sum4[a] <= 18'(product3[3 * a]) + 18'(product3[3 * a + 1]) + 18'(product3[3 * a + 2]);
      centre_term4[a] <= coef3[a] * centre3[a];
      if (first3) begin
        edge_term4[a] <= product3[3 * a];
      end else if (last3) begin
        edge_term4[a] <= product3[3 * a + 2];
      end else begin
        edge_term4[a] <= 16'sd0;
      end
    end
    residue4 <= residue_acc;
    tap_bad4 <= tap_total != stored3;
  end

  // stage 5: depthwise sum, fault site 0
  logic              inject;
  logic [DW_W-1:0]   flip;
  logic [DW_W-1:0]   dsum5;
  logic signed [18:0] term5 [3];
  logic [1:0]        residue5;
  logic              tap_bad5;

  assign inject = valid[4] && inj_armed && (inj_site == 3'd0) && (chan[4] == inj_chan) && (col[4] == inj_col);
  assign flip = (inject && (inj_bit < 5'(DW_W))) ? (DW_W'(1) << inj_bit) : '0;
  assign inj_strike = inject;

  always_ff @(posedge clk) begin
    dsum5 <= (DW_W'(row_sum4[0]) + DW_W'(row_sum4[1]) + DW_W'(row_sum4[2])) ^ flip;
    for (int a = 0; a < 3; a++) begin
      term5[a] <= 19'(centre_term4[a]) + 19'(edge_term4[a]);
    end
    residue5 <= residue4;
    tap_bad5 <= tap_bad4;
  end

  // stage 6: rounding shift, residue of the sum
  logic signed [DW_W-1:0] dsum6;
  logic signed [20:0]     term6;
  logic [1:0]             residue6;
  logic [1:0]             check6;
  logic signed [DW_W-1:0] shifted6;
  logic                   round6;
  logic                   tap_bad6;

  always_ff @(posedge clk) begin
    dsum6 <= dsum5;
    term6 <= 21'(term5[0]) + 21'(term5[1]) + 21'(term5[2]);
    residue6 <= residue5;
    check6 <= residue20(dsum5);
    shifted6 <= $signed(dsum5) >>> shift[5];
    round6 <= (shift[5] != 4'd0) && dsum5[{1'b0, shift[5]} - 5'd1];
    tap_bad6 <= tap_bad5;
  end

  // stage 7: d, E and the check flags
  always_ff @(posedge clk) begin
    out_d <= saturate(21'(shifted6) + 21'(round6));
    out_eterm <= ETERM_W'(dsum6) - ETERM_W'(term6);
    out_res_err <= check6 != residue6;
    out_tap_bad <= tap_bad6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[6] && !flush;
    end
  end

endmodule
