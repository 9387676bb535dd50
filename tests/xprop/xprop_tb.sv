`timescale 1ns / 1ps

module xprop_tb;
  import conv_pkg::*;

  localparam real PERIOD = 1.0;
  localparam int WAIT_LIMIT = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_aresetn = 1'b0;
  wire ctrl_phase;

  logic [63:0] feat_tdata = 'x;
  logic feat_tvalid = 1'b0;
  logic feat_tlast = 'x;
  wire feat_tready;
  logic [63:0] wgt_tdata = 'x;
  logic wgt_tvalid = 1'b0;
  logic wgt_tlast = 'x;
  wire wgt_tready;
  wire [63:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  wire res_tuser;
  logic res_tready = 1'b1;

  logic [7:0] axil_awaddr = 'x;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [31:0] axil_wdata = 'x;
  logic [3:0] axil_wstrb = 'x;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  logic [7:0] axil_araddr = 'x;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire irq;

  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

  conv_top dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // checked outputs, where res_tdata, axil_rdata and the two OKAY checks count only while their valid is high
  localparam int SIGNALS = 19;

  function automatic string name(int signal);
    case (signal)
      0: return "ctrl_phase";
      1: return "feat_tready";
      2: return "wgt_tready";
      3: return "res_tvalid";
      4: return "res_tlast";
      5: return "res_tuser";
      6: return "res_tdata";
      7: return "axil_awready";
      8: return "axil_wready";
      9: return "axil_bvalid";
      10: return "axil_bresp";
      11: return "axil_arready";
      12: return "axil_rvalid";
      13: return "axil_rresp";
      14: return "axil_rdata";
      15: return "irq";
      16: return "scan_out";
      17: return "axil_bresp (bvalid)";
      18: return "axil_rresp (rvalid)";
      default: return "?";
    endcase
  endfunction

  bit checking = 1'b0;
  int checked = 0;
  int unknown [SIGNALS];
  int first [SIGNALS];
  int reported = 0;
  int errors = 0;

  function automatic bit is_unknown(int signal);
    case (signal)
      0: return $isunknown(ctrl_phase);
      1: return $isunknown(feat_tready);
      2: return $isunknown(wgt_tready);
      3: return $isunknown(res_tvalid);
      4: return $isunknown(res_tlast);
      5: return $isunknown(res_tuser);
      6: return res_tvalid === 1'b1 && $isunknown(res_tdata);
      7: return $isunknown(axil_awready);
      8: return $isunknown(axil_wready);
      9: return $isunknown(axil_bvalid);
      10: return $isunknown(axil_bresp);
      11: return $isunknown(axil_arready);
      12: return $isunknown(axil_rvalid);
      13: return $isunknown(axil_rresp);
      14: return axil_rvalid === 1'b1 && $isunknown(axil_rdata);
      15: return $isunknown(irq);
      16: return $isunknown(scan_out);
      17: return axil_bvalid === 1'b1 && axil_bresp !== 2'b00;
      18: return axil_rvalid === 1'b1 && axil_rresp !== 2'b00;
      default: return 1'b1;
    endcase
  endfunction

  // outputs settle after the rising edge, so they are read on the falling one
  always @(negedge clk) begin
    if (checking) begin
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if (is_unknown(signal)) begin
          if (unknown[signal] == 0) first[signal] = checked;
          unknown[signal]++;
          if (reported < 20) begin
            reported++;
            $display("cycle %0d: %s is unknown or not OKAY", checked, name(signal));
          end
        end
      end
      checked++;
    end
  end

  // a core edge that ends a cycle in which ctrl_phase is high
  task automatic control_edge();
    do @(posedge clk); while (ctrl_phase !== 1'b1);
  endtask

  // waits for a handshake at a control edge, reading the ready or valid as it was before the edge
  function automatic logic handshake(int channel);
    case (channel)
      0: return axil_awready;
      1: return axil_wready;
      2: return axil_bvalid;
      3: return axil_arready;
      default: return axil_rvalid;
    endcase
  endfunction

  task automatic wait_for(input int channel);
    int edges;

    edges = 0;
    control_edge();
    while (handshake(channel) !== 1'b1) begin
      edges++;
      if (edges > WAIT_LIMIT) begin
        $display("no handshake on channel %0d (aw, w, b, ar, r) in %0d control cycles", channel, WAIT_LIMIT);
        errors++;
        return;
      end
      control_edge();
    end
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    control_edge();
    axil_araddr <= address;
    axil_arvalid <= 1'b1;
    wait_for(3);
    axil_araddr <= 'x;
    axil_arvalid <= 1'b0;
    axil_rready <= 1'b1;
    wait_for(4);
    data = axil_rdata;
    axil_rready <= 1'b0;
    $display("read 0x%02h: 0x%08h", address, data);
  endtask

  // the address is sent first and the data after it
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    control_edge();
    axil_awaddr <= address;
    axil_awvalid <= 1'b1;
    wait_for(0);
    axil_awaddr <= 'x;
    axil_awvalid <= 1'b0;
    axil_wdata <= data;
    axil_wstrb <= 4'hf;
    axil_wvalid <= 1'b1;
    wait_for(1);
    axil_wdata <= 'x;
    axil_wstrb <= 'x;
    axil_wvalid <= 1'b0;
    axil_bready <= 1'b1;
    wait_for(2);
    axil_bready <= 1'b0;
    $display("write 0x%02h: 0x%08h", address, data);
  endtask

  initial begin
    int reset_cycles;
    int idle_cycles;
    int failed;
    logic [31:0] data;

    // both resets for the minimum length of Specification, Resets
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      unknown[signal] = 0;
      first[signal] = -1;
    end
    $display("resets low for %0d core cycles, then checked every core cycle", reset_cycles);

    // a simulation that starts with known flops would prove nothing
    @(negedge clk);
    if (!$isunknown({ctrl_phase, feat_tready, wgt_tready, res_tvalid, axil_arready, axil_rvalid, irq})) begin
      $display("outputs are known before any reset edge, so the simulation is not four-state");
      errors++;
    end

    // axil_aresetn rises on the first control edge from the core reset's release on, as the interface asks
    repeat (reset_cycles - 1) @(posedge clk);
    rst_n <= 1'b1;
    while (ctrl_phase !== 1'b1)
      @(posedge clk);
    axil_aresetn <= 1'b1;
    @(negedge clk);
    checking = 1'b1;

    // register traffic
    axil_read(8'h28, data);
    if (data !== {24'h454301, 8'(C)}) begin
      $display("ID reads 0x%08h", data);
      errors++;
    end
    axil_read(8'h0c, data);
    axil_read(8'h00, data);
    axil_write(8'h00, 32'h0000_0003);
    axil_read(8'h00, data);
    axil_read(8'h10, data);
    axil_read(8'h14, data);
    axil_read(8'h1c, data);
    axil_read(8'h20, data);
    axil_read(8'h24, data);
    axil_read(8'h04, data);
    axil_read(8'h08, data);
    axil_read(8'h3c, data);
    axil_write(8'h00, 32'h0000_0000);

    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    failed = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] == 0) begin
        $display("output %s pass", name(signal));
      end else begin
        failed++;
        $display("output %s FAIL in %0d of %0d cycles from cycle %0d", name(signal), unknown[signal], checked,
                 first[signal]);
      end
    end
    $display("checked %0d core cycles, %0d bench errors", checked, errors);
    if (errors != 0) failed++;
    $display("xprop: %0d passed, %0d failed", SIGNALS + 1 - failed, failed);
    $finish;
  end

endmodule
