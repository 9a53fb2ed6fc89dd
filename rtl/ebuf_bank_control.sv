// Arbitrates one line bank's single port and keeps its replay pointers.
module ebuf_bank_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [10:0]  alloc_word,       // next word the assembler places in this bank
  input  logic         write_request,    // the skid head belongs to this bank
  input  logic [8:0]   write_line,
  input  logic         write_last,
  output logic         write_accept,
  input  logic         start,            // the head segment of this bank is granted
  input  logic [6:0]   start_words,      // its length in words, minus one
  input  logic         step,
  output logic         complete,         // every line of the head segment is in the bank
  output logic         head_ready,       // its first line is in the read register
  output logic [1:0]   head_offset,
  output logic [8:0]   free_lines,
  output logic         line_return,      // read data of a step is at the macro output
  output logic [127:0] read_register,
  output logic         ram_access,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  input  logic [127:0] ram_read_data
);

  // REPLAY STATE
  logic [10:0] head_word;         // first word of the oldest segment not yet read
  logic        replaying;
  logic [4:0]  steps_left;        // output lines still to read, minus one
  logic [6:0]  replay_words;
  logic [7:0]  read_line;
  logic [6:0]  complete_count;
  logic        last_written;      // a segment's last line went into the bank last cycle
  logic        head_return;
  logic        head_valid;

  assign complete = complete_count != '0;
  assign head_ready = head_valid;
  assign head_offset = head_word[1:0];

  // PORT ARBITRATION
  logic       step_read;
  logic       head_read;
  logic       writable;
  logic       head_hit;
  logic       replay_end;

  assign step_read = replaying & step;
  assign head_read = ~head_valid & ~head_return & ~replaying & complete;

  // A line may be written only up to 255 lines past the oldest line still to be read
  assign writable = (write_line - head_word[10:2]) < 9'd256;
  assign write_accept = write_request & writable & ~step_read & ~head_read;

  assign ram_access = step_read | head_read | write_accept;
  assign ram_write = write_accept;
  assign ram_address = step_read ? read_line : (head_read ? head_word[9:2] : write_line[7:0]);

  assign head_hit = write_accept & (write_line[7:0] == head_word[9:2]);
  assign replay_end = step_read & (steps_left == '0);

  // FREE LINES
  logic [8:0] alloc_lines;
  logic [8:0] used_lines;
  logic [8:0] free_count;

  // A line counts as used while it holds a word not yet read, so an empty bank shows 256 even with
  // its open line. The assembler may run past a full bank by the lines waiting in the skid.
  assign alloc_lines = alloc_word[10:2] + 9'(|alloc_word[1:0]);
  assign used_lines = (alloc_word == head_word) ? 9'd0 : alloc_lines - head_word[10:2];
  assign free_count = (used_lines[8] & |used_lines[7:0]) ? 9'd0 : 9'd256 - used_lines;

  // READ REGISTER
  logic register_enable;
  logic register_clock;

  assign register_enable = head_return | line_return;

  ebuf_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge register_clock) begin
    read_register <= ram_read_data;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      head_word <= '0;
      replaying <= 1'b0;
      complete_count <= '0;
      last_written <= 1'b0;
      head_return <= 1'b0;
      line_return <= 1'b0;
      head_valid <= 1'b0;
      free_lines <= 9'd256;
    end else begin
      head_return <= head_read;
      line_return <= step_read;

      // A write into the held line may change it, so it is read again
      if (replay_end) begin
        head_valid <= 1'b0;
      end else if (head_return) begin
        head_valid <= ~head_hit;
      end else if (head_hit) begin
        head_valid <= 1'b0;
      end

      if (start) begin
        replaying <= 1'b1;
      end else if (replay_end) begin
        replaying <= 1'b0;
      end

      if (replay_end) begin
        head_word <= head_word + {4'd0, replay_words} + 11'd1;
      end

      // Completion is counted a cycle after the write to keep the adder off the drain decision
      last_written <= write_accept & write_last;
      complete_count <= complete_count + 7'(last_written) - 7'(start);
      free_lines <= free_count;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      steps_left <= start_words[6:2];
      replay_words <= start_words;
      read_line <= head_word[9:2] + 8'd1;
    end else if (step_read) begin
      steps_left <= steps_left - 5'd1;
      read_line <= read_line + 8'd1;
    end
  end

endmodule
