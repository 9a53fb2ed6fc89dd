// Core clock of a miter, one edge per solver step, and a flag for the first step.
module formal_clock (
  output reg  clk,
  output wire first
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  assign first = $initstate;

endmodule
