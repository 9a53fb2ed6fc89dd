// Gather of the realigned slice lines onto the two lane buses.
module ebuf_crossbar (
  input  logic          clk,
  input  logic          reset,
  input  logic [7:0]    line_valid,
  input  logic [7:0]    line_lane,
  input  logic [1023:0] line_data,    // slice p at [128p+127:128p]
  output logic [1:0]    bus_valid,
  output logic [255:0]  bus_data      // lane l at [128l+127:128l]
);

  localparam int SLICES = 8;
  localparam int LANES = 2;
  localparam int LINE_BITS = 128;

  // LANE SELECTS
  logic [LANES-1:0][SLICES-1:0] select;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < SLICES; p++) begin
        select[l][p] = line_valid[p] & (line_lane[p] == 1'(l));
      end
    end
  end

  // AND-OR GATHER
  // A bus with no selected slice gathers zero, which the lane relies on for its drop markers.
  logic [LANES-1:0]                gather_valid;
  logic [LANES-1:0][LINE_BITS-1:0] gather_data;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      gather_valid[l] = |select[l];
      gather_data[l] = '0;
      for (int p = 0; p < SLICES; p++) begin
        gather_data[l] = gather_data[l] | (line_data[LINE_BITS*p +: LINE_BITS] & {LINE_BITS{select[l][p]}});
      end
    end
  end

  // SECOND STAGE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= gather_data;
  end

endmodule
