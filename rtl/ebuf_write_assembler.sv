// Packs a port's words into bank lines and cuts the burst stream into segments.
module ebuf_write_assembler (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic             word_valid,
  input  logic             word_sob,
  input  logic             word_eob,
  input  logic [1:0]       word_nbytes,
  input  logic             word_err,
  input  logic [13:0]      word_alloc_id,
  input  logic [31:0]      word_data,
  input  logic [1:0][8:0]  bank_free,
  input  logic             skid_full,
  input  logic             queue_reserve,    // only the entry kept for a closing marker is left
  output logic             line_push,
  output logic             line_first,
  output logic             line_last,
  output logic             line_bank,
  output logic [8:0]       line_index,
  output logic [127:0]     line_data,
  output logic             rollback,
  output logic [1:0][10:0] alloc_word,       // next word position in each bank, with a wrap bit
  output logic             descriptor_valid,
  output logic [27:0]      descriptor,
  output logic             closer_valid,     // a second descriptor in the same cycle
  output logic [27:0]      closer,
  output logic             burst_done,
  output logic             burst_dropped,
  output logic             burst_error
);

  // BURST AND SEGMENT STATE
  logic        burst_active;
  logic [13:0] burst_alloc_id;
  logic        burst_err;
  logic        burst_queued;       // a segment of the open burst is queued
  logic        segment_open;       // the open segment holds at least one word
  logic        segment_bank;
  logic        segment_first;
  logic        segment_err;
  logic [6:0]  segment_words;      // words minus one
  logic [10:0] segment_start;
  logic [8:0]  pending_line;
  logic        pending_full;
  logic        pending_first;
  logic        closed;             // the previous word closed its segment
  logic        closed_by_eob;
  logic [1:0]  closed_nbytes;
  logic        prefer_bank1;
  logic        free_equal;
  logic [3:0][31:0] line_word;
  logic [95:0] open_line [2];      // words 0 to 2 of each bank's partly written line

  // COMMIT OF A SEGMENT CLOSED BY THE PREVIOUS WORD
  logic commit_blocked;
  logic closed_commit;
  logic closed_drop;

  assign commit_blocked = skid_full | queue_reserve;
  assign closed_commit = closed & ~commit_blocked;
  assign closed_drop = closed & commit_blocked;

  // WORD CLASSIFICATION
  logic active;
  logic start_word;
  logic next_word;
  logic forced_close;
  logic forced_commit;
  logic forced_drop;
  logic forced_empty;
  logic spill;
  logic spill_drop;
  logic burst_start;
  logic word_take;
  logic segment_begin;
  logic segment_commit;
  logic drop;
  logic marker;

  assign active = burst_active & ~closed_drop;
  assign start_word = word_valid & word_sob;
  assign next_word = word_valid & ~word_sob & active;
  assign forced_close = start_word & active;
  assign forced_commit = forced_close & segment_open & ~commit_blocked;
  assign forced_drop = forced_close & segment_open & commit_blocked;
  assign forced_empty = forced_close & ~segment_open;
  assign spill = next_word & segment_open & pending_full;
  assign spill_drop = spill & skid_full;
  assign burst_start = start_word & port_enable;
  assign word_take = burst_start | (next_word & ~spill_drop);
  assign segment_begin = burst_start | (next_word & ~segment_open);
  assign segment_commit = closed_commit | forced_commit;
  assign drop = closed_drop | forced_drop | spill_drop;
  assign marker = drop & burst_queued;

  // BANK AND POSITION OF THE WORD
  logic        preferred_bank;
  logic        word_bank;
  logic        rewind;
  logic        keep_line;
  logic        fill_open;
  logic        word_closes;
  logic [10:0] word_position;
  logic [1:0]  word_slot;

  assign preferred_bank = prefer_bank1 | (free_equal & ~segment_bank);
  assign word_bank = segment_begin ? preferred_bank : segment_bank;
  assign rewind = drop & (segment_bank == word_bank);
  assign word_position = rewind ? segment_start : alloc_word[word_bank];
  assign word_slot = word_position[1:0];

  // Increment every candidate position ahead of the late bank choice
  logic [1:0][10:0] alloc_next;
  logic [10:0]      start_next;
  logic [10:0]      position_next;

  assign alloc_next[0] = alloc_word[0] + 11'd1;
  assign alloc_next[1] = alloc_word[1] + 11'd1;
  assign start_next = segment_start + 11'd1;
  assign position_next = rewind ? start_next : alloc_next[word_bank];

  // A segment that opens in the bank just committed finds the shared words in the line register already
  assign keep_line = segment_commit & (segment_bank == word_bank);
  assign fill_open = segment_begin & ~keep_line;
  assign word_closes = word_take & (word_eob | (~segment_begin & (segment_words == 7'd126)));

  // LINE REGISTER, ONE GATE PER WORD
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        slot_write;
    logic        slot_enable;
    logic        slot_clock;
    logic [31:0] slot_word;

    assign slot_write = word_take & (word_slot == 2'(k));

    if (k < 3) begin : g_fill
      logic slot_fill;

      assign slot_fill = fill_open & (word_slot > 2'(k));
      assign slot_enable = slot_write | slot_fill;

      always_ff @(posedge slot_clock) begin
        slot_word <= slot_write ? word_data : open_line[word_bank][32*k +: 32];
      end
    end else begin : g_last
      assign slot_enable = slot_write;

      always_ff @(posedge slot_clock) begin
        slot_word <= word_data;
      end
    end

    ebuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    assign line_word[k] = slot_word;
  end

  // OPEN LINE OF EACH BANK
  for (genvar b = 0; b < 2; b++) begin : g_open
    logic        open_enable;
    logic        open_clock;
    logic [95:0] open_words;

    assign open_enable = segment_commit & (segment_bank == 1'(b));

    ebuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (open_enable),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (open_clock)
    );

    always_ff @(posedge open_clock) begin
      open_words <= line_word[2:0];
    end

    assign open_line[b] = open_words;
  end

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
      segment_open <= 1'b0;
      segment_bank <= 1'b1;
      closed <= 1'b0;
      alloc_word <= '0;
      prefer_bank1 <= 1'b0;
      free_equal <= 1'b1;
    end else begin
      // The rest of a dropped or disabled burst is discarded like any word outside a burst
      if (start_word) begin
        burst_active <= port_enable & ~word_eob;
      end else if ((word_valid & word_eob) | drop) begin
        burst_active <= 1'b0;
      end

      if (segment_begin) begin
        segment_open <= ~word_closes;
        segment_bank <= word_bank;
      end else if (word_closes | drop | forced_close) begin
        segment_open <= 1'b0;
      end

      closed <= word_closes;

      // Rewind first so that a word taken into the same bank wins
      if (drop) begin
        alloc_word[segment_bank] <= segment_start;
      end
      if (word_take) begin
        alloc_word[word_bank] <= position_next;
      end

      prefer_bank1 <= bank_free[1] > bank_free[0];
      free_equal <= bank_free[1] == bank_free[0];
    end
  end

  // SEGMENT FIELDS
  always_ff @(posedge clk) begin
    if (start_word) begin
      burst_alloc_id <= word_alloc_id;
      burst_err <= word_err;
      burst_queued <= 1'b0;
    end else begin
      if (word_take) begin
        burst_err <= burst_err | word_err;
      end
      if (closed_commit) begin
        burst_queued <= 1'b1;
      end
    end

    if (segment_begin) begin
      segment_start <= word_position;
      segment_first <= word_sob;
      segment_err <= word_err;
      segment_words <= '0;
      pending_first <= 1'b1;
    end else if (word_take) begin
      segment_err <= segment_err | word_err;
      segment_words <= segment_words + 7'd1;
      if (spill) begin
        pending_first <= 1'b0;
      end
    end

    if (word_take) begin
      pending_line <= word_position[10:2];
      pending_full <= word_slot == 2'd3;
      closed_by_eob <= word_eob;
      closed_nbytes <= word_nbytes;
    end
  end

  // LINE TO THE SKID
  assign line_push = segment_commit | (spill & ~spill_drop);
  assign line_first = pending_first;
  assign line_last = segment_commit;
  assign line_bank = segment_bank;
  assign line_index = pending_line;
  assign line_data = line_word;
  assign rollback = drop;

  // DESCRIPTORS
  logic       segment_last;
  logic [1:0] last_bytes;
  logic [8:0] segment_length;

  assign segment_last = forced_commit | closed_by_eob;
  assign last_bytes = closed_by_eob ? closed_nbytes : 2'd3;
  assign segment_length = {segment_words, last_bytes};

  always_comb begin
    if (segment_commit) begin
      descriptor = {1'b0, segment_err | forced_commit, segment_last, segment_first, segment_bank, segment_length, burst_alloc_id};
    end else if (marker) begin
      descriptor = {4'b1010, segment_bank, 9'd0, burst_alloc_id};
    end else begin
      descriptor = closer;
    end
  end

  assign descriptor_valid = segment_commit | marker | forced_empty;
  assign closer = {4'b1110, segment_bank, 9'd0, burst_alloc_id};
  assign closer_valid = forced_empty & closed_commit;

  // BURST EVENTS
  assign burst_done = (closed_commit & closed_by_eob) | forced_commit | forced_empty;
  assign burst_error = (closed_commit & closed_by_eob & burst_err) | forced_commit | forced_empty;
  assign burst_dropped = drop;

endmodule
