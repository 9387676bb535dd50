module conv_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_aresetn,
  input  logic scan_en,
  output logic ctrl_clk,
  output logic ctrl_phase,
  output logic phase,
  output logic core_rst_n,
  output logic ctrl_rst_n,
  output logic ctrl_pin_rst_n,
  output logic core_pin_rst_n,
  output logic stream_ready
);

  logic core_pin_n;
  logic ctrl_pin_n;
  logic core_tree_n;
  logic ctrl_pin_last_n;
  logic ctrl_tree_n;
  logic divider;
  logic divider_run;
  logic divider_loaded;
  logic ready;

  // pin registers
  // axil_aresetn has the AXI4-Lite budget, so it is taken on control edges
  // like the other inputs of the register port.
  always_ff @(posedge clk) begin
    core_pin_n <= rst_n;
    ctrl_pin_last_n <= ctrl_pin_n;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_pin_n <= axil_aresetn;
  end

  // core reset tree
  always_ff @(posedge clk) begin
    core_tree_n <= core_pin_n;
    core_rst_n <= core_tree_n;
  end

  // divider and phase copies
  // The load is the else branch, so an unknown reset history also loads the
  // flops and a four-state simulation leaves reset with a known phase. The
  // load flag is set there too: the control pin register stays unknown until
  // the control clock ticks, and the forced run after a load lets it tick.
  // A load right after a load is skipped, so resets that start in two
  // consecutive cycles still stretch one control cycle by one core cycle only.
  // The copies follow the divider rather than their own state, so flops that
  // power up unequal agree after one core edge even when no load comes.
  assign divider_run = ((core_pin_n | ~core_tree_n) & (ctrl_pin_n | ~ctrl_pin_last_n)) | divider_loaded;

  always_ff @(posedge clk) begin
    if (divider_run) begin
      divider_loaded <= 1'b0;
      divider <= ~divider;
      phase <= ~divider;
      ctrl_phase <= ~divider;
    end else begin
      divider_loaded <= 1'b1;
      divider <= 1'b0;
      phase <= 1'b0;
      ctrl_phase <= 1'b0;
    end
  end

  cell_clkgate u_ctrl_gate (
    .clk         (clk),
    .enable      (divider),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // control reset tree
  always_ff @(posedge ctrl_clk) begin
    ctrl_tree_n <= ctrl_pin_n;
    ctrl_rst_n <= ctrl_tree_n;
  end

  // stream ready qualifier
  always_ff @(posedge clk) begin
    ready <= core_rst_n & ctrl_rst_n;
  end

  assign stream_ready = ready & core_pin_n & ctrl_pin_n;

  assign ctrl_pin_rst_n = ctrl_pin_n;
  assign core_pin_rst_n = core_pin_n;

endmodule
