module stream_source (
  input  logic        clk,
  input  logic        enable,
  input  int          restart,
  input  int          first,
  input  int          stop,
  input  int          gap_percent,
  input  int          pause,
  input  logic [64:0] beat,
  input  logic        tready,
  output int          index,
  output logic        tvalid,
  output logic [63:0] tdata,
  output logic        tlast
);

  int seen_restart;
  int quiet;

  assign tdata = beat[63:0];
  assign tlast = beat[64];

  initial begin
    seen_restart = 0;
    quiet = 0;
    index = 0;
    tvalid = 1'b0;
  end

  // a restart drops a pending beat, which only a reset of the sink allows
  always @(posedge clk) begin
    int next;
    bit fresh;
    fresh = (restart != seen_restart);
    next = index;
    if (fresh) begin
      seen_restart = restart;
      next = first;
      quiet = 0;
    end else if (tvalid && tready) begin
      next = index + 1;
      quiet = pause;
    end else if (quiet > 0) begin
      quiet = quiet - 1;
    end
    index <= next;

    // PAUSE holds tvalid low for that many cycles after the beat at INDEX
    if (!fresh && tvalid && !tready)
      tvalid <= 1'b1;
    else if (enable && next < stop && quiet == 0 && int'($urandom_range(99)) >= gap_percent)
      tvalid <= 1'b1;
    else
      tvalid <= 1'b0;
  end

endmodule
