// Miter of one bank's control in the 1.25 GHz grade against its mutant copy, from one reset in func mode.
// The grade's skid inputs are free and shared by both copies.
module bank_miter (
  input logic         reset,
  input logic         scan_en,
  input logic [10:0]  alloc_word,
  input logic         write_request,
  input logic [8:0]   write_line,
  input logic         write_last,
  input logic [8:0]   following_line,
  input logic [8:0]   push_line,
  input logic         hold_bypass,
  input logic         advance_bypass,
  input logic         pop,
  input logic         start,
  input logic [6:0]   start_words,
  input logic         step,
  input logic [127:0] ram_read_data
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk            (clk),
    .first          (first)
  );

  // COPIES
  logic         gold_write_accept;
  logic         gold_complete;
  logic         gold_head_ready;
  logic [1:0]   gold_head_offset;
  logic [8:0]   gold_free_lines;
  logic         gold_line_return;
  logic [127:0] gold_read_register;
  logic         gold_ram_access;
  logic         gold_ram_write;
  logic [7:0]   gold_ram_address;
  logic         mutant_write_accept;
  logic         mutant_complete;
  logic         mutant_head_ready;
  logic [1:0]   mutant_head_offset;
  logic [8:0]   mutant_free_lines;
  logic         mutant_line_return;
  logic [127:0] mutant_read_register;
  logic         mutant_ram_access;
  logic         mutant_ram_write;
  logic [7:0]   mutant_ram_address;

  ebuf_bank_control gold (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .alloc_word     (alloc_word),
    .write_request  (write_request),
    .write_line     (write_line),
    .write_last     (write_last),
    .following_line (following_line),
    .push_line      (push_line),
    .hold_bypass    (hold_bypass),
    .advance_bypass (advance_bypass),
    .pop            (pop),
    .write_accept   (gold_write_accept),
    .start          (start),
    .start_words    (start_words),
    .step           (step),
    .complete       (gold_complete),
    .head_ready     (gold_head_ready),
    .head_offset    (gold_head_offset),
    .free_lines     (gold_free_lines),
    .line_return    (gold_line_return),
    .read_register  (gold_read_register),
    .ram_access     (gold_ram_access),
    .ram_write      (gold_ram_write),
    .ram_address    (gold_ram_address),
    .ram_read_data  (ram_read_data)
  );

  ebuf_bank_control_mutant mutant (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .alloc_word     (alloc_word),
    .write_request  (write_request),
    .write_line     (write_line),
    .write_last     (write_last),
    .following_line (following_line),
    .push_line      (push_line),
    .hold_bypass    (hold_bypass),
    .advance_bypass (advance_bypass),
    .pop            (pop),
    .write_accept   (mutant_write_accept),
    .start          (start),
    .start_words    (start_words),
    .step           (step),
    .complete       (mutant_complete),
    .head_ready     (mutant_head_ready),
    .head_offset    (mutant_head_offset),
    .free_lines     (mutant_free_lines),
    .line_return    (mutant_line_return),
    .read_register  (mutant_read_register),
    .ram_access     (mutant_ram_access),
    .ram_write      (mutant_ram_write),
    .ram_address    (mutant_ram_address),
    .ram_read_data  (ram_read_data)
  );

  // COMMON START STATE
  always_comb begin
    if (first) begin
      assume (gold.head_word == mutant.head_word);
      assume (gold.replaying == mutant.replaying);
      assume (gold.steps_left == mutant.steps_left);
      assume (gold.replay_words == mutant.replay_words);
      assume (gold.read_line == mutant.read_line);
      assume (gold.complete_count == mutant.complete_count);
      assume (gold.last_written == mutant.last_written);
      assume (gold.head_return == mutant.head_return);
      assume (gold.line_return == mutant.line_return);
      assume (gold.head_valid == mutant.head_valid);
      assume (gold.free_lines == mutant.free_lines);
      assume (gold.read_register == mutant.read_register);
      assume (gold.writable == mutant.writable);
    end
  end

  // INPUT CONSTRAINTS
  // Func mode holds scan_en at 0 (specification, Levels, clocks, resets and modes). start_words is the
  // length of the port's segment in flight, which stays in flight from its grant until after its last
  // line has moved on the lane, with one segment of a port replayed at a time (Read side and
  // scheduler). The bank starts in the cycle after the grant register (g + 1), and the first step
  // reaches the slice step register at g + 3 (Lane latency), so no step arrives in the cycle after a
  // start.
  logic       reset_seen = 1'b0;
  logic       start_last;
  logic [6:0] start_words_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    start_last <= start;
    start_words_last <= start_words;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (reset);
    end
    assume (!scan_en);
    if (!reset) begin
      if (gold.replaying) begin
        assume (start_words == start_words_last);
      end
      if (start_last) begin
        assume (!step);
      end
    end
  end

  // PINS
  always_comb begin
    assert (gold_write_accept == mutant_write_accept);
    assert (gold_complete == mutant_complete);
    assert (gold_head_ready == mutant_head_ready);
    assert (gold_head_offset == mutant_head_offset);
    assert (gold_free_lines == mutant_free_lines);
    assert (gold_line_return == mutant_line_return);
    assert (gold_read_register == mutant_read_register);
    assert (gold_ram_access == mutant_ram_access);
    assert (gold_ram_write == mutant_ram_write);
    assert (gold_ram_address == mutant_ram_address);
  end

  // INDUCTION STRENGTHENING
  // The mutant reloads the length in every cycle but a start, so it holds the right one from the
  // second cycle of a replay, before the first step can arrive. In the grade the length also feeds the
  // head word after the replay, every cycle, into the write window flag; the flag takes that value only
  // with the replay's last step, so the wrong length of the first replay cycle is never selected.
  always_comb begin
    assert (gold.head_word == mutant.head_word);
    assert (gold.replaying == mutant.replaying);
    assert (gold.steps_left == mutant.steps_left);
    assert (gold.read_line == mutant.read_line);
    assert (gold.complete_count == mutant.complete_count);
    assert (gold.last_written == mutant.last_written);
    assert (gold.head_return == mutant.head_return);
    assert (gold.head_valid == mutant.head_valid);
    assert (gold.writable == mutant.writable);
    if (reset_seen) begin
      assert (!gold.replaying || gold.replay_words == start_words_last);
      assert (start_last || mutant.replay_words == start_words_last);
    end
  end

endmodule
