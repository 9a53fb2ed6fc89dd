// Port list of the miter clock for the SystemVerilog reader, which leaves it a box.
module formal_clock (
  output logic clk,
  output logic first
);
endmodule
