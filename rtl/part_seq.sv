module part_seq
  import conv_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       go,
  input  logic       go_kind,
  input  logic [4:0] go_col,
  input  logic [1:0] go_row,
  input  logic       go_pad_top,
  input  logic       go_pad_bot,
  input  logic       go_epoch,
  input  logic [1:0] go_groups,
  input  logic       go_tap_set,
  input  logic [1:0] go_pw_set,
  input  logic [3:0] go_dw_shift,
  input  logic [4:0] go_pw_shift,

  input  logic       tap_pending,

  output logic       flush,

  output logic       fetch_valid,
  output logic       fetch_upper,
  output logic [1:0] fetch_offset,
  output logic [1:0] fetch_group,
  output logic [4:0] fetch_column,
  output logic [1:0] fetch_row,
  output logic       fetch_pad_top,
  output logic       fetch_pad_bot,

  output logic       step_valid,
  output logic [4:0] step_chan,
  output logic       step_first,
  output logic       step_last,
  output logic [4:0] step_col,
  output logic       step_epoch,
  output logic [1:0] step_groups,
  output logic       step_tap_set,
  output logic [1:0] step_pw_set,
  output logic [3:0] step_dw_shift,
  output logic [4:0] step_pw_shift,

  output logic       tap_write
);

  typedef struct packed {
    logic       tap;
    logic [4:0] col;
    logic [1:0] row;
    logic       pad_top;
    logic       pad_bot;
    logic       epoch;
    logic [1:0] groups;
    logic       tap_set;
    logic [1:0] pw_set;
    logic [3:0] dw_shift;
    logic [4:0] pw_shift;
  } command_t;

  localparam int DEPTH = 4;
  localparam int COMMAND_W = $bits(command_t);
  localparam logic [COMMAND_W-1:0] TAP_COMMAND = {1'b1, {(COMMAND_W - 1){1'b0}}};

  // the first channel step trails the start of its window fetch by this many cycles
  localparam int LEAD = 7;

  // pixel period max(CIN, C) less one
  function automatic logic [5:0] period_less_one(input logic [1:0] groups);
    logic [5:0] cin;
    cin = {1'b0, groups, 3'b000} + 6'd8;
    if (cin > 6'(C)) begin
      return cin - 6'd1;
    end
    return 6'(C - 1);
  endfunction

  // Icarus cannot elaborate a field select of an array element, so the
  // field is read through a function.
  function automatic logic is_tap(input command_t command);
    return command.tap;
  endfunction

  command_t arriving;
  logic     current_epoch;

  always_comb begin
    arriving.tap = go_kind;
    arriving.col = go_col;
    arriving.row = go_row;
    arriving.pad_top = go_pad_top;
    arriving.pad_bot = go_pad_bot;
    arriving.epoch = go_epoch;
    arriving.groups = go_groups;
    arriving.tap_set = go_tap_set;
    arriving.pw_set = go_pw_set;
    arriving.dw_shift = go_dw_shift;
    arriving.pw_shift = go_pw_shift;
  end

  // epoch change
  assign flush = go && (go_epoch != current_epoch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= 1'b0;
    end else if (go) begin
      current_epoch <= go_epoch;
    end
  end

  // command queue
  command_t   queue [DEPTH];
  command_t   queue_next [DEPTH];
  logic [2:0] queue_count;
  logic [2:0] count_next;
  logic [2:0] tap_count;
  command_t   head;
  logic       start;

  logic       fetch_busy;
  logic [4:0] fetch_count;
  command_t   fetch_cmd;
  logic [5:0] space_count;

  assign head = queue[0];
  assign start = !flush && (queue_count != 3'd0) && !fetch_busy && (head.tap || (space_count == 6'd0));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_next[i] = queue[i];
    end
    count_next = queue_count;
    tap_count = 3'd0;

    if (start) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        queue_next[i] = queue[i + 1];
      end
      count_next = queue_count - 3'd1;
    end

    // A flush drops the queued pixels of the old epoch. Queued tap writes are
    // kept, because each one empties a tap channel that has already arrived.
    if (flush) begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((3'(i) < queue_count) && is_tap(queue[i])) begin
          tap_count = tap_count + 3'd1;
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        queue_next[i] = TAP_COMMAND;
      end
      count_next = tap_count;
    end

    if (go && (count_next < 3'(DEPTH))) begin
      queue_next[count_next[1:0]] = arriving;
      count_next = count_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      queue[i] <= queue_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && go) begin
      assert (flush || (queue_count < 3'(DEPTH)));
    end
  end

  // window fetch of the pixel in execution
  // The last count of a pixel reads nothing, so fetch_busy drops before it
  // and the next pixel can load the counter in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
    end else if (flush) begin
      fetch_busy <= 1'b0;
    end else if (start && !head.tap) begin
      fetch_busy <= 1'b1;
    end else if (fetch_busy && (fetch_count == {fetch_cmd.groups, 3'b110})) begin
      fetch_busy <= 1'b0;
    end
  end

  // The fetch column is registered here, so the early-store lookup starts
  // from a flop.
  logic [2:0] next_pos;
  logic       next_upper;
  logic [1:0] next_offset;

  assign next_pos = fetch_count[2:0] + 3'd1;
  assign next_upper = next_pos < 3'd3;
  assign next_offset = next_upper ? next_pos[1:0] : 2'(next_pos - 3'd3);

  always_ff @(posedge clk) begin
    if (start && !head.tap) begin
      fetch_count <= 5'd0;
      fetch_cmd <= head;
      fetch_upper <= 1'b1;
      fetch_offset <= 2'd0;
      fetch_column <= head.col;
    end else begin
      fetch_count <= fetch_count + 5'd1;
      fetch_upper <= next_upper;
      fetch_offset <= next_offset;
      fetch_column <= fetch_cmd.col + {3'd0, next_offset};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_count <= 6'd0;
    end else if (flush) begin
      space_count <= 6'd0;
    end else if (start && !head.tap) begin
      space_count <= period_less_one(head.groups);
    end else if (space_count != 6'd0) begin
      space_count <= space_count - 6'd1;
    end
  end

  assign fetch_valid = fetch_busy && (fetch_count[2:0] < 3'd6);
  assign fetch_group = fetch_count[4:3];
  assign fetch_row = fetch_cmd.row;
  assign fetch_pad_top = fetch_cmd.pad_top;
  assign fetch_pad_bot = fetch_cmd.pad_bot;

  // start delay line
  logic [LEAD-1:0] token_valid;
  logic [LEAD-1:0] token_tap;
  command_t        token_cmd [LEAD];
  command_t        token_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid[0] <= start;
      for (int i = 1; i < LEAD; i++) begin
        token_valid[i] <= token_valid[i - 1] && !(flush && !token_tap[i - 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    token_cmd[0] <= head;
    token_tap[0] <= head.tap;
    for (int i = 1; i < LEAD; i++) begin
      token_cmd[i] <= token_cmd[i - 1];
      token_tap[i] <= token_tap[i - 1];
    end
  end

  assign token_last = token_cmd[LEAD - 1];

  // channel steps
  logic     step_active;
  logic     token_pixel;
  logic     idle;
  command_t step_cmd;

  assign token_pixel = token_valid[LEAD - 1] && !token_tap[LEAD - 1];
  assign idle = (queue_count == 3'd0) && !fetch_busy && (token_valid == '0) && !step_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
    end else if (flush) begin
      step_active <= 1'b0;
    end else if (token_pixel) begin
      step_active <= 1'b1;
    end else if (step_last) begin
      step_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (token_pixel) begin
      step_chan <= 5'd0;
      step_cmd <= token_last;
    end else begin
      step_chan <= step_chan + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && token_pixel && !flush) begin
      assert (!step_active || step_last);
    end
  end

  assign step_valid = step_active;
  assign step_first = step_chan == 5'd0;
  assign step_last = step_active && (step_chan == {step_cmd.groups, 3'b111});
  assign step_col = step_cmd.col;
  assign step_epoch = step_cmd.epoch;
  assign step_groups = step_cmd.groups;
  assign step_tap_set = step_cmd.tap_set;
  assign step_pw_set = step_cmd.pw_set;
  assign step_dw_shift = step_cmd.dw_shift;
  assign step_pw_shift = step_cmd.pw_shift;

  // tap write slot
  // A tap channel that arrives while nothing is queued or running is written
  // at once. The idle test looks one cycle ahead, so no tap read can fall in
  // the cycle of the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
    end else begin
      tap_write <= (token_valid[LEAD - 1] && token_tap[LEAD - 1]) || (idle && tap_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && tap_write) begin
      assert (!step_active);
    end
  end

endmodule
