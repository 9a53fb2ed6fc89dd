// Miter of the write skid against its mutant copy, from one reset in func mode.
module skid_miter (
  input logic         reset,
  input logic         scan_en,
  input logic         push,
  input logic         push_first,
  input logic         push_last,
  input logic         push_bank,
  input logic [8:0]   push_line,
  input logic [127:0] push_data,
  input logic         rollback,
  input logic         pop
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // COPIES
  logic         gold_full;
  logic         gold_head_valid;
  logic         gold_head_last;
  logic         gold_head_bank;
  logic [8:0]   gold_head_line;
  logic [127:0] gold_head_data;
  logic         mutant_full;
  logic         mutant_head_valid;
  logic         mutant_head_last;
  logic         mutant_head_bank;
  logic [8:0]   mutant_head_line;
  logic [127:0] mutant_head_data;

  ebuf_write_skid gold (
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
    .full       (gold_full),
    .head_valid (gold_head_valid),
    .head_last  (gold_head_last),
    .head_bank  (gold_head_bank),
    .head_line  (gold_head_line),
    .head_data  (gold_head_data)
  );

  ebuf_write_skid_mutant mutant (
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
    .full       (mutant_full),
    .head_valid (mutant_head_valid),
    .head_last  (mutant_head_last),
    .head_bank  (mutant_head_bank),
    .head_line  (mutant_head_line),
    .head_data  (mutant_head_data)
  );

  // COMMON START STATE
  always_comb begin
    if (first) begin
      assume (gold.write_pointer == mutant.write_pointer);
      assume (gold.read_pointer == mutant.read_pointer);
      assume (gold.count == mutant.count);
      assume (gold.segment_count == mutant.segment_count);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_start
    always_comb begin
      if (first) begin
        assume (gold.g_entry[i].entry_bits == mutant.g_entry[i].entry_bits);
      end
    end
  end

  // INPUT CONSTRAINTS
  // Func mode holds scan_en at 0 (specification, Levels, clocks, resets and modes). No line enters a
  // full skid, since that drops the burst (Drops), and the bank takes only a valid skid head (Skid and
  // bank port). Every pushed line belongs to one segment, a segment's lines enter in order with the
  // last one tagged, and a drop discards the open segment's lines (Write side, Skid and bank port,
  // Drops). So the first line of a segment is pushed only while no segment is open.
  logic reset_seen = 1'b0;
  logic segment_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
      segment_open <= 1'b0;
    end else if (rollback || (push && push_last)) begin
      segment_open <= 1'b0;
    end else if (push && push_first) begin
      segment_open <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (reset);
    end
    assume (!scan_en);
    if (!reset) begin
      assume (!(push && gold_full));
      assume (!(pop && !gold_head_valid));
      if (push && !rollback) begin
        assume (push_first == !segment_open);
      end
    end
  end

  // PINS
  always_comb begin
    assert (gold_full == mutant_full);
    assert (gold_head_valid == mutant_head_valid);
    assert (gold_head_last == mutant_head_last);
    assert (gold_head_bank == mutant_head_bank);
    assert (gold_head_line == mutant_head_line);
    assert (gold_head_data == mutant_head_data);
  end

  // INDUCTION STRENGTHENING
  always_comb begin
    if (reset_seen) begin
      assert (gold.write_pointer == mutant.write_pointer);
      assert (gold.read_pointer == mutant.read_pointer);
      assert (gold.count == mutant.count);
      assert (gold.segment_count == mutant.segment_count);
      assert (segment_open || gold.segment_count == '0);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    always_comb begin
      assert (gold.g_entry[i].entry_bits == mutant.g_entry[i].entry_bits);
    end
  end

endmodule
