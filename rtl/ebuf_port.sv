// One port slice: line assembly, write skid, two line banks and the descriptor queue.
module ebuf_port #(
  parameter int SKID_LINES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         word_valid,
  input  logic         word_sob,
  input  logic         word_eob,
  input  logic [1:0]   word_nbytes,
  input  logic         word_err,
  input  logic [13:0]  word_alloc_id,
  input  logic [31:0]  word_data,
  input  logic [9:0]   close_stamp,
  output logic         segment_close,
  output logic         request,
  output logic [9:0]   request_stamp,
  output logic [27:0]  head_descriptor,
  input  logic         grant,
  input  logic         grant_lane,
  input  logic         step,
  input  logic         done,
  output logic         line_valid,
  output logic         line_lane,
  output logic [127:0] line_data,
  output logic         count_burst,
  output logic         count_drop,
  output logic         count_error,
  output logic [24:0]  status
);

  // WORD REGISTER
  // The word is taken again at the slice, because the wire from the input register at the west
  // edge leaves too little of the cycle for the assembler's decode.
  logic        slice_valid;
  logic        slice_sob;
  logic        slice_eob;
  logic [1:0]  slice_nbytes;
  logic        slice_err;
  logic [13:0] slice_alloc_id;
  logic [31:0] slice_data;
  logic        slice_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_sob <= word_sob;
    slice_eob <= word_eob;
    slice_nbytes <= word_nbytes;
    slice_err <= word_err;
    slice_alloc_id <= word_alloc_id;
    slice_data <= word_data;
    slice_enable <= port_enable;
  end

  // WRITE ASSEMBLER
  logic             skid_full;
  logic             queue_reserve;
  logic             line_push;
  logic             line_first;
  logic             line_last;
  logic             line_bank;
  logic [8:0]       line_index;
  logic [127:0]     line_word;
  logic             rollback;
  logic [1:0][10:0] alloc_word;
  logic [1:0][8:0]  bank_free;
  logic             descriptor_valid;
  logic [27:0]      descriptor;
  logic             closer_valid;
  logic [27:0]      closer;
  logic             burst_done;
  logic             burst_dropped;
  logic             burst_error;

  ebuf_write_assembler u_assembler (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .port_enable      (slice_enable),
    .word_valid       (slice_valid),
    .word_sob         (slice_sob),
    .word_eob         (slice_eob),
    .word_nbytes      (slice_nbytes),
    .word_err         (slice_err),
    .word_alloc_id    (slice_alloc_id),
    .word_data        (slice_data),
    .bank_free        (bank_free),
    .skid_full        (skid_full),
    .queue_reserve    (queue_reserve),
    .line_push        (line_push),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_bank        (line_bank),
    .line_index       (line_index),
    .line_data        (line_word),
    .rollback         (rollback),
    .alloc_word       (alloc_word),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .closer_valid     (closer_valid),
    .closer           (closer),
    .burst_done       (burst_done),
    .burst_dropped    (burst_dropped),
    .burst_error      (burst_error)
  );

  // WRITE SKID
  logic         skid_pop;
  logic         skid_valid;
  logic         skid_last;
  logic         skid_bank;
  logic [8:0]   skid_line;
  logic [127:0] skid_data;

  ebuf_write_skid #(
    .SKID_LINES (SKID_LINES)
  ) u_skid (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (line_push),
    .push_first (line_first),
    .push_last  (line_last),
    .push_bank  (line_bank),
    .push_line  (line_index),
    .push_data  (line_word),
    .rollback   (rollback),
    .pop        (skid_pop),
    .full       (skid_full),
    .head_valid (skid_valid),
    .head_last  (skid_last),
    .head_bank  (skid_bank),
    .head_line  (skid_line),
    .head_data  (skid_data)
  );

  // GRANT AND STEPS FROM THE LANE
  // A grant while in flight moves the unstarted segment to the other lane. It only changes
  // the lane that the slice lines go to, so the queue pops and the bank starts once.
  logic        grant_q;
  logic        step_q;
  logic        in_flight;
  logic        first_grant;
  logic        head_valid;
  logic [27:0] queue_head;
  logic [27:0] flight_descriptor;
  logic        head_bank;
  logic        head_dropped;
  logic        flight_bank;
  logic        flight_dropped;

  assign first_grant = grant & ~in_flight;
  assign head_bank = queue_head[23];
  assign head_dropped = queue_head[27];
  assign flight_bank = flight_descriptor[23];
  assign flight_dropped = flight_descriptor[27];

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q <= 1'b0;
      step_q <= 1'b0;
      in_flight <= 1'b0;
      line_lane <= 1'b0;
    end else begin
      grant_q <= first_grant;
      step_q <= step;
      in_flight <= (in_flight | grant) & ~done;
      if (grant) begin
        line_lane <= grant_lane;
      end
    end
  end

  // The lanes read the descriptor of a segment in flight from here, since the queue has
  // popped it.
  always_ff @(posedge clk) begin
    if (first_grant) begin
      flight_descriptor <= queue_head;
    end
  end

  assign head_descriptor = in_flight ? flight_descriptor : queue_head;

  // LINE BANKS
  logic [1:0]       write_accept;
  logic [1:0]       bank_complete;
  logic [1:0]       bank_ready;
  logic [1:0][1:0]  bank_offset;
  logic [1:0]       bank_return;
  logic [127:0]     read_register [2];
  logic [127:0]     ram_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       start;
    logic       ram_access;
    logic       ram_write;
    logic       ram_clock;
    logic [7:0] ram_address;

    assign start = grant_q & ~flight_dropped & (flight_bank == 1'(b));

    ebuf_bank_control u_control (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .alloc_word    (alloc_word[b]),
      .write_request (skid_valid & (skid_bank == 1'(b))),
      .write_line    (skid_line),
      .write_last    (skid_last),
      .write_accept  (write_accept[b]),
      .start         (start),
      .start_words   (flight_descriptor[22:16]),
      .step          (step_q),
      .complete      (bank_complete[b]),
      .head_ready    (bank_ready[b]),
      .head_offset   (bank_offset[b]),
      .free_lines    (bank_free[b]),
      .line_return   (bank_return[b]),
      .read_register (read_register[b]),
      .ram_access    (ram_access),
      .ram_write     (ram_write),
      .ram_address   (ram_address),
      .ram_read_data (ram_read_data[b])
    );

    ebuf_clock_gate u_ram_gate (
      .clk         (clk),
      .enable      (ram_access),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (ram_clock)
    );

    ebuf_line_ram u_ram (
      .clk        (ram_clock),
      .access     (ram_access),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (skid_data),
      .read_data  (ram_read_data[b])
    );
  end

  assign skid_pop = |write_accept;

  // DESCRIPTOR STAGE
  // Two descriptors can close in one cycle, so a second slot holds the later one for a cycle.
  // Stamps are taken in the cycle that segment_close is shown to the close counter.
  logic        stage0_valid;
  logic        stage1_valid;
  logic        stage0_moved;
  logic [27:0] stage0;
  logic [27:0] stage1;
  logic [9:0]  stage0_stamp;
  logic [9:0]  push_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      segment_close <= 1'b0;
    end else begin
      stage0_valid <= stage1_valid | descriptor_valid;
      stage1_valid <= stage1_valid ? descriptor_valid : closer_valid;
      segment_close <= descriptor_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0 <= stage1_valid ? stage1 : descriptor;
    stage1 <= stage1_valid ? descriptor : closer;
    stage0_moved <= stage1_valid;
    if (stage1_valid) begin
      stage0_stamp <= close_stamp;
    end
  end

  assign push_stamp = stage0_moved ? stage0_stamp : close_stamp;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(stage1_valid && closer_valid));
      assert (!(first_grant && !head_valid));
    end
  end

  // DESCRIPTOR QUEUE
  ebuf_descriptor_queue u_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (stage0_valid),
    .push_descriptor (stage0),
    .push_stamp      (push_stamp),
    .pop             (grant_q),
    .head_valid      (head_valid),
    .head_descriptor (queue_head),
    .head_stamp      (request_stamp)
  );

  // QUEUED DESCRIPTORS
  // The count takes each cycle's closes a cycle late. The reserve flag is registered, so its
  // thresholds are compared ahead and the late closes only choose among them.
  logic [6:0] queued;
  logic [6:0] queued_next;
  logic [1:0] closed_count;

  assign queued_next = queued + 7'(closed_count) - 7'(grant_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= '0;
      closed_count <= '0;
      queue_reserve <= 1'b0;
    end else begin
      queued <= queued_next;
      closed_count <= 2'(descriptor_valid) + 2'(closer_valid);
      if (closer_valid) begin
        queue_reserve <= queued_next >= 7'd61;
      end else if (descriptor_valid) begin
        queue_reserve <= queued_next >= 7'd62;
      end else begin
        queue_reserve <= queued_next >= 7'd63;
      end
    end
  end

  // REQUEST
  logic head_bank_ready;
  logic request_next;

  assign head_bank_ready = head_bank ? (bank_complete[1] & bank_ready[1]) : (bank_complete[0] & bank_ready[0]);
  assign request_next = head_valid & ~in_flight & ~grant & (head_dropped | head_bank_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  // REALIGNMENT
  // Output line j takes the segment's words from the read register (bank line j) and the macro output (line j+1).
  logic         replay_bank;
  logic [1:0]   replay_offset;
  logic [127:0] replay_register;
  logic [95:0]  replay_macro;
  logic [127:0] aligned;
  logic         line_enable;
  logic         line_clock;

  always_ff @(posedge clk) begin
    if (grant_q) begin
      replay_bank <= flight_bank;
      replay_offset <= bank_offset[flight_bank];
    end
  end

  assign replay_register = replay_bank ? read_register[1] : read_register[0];
  assign replay_macro = replay_bank ? ram_read_data[1][95:0] : ram_read_data[0][95:0];

  always_comb begin
    case (replay_offset)
      2'd0: aligned = replay_register;
      2'd1: aligned = {replay_macro[31:0], replay_register[127:32]};
      2'd2: aligned = {replay_macro[63:0], replay_register[127:64]};
      default: aligned = {replay_macro[95:0], replay_register[127:96]};
    endcase
  end

  assign line_enable = |bank_return;

  ebuf_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= aligned;
  end

  // COUNTERS AND STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      count_burst <= 1'b0;
      count_drop <= 1'b0;
      count_error <= 1'b0;
    end else begin
      line_valid <= line_enable;
      count_burst <= burst_done;
      count_drop <= burst_dropped;
      count_error <= burst_error;
    end
  end

  assign status = {bank_free[1], bank_free[0], queued};

endmodule
