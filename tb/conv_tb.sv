module conv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CFG_WORDS = 18;
  localparam int FEAT_MAX = 16384;
  localparam int WGT_MAX = 4096;
  localparam int WGT_EXTRA = 3072;
  localparam int RES_MAX = 16384;
  localparam int QUEUE_MAX = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int STRIPE = 30;
  localparam int WIDTH = 240;
  localparam logic [23:0] ID_CODE = 24'h454301;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_LAYER = 8'h04;
  localparam logic [7:0] REG_HEIGHT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0c;
  localparam logic [7:0] REG_ERR_LOG0 = 8'h10;
  localparam logic [7:0] REG_ERR_LOG1 = 8'h14;
  localparam logic [7:0] REG_POP = 8'h18;
  localparam logic [7:0] REG_RECOMPUTE = 8'h1c;
  localparam logic [7:0] REG_COUNT = 8'h20;
  localparam logic [7:0] REG_FAULT = 8'h24;
  localparam logic [7:0] REG_ID = 8'h28;

  localparam logic [31:0] MASK_ALL = 32'hffff_ffff;
  localparam logic [31:0] MASK_VALID = 32'h8000_0000;
  localparam logic [31:0] MASK_CTRL = 32'h0000_0003;
  localparam logic [31:0] MASK_LAYER = 32'h1f0f_0313;
  localparam logic [31:0] MASK_HEIGHT = 32'h0000_03ff;
  localparam logic [31:0] MASK_FAULT = 32'h007f_ffff;
  localparam logic [31:0] MASK_ERR_LOG1 = 32'h8000_0013;
  localparam logic [31:0] MASK_RECOMPUTE = 32'h8007_03ff;

  // Reset edges count from the edge that takes the pin into its register, a
  // core edge for rst_n and a control edge for axil_aresetn. Every port is a
  // register, so a transfer may still complete on the first two of them. The
  // result port stops on a second register of rst_n placed beside the pins,
  // so a result beat may still transfer on the first three. Messages call the
  // first reset edge of rst_n edge k.
  localparam int RESET_ENTRY_EDGES = 2;
  localparam int RESULT_ENTRY_EDGES = 3;
  localparam int RESET_EXIT_CYCLES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int TILE_WAIT_CYCLES = 1000;
  localparam int HOLD_CYCLES = 2500;
  localparam int STALL_LIMIT = 20000;
  localparam int AXIL_LIMIT = 2000;
  localparam int POLL_LIMIT = 500;
  localparam int IRQ_SETTLE_EDGES = 6;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int ERROR_LIMIT = 40;
  localparam int QUEUE_LIMIT = 12000;
  localparam int POWER_ACCESS_LIMIT = 200;

  // Requirements: eight output pixels every 32 cycles at 32 input channels.
  localparam real GROUP_CYCLES_GOAL = 32.0;
  localparam real GROUP_CYCLES_CIN16_LIMIT = 20.0;

  // clock
  logic clk = 1'b0;
  real period_ns;
  longint cycle = 0;

  // The design's reset trees have no reset of their own, so in a gate-level
  // run from random flop values its assertions stay off until the first
  // reset has passed through them.
  initial begin
    $assertoff;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design ports
  logic rst_n = 1'b0;
  logic axil_aresetn = 1'b0;
  logic ctrl_phase;
  logic [63:0] feat_tdata;
  logic feat_tvalid;
  logic feat_tlast;
  logic feat_tready;
  logic [63:0] wgt_tdata;
  logic wgt_tvalid;
  logic wgt_tlast;
  logic wgt_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_tuser;
  logic res_tready = 1'b0;
  logic [7:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [7:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;
  logic irq;
  logic scan_en = 1'b0;
  logic [99:0] scan_in = '0;
  logic [99:0] scan_out;

  conv_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_aresetn (axil_aresetn),
    .ctrl_phase   (ctrl_phase),
    .feat_tdata   (feat_tdata),
    .feat_tvalid  (feat_tvalid),
    .feat_tlast   (feat_tlast),
    .feat_tready  (feat_tready),
    .wgt_tdata    (wgt_tdata),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tlast    (wgt_tlast),
    .wgt_tready   (wgt_tready),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tuser    (res_tuser),
    .res_tready   (res_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case files
  logic [67:0] cfg_mem [CFG_WORDS];
  logic [67:0] feat_mem [FEAT_MAX];
  logic [67:0] wgt_mem [WGT_MAX];
  logic [67:0] res_mem [RES_MAX];
  logic [67:0] log_mem [QUEUE_MAX];
  logic [67:0] rq_mem [QUEUE_MAX];

  string test_name;
  int errors = 0;
  int frames;
  logic [31:0] layer [2];
  logic [31:0] height [2];
  int rows [2];
  int cin [2];
  logic [31:0] fault_value;
  int wgt_early;
  int wgt_total;
  int feat_total;
  int res_total;
  logic [31:0] ctrl_value;
  int columns;
  int row_beats = 1;
  int res_frame0 = 0;
  int feat_frame0 = 0;

  // expectations of the running case
  int exp_log;
  int exp_rq;
  int exp_replays;
  int exp_uncorrected;
  logic [3:0] exp_sticky;
  int exp_tile_faults;

  // weight packets of the case
  int packets;
  int packet_start [256];
  int packet_kind [256];
  int packet_set [256];

  // sources
  logic feat_enable = 1'b0;
  int feat_restart = 0;
  int feat_first = 0;
  int feat_stop = 0;
  int feat_gap = 0;
  int feat_index;
  int feat_ticket = 0;

  logic wgt_enable = 1'b0;
  int wgt_restart = 0;
  int wgt_first = 0;
  int wgt_stop = 0;
  int wgt_gap = 0;
  int wgt_index;
  int wgt_ticket = 0;
  int wgt_pause [WGT_MAX] = '{default: 0};

  stream_source u_feat_source (
    .clk         (clk),
    .enable      (feat_enable),
    .restart     (feat_restart),
    .first       (feat_first),
    .stop        (feat_stop),
    .gap_percent (feat_gap),
    .pause       (0),
    .beat        (feat_mem[feat_index][64:0]),
    .tready      (feat_tready),
    .index       (feat_index),
    .tvalid      (feat_tvalid),
    .tdata       (feat_tdata),
    .tlast       (feat_tlast)
  );

  stream_source u_wgt_source (
    .clk         (clk),
    .enable      (wgt_enable),
    .restart     (wgt_restart),
    .first       (wgt_first),
    .stop        (wgt_stop),
    .gap_percent (wgt_gap),
    .pause       (wgt_pause[wgt_index]),
    .beat        (wgt_mem[wgt_index][64:0]),
    .tready      (wgt_tready),
    .index       (wgt_index),
    .tvalid      (wgt_tvalid),
    .tdata       (wgt_tdata),
    .tlast       (wgt_tlast)
  );

  // AXI4-Lite master
  logic m_ready_random = 1'b0;
  int m_request = 0;
  logic m_do_write = 1'b0;
  logic m_do_read = 1'b0;
  logic [7:0] m_write_addr = '0;
  logic [31:0] m_write_data = '0;
  logic [3:0] m_write_strobe = 4'hf;
  logic [7:0] m_read_addr = '0;
  int m_aw_delay = 0;
  int m_w_delay = 0;
  int m_b_delay = 0;
  int m_write_count = 1;
  logic [7:0] m_more_addr [3];
  logic [31:0] m_more_data [3];
  int m_read_count = 1;
  logic [7:0] m_more_read_addr = '0;
  int m_ar_delay = 0;
  int m_r_delay = 0;
  int m_done;
  logic m_aborted;
  logic [31:0] m_first_read_data;
  logic [31:0] m_read_data;
  logic [1:0] m_read_resp;
  logic [1:0] m_write_resp;
  int m_aw_edge;
  int m_w_edge;
  int m_ar_edge;
  int axil_violations;
  int axil_ticket = 0;
  bit axil_last_write = 0;
  bit axil_last_read = 0;

  axil_master u_master (
    .clk          (clk),
    .ctrl_phase   (ctrl_phase),
    .aresetn      (axil_aresetn),
    .ready_random (m_ready_random),
    .request      (m_request),
    .do_write     (m_do_write),
    .do_read      (m_do_read),
    .write_addr   (m_write_addr),
    .write_data   (m_write_data),
    .write_strobe (m_write_strobe),
    .read_addr    (m_read_addr),
    .aw_delay     (m_aw_delay),
    .w_delay      (m_w_delay),
    .b_delay      (m_b_delay),
    .write_count  (m_write_count),
    .more_addr    (m_more_addr),
    .more_data    (m_more_data),
    .read_count   (m_read_count),
    .more_read_addr (m_more_read_addr),
    .ar_delay     (m_ar_delay),
    .r_delay      (m_r_delay),
    .done         (m_done),
    .aborted      (m_aborted),
    .first_read_data (m_first_read_data),
    .read_data    (m_read_data),
    .read_resp    (m_read_resp),
    .write_resp   (m_write_resp),
    .aw_edge      (m_aw_edge),
    .w_edge       (m_w_edge),
    .ar_edge      (m_ar_edge),
    .violations   (axil_violations),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready)
  );

  // reporting
  task automatic finish_run();
    if (errors == 0 && axil_violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + axil_violations);
    $finish;
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached, run stopped");
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("bench: %s (cycle %0d)", text, cycle);
  endtask

  // result stream
  logic res_check_enable = 1'b0;
  int res_restart = 0;
  int res_limit = 0;
  logic res_block = 1'b0;
  int res_mode = 0;
  int res_ready_percent = 100;
  int res_hold_at = -1;
  int res_count = 0;
  int res_tuser_extra = 0;
  int res_wrong_count = 0;
  int res_report_limit = RES_MAX;
  logic res_hold_done = 1'b0;
  longint row_cycle [64];
  longint res_frame0_cycle = 0;

  int res_seen_restart = 0;
  int res_next = 0;
  int res_extra = 0;
  int res_wrong = 0;
  int res_hold_left = 0;
  bit res_stalled = 0;
  logic [65:0] res_held = '0;

  // result port around a core reset
  logic res_stall = 1'b0;
  int res_stall_edge = 0;
  int res_reset_edges = 0;
  bit res_closed = 0;
  bit res_entry_stalled = 0;
  int res_entry_taken = -1;

  function automatic string reset_edge_text(input int edges);
    return edges > 0 ? $sformatf(" on core edge k + %0d of a reset", edges - 1) : "";
  endfunction

  function automatic string taken_text(input int edge_offset);
    return edge_offset < 0 ? "on no edge" : $sformatf("on core edge k + %0d", edge_offset);
  endfunction

  always @(posedge clk) begin
    logic [67:0] expected;
    bit ready;

    if (res_restart != res_seen_restart) begin
      res_seen_restart = res_restart;
      res_next = 0;
      res_extra = 0;
      res_wrong = 0;
      res_hold_left = 0;
      res_hold_done <= 1'b0;
    end

    res_reset_edges = rst_n ? 0 : res_reset_edges + 1;

    // a source holds its beat until the transfer, and a core reset clears
    // the port only after its first RESULT_ENTRY_EDGES edges
    if (res_stalled && res_reset_edges <= RESULT_ENTRY_EDGES) begin
      if (!res_tvalid)
        fail({"res_tvalid fell before the beat was taken", reset_edge_text(res_reset_edges)});
      else if ({res_tuser, res_tlast, res_tdata} != res_held)
        fail({"result beat changed while res_tready was low", reset_edge_text(res_reset_edges)});
    end
    res_stalled = res_tvalid && !res_tready && reset_checks;
    res_held = {res_tuser, res_tlast, res_tdata};

    // closed from core edge k + 3 until a new frame takes its first beat
    if (!reset_checks)
      res_closed = 0;
    else if (res_reset_edges > RESULT_ENTRY_EDGES)
      res_closed = 1;
    if (res_closed && res_tvalid)
      fail(rst_n ? "res_tvalid high after a core reset, before a new frame started" :
                   {"res_tvalid high", reset_edge_text(res_reset_edges)});
    if (res_closed && rst_n && feat_tvalid && feat_tready)
      res_closed = 0;

    // port on entry, for the stalled scenarios
    if (res_reset_edges == 1) begin
      res_entry_stalled = res_tvalid && !res_tready;
      res_entry_taken = -1;
    end
    if (res_reset_edges > 0 && res_tvalid && res_tready)
      res_entry_taken = res_reset_edges - 1;

    if (res_tvalid && res_tready && res_check_enable) begin
      if (res_block) begin
        fail($sformatf("result beat %h left after a core reset", res_tdata));
      end else if (res_next >= res_limit) begin
        res_wrong = res_wrong + 1;
        if (res_wrong <= res_report_limit)
          fail($sformatf("extra result beat %h after the %0d expected", res_tdata, res_limit));
      end else begin
        expected = res_mem[res_next];
        if (res_tdata != expected[63:0] || res_tlast != expected[64])
          res_wrong = res_wrong + 1;
        if ((res_tdata != expected[63:0] || res_tlast != expected[64]) && res_wrong <= res_report_limit) begin
          if (res_next > 0 && res_tdata == res_mem[res_next - 1][63:0])
            fail($sformatf("result beat %0d repeats beat %0d: %h", res_next, res_next - 1, res_tdata));
          else
            fail($sformatf("result beat %0d is %h last %b, expected %h last %b",
                           res_next, res_tdata, res_tlast, expected[63:0], expected[64]));
        end
        if (expected[65] && !res_tuser)
          fail($sformatf("result beat %0d of an uncorrected group has res_tuser low", res_next));
        if (!expected[65] && res_tuser)
          res_extra = res_extra + 1;
        if (res_next % row_beats == 0 && res_next / row_beats < 64)
          row_cycle[res_next / row_beats] = cycle;
        if (res_next == res_frame0 - 1)
          res_frame0_cycle <= cycle;
      end
      res_next = res_next + 1;
      if (res_next == res_hold_at) begin
        res_hold_left = HOLD_CYCLES;
        res_hold_done <= 1'b1;
      end
    end

    ready = 1'b1;
    if (res_hold_left > 0) begin
      res_hold_left = res_hold_left - 1;
      ready = 1'b0;
    end else if (res_stall && !(res_stall_edge > 0 && res_reset_edges >= res_stall_edge)) begin
      ready = 1'b0;
    end else if (res_mode == 1) begin
      ready = int'($urandom_range(99)) < res_ready_percent;
    end
    res_tready <= ready;
    res_count <= res_next;
    res_tuser_extra <= res_extra;
    res_wrong_count <= res_wrong;
  end

  // feature stalls
  logic stall_enable = 1'b0;
  logic stall_was_enabled = 1'b0;
  int stall_run = 0;
  int stall_longest = 0;

  always @(posedge clk) begin
    if (stall_enable && !stall_was_enabled)
      stall_longest = 0;
    stall_was_enabled = stall_enable;
    if (!stall_enable) begin
      stall_run = 0;
    end else if (feat_tvalid && !feat_tready) begin
      stall_run = stall_run + 1;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
    end else begin
      stall_run = 0;
    end
  end

  // weight acceptance
  longint wgt_accept_cycle = 0;
  int wgt_watch = -1;
  longint wgt_watch_cycle = 0;
  int feat_watch = -1;
  longint feat_watch_cycle = 0;

  longint wgt_taken_cycle [WGT_MAX];

  always @(posedge clk) begin
    if (wgt_tvalid && wgt_tready)
      wgt_accept_cycle <= cycle;
    if (wgt_tvalid && wgt_tready && wgt_index < WGT_MAX)
      wgt_taken_cycle[wgt_index] <= cycle;
    if (wgt_tvalid && wgt_tready && wgt_index == wgt_watch)
      wgt_watch_cycle <= cycle;
    if (feat_tvalid && feat_tready && feat_index == feat_watch)
      feat_watch_cycle <= cycle;
  end

  // axil_aresetn is driven like the other AXI4-Lite inputs (interface, Clocks
  // and resets): it changes only as a control edge passes, by a non-blocking
  // assignment on the core edge that ends a cycle with ctrl_phase high, never
  // on another core edge or between edges. Its value at time 0 is no change.
  realtime control_edge_time = -1.0;

  always @(posedge clk)
    if (ctrl_phase === 1'b1)
      control_edge_time = $realtime;

  always @(axil_aresetn)
    if ($realtime > 0.0 && $realtime != control_edge_time)
      fail($sformatf("axil_aresetn changed to %b at %0.3f ns, not on a control edge", axil_aresetn, $realtime));

  // resets, ports in reset and the control phase
  logic phase_check = 1'b0;
  logic reset_checks = 1'b0;
  logic irq_enable_bench = 1'b0;
  bit phase_primed = 0;
  int core_low = 0;
  int ctrl_low = 0;
  int ctrl_low_at_edge = 0;
  int phase_gap = 0;
  int stretch_credit = 0;
  int stretch_window = 0;
  logic [41:0] axil_outputs_before = '0;
  logic phase_before = 1'b0;
  int phase_misses = 0;
  int irq_quiet = 0;

  always @(posedge clk) begin
    logic [41:0] axil_outputs;

    core_low = rst_n ? 0 : core_low + 1;
    if (axil_aresetn)
      ctrl_low = 0;
    else if (ctrl_low > 0 || ctrl_phase)
      ctrl_low = ctrl_low + 1;

    if (reset_checks && (core_low > RESET_ENTRY_EDGES || ctrl_low > RESET_ENTRY_EDGES) && (feat_tready || wgt_tready))
      fail($sformatf("feat_tready %b wgt_tready %b during a reset", feat_tready, wgt_tready));

    axil_outputs = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_bresp,
                    axil_rvalid, axil_rresp, axil_rdata, irq};
    // reported once a power-up, because a wrong phase moves every output
    if (!phase_check)
      phase_misses = 0;
    if (phase_primed && !phase_before && axil_outputs != axil_outputs_before) begin
      phase_misses = phase_misses + 1;
      if (phase_misses == 1)
        fail("an AXI4-Lite output or irq changed on a core edge that is not a control edge");
    end
    axil_outputs_before = axil_outputs;
    phase_before = ctrl_phase;

    // a reset start may stretch one control cycle to three core cycles
    if (core_low == 1 || ctrl_low == 1) begin
      stretch_credit = stretch_credit + 1;
      stretch_window = 8;
    end else if (stretch_window > 0) begin
      stretch_window = stretch_window - 1;
      if (stretch_window == 0)
        stretch_credit = 0;
    end

    if (!phase_check) begin
      phase_primed = 0;
    end else if (!phase_primed) begin
      phase_primed = ctrl_phase;
      phase_gap = 0;
    end else begin
      phase_gap = phase_gap + 1;
      if (ctrl_phase) begin
        if (phase_gap == 3 && stretch_credit > 0)
          stretch_credit = stretch_credit - 1;
        else if (phase_gap != 2)
          fail($sformatf("control cycle of %0d core cycles", phase_gap));
        phase_gap = 0;
      end else if (phase_gap > 3) begin
        fail("ctrl_phase stays low");
        phase_gap = 0;
      end
    end

    if (ctrl_phase) begin
      if (reset_checks && ctrl_low_at_edge >= RESET_ENTRY_EDGES &&
          (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
        fail("AXI4-Lite ready or valid high during the control reset");
      ctrl_low_at_edge = ctrl_low;

      if (irq_enable_bench && ctrl_low == 0)
        irq_quiet = 0;
      else
        irq_quiet = irq_quiet + 1;
      if (reset_checks && irq_quiet >= IRQ_SETTLE_EDGES && irq)
        fail("irq high while CTRL.IRQ_EN is 0");
    end
  end

  // one AXI4-Lite request at a time, while axil_single is set
  logic axil_single = 1'b0;
  int reads_open = 0;
  int write_addresses_open = 0;
  int write_data_open = 0;

  always @(posedge clk) begin
    int read_answered;
    int write_answered;
    if (ctrl_phase === 1'b1) begin
      read_answered = axil_rvalid && axil_rready ? 1 : 0;
      write_answered = axil_bvalid && axil_bready ? 1 : 0;
      if (!axil_single || !axil_aresetn) begin
        reads_open = 0;
        write_addresses_open = 0;
        write_data_open = 0;
      end else begin
        if (axil_arvalid && axil_arready && reads_open > read_answered)
          fail($sformatf("read of %0h taken while the response of the read before still waits", axil_araddr));
        if (axil_awvalid && axil_awready && write_addresses_open > write_answered)
          fail($sformatf("write address %0h taken while the write before still waits for its response",
                         axil_awaddr));
        if (axil_wvalid && axil_wready && write_data_open > write_answered)
          fail($sformatf("write data %h taken while the write before still waits for its response", axil_wdata));
        reads_open = reads_open + (axil_arvalid && axil_arready ? 1 : 0) - read_answered;
        write_addresses_open = write_addresses_open + (axil_awvalid && axil_awready ? 1 : 0) - write_answered;
        write_data_open = write_data_open + (axil_wvalid && axil_wready ? 1 : 0) - write_answered;
        if (reads_open < 0)
          reads_open = 0;
        if (write_addresses_open < 0)
          write_addresses_open = 0;
        if (write_data_open < 0)
          write_data_open = 0;
      end
    end
  end

  // bits of each register that the interface defines, by read address
  function automatic logic [31:0] defined_bits(input logic [7:0] addr);
    case ({addr[7:2], 2'b00})
      REG_CTRL: return 32'h0000_0003;
      REG_LAYER: return 32'h1f0f_0313;
      REG_HEIGHT: return 32'h0000_03ff;
      REG_STATUS: return 32'h0000_0f07;
      REG_ERR_LOG0: return 32'hffff_ffff;
      REG_ERR_LOG1: return 32'h8000_0013;
      REG_POP: return 32'h0000_0000;
      REG_RECOMPUTE: return 32'h8007_03ff;
      REG_COUNT: return 32'hffff_ffff;
      REG_FAULT: return 32'h007f_ffff;
      REG_ID: return 32'hffff_ffff;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic string register_name(input logic [7:0] addr);
    case ({addr[7:2], 2'b00})
      REG_CTRL: return "CTRL";
      REG_LAYER: return "LAYER";
      REG_HEIGHT: return "HEIGHT";
      REG_STATUS: return "STATUS";
      REG_ERR_LOG0: return "ERR_LOG0";
      REG_ERR_LOG1: return "ERR_LOG1";
      REG_POP: return "POP";
      REG_RECOMPUTE: return "RECOMPUTE";
      REG_COUNT: return "COUNT";
      REG_FAULT: return "FAULT";
      REG_ID: return "ID";
      default: return "unmapped offset";
    endcase
  endfunction

  // Every read response is checked here against the address it answers,
  // so reads made outside register_op are covered too. Addresses are
  // dropped in a control reset because its open reads are lost.
  logic [7:0] read_addresses [$];

  always @(posedge clk) begin
    logic [7:0] addr;
    logic [31:0] stray;
    if (ctrl_phase === 1'b1) begin
      if (!axil_aresetn) begin
        read_addresses.delete();
      end else begin
        if (axil_rvalid && axil_rready && read_addresses.size() > 0) begin
          addr = read_addresses.pop_front();
          stray = axil_rdata & ~defined_bits(addr);
          if (stray != 0)
            fail($sformatf("%s (%h) reads %h, bits %h set outside its fields", register_name(addr), addr,
                           axil_rdata, stray));
        end
        if (axil_arvalid && axil_arready)
          read_addresses.push_back(axil_araddr);
      end
    end
  end

  // progress and watchdog
  longint last_activity = 0;

  always @(posedge clk) begin
    if ((feat_tvalid && feat_tready) || (wgt_tvalid && wgt_tready) || (res_tvalid && res_tready) ||
        (axil_arvalid && axil_arready) || (axil_awvalid && axil_awready) || !rst_n || !axil_aresetn) begin
      last_activity = cycle;
    end else if (cycle - last_activity > longint'(STALL_LIMIT)) begin
      fail($sformatf("no transfer for %0d cycles: features %0d of %0d (valid %b ready %b), weights %0d of %0d (valid %b ready %b), results %0d of %0d (valid %b ready %b)",
                     STALL_LIMIT, feat_index, feat_stop, feat_tvalid, feat_tready, wgt_index, wgt_stop,
                     wgt_tvalid, wgt_tready, res_count, res_limit, res_tvalid, res_tready));
      finish_run();
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // AXI4-Lite access
  task automatic axil_start(input bit write, input bit read, input logic [7:0] write_addr,
                            input logic [31:0] write_data, input logic [7:0] read_addr,
                            input int aw_delay, input int w_delay);
    axil_ticket = axil_ticket + 1;
    axil_last_write = write;
    axil_last_read = read;
    if (write && write_addr == REG_CTRL && write_data[1])
      irq_enable_bench <= 1'b1;
    m_do_write <= write;
    m_do_read <= read;
    m_write_addr <= write_addr;
    m_write_data <= write_data;
    m_read_addr <= read_addr;
    m_aw_delay <= aw_delay;
    m_w_delay <= w_delay;
    m_request <= axil_ticket;
  endtask

  task automatic axil_wait(output bit aborted);
    int waited;
    waited = 0;
    while (m_done != axil_ticket) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > AXIL_LIMIT) begin
        fail($sformatf("AXI4-Lite access (write %0h, read %0h) did not complete", m_write_addr, m_read_addr));
        finish_run();
      end
    end
    aborted = m_aborted;
    if (!aborted && axil_last_write && m_write_resp != 2'b00)
      fail($sformatf("bresp %0d for a write to %0h", m_write_resp, m_write_addr));
    if (!aborted && axil_last_read && m_read_resp != 2'b00)
      fail($sformatf("rresp %0d for a read of %0h", m_read_resp, m_read_addr));
    if (!aborted && axil_last_write && m_write_addr == REG_CTRL && !m_write_data[1])
      irq_enable_bench <= 1'b0;
  endtask

  // Register accesses of the sequence are made here, one at a time, so
  // that each call in the sequence stays small once Verilator inlines it.
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_BESIDE = 3;

  int op_request = 0;
  int op_done = 0;
  int op_ticket = 0;
  int op_kind = 0;
  logic [7:0] op_addr = '0;
  logic [31:0] op_data = '0;
  logic [31:0] op_mask = '0;
  logic [31:0] op_value = '0;
  int op_aw_delay = 0;
  int op_w_delay = 0;
  string op_label = "";
  logic [31:0] op_result = '0;

  always begin : register_agent
    bit aborted;
    @(posedge clk);
    if (op_request != op_done) begin
      if (op_kind == OP_WRITE)
        axil_start(1, 0, op_addr, op_data, 8'h00, op_aw_delay, op_w_delay);
      else if (op_kind == OP_BESIDE)
        axil_start(1, 1, op_addr, op_data, op_addr, 0, 0);
      else
        axil_start(0, 1, 8'h00, 32'h0, op_addr, 0, 0);
      axil_wait(aborted);
      if (aborted) begin
        fail($sformatf("%s: access to %0h lost to a reset", op_label, op_addr));
      end else if (op_kind == OP_EXPECT) begin
        if ((m_read_data & op_mask) != (op_value & op_mask))
          fail($sformatf("%s: register %0h reads %h, expected %h under mask %h",
                         op_label, op_addr, m_read_data, op_value, op_mask));
      end else if (op_kind == OP_BESIDE) begin
        if (m_aw_edge != m_ar_edge || m_w_edge != m_ar_edge)
          fail($sformatf("%s: write and read of %0h taken on control edges %0d, %0d and %0d, not together",
                         op_label, op_addr, m_aw_edge, m_w_edge, m_ar_edge));
        else if ((m_read_data & op_mask) != (op_value & op_mask))
          fail($sformatf("%s: read of %0h beside a write returns %h, expected the old %h",
                         op_label, op_addr, m_read_data, op_value));
      end
      op_result <= m_read_data;
      op_done <= op_request;
    end
  end

  task automatic register_op(input int kind, input logic [7:0] addr, input logic [31:0] data,
                             input logic [31:0] mask, input logic [31:0] value, input string label);
    op_ticket = op_ticket + 1;
    op_kind <= kind;
    op_addr <= addr;
    op_data <= data;
    op_mask <= mask;
    op_value <= value;
    op_label <= label;
    op_request <= op_ticket;
    @(posedge clk);
    while (op_done != op_ticket)
      @(posedge clk);
  endtask

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data);
    register_op(OP_WRITE, addr, data, '0, '0, "write");
  endtask

  // Three writes whose address and data streams run on their own, so the
  // data of one write waits at wready while the write before it is still
  // open. The master waits for exactly three responses and counts any other
  // as a violation.
  task automatic axil_write_burst(input logic [7:0] addr [3], input logic [31:0] data [3],
                                  input int aw_delay, input int b_delay);
    m_write_count <= 3;
    m_more_addr[0] <= addr[1];
    m_more_addr[1] <= addr[2];
    m_more_data[0] <= data[1];
    m_more_data[1] <= data[2];
    m_b_delay <= b_delay;
    op_aw_delay <= aw_delay;
    op_w_delay <= 0;
    register_op(OP_WRITE, addr[0], data[0], '0, '0, "write burst");
    m_write_count <= 1;
    m_b_delay <= 0;
    op_aw_delay <= 0;
  endtask

  task automatic axil_read(input logic [7:0] addr, output logic [31:0] data);
    register_op(OP_READ, addr, '0, '0, '0, "read");
    data = op_result;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string label);
    register_op(OP_EXPECT, addr, '0, mask, value, label);
  endtask

  // a write and a read of one register presented on the same control edge
  task automatic write_beside_read(input logic [7:0] addr, input logic [31:0] mask,
                                   input logic [31:0] old_value, input logic [31:0] write_value,
                                   input logic [31:0] new_value, input string label);
    register_op(OP_BESIDE, addr, write_value, mask, old_value, label);
    expect_reg(addr, mask, new_value, {label, ", value after the write"});
  endtask

  // case loading
  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"missing case file ", path});
      finish_run();
    end
    $fclose(fd);
  endtask

  function automatic int frame_rows(input logic [31:0] value);
    int h;
    h = int'(value[9:0]);
    return h < 2 ? 2 : h;
  endfunction

  task automatic load_case();
    string dir;
    int position;
    int kind;
    int channels;
    int bad;
    int errors_before;

    errors_before = errors;
    dir = {"tests/cases/", test_name, "/"};
    need_file({dir, "cfg.hex"});
    need_file({dir, "wgt.hex"});
    need_file({dir, "feat.hex"});
    need_file({dir, "res.hex"});
    need_file({dir, "log.hex"});
    need_file({dir, "rq.hex"});

    // bit 67 marks a word that the file did not fill
    for (int i = 0; i < CFG_WORDS; i++)
      cfg_mem[i] = '1;
    for (int i = 0; i < FEAT_MAX; i++)
      feat_mem[i] = '1;
    for (int i = 0; i < WGT_MAX; i++) begin
      wgt_mem[i] = '1;
      wgt_pause[i] = 0;
    end
    for (int i = 0; i < RES_MAX; i++)
      res_mem[i] = '1;
    for (int i = 0; i < QUEUE_MAX; i++) begin
      log_mem[i] = '1;
      rq_mem[i] = '1;
    end
    $readmemh({dir, "cfg.hex"}, cfg_mem);
    $readmemh({dir, "feat.hex"}, feat_mem);
    $readmemh({dir, "wgt.hex"}, wgt_mem);
    $readmemh({dir, "res.hex"}, res_mem);
    $readmemh({dir, "log.hex"}, log_mem);
    $readmemh({dir, "rq.hex"}, rq_mem);

    bad = -1;
    for (int i = CFG_WORDS - 1; i >= 0; i--)
      if (cfg_mem[i][67])
        bad = i;
    if (bad >= 0) begin
      fail($sformatf("%scfg.hex has no word %0d", dir, bad));
      finish_run();
    end

    frames = int'(cfg_mem[0][31:0]);
    layer[0] = cfg_mem[1][31:0];
    height[0] = cfg_mem[2][31:0];
    layer[1] = cfg_mem[3][31:0];
    height[1] = cfg_mem[4][31:0];
    fault_value = cfg_mem[5][31:0];
    wgt_early = int'(cfg_mem[6][31:0]);
    wgt_total = int'(cfg_mem[7][31:0]);
    feat_total = int'(cfg_mem[8][31:0]);
    res_total = int'(cfg_mem[9][31:0]);
    ctrl_value = cfg_mem[14][31:0];
    columns = int'(cfg_mem[17][31:0]);
    expect_case();

    if (frames < 1 || frames > 2 || columns < 1 || columns > 16) begin
      fail($sformatf("%scfg.hex gives %0d frames and C %0d", dir, frames, columns));
      finish_run();
    end
    row_beats = STRIPE * columns;
    for (int f = 0; f < 2; f++) begin
      rows[f] = frame_rows(height[f]);
      cin[f] = 8 * (int'(layer[f][1:0]) + 1);
    end
    feat_frame0 = WIDTH * (cin[0] / 8) * rows[0];
    res_frame0 = row_beats * rows[0];

    if (feat_total != feat_frame0 + (frames == 2 ? WIDTH * (cin[1] / 8) * rows[1] : 0))
      fail($sformatf("%0d feature beats do not match LAYER and HEIGHT", feat_total));
    if (res_total != res_frame0 + (frames == 2 ? row_beats * rows[1] : 0))
      fail($sformatf("%0d result beats do not match HEIGHT and C", res_total));
    if (feat_total > FEAT_MAX || res_total > RES_MAX || wgt_total > WGT_EXTRA || wgt_early > wgt_total)
      fail("case is larger than the bench memories");
    if (exp_log > QUEUE_DEPTH || exp_rq > QUEUE_DEPTH)
      fail("case expects more queue entries than the queues hold");
    if (errors > errors_before)
      finish_run();

    bad = -1;
    for (int i = feat_total - 1; i >= 0; i--)
      if (feat_mem[i][67:65] != 0)
        bad = i;
    if (bad >= 0)
      fail($sformatf("feat.hex ends before beat %0d", bad));
    bad = -1;
    for (int i = wgt_total - 1; i >= 0; i--)
      if (wgt_mem[i][67:65] != 0)
        bad = i;
    if (bad >= 0)
      fail($sformatf("wgt.hex ends before beat %0d", bad));
    bad = -1;
    for (int i = res_total - 1; i >= 0; i--)
      if (res_mem[i][67:66] != 0)
        bad = i;
    if (bad >= 0)
      fail($sformatf("res.hex ends before beat %0d", bad));
    bad = -1;
    for (int i = 0; i < exp_log; i++)
      if (log_mem[i][67])
        bad = i;
    for (int i = 0; i < exp_rq; i++)
      if (rq_mem[i][67])
        bad = i;
    if (bad >= 0)
      fail("log.hex or rq.hex holds fewer entries than cfg.hex gives");
    if (errors > errors_before)
      finish_run();

    // packet map
    packets = 0;
    position = 0;
    while (position < wgt_total && packets < 256) begin
      kind = int'(wgt_mem[position][63:60]);
      channels = int'(wgt_mem[position][4:0]) + 1;
      packet_start[packets] = position;
      packet_kind[packets] = kind;
      packet_set[packets] = int'(wgt_mem[position][57:56]);
      packets = packets + 1;
      position = position + 1 + ((kind == 1 || kind == 2) ? 2 * channels : 0);
    end
    if (position != wgt_total)
      fail($sformatf("weight packets end at beat %0d, not at %0d", position, wgt_total));

    note($sformatf("case %s: %0d frames, CIN %0d, H %0d, %0d feature, %0d weight, %0d result beats",
                   test_name, frames, cin[0], rows[0], feat_total, wgt_total, res_total));
  endtask

  task automatic expect_case();
    exp_log = int'(cfg_mem[10][31:0]);
    exp_replays = int'(cfg_mem[11][31:0]);
    exp_uncorrected = int'(cfg_mem[12][31:0]);
    exp_rq = int'(cfg_mem[13][31:0]);
    exp_sticky = cfg_mem[15][3:0];
    exp_tile_faults = int'(cfg_mem[16][31:0]);
  endtask

  // A corrected fault leaves no trace, so the case without its fault
  // expects the same result stream and nothing else.
  task automatic expect_clean();
    exp_log = 0;
    exp_replays = 0;
    exp_uncorrected = 0;
    exp_rq = 0;
    exp_sticky = cfg_mem[15][3:0] & 4'b0011;
    exp_tile_faults = 0;
  endtask

  // waits
  task automatic settle();
    repeat (2) @(posedge clk);
  endtask

  // Returns on a control edge: the edge it is called on if that is one, else
  // the next. Like the master it reads ctrl_phase as it was before the edge,
  // so it is called on a core edge.
  task automatic at_control_edge();
    while (ctrl_phase !== 1'b1)
      @(posedge clk);
  endtask

  task automatic wait_control_edges(input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge clk);
      if (ctrl_phase)
        seen = seen + 1;
    end
  endtask

  task automatic wait_features(input int count);
    while (feat_index < count)
      @(posedge clk);
  endtask

  task automatic wait_weights(input int stop);
    while (wgt_index < stop)
      @(posedge clk);
  endtask

  task automatic wait_results(input int count);
    while (res_count < count)
      @(posedge clk);
  endtask

  // a flag that crosses from the core has no stated latency, so it is polled
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    axil_read(REG_STATUS, status);
    while ((status & mask) != value && polls < POLL_LIMIT) begin
      axil_read(REG_STATUS, status);
      polls = polls + 1;
    end
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", label, status, value, mask));
  endtask

  task automatic expect_irq(input logic level, input string label);
    wait_control_edges(IRQ_SETTLE_EDGES);
    if (irq != level)
      fail($sformatf("%s: irq is %b, expected %b", label, irq, level));
  endtask

  // sources
  task automatic feat_start(input int first, input int stop, input int gap);
    feat_ticket = feat_ticket + 1;
    feat_first <= first;
    feat_stop <= stop;
    feat_gap <= gap;
    feat_enable <= 1'b1;
    feat_restart <= feat_ticket;
  endtask

  task automatic wgt_start(input int first, input int stop, input int gap);
    wgt_ticket = wgt_ticket + 1;
    wgt_first <= first;
    wgt_stop <= stop;
    wgt_gap <= gap;
    wgt_enable <= 1'b1;
    wgt_restart <= wgt_ticket;
  endtask

  task automatic results_start();
    res_restart <= res_restart + 1;
    res_limit <= res_total;
    res_block <= 1'b0;
    res_check_enable <= 1'b1;
  endtask

  // resets
  // The first reset starts from an unknown state, so the port checks of a
  // reset begin after it. Both resets fall and rise together, on control
  // edges.
  task automatic power_up();
    phase_check <= 1'b0;
    reset_checks <= 1'b0;
    irq_enable_bench <= 1'b0;
    res_check_enable <= 1'b0;
    feat_enable <= 1'b0;
    wgt_enable <= 1'b0;
    at_control_edge();
    rst_n <= 1'b0;
    axil_aresetn <= 1'b0;
    repeat (2 * RESET_CYCLES) @(posedge clk);
    at_control_edge();
    $asserton;
    phase_check <= 1'b1;
    rst_n <= 1'b1;
    axil_aresetn <= 1'b1;
    repeat (RESET_EXIT_CYCLES + 4) @(posedge clk);
    reset_checks <= 1'b1;
  endtask

  // Starts are in core edges from now and -1 leaves that reset alone. rst_n
  // falls and rises on the edges given. axil_aresetn changes only on control
  // edges: it falls on the first one from ctrl_start on and rises on the
  // first one at least ctrl_length core edges after its fall, so either may
  // come a core edge later than given, or two in a stretched control cycle.
  // The task returns on the edge that releases the last reset. With rearm set
  // both sources restart one edge earlier, so the first weight and feature
  // beats are presented in the first cycle after the release; ctrl_phase in
  // the cycle before that edge tells whether it is a control edge. A phase
  // of 0 or 1 is the ctrl_phase of the first core cycle with rst_n low.
  task automatic apply_resets(input int core_start, input int core_length,
                              input int ctrl_start, input int ctrl_length,
                              input bit rearm, input int phase);
    int core_end;
    int ctrl_fall;
    int ctrl_rise;
    bit ctrl_done;
    bit rearmed;
    core_end = core_start >= 0 ? core_start + core_length : -1;
    ctrl_fall = -1;
    ctrl_rise = -1;
    ctrl_done = ctrl_start < 0;
    rearmed = !rearm;
    for (int t = 0; ; t++) begin
      if (phase >= 0 && core_start >= 0 && t == core_start + 1 && ctrl_phase != 1'(phase))
        fail($sformatf("reset meant to start in control phase %0d started in phase %b", phase, ctrl_phase));
      if (t == core_start)
        rst_n <= 1'b0;
      if (t == core_end)
        rst_n <= 1'b1;
      if (ctrl_phase === 1'b1 && !ctrl_done) begin
        if (ctrl_fall < 0 && t >= ctrl_start) begin
          axil_aresetn <= 1'b0;
          irq_enable_bench <= 1'b0;
          ctrl_fall = t;
        end else if (ctrl_fall >= 0 && t >= ctrl_fall + ctrl_length) begin
          axil_aresetn <= 1'b1;
          ctrl_rise = t;
          ctrl_done = 1;
        end
      end
      if (core_start >= 0 && t == core_start + RESULT_ENTRY_EDGES)
        res_block <= 1'b1;
      if (t >= core_end && ctrl_done)
        break;
      if (!rearmed) begin
        @(negedge clk);
        if (t + 1 >= core_end &&
            (ctrl_done || (ctrl_fall >= 0 && t + 1 >= ctrl_fall + ctrl_length && ctrl_phase === 1'b1))) begin
          wgt_start(0, wgt_early, 0);
          feat_start(0, feat_total, 0);
          rearmed = 1;
        end
      end
      @(posedge clk);
    end
    if (core_start >= 0)
      note($sformatf("rst_n low for %0d core cycles", core_length));
    if (ctrl_fall >= 0)
      note($sformatf("axil_aresetn low for %0d core cycles", ctrl_rise - ctrl_fall));
  endtask

  // both resets fall together on a control edge, and rise together
  task automatic reset_both();
    at_control_edge();
    apply_resets(0, RESET_CYCLES, 0, RESET_CYCLES, 0, -1);
    repeat (RESET_EXIT_CYCLES + 4) @(posedge clk);
  endtask

  // The master follows ctrl_phase, so a transfer is lost when ctrl_phase
  // marks the wrong edges. Such a loss is reported and the power-up check
  // ends, and the next power-up resets the master.
  task automatic power_up_access(input bit write, input logic [7:0] addr, input logic [31:0] value,
                                 input logic [31:0] mask, inout bit ok);
    int waited;
    string kind;
    if (!ok)
      return;
    kind = write ? "write" : "read";
    axil_start(write, !write, addr, value, addr, 0, 0);
    waited = 0;
    while (m_done != axil_ticket && waited < POWER_ACCESS_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (m_done != axil_ticket) begin
      fail($sformatf("after power-up, %s of %0h lost: no response within %0d cycles", kind, addr,
                     POWER_ACCESS_LIMIT));
      ok = 0;
    end else if (!write && (m_read_data & mask) != (value & mask)) begin
      fail($sformatf("after power-up, register %0h reads %h, expected %h under mask %h", addr, m_read_data, value,
                     mask));
    end
  endtask

  // Both resets are low from time 0 with clk running. A run given
  // +verilator+rand+reset+2 starts every flop from a random value, as
  // silicon does. rst_n rises after 16 to 23 core cycles and axil_aresetn on
  // the first edge from there that ctrl_phase marks. The responses are then
  // held by a random rready and bready.
  task automatic test_power_up();
    int length;
    bit ok;
    logic [31:0] value;
    length = RESET_CYCLES + int'($urandom_range(7));
    while (cycle < longint'(length))
      @(posedge clk);
    rst_n <= 1'b1;
    at_control_edge();
    axil_aresetn <= 1'b1;
    $asserton;
    phase_check <= 1'b1;
    note($sformatf("power-up: rst_n low for %0d core cycles, axil_aresetn for %0d", length, int'(cycle)));
    repeat (RESET_EXIT_CYCLES + 4) @(posedge clk);
    reset_checks <= 1'b1;

    m_ready_random <= 1'b1;
    ok = 1;
    power_up_access(0, REG_ID, {ID_CODE, 8'(columns)}, MASK_ALL, ok);
    value = $urandom & MASK_LAYER;
    power_up_access(1, REG_LAYER, value, MASK_ALL, ok);
    power_up_access(0, REG_LAYER, value, MASK_LAYER, ok);
    value = $urandom & MASK_HEIGHT;
    power_up_access(1, REG_HEIGHT, value, MASK_ALL, ok);
    power_up_access(0, REG_HEIGHT, value, MASK_HEIGHT, ok);
    m_ready_random <= 1'b0;
    if (phase_misses > 0)
      note($sformatf("after power-up, %0d AXI4-Lite output changes on core edges that ctrl_phase marks as core-only",
                     phase_misses));
  endtask

  // case sequence
  task automatic write_prologue(input logic [31:0] fault);
    expect_reg(REG_ID, MASK_ALL, {ID_CODE, 8'(columns)}, "ID against the C of the case");
    axil_write(REG_FAULT, fault);
    axil_write(REG_CTRL, ctrl_value);
    axil_write(REG_LAYER, layer[0]);
    axil_write(REG_HEIGHT, height[0]);
  endtask

  task automatic second_frame_registers();
    wait_status(32'h0000_0001, 32'h0000_0001, "STATUS.BUSY in the first frame");
    axil_write(REG_LAYER, layer[1]);
    axil_write(REG_HEIGHT, height[1]);
    if (feat_index > feat_frame0)
      fail("bench wrote the second frame's registers after that frame had started");
  endtask

  // from the first feature beat to the last result beat, with the early
  // weights already in
  task automatic run_frames(input int feat_gap_percent, input int wgt_gap_percent);
    feat_start(0, feat_total, feat_gap_percent);
    settle();
    wait_features(1);
    stall_enable <= 1'b1;
    if (wgt_total > wgt_early)
      wgt_start(wgt_early, wgt_total, wgt_gap_percent);
    if (frames == 2)
      second_frame_registers();
    wait_features(feat_total);
    stall_enable <= 1'b0;
    wait_results(res_total);
    settle();
    wait_weights(wgt_total);
  endtask

  task automatic play_case(input logic [31:0] fault, input int feat_gap_percent, input int wgt_gap_percent);
    results_start();
    run_job(JOB_PROLOGUE, fault, "");
    wgt_start(0, wgt_early, wgt_gap_percent);
    settle();
    wait_weights(wgt_early);
    run_frames(feat_gap_percent, wgt_gap_percent);
  endtask

  // A fault logged before the last output row is followed by more result
  // beats, and the first of them must carry res_tuser.
  function automatic bit early_tile_fault();
    bit found;
    found = 0;
    if (frames == 1 && exp_uncorrected == 0)
      for (int i = 0; i < exp_log; i++)
        if (int'(log_mem[i][24:15]) <= rows[0] - 2)
          found = 1;
    return found;
  endfunction

  task automatic check_counts();
    logic [31:0] status;
    wait_status(32'h0000_0001, 32'h0, "STATUS.BUSY after the last result");
    repeat (TILE_WAIT_CYCLES) @(posedge clk);

    expect_reg(REG_COUNT, MASK_ALL, {16'(exp_uncorrected), 16'(exp_replays)}, "COUNT {UNCORRECTED, REPLAYS}");
    axil_read(REG_STATUS, status);
    if (status[11:8] != exp_sticky)
      fail($sformatf("STATUS[11:8] is %b, expected %b", status[11:8], exp_sticky));
    if (status[1] != (exp_log > 0) || status[2] != (exp_rq > 0) || status[0])
      fail($sformatf("STATUS[2:0] is %b with %0d log and %0d queue entries expected", status[2:0], exp_log, exp_rq));
    if (res_tuser_extra > exp_tile_faults)
      fail($sformatf("%0d beats with res_tuser beyond the uncorrected groups, for %0d tile-end faults",
                     res_tuser_extra, exp_tile_faults));
    if (res_tuser_extra == 0 && early_tile_fault())
      fail("no res_tuser flag for a tile-end fault logged before the last row");
    expect_irq(irq_enable_bench && (status[1] || status[10] || status[11]), "irq at the end of the case");
  endtask

  task automatic check_log_entry(input int i);
    expect_reg(REG_ERR_LOG0, MASK_ALL, log_mem[i][31:0], $sformatf("ERR_LOG0 entry %0d", i));
    expect_reg(REG_ERR_LOG1, MASK_ERR_LOG1, log_mem[i][63:32], $sformatf("ERR_LOG1 entry %0d", i));
  endtask

  task automatic check_queues();
    if (exp_rq > 0)
      expect_reg(REG_RECOMPUTE, MASK_RECOMPUTE, rq_mem[0][31:0], "RECOMPUTE entry 0");
    for (int i = 0; i < exp_log; i++) begin
      check_log_entry(i);
      axil_write(REG_POP, 32'h1);
    end
    expect_reg(REG_ERR_LOG0, MASK_VALID, 32'h0, "ERR_LOG0 after the log is emptied");
    for (int i = 0; i < exp_rq; i++) begin
      expect_reg(REG_RECOMPUTE, MASK_RECOMPUTE, rq_mem[i][31:0], $sformatf("RECOMPUTE entry %0d", i));
      axil_write(REG_POP, 32'h2);
    end
    expect_reg(REG_RECOMPUTE, MASK_VALID, 32'h0, "RECOMPUTE after the queue is emptied");
    expect_reg(REG_STATUS, 32'h0000_0007, 32'h0, "STATUS after both queues are emptied");
  endtask

  task automatic clear_sticky();
    axil_write(REG_STATUS, 32'h0000_0f00);
    expect_reg(REG_STATUS, 32'h0000_0f07, 32'h0, "STATUS after write-one-to-clear");
    expect_irq(1'b0, "irq after the queues and flags are cleared");
  endtask


  task automatic check_reset_values(input bit frame_running, input string label);
    logic [31:0] status;
    expect_reg(REG_CTRL, MASK_CTRL, 32'h0, {label, ", CTRL"});
    expect_reg(REG_LAYER, MASK_LAYER, 32'h0, {label, ", LAYER"});
    expect_reg(REG_HEIGHT, MASK_HEIGHT, 32'h0, {label, ", HEIGHT"});
    expect_reg(REG_FAULT, MASK_FAULT, 32'h0, {label, ", FAULT"});
    expect_reg(REG_COUNT, MASK_ALL, 32'h0, {label, ", COUNT"});
    expect_reg(REG_ERR_LOG0, MASK_VALID, 32'h0, {label, ", ERR_LOG0"});
    expect_reg(REG_ERR_LOG1, MASK_VALID, 32'h0, {label, ", ERR_LOG1"});
    expect_reg(REG_RECOMPUTE, MASK_VALID, 32'h0, {label, ", RECOMPUTE"});
    expect_reg(REG_ID, MASK_ALL, {ID_CODE, 8'(columns)}, {label, ", ID"});
    axil_read(REG_STATUS, status);
    if (status[11:1] != 0)
      fail($sformatf("%s, STATUS reads %h", label, status));
    if (frame_running && res_count < res_total - row_beats && !status[0])
      fail($sformatf("%s, STATUS.BUSY low with a frame in flight", label));
    if (!frame_running && status[0])
      fail($sformatf("%s, STATUS.BUSY high with no frame", label));
  endtask

  // The end checks run in their own process for the same reason as the
  // register accesses.
  localparam int JOB_COUNTS = 0;
  localparam int JOB_QUEUES = 1;
  localparam int JOB_CLEAR = 2;
  localparam int JOB_RESET_VALUES = 3;
  localparam int JOB_PROLOGUE = 4;

  int job_request = 0;
  int job_done = 0;
  int job_ticket = 0;
  int job_kind = 0;
  logic [31:0] job_value = '0;
  string job_label = "";

  always begin : job_runner
    @(posedge clk);
    if (job_request != job_done) begin
      if (job_kind == JOB_COUNTS)
        check_counts();
      else if (job_kind == JOB_QUEUES)
        check_queues();
      else if (job_kind == JOB_CLEAR)
        clear_sticky();
      else if (job_kind == JOB_RESET_VALUES)
        check_reset_values(job_value[0], job_label);
      else
        write_prologue(job_value);
      job_done <= job_request;
    end
  end

  task automatic run_job(input int kind, input logic [31:0] value, input string label);
    job_ticket = job_ticket + 1;
    job_kind <= kind;
    job_value <= value;
    job_label <= label;
    job_request <= job_ticket;
    @(posedge clk);
    while (job_done != job_ticket)
      @(posedge clk);
  endtask

  task automatic check_end();
    run_job(JOB_COUNTS, '0, "");
    run_job(JOB_QUEUES, '0, "");
    run_job(JOB_CLEAR, '0, "");
  endtask

  // weights for sets that the case does not run with
  task automatic build_packet(input int base, input int kind, input int set, input int channels,
                              input int last_at, output int length);
    logic [63:0] header;
    logic [63:0] data;
    header = '0;
    header[63:60] = 4'(kind);
    header[57:56] = 2'(set);
    header[4:0] = 5'(channels - 1);
    length = 1 + 2 * channels;
    for (int i = 0; i < length; i++) begin
      data = i == 0 ? header : {$urandom, $urandom};
      wgt_mem[base + i] = {3'b000, i == last_at, data};
    end
  endtask

  // mean group period from the first beat of row 1 to that of the last row
  task automatic report_group_cycles(input string figure, input real limit);
    real mean;
    if (rows[0] < 3) begin
      fail($sformatf("%s needs at least three rows", figure));
    end else begin
      mean = real'(row_cycle[rows[0] - 1] - row_cycle[1]) / real'((rows[0] - 2) * STRIPE);
      $display("FIGURE %s %0.2f", figure, mean);
      if (mean > limit)
        fail($sformatf("%0.2f cycles a group over the steady rows at CIN %0d, limit %0.1f", mean, cin[0], limit));
    end
  endtask

  // tests
  task automatic test_workload();
    power_up();
    res_mode <= 0;
    play_case(fault_value, 0, 0);
    check_end();
    report_group_cycles("group_cycles", GROUP_CYCLES_GOAL);
  endtask

  task automatic test_plain(input int feat_gap_percent, input int wgt_gap_percent, input int ready_percent);
    power_up();
    res_mode <= ready_percent < 100 ? 1 : 0;
    res_ready_percent <= ready_percent;
    play_case(fault_value, feat_gap_percent, wgt_gap_percent);
    check_end();
  endtask

  // the case without its fault, then with it
  task automatic test_replay();
    int clean_stall;
    int fault_stall;
    int group_time;
    if (exp_replays != 1 || exp_uncorrected != 0 || fault_value == 0)
      fail($sformatf("case must hold one corrected replay, it gives %0d replays and %0d uncorrected",
                     exp_replays, exp_uncorrected));
    power_up();
    res_mode <= 0;

    expect_clean();
    play_case(32'h0, 0, 0);
    clean_stall = stall_longest;
    check_end();
    if (cin[0] == 16)
      report_group_cycles("group_cycles_cin16", GROUP_CYCLES_CIN16_LIMIT);

    reset_both();
    expect_case();
    play_case(fault_value, 0, 0);
    fault_stall = stall_longest;
    check_end();

    group_time = cin[0] > columns ? cin[0] : columns;
    note($sformatf("longest feature stall %0d cycles without the fault, %0d with it", clean_stall, fault_stall));
    if (fault_stall < group_time || fault_stall <= clean_stall)
      fail($sformatf("feature stream not held for the replay: longest stall %0d cycles, %0d without the fault",
                     fault_stall, clean_stall));
  endtask

  // A pointwise packet for the set in use follows the first feature beat.
  // Only its header is taken while the frame runs.
  task automatic test_backpressure();
    int length;
    int taken;
    if (frames != 1 || wgt_total != wgt_early)
      fail("backpressure case must be one frame with all its weights ahead of it");
    power_up();
    res_mode <= 1;
    res_ready_percent <= 60;
    res_hold_at <= res_total - row_beats;
    build_packet(WGT_EXTRA, 2, int'(layer[0][9:8]), cin[0], 2 * cin[0], length);

    results_start();
    run_job(JOB_PROLOGUE, fault_value, "");
    wgt_start(0, wgt_early, 20);
    settle();
    wait_weights(wgt_early);
    feat_start(0, feat_total, 10);
    settle();
    wait_features(1);
    wgt_start(WGT_EXTRA, WGT_EXTRA + length, 20);
    wait_features(feat_total);
    wait_results(res_total - row_beats);
    settle();
    if (!res_hold_done)
      fail("res_tready was never held low at the last row");
    repeat (HOLD_CYCLES / 2) @(posedge clk);
    taken = wgt_index - WGT_EXTRA;
    if (taken != 1)
      fail($sformatf("%0d beats of a packet for the pointwise set in use taken while the frame runs", taken));
    wait_results(res_total);
    settle();
    wait_weights(WGT_EXTRA + length);
    check_end();
  endtask

  // A pointwise packet into the set of frame 0, sent after its first
  // feature beat, brings new weights for frame 1. The column engines read
  // that set for the last tiles after the last verdict, so the payload must
  // wait past the last result beat by about the engine's CIN / 2 x C cycles,
  // and a payload let in early would also show as false COLUMN entries.
  task automatic test_reload();
    int held;
    int engine_cycles;
    if (frames != 2 || wgt_total == wgt_early || layer[1][9:8] != layer[0][9:8])
      fail("reload case must be two frames on one pointwise set, with its new weights sent late");
    power_up();
    res_mode <= 0;
    results_start();
    run_job(JOB_PROLOGUE, fault_value, "");
    wgt_start(0, wgt_early, 0);
    settle();
    wait_weights(wgt_early);

    wgt_watch <= wgt_early + 1;
    feat_start(0, feat_frame0, 0);
    settle();
    wait_features(1);
    wgt_start(wgt_early, wgt_total, 0);
    second_frame_registers();
    wait_results(res_frame0);
    wait_weights(wgt_total);
    settle();

    // one channel pair of C cycles is allowed for the last beats of the
    // frame and the drain of its last pixel
    held = int'(wgt_watch_cycle - res_frame0_cycle);
    engine_cycles = (cin[0] / 2 - 1) * columns;
    note($sformatf("payload of the held packet taken %0d cycles after the last result of frame 0", held));
    if (held < engine_cycles)
      fail($sformatf("payload taken %0d cycles after the last result, while the column engines need %0d",
                     held, engine_cycles));

    // every packet of frame 1 is in before its first beat
    feat_start(feat_frame0, feat_total, 0);
    wait_features(feat_total);
    wait_results(res_total);
    settle();
    check_end();
  endtask

  // later weights go into sets that frame 0 does not use
  task automatic test_layers();
    bit free_sets;
    if (frames != 2)
      fail("layers case must hold two frames");
    power_up();
    res_mode <= 1;
    res_ready_percent <= 85;
    play_case(fault_value, 10, 10);

    free_sets = wgt_total > wgt_early;
    for (int p = 0; p < packets; p++) begin
      if (packet_start[p] >= wgt_early) begin
        if (packet_kind[p] == 1 && packet_set[p] % 2 == int'(layer[0][4]))
          free_sets = 0;
        if (packet_kind[p] == 2 && packet_set[p] == int'(layer[0][9:8]))
          free_sets = 0;
      end
    end
    if (!free_sets)
      fail("layers case sends no weights for free sets during the first frame");
    else if (wgt_accept_cycle >= res_frame0_cycle)
      fail("weights for free sets were held until the first frame ended");
    check_end();
  endtask

  // one reset in mid-traffic, then the case again from the start
  task automatic reset_scenario(input int scenario);
    bit core;
    bit control;
    int phase;
    int core_start;
    int ctrl_start;
    int core_length;
    int ctrl_length;
    int kind;
    int probe_length;
    int accepted_after;
    bit aborted;
    string label;
    bit fixed;
    bit stall;
    int stall_edge;

    core_start = 0;
    ctrl_start = 0;
    core_length = RESET_CYCLES;
    ctrl_length = RESET_CYCLES;
    phase = scenario % 2;
    fixed = scenario < 9;
    stall = 0;
    stall_edge = 0;
    if (scenario < 6) begin
      kind = scenario / 2;
      core_start = phase;
    end else if (scenario < 9) begin
      // A result beat is stalled into the reset. res_tready rises on core
      // edge k + stall_edge, the last edge that can take it (6), the first
      // that must not (7), or after a control reset that must keep it (8).
      kind = scenario == 6 ? 0 : (scenario == 7 ? 2 : 1);
      stall = 1;
      stall_edge = scenario == 6 ? RESULT_ENTRY_EDGES - 1 : (scenario == 7 ? RESULT_ENTRY_EDGES : 0);
      core_start = phase;
    end else begin
      kind = int'($urandom_range(2));
      core_length = RESET_CYCLES + int'($urandom_range(24));
      ctrl_length = RESET_CYCLES + int'($urandom_range(24));
      core_start = int'($urandom_range(8));
      ctrl_start = int'($urandom_range(8));
    end
    core = kind != 1;
    control = kind != 0;
    if (kind == 0)
      label = $sformatf("reset %0d (rst_n)", scenario);
    else if (kind == 1)
      label = $sformatf("reset %0d (axil_aresetn)", scenario);
    else
      label = $sformatf("reset %0d (rst_n and axil_aresetn)", scenario);
    note({label, " starts"});

    // res_tready at random for the random start
    res_mode <= fixed ? 0 : 1;
    res_ready_percent <= 50;
    if (!fixed && core)
      note($sformatf("%s, rst_n falls %0d core edges after the start, for %0d cycles", label, core_start, core_length));
    if (!fixed && control)
      note($sformatf("%s, axil_aresetn falls %0d or more core edges after the start, for %0d or more cycles",
                     label, ctrl_start, ctrl_length));

    // a frame in flight and a weight packet into the free tap set
    results_start();
    feat_start(0, feat_total, 0);
    settle();
    wait_features(1);
    build_packet(WGT_EXTRA, 1, 1 - int'(layer[0][4]), 32, 64, probe_length);
    wgt_start(WGT_EXTRA, WGT_EXTRA + probe_length, 0);
    settle();
    if (fixed)
      wait_features(feat_total / 2);
    else
      repeat (40 + int'($urandom_range(1200))) @(posedge clk);

    if (stall) begin
      res_stall_edge <= stall_edge;
      res_stall <= 1'b1;
      while (!(res_tvalid && !res_tready))
        @(posedge clk);
    end

    // EN is cleared first so that the rerun waits for its weights
    if (core)
      axil_write(REG_CTRL, ctrl_value & ~32'h1);
    // Scenarios 0 to 8 start on a control edge, in phase 0 one control cycle
    // later than in phase 1. In phase 1 rst_n falls one core edge after the
    // start, and both pin registers take their resets on the same control
    // edge. axil_aresetn falls on the start edge in both phases, so a control
    // reset alone differs between them only in its place against the read.
    axil_start(0, 1, 8'h00, 32'h0, REG_STATUS, 0, 0);
    wait_control_edges(1);
    if (fixed && phase == 0) begin
      @(posedge clk);
      at_control_edge();
    end
    note($sformatf("%s, at the reset: feature beat %0d of %0d, probe weight beat %0d of %0d, res_tvalid %b, res_tready %b",
                   label, feat_index, feat_total, wgt_index - WGT_EXTRA, probe_length, res_tvalid,
                   res_tready));
    apply_resets(core ? core_start : -1, core_length, control ? ctrl_start : -1, ctrl_length, core,
                 fixed ? phase : -1);
    if (stall && core) begin
      if (!res_entry_stalled)
        fail({label, ", no result beat stalled on the first core reset edge"});
      else if (res_entry_taken != (stall_edge < RESULT_ENTRY_EDGES ? RESULT_ENTRY_EDGES - 1 : -1))
        fail($sformatf("%s, last result beat of the reset taken %s, expected %s", label,
                       taken_text(res_entry_taken),
                       taken_text(stall_edge < RESULT_ENTRY_EDGES ? RESULT_ENTRY_EDGES - 1 : -1)));
    end
    if (stall && !core && !(res_tvalid && !res_tready))
      fail({label, ", stalled result beat lost to the control reset"});
    res_stall <= 1'b0;
    if (m_done != axil_ticket)
      fail({label, ", read across the reset still open at its end"});
    else if (!control && m_aborted)
      fail({label, ", read lost to a core reset alone"});

    // every port in the first cycle after the release
    axil_start(0, 1, 8'h00, 32'h0, REG_LAYER, 0, 0);
    if (core) begin
      accepted_after = 0;
      for (int t = 1; t <= RESET_EXIT_CYCLES + 1 && accepted_after == 0; t++) begin
        @(posedge clk);
        if (wgt_tvalid && wgt_tready)
          accepted_after = t;
      end
      if (accepted_after == 0)
        fail({label, ", first weight beat not taken within the reset exit time"});
    end
    axil_wait(aborted);
    if (aborted)
      fail({label, ", first read after the reset lost"});
    else if (control && (m_read_data & MASK_LAYER) != 0)
      fail($sformatf("%s, LAYER reads %h after the control reset", label, m_read_data));
    else if (!control && (m_read_data & MASK_LAYER) != (layer[0] & MASK_LAYER))
      fail($sformatf("%s, LAYER reads %h after a core reset alone", label, m_read_data));

    if (!core) begin
      // the frame completes with the configuration it started with
      run_job(JOB_RESET_VALUES, 32'h1, label);
      wait_features(feat_total);
      wait_results(res_total);
      wait_weights(WGT_EXTRA + probe_length);
      expect_clean();
      check_end();

      feat_start(0, feat_total, 0);
      repeat (200) @(posedge clk);
      if (feat_index != 0)
        fail({label, ", feature beat taken while CTRL.EN is 0"});
      results_start();
      axil_write(REG_FAULT, fault_value);
      axil_write(REG_LAYER, layer[0]);
      axil_write(REG_HEIGHT, height[0]);
      axil_write(REG_CTRL, ctrl_value);
      wait_features(feat_total);
      wait_results(res_total);
    end else begin
      // the weights are gone, so the case is loaded again
      if (control) begin
        run_job(JOB_RESET_VALUES, 32'h0, label);
      end else begin
        expect_reg(REG_CTRL, MASK_CTRL, ctrl_value & ~32'h1, {label, ", CTRL kept"});
        expect_reg(REG_HEIGHT, MASK_HEIGHT, height[0], {label, ", HEIGHT kept"});
        expect_reg(REG_FAULT, MASK_FAULT, fault_value, {label, ", FAULT kept"});
        expect_reg(REG_STATUS, 32'h0000_0001, 32'h0, {label, ", STATUS.BUSY after the core reset"});
      end
      wait_weights(wgt_early);
      if (feat_index != 0)
        fail({label, ", feature beat taken while CTRL.EN is 0"});
      results_start();
      axil_write(REG_FAULT, fault_value);
      axil_write(REG_LAYER, layer[0]);
      axil_write(REG_HEIGHT, height[0]);
      axil_write(REG_CTRL, ctrl_value);
      wait_features(1);
      if (wgt_total > wgt_early)
        wgt_start(wgt_early, wgt_total, 0);
      wait_features(feat_total);
      wait_results(res_total);
      settle();
      wait_weights(wgt_total);
    end
    expect_case();
    check_end();
    note({label, " done"});
  endtask

  task automatic test_resets();
    if (frames != 1 || fault_value != 0)
      fail("resets case must be a single frame without a fault");
    power_up();
    res_mode <= 0;
    play_case(fault_value, 0, 0);
    check_end();
    for (int scenario = 0; scenario < 10; scenario++)
      reset_scenario(scenario);
  endtask

  task automatic test_register_file();
    logic [31:0] value;
    logic [31:0] other;
    logic [7:0] burst_addr [3];
    logic [31:0] burst_data [3];

    run_job(JOB_RESET_VALUES, 32'h0, "after power-up");
    for (int addr = 'h2c; addr <= 'hfc; addr += 4)
      expect_reg(8'(addr), MASK_ALL, 32'h0, "unmapped address");

    // address and data in either order, strobes ignored
    for (int order = 0; order < 3; order++) begin
      value = $urandom & MASK_LAYER;
      op_aw_delay <= order == 1 ? 3 : 0;
      op_w_delay <= order == 2 ? 3 : 0;
      axil_write(REG_LAYER, value);
      expect_reg(REG_LAYER, MASK_LAYER, value, $sformatf("LAYER written in order %0d", order));
    end
    op_aw_delay <= 0;
    op_w_delay <= 0;

    // overlapped writes, data ahead of the address and then with bready held low
    burst_addr[0] = REG_LAYER;
    burst_addr[1] = REG_HEIGHT;
    burst_addr[2] = REG_FAULT;
    for (int order = 0; order < 2; order++) begin
      burst_data[0] = $urandom & MASK_LAYER;
      burst_data[1] = $urandom & MASK_HEIGHT;
      burst_data[2] = $urandom & MASK_FAULT & ~32'h1;
      axil_write_burst(burst_addr, burst_data, order == 0 ? 4 : 0, order == 0 ? 0 : 10);
      expect_reg(REG_LAYER, MASK_LAYER, burst_data[0], $sformatf("LAYER after write burst %0d", order));
      expect_reg(REG_HEIGHT, MASK_HEIGHT, burst_data[1], $sformatf("HEIGHT after write burst %0d", order));
      expect_reg(REG_FAULT, MASK_FAULT, burst_data[2], $sformatf("FAULT after write burst %0d", order));
    end

    m_write_strobe <= 4'h0;
    value = $urandom & MASK_HEIGHT;
    axil_write(REG_HEIGHT, value);
    m_write_strobe <= 4'hf;
    expect_reg(REG_HEIGHT, MASK_HEIGHT, value, "HEIGHT written with wstrb 0");
    value = $urandom & MASK_FAULT & ~32'h1;
    axil_write(REG_FAULT, value);
    expect_reg(REG_FAULT, MASK_FAULT, value, "FAULT");
    axil_write(REG_CTRL, 32'h2);
    expect_reg(REG_CTRL, MASK_CTRL, 32'h2, "CTRL");

    // writes that change nothing
    axil_write(8'h40, MASK_ALL);
    axil_write(REG_ID, 32'h0);
    axil_write(REG_ERR_LOG0, MASK_ALL);
    axil_write(REG_RECOMPUTE, MASK_ALL);
    axil_write(REG_COUNT, MASK_ALL);
    axil_write(REG_STATUS, MASK_ALL);
    expect_reg(8'h40, MASK_ALL, 32'h0, "unmapped address after a write");
    expect_reg(REG_ID, MASK_ALL, {ID_CODE, 8'(columns)}, "ID after a write");
    expect_reg(REG_ERR_LOG0, MASK_VALID, 32'h0, "ERR_LOG0 after a write");
    expect_reg(REG_RECOMPUTE, MASK_VALID, 32'h0, "RECOMPUTE after a write");
    expect_reg(REG_STATUS, 32'h0000_0f07, 32'h0, "STATUS after writing ones");
    expect_reg(REG_FAULT, MASK_FAULT, value, "FAULT after other writes");

    // a read beside a write of the same register
    write_beside_read(REG_CTRL, MASK_CTRL, 32'h2, 32'h0, 32'h0, "CTRL");
    value = $urandom & MASK_LAYER;
    other = $urandom & MASK_LAYER;
    axil_write(REG_LAYER, other);
    write_beside_read(REG_LAYER, MASK_LAYER, other, value, value, "LAYER");
    value = $urandom & MASK_HEIGHT;
    other = $urandom & MASK_HEIGHT;
    axil_write(REG_HEIGHT, other);
    write_beside_read(REG_HEIGHT, MASK_HEIGHT, other, value, value, "HEIGHT");
    other = $urandom & MASK_FAULT & ~32'h1;
    axil_write(REG_FAULT, other);
    write_beside_read(REG_FAULT, MASK_FAULT, other, 32'h0, 32'h0, "FAULT");
    expect_irq(1'b0, "irq with empty queues");
  endtask

  // entries are popped from one queue, from the other, then from both
  task automatic check_queues_interleaved();
    int log_head;
    int rq_head;
    int step;
    logic [31:0] pop;
    log_head = 0;
    rq_head = 0;
    step = 0;
    while (log_head < exp_log || rq_head < exp_rq) begin
      if (log_head < exp_log)
        check_log_entry(log_head);
      else
        expect_reg(REG_ERR_LOG0, MASK_VALID, 32'h0, "ERR_LOG0 once empty");
      if (rq_head < exp_rq)
        expect_reg(REG_RECOMPUTE, MASK_RECOMPUTE, rq_mem[rq_head][31:0], $sformatf("RECOMPUTE entry %0d", rq_head));
      else
        expect_reg(REG_RECOMPUTE, MASK_VALID, 32'h0, "RECOMPUTE once empty");
      pop = step == 0 ? 32'h2 : (step == 1 ? 32'h1 : 32'h3);
      axil_write(REG_POP, pop);
      if (pop[0] && log_head < exp_log)
        log_head = log_head + 1;
      if (pop[1] && rq_head < exp_rq)
        rq_head = rq_head + 1;
      step = step + 1;
    end
    axil_write(REG_POP, 32'h3);
    expect_reg(REG_ERR_LOG0, MASK_VALID, 32'h0, "ERR_LOG0 after a pop of an empty log");
    expect_reg(REG_RECOMPUTE, MASK_VALID, 32'h0, "RECOMPUTE after a pop of an empty queue");
    expect_reg(REG_STATUS, 32'h0000_0007, 32'h0, "STATUS after the queues are emptied");
  endtask

  task automatic test_axil();
    logic [31:0] status;
    int length;

    if (exp_sticky[3:2] != 2'b11 || exp_log != QUEUE_DEPTH || exp_rq != QUEUE_DEPTH)
      fail("axil case must fill and overflow the error log and the recompute queue");
    power_up();
    m_ready_random <= 1'b1;
    test_register_file();

    // the case with its fault
    res_mode <= 1;
    res_ready_percent <= 90;
    play_case(fault_value, 5, 5);
    run_job(JOB_COUNTS, '0, "");
    axil_write(REG_CTRL, (ctrl_value | 32'h1) & ~32'h2);
    expect_irq(1'b0, "irq with IRQ_EN cleared");
    axil_write(REG_CTRL, ctrl_value | 32'h3);
    axil_read(REG_STATUS, status);
    expect_irq(status[1] || status[10] || status[11], "irq with IRQ_EN set");
    check_queues_interleaved();
    axil_write(REG_STATUS, 32'h0000_0400);
    expect_reg(REG_STATUS, 32'h0000_0c00, 32'h0000_0800, "STATUS after clearing LOG_OVF alone");
    expect_irq(1'b1, "irq with RQ_OVF still set");
    write_beside_read(REG_STATUS, 32'h0000_0f00, {20'h0, exp_sticky & 4'b1011, 8'h00}, 32'h0000_0f00, 32'h0,
                      "STATUS");
    expect_irq(1'b0, "irq after the flags are cleared");

    // the case again, with the fault still armed
    results_start();
    run_frames(0, 0);
    check_end();

    // bad weight packets into free sets, then the case weights again
    wgt_mem[WGT_EXTRA] = {3'b000, 1'b1, 4'h0, 60'h0};
    wgt_start(WGT_EXTRA, WGT_EXTRA + 1, 0);
    settle();
    wait_weights(WGT_EXTRA + 1);
    wait_status(32'h0000_0200, 32'h0000_0200, "WGT_ERR after a header of kind 0");
    axil_write(REG_STATUS, 32'h0000_0200);
    build_packet(WGT_EXTRA, 1, 1 - int'(layer[0][4]), 1, 1, length);
    wgt_start(WGT_EXTRA, WGT_EXTRA + length, 0);
    settle();
    wait_weights(WGT_EXTRA + length);
    wait_status(32'h0000_0200, 32'h0000_0200, "WGT_ERR after an early tlast");
    axil_write(REG_STATUS, 32'h0000_0200);
    build_packet(WGT_EXTRA, 2, (int'(layer[0][9:8]) + 1) % 4, 2, -1, length);
    wgt_start(WGT_EXTRA, WGT_EXTRA + length, 0);
    settle();
    wait_weights(WGT_EXTRA + length);
    wait_status(32'h0000_0200, 32'h0000_0200, "WGT_ERR after a missing tlast");
    axil_write(REG_STATUS, 32'h0000_0200);
    wgt_start(0, wgt_total, 0);
    settle();
    wait_weights(wgt_total);

    // A corrected row-check fault (PART 3, CHAN 2, COL 7, BIT 9) and a
    // misplaced feature tlast. The fault of the last row before may still
    // flag the first beat of this frame.
    axil_write(REG_FAULT, 32'h0);
    axil_write(REG_FAULT, {9'h0, 5'd9, 5'd7, 5'd2, 3'd3, 3'd1, 1'b0, 1'b1});
    feat_mem[feat_total - 1][64] = 1'b0;
    feat_mem[100][64] = 1'b1;
    expect_clean();
    exp_replays = 1;
    exp_sticky = 4'b0001;
    exp_tile_faults = 1;
    results_start();
    run_frames(0, 0);
    run_job(JOB_COUNTS, '0, "");
    run_job(JOB_QUEUES, '0, "");
    write_beside_read(REG_COUNT, MASK_ALL, 32'h0000_0001, MASK_ALL, 32'h0, "COUNT");
    run_job(JOB_CLEAR, '0, "");
    feat_mem[feat_total - 1][64] = 1'b1;
    feat_mem[100][64] = 1'b0;
    axil_write(REG_FAULT, 32'h0);
  endtask

  // The set is loaded with 32 channels and then with 5, 3 and 1, so the
  // frame reads channels that an odd packet must leave alone.
  task automatic test_pointwise_odd();
    res_report_limit <= 4;
    test_plain(0, 0, 100);
    if (res_wrong_count > 4)
      fail($sformatf("%0d of %0d result beats differ from the model", res_wrong_count, res_total));
    res_report_limit <= RES_MAX;
  endtask

  // Every pointwise packet stalls after its header, inside its first
  // channel, after its first pair and ahead of its last channel, and for 3
  // to 12 cycles between the two beats of its last channel. A packet that
  // ends on an even channel completes its read-back in that last stall and
  // must still write the pair only with the channel's second beat.
  localparam int LAST_PAUSE [4] = '{3, 6, 9, 12};

  task automatic stall_pointwise(output int odd_packets);
    int head;
    int channels;
    odd_packets = 0;
    for (int p = 0; p < packets; p++) begin
      if (packet_kind[p] == 2) begin
        head = packet_start[p];
        channels = int'(wgt_mem[head][4:0]) + 1;
        wgt_pause[head] = 1 + p % 3;
        wgt_pause[head + 1] = 2;
        if (channels > 2) begin
          wgt_pause[head + 4] = 1;
          wgt_pause[head + 2 * channels - 2] = 5;
        end
        wgt_pause[head + 2 * channels - 1] = LAST_PAUSE[p % 4];
        if (channels % 2 == 1)
          odd_packets = odd_packets + 1;
      end
    end
  endtask

  // Frame 0's set loads ahead of it and frame 1's while frame 0 runs, with
  // the pointwise reads of the column engines competing for the weight
  // memory. Frame 1 starts once every packet is in.
  task automatic test_pointwise_stall();
    int odd_packets;
    int stalled;
    int head;
    int last;
    if (frames != 2 || wgt_total == wgt_early || layer[1][9:8] == layer[0][9:8])
      fail("pointwise_stall case must be two frames on two pointwise sets, the second loaded late");
    stall_pointwise(odd_packets);
    power_up();
    res_mode <= 0;
    res_report_limit <= 4;
    results_start();
    run_job(JOB_PROLOGUE, fault_value, "");
    wgt_start(0, wgt_early, 0);
    settle();
    wait_weights(wgt_early);

    feat_start(0, feat_frame0, 0);
    settle();
    wait_features(1);
    wgt_start(wgt_early, wgt_total, 0);
    second_frame_registers();
    wait_results(res_frame0);
    wait_weights(wgt_total);
    settle();
    if (wgt_accept_cycle >= res_frame0_cycle)
      fail("weights for frame 1 were still arriving at the last result of frame 0");

    feat_start(feat_frame0, feat_total, 0);
    wait_features(feat_total);
    wait_results(res_total);
    settle();
    check_end();
    if (res_wrong_count > 4)
      fail($sformatf("%0d of %0d result beats differ from the model", res_wrong_count, res_total));
    res_report_limit <= RES_MAX;

    // the stalls must have reached the port
    stalled = 0;
    for (int p = 0; p < packets; p++) begin
      head = packet_start[p];
      last = head + 2 * (int'(wgt_mem[head][4:0]) + 1);
      if (packet_kind[p] == 2 && wgt_mem[head][0] == 1'b0 &&
          wgt_taken_cycle[last] - wgt_taken_cycle[last - 1] > longint'(LAST_PAUSE[p % 4]))
        stalled = stalled + 1;
    end
    if (stalled != odd_packets || odd_packets < 2)
      fail($sformatf("%0d of %0d odd pointwise packets stalled inside their last channel", stalled, odd_packets));
  endtask

  // One request at a time. A read of ID waits for rready while a read and a
  // write of LAYER are offered in one control cycle, one to three control
  // cycles after the read of ID was taken. The read returns the value before
  // the write when both are taken on one edge, and the new value when it is
  // taken after the write.
  task automatic test_axil_order();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [7:0] burst_addr [3];
    logic [31:0] burst_data [3];
    int write_edge;
    bit aborted;

    power_up();
    axil_single <= 1'b1;
    for (int gap = 1; gap <= 3; gap++) begin
      old_value = $urandom & MASK_LAYER;
      new_value = ~old_value & MASK_LAYER;
      axil_write(REG_LAYER, old_value);
      m_read_count <= 2;
      m_more_read_addr <= REG_LAYER;
      m_ar_delay <= gap + 1;
      m_r_delay <= gap + 4;
      axil_start(1, 1, REG_LAYER, new_value, REG_ID, gap + 1, gap + 1);
      axil_wait(aborted);
      m_read_count <= 1;
      m_ar_delay <= 0;
      m_r_delay <= 0;
      write_edge = m_aw_edge > m_w_edge ? m_aw_edge : m_w_edge;
      expected = m_ar_edge > write_edge ? new_value : old_value;
      if (aborted)
        fail("read of ID and write of LAYER lost to a reset");
      if (m_first_read_data != {ID_CODE, 8'(columns)})
        fail($sformatf("ID read with its response held reads %h", m_first_read_data));
      if ((m_read_data & MASK_LAYER) != (expected & MASK_LAYER))
        fail($sformatf("read of LAYER taken on control edge %0d, the write on %0d, returns %h, expected %h",
                       m_ar_edge, write_edge, m_read_data, expected));
      expect_reg(REG_LAYER, MASK_LAYER, new_value, "LAYER after a write beside a waiting read");
    end

    // writes offered while bready is low
    burst_addr[0] = REG_LAYER;
    burst_addr[1] = REG_HEIGHT;
    burst_addr[2] = REG_FAULT;
    burst_data[0] = $urandom & MASK_LAYER;
    burst_data[1] = $urandom & MASK_HEIGHT;
    burst_data[2] = $urandom & MASK_FAULT & ~32'h1;
    axil_write_burst(burst_addr, burst_data, 0, 8);
    expect_reg(REG_LAYER, MASK_LAYER, burst_data[0], "LAYER after writes held by bready");
    expect_reg(REG_HEIGHT, MASK_HEIGHT, burst_data[1], "HEIGHT after writes held by bready");
    expect_reg(REG_FAULT, MASK_FAULT, burst_data[2], "FAULT after writes held by bready");
    axil_single <= 1'b0;
  endtask

  // Sources stop and both resets pass. A beat left pending is dropped while
  // the unit is in reset.
  task automatic queue_reset();
    res_check_enable <= 1'b0;
    feat_enable <= 1'b0;
    wgt_enable <= 1'b0;
    at_control_edge();
    rst_n <= 1'b0;
    axil_aresetn <= 1'b0;
    irq_enable_bench <= 1'b0;
    repeat (4) @(posedge clk);
    feat_start(0, 0, 0);
    wgt_start(0, 0, 0);
    repeat (RESET_CYCLES) @(posedge clk);
    at_control_edge();
    rst_n <= 1'b1;
    axil_aresetn <= 1'b1;
    repeat (RESET_EXIT_CYCLES + 4) @(posedge clk);
  endtask

  task automatic wait_streams(input int feat_count, input int res_goal, input string label, output bit done);
    int waited;
    waited = 0;
    while ((feat_index < feat_count || res_count < res_goal) && waited < QUEUE_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    done = feat_index >= feat_count && res_count >= res_goal;
    if (!done)
      fail($sformatf("%s: stopped after %0d cycles at feature beat %0d of %0d (ready %b), result beat %0d of %0d",
                     label, QUEUE_LIMIT, feat_index, feat_count, feat_tready, res_count, res_goal));
  endtask

  // Frames A and B of the case follow each other at one beat a cycle with
  // res_tready high. Scenario 0 checks where B starts, 1 and 2 write LAYER
  // and HEIGHT once B's first beat is in, and 3 sends a packet into B's tap
  // set then. 4 to 7 send a packet into the tap set of a lone frame, its
  // header offered on the frame's first beat or one edge later. wgt_tready
  // may alternate while the port is idle, so each offset is also tried one
  // cycle later. 8 and 9, at CIN 16, take a control reset or clear CTRL.EN
  // once B's first beat is in.
  task automatic frame_start_scenario(input int scenario);
    string label;
    bit queued;
    bit done;
    int length;
    int taken;
    int busy_low;
    int busy_reads;
    logic [31:0] status;
    logic [31:0] other;

    queued = scenario < 4 || scenario > 7;
    case (scenario)
      0: label = "frame B queued behind A";
      1: label = "LAYER written after B's first beat";
      2: label = "HEIGHT written after B's first beat";
      3: label = "tap packet into B's set after B's first beat";
      4: label = "tap packet header offered with a frame's first beat";
      5: label = "tap packet header offered one edge after a frame's first beat";
      6: label = "tap packet header offered with a frame's first beat, one cycle later";
      7: label = "tap packet header offered one edge after a frame's first beat, one cycle later";
      8: label = "control reset after B's first beat";
      default: label = "CTRL.EN cleared after B's first beat";
    endcase
    note({label, " starts"});

    queue_reset();
    res_mode <= 0;
    results_start();
    res_report_limit <= 1;
    if (!queued)
      res_limit <= res_frame0;
    run_job(JOB_PROLOGUE, fault_value, "");
    wgt_start(0, wgt_early, 0);
    settle();
    wait_weights(wgt_early);
    build_packet(WGT_EXTRA, 1, int'(layer[0][4]), 32, 64, length);

    if (queued) begin
      feat_watch <= feat_frame0;
      feat_start(0, feat_total, 0);
      settle();
      wait_features(feat_frame0 + 1);
      if (scenario == 0) begin
        // A flag that crosses from the core has no stated latency, so the
        // polls start a while after the beat.
        repeat (64) @(posedge clk);
        busy_low = 0;
        busy_reads = 0;
        while (feat_index < feat_total && busy_reads < POLL_LIMIT) begin
          axil_read(REG_STATUS, status);
          busy_reads = busy_reads + 1;
          if (!status[0])
            busy_low = busy_low + 1;
        end
        if (busy_low > 0)
          fail($sformatf("%s: STATUS.BUSY reads 0 in %0d of %0d reads after B's first beat was taken", label,
                         busy_low, busy_reads));
      end else if (scenario == 1) begin
        other = layer[0];
        other[19:16] = layer[0][19:16] ^ 4'h3;
        other[28:24] = layer[0][28:24] ^ 5'h2;
        axil_write(REG_LAYER, other);
      end else if (scenario == 2) begin
        axil_write(REG_HEIGHT, height[0] - 1);
      end else if (scenario == 3) begin
        wgt_start(WGT_EXTRA, WGT_EXTRA + length, 0);
        wait_streams(0, res_frame0 + (res_total - res_frame0) / 2, label, done);
        taken = wgt_index - WGT_EXTRA;
        if (taken > 1)
          fail($sformatf("%s: %0d beats of it taken before half of B's results", label, taken));
      end else if (scenario == 8) begin
        apply_resets(-1, 0, 0, RESET_CYCLES, 0, -1);
      end else begin
        axil_write(REG_CTRL, ctrl_value & ~32'h1);
      end
    end else begin
      // With res_tready held low at the last row the frame cannot pass its
      // last verdict, so only the header may have been taken.
      res_hold_at <= res_frame0 - row_beats;
      feat_watch <= 0;
      wgt_watch <= WGT_EXTRA;
      if (scenario >= 6)
        @(posedge clk);
      feat_start(0, feat_frame0, 0);
      if (scenario % 2 == 1)
        @(posedge clk);
      wgt_start(WGT_EXTRA, WGT_EXTRA + length, 0);
      wait_streams(0, res_frame0 - row_beats, label, done);
      repeat (HOLD_CYCLES / 2) @(posedge clk);
      taken = wgt_index - WGT_EXTRA;
      note($sformatf("%s: header taken %0d cycles after the first feature beat", label,
                     int'(wgt_watch_cycle - feat_watch_cycle)));
      if (taken > 1)
        fail($sformatf("%s: %0d beats of it taken before the frame passed its verdicts", label, taken));
    end

    wait_streams(queued ? feat_total : feat_frame0, queued ? res_total : res_frame0, label, done);
    res_hold_at <= -1;
    wgt_watch <= -1;
    feat_watch <= -1;
    settle();
    if (res_wrong_count > 1)
      fail($sformatf("%s: %0d result beats differ from the model", label, res_wrong_count));

    // B waits for A's last verdict and the guard. With res_tready high a
    // group's C beats leave right after its verdict, well inside the 31
    // cycles of the guard, so B's first beat comes after A's last result
    // beat.
    if (scenario == 0 && done && feat_watch_cycle <= res_frame0_cycle)
      fail($sformatf("%s: B's first beat taken %0d cycles before A's last result beat", label,
                     res_frame0_cycle - feat_watch_cycle));

    // counts and queues only add to a result that is already wrong
    if (done && res_wrong_count == 0) begin
      if (scenario >= 3 && scenario <= 7)
        wait_weights(WGT_EXTRA + length);
      check_end();
    end
    note({label, " done"});
  endtask

  task automatic test_frame_start();
    if (frames != 2 || layer[0] != layer[1] || height[0] != height[1] || wgt_total != wgt_early || rows[0] < 3)
      fail("frame_start case must hold two equal frames of three rows or more, with every weight ahead");
    power_up();
    for (int scenario = 0; scenario < 10; scenario++) begin
      if (scenario == 8) begin
        test_name = "frame_start16";
        load_case();
      end
      frame_start_scenario(scenario);
    end
    res_report_limit <= RES_MAX;
  endtask

  task automatic play_test();
    if (test_name == "workload")
      test_workload();
    else if (test_name == "cin8")
      test_plain(12, 10, 80);
    else if (test_name == "replay16" || test_name == "residue")
      test_replay();
    else if (test_name == "column" || test_name == "segment" || test_name == "weight" || test_name == "tap" ||
             test_name == "element" || test_name == "segment_even" || test_name == "replay_taps" ||
             test_name == "weight_odd")
      test_plain(5, 5, 95);
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "reload")
      test_reload();
    else if (test_name == "layers")
      test_layers();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "axil")
      test_axil();
    else if (test_name == "pointwise_odd")
      test_pointwise_odd();
    else if (test_name == "pointwise_stall")
      test_pointwise_stall();
    else if (test_name == "axil_order")
      test_axil_order();
    else if (test_name == "frame_start")
      test_frame_start();
    else
      fail({"unknown test ", test_name});
  endtask

  // The bench holds its twelve runs, so a case that needs no run of its
  // own follows one.
  function automatic string follow_case(input string name);
    if (name == "weight")
      return "weight_odd";
    return "";
  endfunction

  // The sequence runs in an always block because Verilator turns a
  // non-blocking assignment in an initial block into a blocking one.
  // Every run begins with the power-up check, and a second case
  // (+then=NAME) follows the first from a fresh power-up. axil_order needs
  // no case of its own.
  // play_test is called from one place only, so that Verilator inlines it
  // once.
  always begin : main_sequence
    int seed;
    string names [3];
    @(posedge clk);
    if (!$value$plusargs("test=%s", names[0])) begin
      fail("no +test= given");
      finish_run();
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("then=%s", names[1]))
      names[1] = "";
    names[2] = follow_case(names[0]);

    for (int index = 0; index < 3; index++) begin
      if (names[index] != "") begin
        test_name = names[index];
        if (index > 0) begin
          repeat (100) @(posedge clk);
          res_mode <= 0;
          res_ready_percent <= 100;
          res_hold_at <= -1;
          m_ready_random <= 1'b0;
          settle();
        end
        if (test_name != "axil_order")
          load_case();
        if (index == 0)
          test_power_up();
        play_test();
      end
    end

    repeat (100) @(posedge clk);
    finish_run();
    forever
      @(posedge clk);
  end

endmodule
