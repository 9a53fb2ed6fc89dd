// Input registers of one port at the west edge.
module ebuf_port_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_sob,
  input  logic        in_eob,
  input  logic [1:0]  in_nbytes,
  input  logic        in_err,
  input  logic [13:0] in_alloc_id,
  input  logic [31:0] in_data,
  output logic        word_valid,
  output logic        word_sob,
  output logic        word_eob,
  output logic [1:0]  word_nbytes,
  output logic        word_err,
  output logic [13:0] word_alloc_id,
  output logic [31:0] word_data
);

  // Words that arrive while the core is in reset are dropped here
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  // Word fields, qualified by word_valid
  always_ff @(posedge clk) begin
    word_sob      <= in_sob;
    word_eob      <= in_eob;
    word_nbytes   <= in_nbytes;
    word_err      <= in_err;
    word_alloc_id <= in_alloc_id;
    word_data     <= in_data;
  end

endmodule
