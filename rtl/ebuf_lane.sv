// Replay lane that steps the granted port slices and drives one valid/ready link.
module ebuf_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         grant_valid,
  input  logic [2:0]   grant_port,
  input  logic         grant_lane,
  input  logic [223:0] head_descriptor,   // port p at [28p+27:28p]
  output logic         slot_open,
  output logic         idle,
  output logic         held,              // a granted segment waits unstarted while ready is low
  output logic [7:0]   step,              // one-hot port
  output logic [7:0]   done,              // one-hot port
  input  logic         bus_valid,
  input  logic [127:0] bus_data,
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [127:0] lane_data,
  output logic         lane_sop,
  output logic         lane_eop,
  output logic [3:0]   lane_nbytes,
  output logic [2:0]   lane_port,
  output logic [13:0]  lane_alloc_id,
  output logic         lane_sob,
  output logic         lane_eob,
  output logic         lane_err,
  output logic         lane_dropped,
  output logic         count_segment,
  output logic         count_line
);

  localparam int PORTS = 8;
  localparam int DESCRIPTOR_BITS = 28;
  localparam int LINE_LATENCY = 3;                   // step to slice line
  localparam int TAG_STAGES = LINE_LATENCY + 2;      // step flop and crossbar stage added
  localparam int LANE_FIFO_LINES = 8;
  localparam int POINTER_BITS = $clog2(LANE_FIFO_LINES);
  localparam int LEAD = 4;

  // A line holds a credit for eight cycles from its step decision until its accept is
  // seen in count_line. The FIFO and the output register hold nine lines, so every step
  // decided against this count finds room and a full-rate stream never waits for credit.
  localparam int CREDITS = LANE_FIFO_LINES + 1;

  typedef struct packed {
    logic [2:0]  port;
    logic [13:0] alloc_id;
    logic [3:0]  tail_bytes;   // nbytes of the eop line
    logic        first;
    logic        last;
    logic        err;
    logic        dropped;
  } segment_t;

  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [3:0]  nbytes;
    logic [2:0]  port;
    logic [13:0] alloc_id;
    logic        sob;
    logic        eob;
    logic        err;
    logic        dropped;
  } line_tag_t;

  typedef struct packed {
    line_tag_t    tag;
    logic [127:0] data;
  } lane_line_t;

  // GRANT CAPTURE
  logic                       lane_grant;
  logic [DESCRIPTOR_BITS-1:0] granted_descriptor;
  segment_t                   granted_segment;
  logic [4:0]                 granted_steps;   // output lines minus one

  assign lane_grant = grant_valid & (grant_lane == 1'(LANE_INDEX));
  assign granted_descriptor = head_descriptor[DESCRIPTOR_BITS*grant_port +: DESCRIPTOR_BITS];

  assign granted_segment.port = grant_port;
  assign granted_segment.alloc_id = granted_descriptor[13:0];
  assign granted_segment.tail_bytes = granted_descriptor[17:14];
  assign granted_segment.first = granted_descriptor[24];
  assign granted_segment.last = granted_descriptor[25];
  assign granted_segment.err = granted_descriptor[26];
  assign granted_segment.dropped = granted_descriptor[27];
  assign granted_steps = granted_descriptor[22:18];

  // SEGMENT SLOTS
  logic       current_valid;
  segment_t   current;
  logic [4:0] current_left;    // steps after the one being decided
  logic       current_start;
  logic       current_last;
  logic       queued_valid;
  segment_t   queued;
  logic [4:0] queued_steps;
  logic [3:0] outstanding;     // lines stepped and not yet seen accepted
  logic [3:0] outstanding_next;
  logic       credit;
  logic       issue;
  logic       issue_last;
  logic       current_free;

  // ENGINE READY AND HANDOVER
  // A segment starts its reads only in a cycle after ready was high, so the engine must
  // not wait for valid before it raises ready. While ready is low the lane offers its
  // latest grant, if still unstarted, to the other lane through the scheduler, which sends
  // it there as a second grant of the same port. A lane holds at most one unstarted
  // segment, because it opens a slot only when it could start one.
  logic       ready_q;
  logic       latest_unstarted;
  logic [2:0] latest_port;
  logic       handover;
  logic       start_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= lane_ready;
    end
  end

  assign latest_unstarted = queued_valid | (current_valid & current_start);
  assign latest_port = queued_valid ? queued.port : current.port;
  assign held = latest_unstarted & ~ready_q;
  assign handover = grant_valid & (grant_lane != 1'(LANE_INDEX)) & (grant_port == latest_port) & latest_unstarted;
  assign start_allowed = ready_q & ~handover;

  assign issue = current_valid & credit & (~current_start | start_allowed);
  assign issue_last = issue & current_last;
  assign current_free = ~current_valid | issue_last | (handover & ~queued_valid);

  // The scheduler grants only into an empty queued slot, so a grant and a queued
  // segment never need the current slot in the same cycle. A handover takes the
  // queued segment if there is one, else the unstarted current one.
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      queued_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= (queued_valid & ~handover) | lane_grant;
      queued_valid <= 1'b0;
    end else if (lane_grant) begin
      queued_valid <= 1'b1;
    end else if (handover) begin
      queued_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      current <= queued_valid ? queued : granted_segment;
      current_left <= queued_valid ? queued_steps : granted_steps;
      current_start <= 1'b1;
      current_last <= queued_valid ? (queued_steps == '0) : (granted_steps == '0);
    end else if (issue) begin
      current_left <= current_left - 5'd1;
      current_start <= 1'b0;
      current_last <= current_left == 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_grant) begin
      queued <= granted_segment;
      queued_steps <= granted_steps;
    end
  end

  // A lane is idle only once every line it stepped has left its pins. It offers no slot
  // while the engine holds its ready low, so no segment is granted behind a stalled replay.
  assign idle = ~current_valid & (outstanding == '0);
  assign slot_open = ~queued_valid & credit & ready_q & (~current_valid | (current_left < 5'(LEAD)));

  // STEP AND LINE TAGS
  // A drop marker takes an issue slot with no step, so its tag reaches the FIFO in order
  // with the data lines around it.
  line_tag_t                  issue_tag;
  line_tag_t [TAG_STAGES-1:0] tag;
  logic [TAG_STAGES-1:0]      tag_marker;

  assign issue_tag.sop = current_start;
  assign issue_tag.eop = current_last;
  assign issue_tag.nbytes = current_last ? current.tail_bytes : 4'hf;
  assign issue_tag.port = current.port;
  assign issue_tag.alloc_id = current.alloc_id;
  assign issue_tag.sob = current.first;
  assign issue_tag.eob = current.last;
  assign issue_tag.err = current.err;
  assign issue_tag.dropped = current.dropped;

  assign outstanding_next = outstanding + 4'(issue) - 4'(count_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      tag_marker <= '0;
      outstanding <= '0;
      credit <= 1'b1;
    end else begin
      step <= (issue & ~current.dropped) ? (PORTS'(1) << current.port) : '0;
      tag_marker <= {tag_marker[TAG_STAGES-2:0], issue & current.dropped};
      outstanding <= outstanding_next;
      credit <= outstanding_next < 4'(CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[TAG_STAGES-2:0], issue_tag};
  end

  // LINE ARRIVAL
  // A marker arrives in a cycle with no line on this bus, so the gathered data is zero.
  logic       arrival_valid;
  lane_line_t arrival;

  assign arrival_valid = bus_valid | tag_marker[TAG_STAGES-1];
  assign arrival.tag = tag[TAG_STAGES-1];
  assign arrival.data = bus_data;

  // OUTPUT FIFO
  // Every arrival is written at the write pointer, and the pointer moves only when the
  // line stays in the FIFO. This keeps the pin's ready out of the entry clock enables.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fifo_count;
  lane_line_t              entry [LANE_FIFO_LINES];

  for (genvar i = 0; i < LANE_FIFO_LINES; i++) begin : g_entry
    logic       entry_clk;
    lane_line_t stored;

    ebuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival_valid & (write_pointer == POINTER_BITS'(i))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrival;
    end

    assign entry[i] = stored;
  end

  // OUTPUT REGISTER
  // The register advances on the pin's ready in the same cycle, so a line is never lost
  // or repeated when ready changes. An empty FIFO passes the arriving line straight in.
  // Ready arrives late in the cycle, so every next state is prepared for both outcomes
  // and output_load only selects between them.
  logic                  output_load;
  logic                  fifo_empty;
  logic                  fifo_filled;
  logic                  candidate_valid;
  lane_line_t            candidate;
  logic [POINTER_BITS:0] count_after_load;
  logic [POINTER_BITS:0] count_after_hold;
  logic                  push_after_load;
  lane_line_t            output_line;
  logic                  output_valid;   // copies of the pin flops for the lane's own use
  logic                  output_eop;
  logic [2:0]            output_port;
  logic                  accept;

  // The pin flops drive nothing else, because the engine takes most of the cycle after them.
  assign output_load = ~output_valid | lane_ready;
  assign fifo_empty = fifo_count == '0;
  assign fifo_filled = ~fifo_empty;
  assign candidate_valid = fifo_filled | arrival_valid;
  assign candidate = candidate_valid ? (fifo_empty ? arrival : entry[read_pointer]) : '0;
  assign push_after_load = arrival_valid & fifo_filled;
  assign count_after_load = fifo_empty ? fifo_count : fifo_count + (POINTER_BITS+1)'(arrival_valid) - 1'b1;
  assign count_after_hold = fifo_count + (POINTER_BITS+1)'(arrival_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      output_line <= '0;
      output_valid <= 1'b0;
      output_eop <= 1'b0;
      output_port <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else if (output_load) begin
      lane_valid <= candidate_valid;
      output_line <= candidate;
      output_valid <= candidate_valid;
      output_eop <= candidate.tag.eop;
      output_port <= candidate.tag.port;
      write_pointer <= write_pointer + POINTER_BITS'(push_after_load);
      read_pointer <= read_pointer + POINTER_BITS'(fifo_filled);
      fifo_count <= count_after_load;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(arrival_valid);
      fifo_count <= count_after_hold;
    end
  end

  assign lane_data = output_line.data;
  assign lane_sop = output_line.tag.sop;
  assign lane_eop = output_line.tag.eop;
  assign lane_nbytes = output_line.tag.nbytes;
  assign lane_port = output_line.tag.port;
  assign lane_alloc_id = output_line.tag.alloc_id;
  assign lane_sob = output_line.tag.sob;
  assign lane_eob = output_line.tag.eob;
  assign lane_err = output_line.tag.err;
  assign lane_dropped = output_line.tag.dropped;

  // DONE AND COUNTERS
  assign accept = output_valid & lane_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= '0;
      count_segment <= 1'b0;
      count_line <= 1'b0;
    end else begin
      done <= (accept & output_eop) ? (PORTS'(1) << output_port) : '0;
      count_segment <= accept & output_eop;
      count_line <= accept;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(queued_valid && current_valid && current_start));
    end
  end

endmodule
