module axil_master (
  input  logic        clk,
  input  logic        ctrl_phase,
  input  logic        aresetn,
  input  logic        ready_random,

  input  int          request,
  input  logic        do_write,
  input  logic        do_read,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [7:0]  read_addr,
  input  int          aw_delay,
  input  int          w_delay,
  input  int          b_delay,
  input  int          write_count,
  input  logic [7:0]  more_addr [3],
  input  logic [31:0] more_data [3],
  input  int          read_count,
  input  logic [7:0]  more_read_addr,
  input  int          ar_delay,
  input  int          r_delay,
  output int          done,
  output logic        aborted,
  output logic [31:0] first_read_data,
  output logic [31:0] read_data,
  output logic [1:0]  read_resp,
  output logic [1:0]  write_resp,
  output int          aw_edge,
  output int          w_edge,
  output int          ar_edge,
  output int          violations,

  output logic [7:0]  axil_awaddr,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  output logic [7:0]  axil_araddr,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_rvalid,
  output logic        axil_rready
);

  int control_edges;
  int active;
  bit busy;
  int aw_pending;
  int w_pending;
  int b_pending;
  int ar_pending;
  int r_pending;
  int aw_taken;
  int w_taken;
  int b_taken;
  int ar_taken;
  int r_taken;
  int writes;
  int reads;
  int aw_wait;
  int w_wait;
  int b_wait;
  int ar_wait;
  int r_wait;
  bit b_stalled;
  bit r_stalled;
  logic [1:0] b_held;
  logic [33:0] r_held;

  initial begin
    control_edges = 0;
    active = 0;
    busy = 0;
    aw_pending = 0;
    w_pending = 0;
    ar_pending = 0;
    b_pending = 0;
    r_pending = 0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    ar_taken = 0;
    r_taken = 0;
    writes = 0;
    reads = 0;
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    ar_wait = 0;
    r_wait = 0;
    b_stalled = 0;
    r_stalled = 0;
    b_held = '0;
    r_held = '0;
    done = 0;
    aborted = 1'b0;
    first_read_data = '0;
    read_data = '0;
    read_resp = '0;
    write_resp = '0;
    aw_edge = 0;
    w_edge = 0;
    ar_edge = 0;
    violations = 0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
  end

  task automatic violation(input string text);
    violations = violations + 1;
    $display("BENCH FAIL axil: %s (control edge %0d, %t)", text, control_edges, $realtime);
  endtask

  // samples are the values of the control cycle that ends on this edge
  always @(posedge clk) begin
    if (ctrl_phase) begin
      control_edges = control_edges + 1;

      if (!aresetn) begin
        if (busy) begin
          aborted <= 1'b1;
          done <= active;
        end
        busy = 0;
        aw_pending = 0;
        w_pending = 0;
        ar_pending = 0;
        b_pending = 0;
        r_pending = 0;
        b_wait = 0;
        r_wait = 0;
        b_stalled = 0;
        r_stalled = 0;
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        axil_arvalid <= 1'b0;
        axil_bready <= 1'b1;
        axil_rready <= 1'b1;
      end else begin

        // responses held against ready
        if (b_stalled && !(axil_bvalid && axil_bresp == b_held))
          violation("bvalid or bresp changed before bready");
        if (r_stalled && !(axil_rvalid && {axil_rresp, axil_rdata} == r_held))
          violation("rvalid, rresp or rdata changed before rready");
        b_stalled = axil_bvalid && !axil_bready;
        r_stalled = axil_rvalid && !axil_rready;
        b_held = axil_bresp;
        r_held = {axil_rresp, axil_rdata};

        // responses before handshakes, so a response in the cycle of its own
        // request is caught
        if (axil_bvalid && axil_bready) begin
          if (b_pending == 0 || b_taken >= aw_taken || b_taken >= w_taken)
            violation("write response without a write");
          else
            b_pending = b_pending - 1;
          b_taken = b_taken + 1;
          write_resp <= write_resp | axil_bresp;
        end
        if (axil_rvalid && axil_rready) begin
          if (r_pending == 0 || r_taken >= ar_taken)
            violation("read response without a read");
          else
            r_pending = r_pending - 1;
          r_taken = r_taken + 1;
          if (r_taken == 1)
            first_read_data <= axil_rdata;
          read_data <= axil_rdata;
          read_resp <= axil_rresp;
        end

        // handshakes, each offering the next address or data of a burst
        if (axil_awvalid && axil_awready) begin
          aw_pending = aw_pending - 1;
          aw_taken = aw_taken + 1;
          aw_edge <= control_edges;
          if (aw_pending > 0)
            axil_awaddr <= more_addr[aw_taken - 1];
        end
        if (axil_wvalid && axil_wready) begin
          w_pending = w_pending - 1;
          w_taken = w_taken + 1;
          w_edge <= control_edges;
          if (w_pending > 0)
            axil_wdata <= more_data[w_taken - 1];
        end
        if (axil_arvalid && axil_arready) begin
          ar_pending = ar_pending - 1;
          ar_taken = ar_taken + 1;
          ar_edge <= control_edges;
          if (ar_pending > 0)
            axil_araddr <= more_read_addr;
        end
        if (busy && aw_pending == 0 && w_pending == 0 && ar_pending == 0 && b_pending == 0 && r_pending == 0) begin
          busy = 0;
          done <= active;
        end

        // next command
        if (!busy && request != active) begin
          active = request;
          busy = 1;
          aborted <= 1'b0;
          writes = do_write ? (write_count > 1 ? write_count : 1) : 0;
          aw_pending = writes;
          w_pending = writes;
          b_pending = writes;
          reads = do_read ? (read_count > 1 ? read_count : 1) : 0;
          ar_pending = reads;
          r_pending = reads;
          aw_taken = 0;
          w_taken = 0;
          b_taken = 0;
          ar_taken = 0;
          r_taken = 0;
          write_resp <= 2'b00;
          aw_wait = aw_delay;
          w_wait = w_delay;
          b_wait = b_delay;
          ar_wait = ar_delay;
          r_wait = r_delay;
          axil_awaddr <= write_addr;
          axil_wdata <= write_data;
          axil_wstrb <= write_strobe;
          axil_araddr <= read_addr;
        end

        axil_awvalid <= aw_pending > 0 && aw_wait == 0;
        axil_wvalid <= w_pending > 0 && w_wait == 0;
        // a second read address waits for ar_delay from the start
        axil_arvalid <= ar_pending > 0 && (ar_taken == 0 || ar_wait == 0);
        if (aw_wait > 0)
          aw_wait = aw_wait - 1;
        if (w_wait > 0)
          w_wait = w_wait - 1;
        if (ar_wait > 0)
          ar_wait = ar_wait - 1;

        if (b_wait > 0) begin
          b_wait = b_wait - 1;
          axil_bready <= 1'b0;
          axil_rready <= !ready_random || $urandom_range(3) != 0;
        end else if (ready_random) begin
          axil_bready <= $urandom_range(3) != 0;
          axil_rready <= $urandom_range(3) != 0;
        end else begin
          axil_bready <= 1'b1;
          axil_rready <= 1'b1;
        end
        if (r_wait > 0) begin
          r_wait = r_wait - 1;
          axil_rready <= 1'b0;
        end
      end
    end
  end

endmodule
