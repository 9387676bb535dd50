module conv_regs
  import conv_pkg::*;
(
  input  logic             ctrl_clk,
  input  logic             ctrl_rst_n,
  input  logic             ctrl_pin_rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]       axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [31:0]      axil_wdata,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  output logic [1:0]       axil_bresp,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]       axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             axil_arvalid,
  output logic             axil_arready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic             irq,

  output logic             cfg_en,
  output logic [1:0]       cfg_groups_m1,
  output logic             cfg_tap_set,
  output logic [1:0]       cfg_pw_set,
  output logic [3:0]       cfg_dw_shift,
  output logic [4:0]       cfg_pw_shift,
  output logic [9:0]       cfg_height,
  output logic [22:0]      cfg_fault,

  input  logic             core_busy,
  input  logic             core_tlast_err,
  input  logic             core_wgt_err,
  input  logic             core_replay,
  input  logic             core_uncorrected,
  input  logic [PARTS-1:0] core_tile_valid,
  input  logic [PARTS-1:0][30:0] core_tile_entry
);

  localparam int QUEUE = 4;
  localparam int LOG_W = 34;
  localparam int RQ_W = 13;

  // register offsets, word addressed
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_LAYER = 6'h01;
  localparam logic [5:0] ADDR_HEIGHT = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_LOG0 = 6'h04;
  localparam logic [5:0] ADDR_LOG1 = 6'h05;
  localparam logic [5:0] ADDR_POP = 6'h06;
  localparam logic [5:0] ADDR_RECOMPUTE = 6'h07;
  localparam logic [5:0] ADDR_COUNT = 6'h08;
  localparam logic [5:0] ADDR_FAULT = 6'h09;
  localparam logic [5:0] ADDR_ID = 6'h0A;

  logic aw_full;
  logic w_full;
  logic ar_full;
  logic [5:0] write_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] write_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0] read_addr;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_fire;
  logic read_fire;
  logic aw_next;
  logic w_next;
  logic b_next;
  logic ar_next;
  logic r_next;

  logic irq_en;
  logic [15:0] count_replays;
  logic [15:0] count_uncorrected;
  logic sticky_tlast_err;
  logic sticky_wgt_err;
  logic sticky_log_ovf;
  logic sticky_rq_ovf;

  logic [QUEUE-1:0][LOG_W-1:0] log_entry;
  logic [2:0] log_count;
  logic [QUEUE-1:0][RQ_W-1:0] rq_entry;
  logic [2:0] rq_count;

  logic take_busy;
  logic take_tlast_err;
  logic take_wgt_err;
  logic take_replay;
  logic take_uncorrected;
  logic [PARTS-1:0] take_tile_valid;
  logic [30:0] take_tile_entry [PARTS];

  logic write_ctrl;
  logic write_layer;
  logic write_height;
  logic write_status;
  logic write_pop;
  logic write_count;
  logic write_fault;

  logic [31:0] read_value;
  logic log_valid;
  logic rq_valid;

  logic [3:0] take_before [PARTS];
  logic [3:0] take_total;
  logic log_pop;
  logic rq_pop;
  logic [3:0] log_base;
  logic [3:0] rq_base;
  logic [3:0] log_sum;
  logic [3:0] rq_sum;
  logic [QUEUE-1:0][LOG_W-1:0] log_next;
  logic [2:0] log_count_next;
  logic log_overflow;
  logic [QUEUE-1:0][RQ_W-1:0] rq_next;
  logic [2:0] rq_count_next;
  logic rq_overflow;

  // core events taken on this control edge
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      take_tlast_err <= 1'b0;
      take_wgt_err <= 1'b0;
      take_replay <= 1'b0;
      take_uncorrected <= 1'b0;
      take_tile_valid <= '0;
    end else begin
      take_tlast_err <= core_tlast_err;
      take_wgt_err <= core_wgt_err;
      take_replay <= core_replay;
      take_uncorrected <= core_uncorrected;
      take_tile_valid <= core_tile_valid;
    end
    take_busy <= core_busy;
    for (int k = 0; k < PARTS; k++)
      take_tile_entry[k] <= core_tile_entry[k];
  end

  // write channel
  // The handshake flops take the pin register's reset as well, so the port
  // stops at the first control edge of a reset and not after the tree.
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign write_fire = aw_full & w_full & ~axil_bvalid;
  assign aw_next = (aw_full & ~write_fire) | aw_take;
  assign w_next = (w_full & ~write_fire) | w_take;
  assign b_next = write_fire | (axil_bvalid & ~axil_bready);

  // no new write while a response waits
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n || !ctrl_pin_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      aw_full <= aw_next;
      w_full <= w_next;
      axil_awready <= ~(aw_next | b_next);
      axil_wready <= ~(w_next | b_next);
      axil_bvalid <= b_next;
    end
    if (aw_take)
      write_addr <= axil_awaddr[7:2];
    if (w_take)
      write_data <= axil_wdata;
  end

  assign axil_bresp = 2'b00;

  // read channel
  assign ar_take = axil_arvalid & axil_arready;
  assign read_fire = ar_full & ~axil_rvalid;
  assign ar_next = (ar_full & ~read_fire) | ar_take;
  assign r_next = read_fire | (axil_rvalid & ~axil_rready);

  // An address is taken only with no response waiting, so it fires on the
  // next control edge, together with a write taken beside it, and reads
  // the value before that write.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n || !ctrl_pin_rst_n) begin
      ar_full <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      ar_full <= ar_next;
      axil_arready <= ~(ar_next | r_next);
      axil_rvalid <= r_next;
    end
    if (ar_take)
      read_addr <= axil_araddr[7:2];
    if (read_fire)
      axil_rdata <= read_value;
  end

  assign axil_rresp = 2'b00;

  // read data, taken before any write of the same cycle
  assign log_valid = log_count != 3'd0;
  assign rq_valid = rq_count != 3'd0;

  always_comb begin
    read_value = 32'd0;
    case (read_addr)
      ADDR_CTRL: read_value = {30'd0, irq_en, cfg_en};
      ADDR_LAYER: read_value = {3'd0, cfg_pw_shift, 4'd0, cfg_dw_shift, 6'd0, cfg_pw_set, 3'd0, cfg_tap_set, 2'd0, cfg_groups_m1};
      ADDR_HEIGHT: read_value = {22'd0, cfg_height};
      ADDR_STATUS: read_value = {20'd0, sticky_rq_ovf, sticky_log_ovf, sticky_wgt_err, sticky_tlast_err, 5'd0, rq_valid, log_valid, take_busy};
      ADDR_LOG0: read_value = log_valid ? {1'b1, log_entry[0][LOG_W-1:3]} : 32'd0;
      ADDR_LOG1: read_value = log_valid ? {1'b1, 26'd0, log_entry[0][2], 2'd0, log_entry[0][1:0]} : 32'd0;
      ADDR_RECOMPUTE: read_value = rq_valid ? {1'b1, 12'd0, rq_entry[0][12:10], 6'd0, rq_entry[0][9:0]} : 32'd0;
      ADDR_COUNT: read_value = {count_uncorrected, count_replays};
      ADDR_FAULT: read_value = {9'd0, cfg_fault};
      ADDR_ID: read_value = {24'h454301, 8'(C)};
      default: read_value = 32'd0;
    endcase
  end

  // register writes
  assign write_ctrl = write_fire & (write_addr == ADDR_CTRL);
  assign write_layer = write_fire & (write_addr == ADDR_LAYER);
  assign write_height = write_fire & (write_addr == ADDR_HEIGHT);
  assign write_status = write_fire & (write_addr == ADDR_STATUS);
  assign write_pop = write_fire & (write_addr == ADDR_POP);
  assign write_count = write_fire & (write_addr == ADDR_COUNT);
  assign write_fault = write_fire & (write_addr == ADDR_FAULT);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      cfg_en <= 1'b0;
      irq_en <= 1'b0;
      cfg_groups_m1 <= '0;
      cfg_tap_set <= 1'b0;
      cfg_pw_set <= '0;
      cfg_dw_shift <= '0;
      cfg_pw_shift <= '0;
      cfg_height <= '0;
      cfg_fault <= '0;
    end else begin
      if (write_ctrl) begin
        cfg_en <= write_data[0];
        irq_en <= write_data[1];
      end
      if (write_layer) begin
        cfg_groups_m1 <= write_data[1:0];
        cfg_tap_set <= write_data[4];
        cfg_pw_set <= write_data[9:8];
        cfg_dw_shift <= write_data[19:16];
        cfg_pw_shift <= write_data[28:24];
      end
      if (write_height)
        cfg_height <= write_data[9:0];
      if (write_fault)
        cfg_fault <= write_data[22:0];
    end
  end

  // count and sticky status
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      count_replays <= '0;
      count_uncorrected <= '0;
      sticky_tlast_err <= 1'b0;
      sticky_wgt_err <= 1'b0;
      sticky_log_ovf <= 1'b0;
      sticky_rq_ovf <= 1'b0;
    end else begin
      // a clear and an event in one cycle leave the event counted
      if (write_count)
        count_replays <= {15'd0, take_replay};
      else if (take_replay && count_replays != 16'hFFFF)
        count_replays <= count_replays + 1'b1;
      if (write_count)
        count_uncorrected <= {15'd0, take_uncorrected};
      else if (take_uncorrected && count_uncorrected != 16'hFFFF)
        count_uncorrected <= count_uncorrected + 1'b1;

      sticky_tlast_err <= take_tlast_err | (sticky_tlast_err & ~(write_status & write_data[8]));
      sticky_wgt_err <= take_wgt_err | (sticky_wgt_err & ~(write_status & write_data[9]));
      sticky_log_ovf <= log_overflow | (sticky_log_ovf & ~(write_status & write_data[10]));
      sticky_rq_ovf <= rq_overflow | (sticky_rq_ovf & ~(write_status & write_data[11]));
    end
  end

  // error log and recompute queue, pop before insert
  function automatic logic [3:0] count_below(input logic [PARTS-1:0] bits, input int limit);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < PARTS; i++) begin
      if (i < limit)
        total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  always_comb begin
    for (int k = 0; k < PARTS; k++)
      take_before[k] = count_below(take_tile_valid, k);
    take_total = count_below(take_tile_valid, PARTS);
  end

  assign log_pop = write_pop & write_data[0] & (log_count != 3'd0);
  assign rq_pop = write_pop & write_data[1] & (rq_count != 3'd0);
  assign log_base = {1'b0, log_count} - {3'd0, log_pop};
  assign rq_base = {1'b0, rq_count} - {3'd0, rq_pop};

  always_comb begin
    log_next = log_entry;
    rq_next = rq_entry;
    if (log_pop) begin
      for (int i = 0; i < QUEUE - 1; i++)
        log_next[i] = log_entry[i+1];
    end
    if (rq_pop) begin
      for (int i = 0; i < QUEUE - 1; i++)
        rq_next[i] = rq_entry[i+1];
    end
    for (int i = 0; i < QUEUE; i++) begin
      for (int k = 0; k < PARTS; k++) begin
        if (take_tile_valid[k] && log_base + take_before[k] == 4'(i))
          log_next[i] = {take_tile_entry[k][30:28], k[2:0], take_tile_entry[k][27:0]};
        if (take_tile_valid[k] && rq_base + take_before[k] == 4'(i))
          rq_next[i] = {k[2:0], take_tile_entry[k][27:18]};
      end
    end
  end

  assign log_sum = log_base + take_total;
  assign rq_sum = rq_base + take_total;
  assign log_overflow = log_sum > 4'(QUEUE);
  assign rq_overflow = rq_sum > 4'(QUEUE);
  assign log_count_next = log_overflow ? 3'(QUEUE) : log_sum[2:0];
  assign rq_count_next = rq_overflow ? 3'(QUEUE) : rq_sum[2:0];

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      log_count <= '0;
      rq_count <= '0;
    end else begin
      log_count <= log_count_next;
      rq_count <= rq_count_next;
    end
    log_entry <= log_next;
    rq_entry <= rq_next;
  end

  // interrupt
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n)
      irq <= 1'b0;
    else
      irq <= irq_en & (log_valid | sticky_log_ovf | sticky_rq_ovf);
  end

endmodule
