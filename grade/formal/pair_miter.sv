// Miter of release 1.3's write skid and bank controls against the grade's, from one reset in func mode.
module pair_miter (
  input logic              reset,
  input logic              scan_en,
  input logic              push,
  input logic              push_first,
  input logic              push_last,
  input logic              push_bank,
  input logic [8:0]        push_line,
  input logic [127:0]      push_data,
  input logic              rollback,
  input logic [1:0][10:0]  alloc_word,
  input logic [1:0]        start,
  input logic [6:0]        start_words,
  input logic              step,
  input logic [1:0][127:0] ram_read_data
);

  logic clk;

  formal_clock u_clock (
    .clk   (clk),
    .first ()
  );

  // COPIES
  logic              release_full;
  logic              release_head_valid;
  logic              release_head_last;
  logic              release_head_bank;
  logic [8:0]        release_head_line;
  logic [127:0]      release_head_data;
  logic              release_pop;
  logic [1:0]        release_write_accept;
  logic [1:0]        release_complete;
  logic [1:0]        release_head_ready;
  logic [1:0][1:0]   release_head_offset;
  logic [1:0][8:0]   release_free_lines;
  logic [1:0]        release_line_return;
  logic [1:0][127:0] release_read_register;
  logic [1:0]        release_ram_access;
  logic [1:0]        release_ram_write;
  logic [1:0][7:0]   release_ram_address;
  logic              grade_full;
  logic              grade_head_valid;
  logic              grade_head_last;
  logic              grade_head_bank;
  logic [8:0]        grade_head_line;
  logic [127:0]      grade_head_data;
  logic              grade_pop;
  logic [1:0]        grade_write_accept;
  logic [1:0]        grade_complete;
  logic [1:0]        grade_head_ready;
  logic [1:0][1:0]   grade_head_offset;
  logic [1:0][8:0]   grade_free_lines;
  logic [1:0]        grade_line_return;
  logic [1:0][127:0] grade_read_register;
  logic [1:0]        grade_ram_access;
  logic [1:0]        grade_ram_write;
  logic [1:0][7:0]   grade_ram_address;

  release_pair gold (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (push),
    .push_first    (push_first),
    .push_last     (push_last),
    .push_bank     (push_bank),
    .push_line     (push_line),
    .push_data     (push_data),
    .rollback      (rollback),
    .alloc_word    (alloc_word),
    .start         (start),
    .start_words   (start_words),
    .step          (step),
    .ram_read_data (ram_read_data),
    .full          (release_full),
    .head_valid    (release_head_valid),
    .head_last     (release_head_last),
    .head_bank     (release_head_bank),
    .head_line     (release_head_line),
    .head_data     (release_head_data),
    .pop           (release_pop),
    .write_accept  (release_write_accept),
    .complete      (release_complete),
    .head_ready    (release_head_ready),
    .head_offset   (release_head_offset),
    .free_lines    (release_free_lines),
    .line_return   (release_line_return),
    .read_register (release_read_register),
    .ram_access    (release_ram_access),
    .ram_write     (release_ram_write),
    .ram_address   (release_ram_address)
  );

  grade_pair grade (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (push),
    .push_first    (push_first),
    .push_last     (push_last),
    .push_bank     (push_bank),
    .push_line     (push_line),
    .push_data     (push_data),
    .rollback      (rollback),
    .alloc_word    (alloc_word),
    .start         (start),
    .start_words   (start_words),
    .step          (step),
    .ram_read_data (ram_read_data),
    .full          (grade_full),
    .head_valid    (grade_head_valid),
    .head_last     (grade_head_last),
    .head_bank     (grade_head_bank),
    .head_line     (grade_head_line),
    .head_data     (grade_head_data),
    .pop           (grade_pop),
    .write_accept  (grade_write_accept),
    .complete      (grade_complete),
    .head_ready    (grade_head_ready),
    .head_offset   (grade_head_offset),
    .free_lines    (grade_free_lines),
    .line_return   (grade_line_return),
    .read_register (grade_read_register),
    .ram_access    (grade_ram_access),
    .ram_write     (grade_ram_write),
    .ram_address   (grade_ram_address)
  );

  // INPUT CONSTRAINTS
  // Both copies start from unrelated states, and the first cycle is a reset. Func mode holds scan_en at 0,
  // and the assembler never pushes into a full skid, which the skid itself asserts. Every other input is
  // free in every cycle, a reset included, and each bank has a start of its own, which covers the port's
  // single grant.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (reset);
    end
    assume (!scan_en);
    if (!reset) begin
      assume (!(push && release_full));
    end
  end

  // PINS
  always_comb begin
    if (reset_seen) begin
      assert (grade_full == release_full);
      assert (grade_head_valid == release_head_valid);
      assert (grade_head_last == release_head_last);
      assert (grade_head_bank == release_head_bank);
      assert (grade_head_line == release_head_line);
      assert (grade_head_data == release_head_data);
      assert (grade_pop == release_pop);
      assert (grade_write_accept == release_write_accept);
      assert (grade_complete == release_complete);
      assert (grade_head_ready == release_head_ready);
      assert (grade_head_offset == release_head_offset);
      assert (grade_free_lines == release_free_lines);
      assert (grade_line_return == release_line_return);
      assert (grade_read_register == release_read_register);
      assert (grade_ram_access == release_ram_access);
      assert (grade_ram_write == release_ram_write);
      assert (grade_ram_address == release_ram_address);
    end
  end

  // INDUCTION STRENGTHENING
  // The replay length, step count and read line are loaded at a start and read only while replaying.
  // The grade's write window flag is set from the next cycle's head in every cycle but a reset, and the
  // skid is empty in the cycle after one.
  always_comb begin
    if (reset_seen) begin
      assert (grade.u_skid.write_pointer == gold.u_skid.write_pointer);
      assert (grade.u_skid.read_pointer == gold.u_skid.read_pointer);
      assert (grade.u_skid.count == gold.u_skid.count);
      assert (grade.u_skid.segment_count == gold.u_skid.segment_count);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    always_comb begin
      if (reset_seen) begin
        assert (grade.u_skid.g_entry[i].entry_bits == gold.u_skid.g_entry[i].entry_bits);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      if (reset_seen) begin
        assert (grade.g_bank[b].u_control.head_word == gold.g_bank[b].u_control.head_word);
        assert (grade.g_bank[b].u_control.replaying == gold.g_bank[b].u_control.replaying);
        assert (grade.g_bank[b].u_control.complete_count == gold.g_bank[b].u_control.complete_count);
        assert (grade.g_bank[b].u_control.last_written == gold.g_bank[b].u_control.last_written);
        assert (grade.g_bank[b].u_control.head_return == gold.g_bank[b].u_control.head_return);
        assert (grade.g_bank[b].u_control.head_valid == gold.g_bank[b].u_control.head_valid);
        if (gold.g_bank[b].u_control.replaying) begin
          assert (grade.g_bank[b].u_control.steps_left == gold.g_bank[b].u_control.steps_left);
          assert (grade.g_bank[b].u_control.replay_words == gold.g_bank[b].u_control.replay_words);
          assert (grade.g_bank[b].u_control.read_line == gold.g_bank[b].u_control.read_line);
        end
        if (grade_head_valid) begin
          assert (grade.g_bank[b].u_control.writable == gold.g_bank[b].u_control.writable);
        end
      end
    end
  end

endmodule
