module conv_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= in;
      for (int i = 1; i < STAGES; i++)
        stage[i] <= stage[i-1];
    end
  end

  assign out = stage[STAGES-1];

endmodule
