// Clock gate wrapper around the kit's integrated clock-gating cell.
module ebuf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,      // synchronous reset of the gated flops, forces the clock on
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
