// Write skid and both bank controls of release 1.3, wired as in its port slice.
module release_pair (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              push,
  input  logic              push_first,
  input  logic              push_last,
  input  logic              push_bank,
  input  logic [8:0]        push_line,
  input  logic [127:0]      push_data,
  input  logic              rollback,
  input  logic [1:0][10:0]  alloc_word,
  input  logic [1:0]        start,
  input  logic [6:0]        start_words,
  input  logic              step,
  input  logic [1:0][127:0] ram_read_data,
  output logic              full,
  output logic              head_valid,
  output logic              head_last,
  output logic              head_bank,
  output logic [8:0]        head_line,
  output logic [127:0]      head_data,
  output logic              pop,
  output logic [1:0]        write_accept,
  output logic [1:0]        complete,
  output logic [1:0]        head_ready,
  output logic [1:0][1:0]   head_offset,
  output logic [1:0][8:0]   free_lines,
  output logic [1:0]        line_return,
  output logic [1:0][127:0] read_register,
  output logic [1:0]        ram_access,
  output logic [1:0]        ram_write,
  output logic [1:0][7:0]   ram_address
);

  ebuf_write_skid #(
    .SKID_LINES (8)
  ) u_skid (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_first (push_first),
    .push_last  (push_last),
    .push_bank  (push_bank),
    .push_line  (push_line),
    .push_data  (push_data),
    .rollback   (rollback),
    .pop        (pop),
    .full       (full),
    .head_valid (head_valid),
    .head_last  (head_last),
    .head_bank  (head_bank),
    .head_line  (head_line),
    .head_data  (head_data)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ebuf_bank_control u_control (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .alloc_word    (alloc_word[b]),
      .write_request (head_valid & (head_bank == 1'(b))),
      .write_line    (head_line),
      .write_last    (head_last),
      .write_accept  (write_accept[b]),
      .start         (start[b]),
      .start_words   (start_words),
      .step          (step),
      .complete      (complete[b]),
      .head_ready    (head_ready[b]),
      .head_offset   (head_offset[b]),
      .free_lines    (free_lines[b]),
      .line_return   (line_return[b]),
      .read_register (read_register[b]),
      .ram_access    (ram_access[b]),
      .ram_write     (ram_write[b]),
      .ram_address   (ram_address[b]),
      .ram_read_data (ram_read_data[b])
    );
  end

  assign pop = |write_accept;

endmodule
