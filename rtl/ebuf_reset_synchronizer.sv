// Reset synchronizer that aligns both assertion and release to the receiving clock.
module ebuf_reset_synchronizer (
  input  logic clk,
  input  logic reset_n,    // raw reset pin, active low
  input  logic scan_mode,
  output logic reset       // active high, synchronous to clk
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  // Test mode takes the reset straight from the pin so the tester controls it
  assign reset = scan_mode ? ~reset_n : stage2;

endmodule
