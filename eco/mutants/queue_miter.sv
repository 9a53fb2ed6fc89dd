// Miter of the descriptor queue against its mutant copy, from one reset in func mode.
module queue_miter (
  input logic        reset,
  input logic        scan_en,
  input logic        push,
  input logic [27:0] push_descriptor,
  input logic [9:0]  push_stamp,
  input logic        pop
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // COPIES
  logic        gold_head_valid;
  logic [27:0] gold_head_descriptor;
  logic [9:0]  gold_head_stamp;
  logic        mutant_head_valid;
  logic [27:0] mutant_head_descriptor;
  logic [9:0]  mutant_head_stamp;

  ebuf_descriptor_queue gold (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (push),
    .push_descriptor (push_descriptor),
    .push_stamp      (push_stamp),
    .pop             (pop),
    .head_valid      (gold_head_valid),
    .head_descriptor (gold_head_descriptor),
    .head_stamp      (gold_head_stamp)
  );

  ebuf_descriptor_queue_mutant mutant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (push),
    .push_descriptor (push_descriptor),
    .push_stamp      (push_stamp),
    .pop             (pop),
    .head_valid      (mutant_head_valid),
    .head_descriptor (mutant_head_descriptor),
    .head_stamp      (mutant_head_stamp)
  );

  // COMMON START STATE
  always_comb begin
    if (first) begin
      assume (gold.write_pointer == mutant.write_pointer);
      assume (gold.read_pointer == mutant.read_pointer);
      assume (gold.stored == mutant.stored);
      assume (gold.refill_return == mutant.refill_return);
      assume (gold.head_valid == mutant.head_valid);
      assume (gold.head_descriptor == mutant.head_descriptor);
      assume (gold.head_stamp == mutant.head_stamp);
      assume (gold.read_data == mutant.read_data);
    end
  end

  // INPUT CONSTRAINTS
  // Both copies leave a common reset and then see any reset pattern. Func mode holds scan_en at 0
  // (specification, Levels, clocks, resets and modes). A pop takes a head that the scheduler granted,
  // and a port requests only with a head descriptor (Read side and scheduler). The descriptor reserve
  // keeps the queue within QUEUE_DEPTH (Drops, and Units and data flow), so the macro takes no write
  // while it holds 64 entries, as the queue's own check states.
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
      assume (!(pop && !gold_head_valid));
      assume (!(gold.write && gold.stored[6]));
    end
  end

  // PINS
  always_comb begin
    assert (gold_head_valid == mutant_head_valid);
    assert (gold_head_descriptor == mutant_head_descriptor);
    assert (gold_head_stamp == mutant_head_stamp);
  end

  // INDUCTION STRENGTHENING
  // Proved along with the pins. An entry counts as held from its write until the refill that reads it,
  // and its macro word until that refill's return.
  logic [6:0] held_words;

  assign held_words = gold.stored - 7'(gold.refill_return);

  always_comb begin
    if (reset_seen) begin
      assert (gold.write_pointer == mutant.write_pointer);
      assert (gold.read_pointer == mutant.read_pointer);
      assert (gold.stored == mutant.stored);
      assert (gold.refill_return == mutant.refill_return);
      assert (gold.stored <= 7'd64);
      assert (gold.write_pointer == gold.read_pointer + gold.stored[5:0]);
      assert (!gold.refill_return || gold.stored != '0);
      assert (!gold.refill_return || gold.read_data == mutant.read_data);
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic [5:0] stamp_offset;
    logic [5:0] word_offset;

    assign stamp_offset = 6'(i) - gold.read_pointer;
    assign word_offset = 6'(i) - gold.read_pointer - 6'(gold.refill_return);

    always_comb begin
      if (first) begin
        assume (gold.g_stamp[i].stamp == mutant.g_stamp[i].stamp);
        assume (gold.u_ram.u_macro.memory[i] == mutant.u_ram.u_macro.memory[i]);
      end
      if (reset_seen) begin
        if ({1'b0, stamp_offset} < gold.stored) begin
          assert (gold.g_stamp[i].stamp == mutant.g_stamp[i].stamp);
        end
        if ({1'b0, word_offset} < held_words) begin
          assert (gold.u_ram.u_macro.memory[i] == mutant.u_ram.u_macro.memory[i]);
        end
      end
    end
  end

endmodule
