// Checks that every port's enable copy takes CTRL's port_enable at the same core clock edge.
module enable_copy_check (
  input logic       clk,
  input logic [7:0] port_enable,    // CTRL register in the register file
  input logic [7:0] slice_enable    // copies at the ports' word registers, bit p from port p
);

  logic [7:0] enable_before;

  // Each copy must hold the value that port_enable held in the cycle before, so a CTRL write reaches all
  // eight copies at one edge. The check starts once port_enable is known, in reset or after it.
  always @(posedge clk) begin
    if (!$isunknown(enable_before) && slice_enable !== enable_before) begin
      $error("enable copy: slice_enable 0x%02h, expected 0x%02h from port_enable one cycle before", slice_enable,
             enable_before);
    end
    enable_before <= port_enable;
  end

endmodule

bind tephra_ebuf enable_copy_check u_enable_copy_check (
  .clk          (clk_core),
  .port_enable  (port_enable),
  .slice_enable ({g_port[7].u_port.slice_enable, g_port[6].u_port.slice_enable, g_port[5].u_port.slice_enable,
                  g_port[4].u_port.slice_enable, g_port[3].u_port.slice_enable, g_port[2].u_port.slice_enable,
                  g_port[1].u_port.slice_enable, g_port[0].u_port.slice_enable})
);
