// Line FIFO between the write assembler and the port's two line banks.
module ebuf_write_skid #(
  parameter int SKID_LINES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic         push_first,     // first line of a segment
  input  logic         push_last,      // last line of a segment
  input  logic         push_bank,
  input  logic [8:0]   push_line,
  input  logic [127:0] push_data,
  input  logic         rollback,       // discard the open segment's lines
  input  logic         pop,
  output logic         full,
  output logic         head_valid,
  output logic         head_last,
  output logic         head_bank,
  output logic [8:0]   head_line,
  output logic [127:0] head_data
);

  localparam int POINTER_BITS = $clog2(SKID_LINES);
  localparam int COUNT_BITS = $clog2(SKID_LINES + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(SKID_LINES - 1);
  localparam logic [COUNT_BITS-1:0] DEPTH = COUNT_BITS'(SKID_LINES);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   segment_count;     // youngest entries that belong to the open segment
  logic [138:0]            entry [SKID_LINES];

  // ENTRIES
  for (genvar i = 0; i < SKID_LINES; i++) begin : g_entry
    logic         entry_enable;
    logic         entry_clock;
    logic [138:0] entry_bits;

    assign entry_enable = push & (write_pointer == POINTER_BITS'(i));

    ebuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_bits <= {push_last, push_bank, push_line, push_data};
    end

    assign entry[i] = entry_bits;
  end

  assign head_valid = count != '0;
  assign full = count == DEPTH;
  assign {head_last, head_bank, head_line, head_data} = entry[read_pointer];

  // ROLLBACK
  // The open segment's entries are the youngest, so the write pointer steps back over those not yet
  // drained. Both candidates are formed ahead of the late pop.
  logic                    whole_segment;
  logic [COUNT_BITS-1:0]   segment_less;
  logic [POINTER_BITS-1:0] rewound_all;
  logic [POINTER_BITS-1:0] rewound_less;

  assign whole_segment = (segment_count == count) & (segment_count != '0);
  assign segment_less = segment_count - COUNT_BITS'(whole_segment);

  function automatic logic [POINTER_BITS-1:0] rewind(input logic [POINTER_BITS-1:0] pointer, input logic [COUNT_BITS-1:0] steps);
    logic [POINTER_BITS:0] back;
    back = {1'b0, pointer} - (POINTER_BITS + 1)'(steps);
    if (back[POINTER_BITS]) begin
      back = back + (POINTER_BITS + 1)'(SKID_LINES);
    end
    return back[POINTER_BITS-1:0];
  endfunction

  assign rewound_all = rewind(write_pointer, segment_count);
  assign rewound_less = rewind(write_pointer, segment_less);

  // POINTERS
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;
  logic [COUNT_BITS-1:0] count_trimmed;
  logic [COUNT_BITS-1:0] count_trimmed_down;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign count_trimmed = count - segment_count;
  assign count_trimmed_down = count_trimmed - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      segment_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end

      if (rollback) begin
        write_pointer <= (pop & whole_segment) ? rewound_less : rewound_all;
        count <= (pop & ~whole_segment) ? count_trimmed_down : count_trimmed;
        segment_count <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
        end

        case ({push, pop})
          2'b10: count <= count_up;
          2'b01: count <= count_down;
          default: count <= count;
        endcase

        if (push & push_last) begin
          segment_count <= '0;
        end else if (push & push_first) begin
          segment_count <= COUNT_BITS'(1);
        end else if (pop & whole_segment) begin
          segment_count <= segment_less + COUNT_BITS'(push);
        end else begin
          segment_count <= segment_count + COUNT_BITS'(push);
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && full));
      assert (!(pop && !head_valid));
    end
  end

endmodule
