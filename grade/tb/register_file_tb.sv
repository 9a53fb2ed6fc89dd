// Unit testbench of the register file's event counters around the wrap of their low 16 bits.
module register_file_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int PORTS = 8;
  localparam int LANES = 2;
  localparam int COUNTERS = 3 * PORTS + 2 * LANES;   // port p: 3p burst, 3p+1 drop, 3p+2 error; then lanes
  localparam int GROUPS = PORTS + LANES;             // one gated clock each

  // TRIALS
  localparam logic [15:0] PRELOAD_LOW = 16'hFFF0;    // every counter is counted up to this before a trial
  localparam int QUIET_CYCLES = 1001;
  localparam int TRAFFIC_MODES = 3;
  localparam int RESET_PORT_COUNTER = 3 * 6 + 1;     // port 6 drops
  localparam int RESET_LANE_COUNTER = 3 * PORTS + 1; // lane 0 lines
  localparam int DEPOSIT_PORT = 5;
  localparam int DEPOSIT_LANE = 1;

  // DESIGN UNDER TEST
  logic         clk;
  logic         reset;
  logic         access_valid;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_write_data;
  logic [31:0]  access_read_data;
  logic         access_error;
  logic [7:0]   port_enable;
  logic [7:0]   count_burst;
  logic [7:0]   count_drop;
  logic [7:0]   count_error;
  logic [199:0] port_status;
  logic [1:0]   count_segment;
  logic [1:0]   count_line;

  ebuf_register_file dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .port_enable       (port_enable),
    .count_burst       (count_burst),
    .count_drop        (count_drop),
    .count_error       (count_error),
    .port_status       (port_status),
    .count_segment     (count_segment),
    .count_line        (count_line)
  );

  // CLOCK
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // REFERENCE COUNTS
  logic [31:0] expected [COUNTERS];   // value in the current cycle
  logic [31:0] previous [COUNTERS];   // value in the cycle before
  int          cycle;
  int          error_count;
  int          max_errors;
  int          lagging_reads;
  int          wraps;
  bit [31:0]   random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int counter_group(int counter);
    return counter < 3 * PORTS ? counter / 3 : PORTS + (counter - 3 * PORTS) / 2;
  endfunction

  function automatic logic [11:0] counter_address(int counter);
    if (counter < 3 * PORTS) begin
      return 12'h100 + 12'(16 * (counter / 3)) + 12'(4 * (counter % 3));
    end
    return 12'h200 + 12'(16 * ((counter - 3 * PORTS) / 2)) + 12'(4 * ((counter - 3 * PORTS) % 2));
  endfunction

  function automatic string counter_name(int counter);
    string kinds [5] = '{"PORT_BURSTS", "PORT_DROPS", "PORT_ERRORS", "LANE_SEGMENTS", "LANE_LINES"};
    if (counter < 3 * PORTS) begin
      return $sformatf("%s[%0d]", kinds[counter % 3], counter / 3);
    end
    return $sformatf("%s[%0d]", kinds[3 + (counter - 3 * PORTS) % 2], (counter - 3 * PORTS) / 2);
  endfunction

  function automatic logic [COUNTERS-1:0] single_event(int counter);
    logic [COUNTERS-1:0] events = '0;
    events[counter] = 1'b1;
    return events;
  endfunction

  function automatic logic [COUNTERS-1:0] group_events(int group);
    logic [COUNTERS-1:0] events = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      events[counter] = counter_group(counter) == group;
    end
    return events;
  endfunction

  // A read in the cycle after the low half wraps may return the value of the cycle before.
  function automatic bit low_wrapped(int counter);
    return expected[counter][15:0] == 16'h0000 && previous[counter][15:0] == 16'hFFFF;
  endfunction

  // MESSAGES AND VERDICT
  task automatic report_error(input string message);
    error_count++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: %0d errors, stopped early", error_count);
      $fatal(1, "unit testbench failed");
    end
  endtask

  // CYCLE
  // Each call starts at a falling edge. It drives the count events and a read for this cycle, checks the read
  // before the rising edge and moves the reference counts past that edge.
  task automatic run_cycle(input logic [COUNTERS-1:0] events, input int read_counter);
    logic [31:0] value;

    for (int p = 0; p < PORTS; p++) begin
      count_burst[p] = events[3 * p];
      count_drop[p]  = events[3 * p + 1];
      count_error[p] = events[3 * p + 2];
    end
    for (int l = 0; l < LANES; l++) begin
      count_segment[l] = events[3 * PORTS + 2 * l];
      count_line[l]    = events[3 * PORTS + 2 * l + 1];
    end
    access_valid   = 1'b1;
    access_write   = 1'b0;
    access_address = counter_address(read_counter);

    #(period_ns / 4.0);
    value = access_read_data;
    if (access_error !== 1'b0) begin
      report_error($sformatf("%s read with an error", counter_name(read_counter)));
    end
    if (value === expected[read_counter]) begin
      // exact
    end else if (low_wrapped(read_counter) && value === previous[read_counter]) begin
      lagging_reads++;
    end else if (low_wrapped(read_counter)) begin
      report_error($sformatf("%s read 0x%08h, expected 0x%08h or 0x%08h", counter_name(read_counter), value,
                             expected[read_counter], previous[read_counter]));
    end else begin
      report_error($sformatf("%s read 0x%08h, expected 0x%08h", counter_name(read_counter), value,
                             expected[read_counter]));
    end

    for (int counter = 0; counter < COUNTERS; counter++) begin
      previous[counter] = expected[counter];
      if (events[counter]) begin
        expected[counter] = expected[counter] + 32'd1;
      end
    end
    @(negedge clk);
    cycle++;
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] value, input string name);
    access_valid   = 1'b1;
    access_write   = 1'b0;
    access_address = address;
    #(period_ns / 4.0);
    if (access_read_data !== value || access_error !== 1'b0) begin
      report_error($sformatf("%s read 0x%08h error %b, expected 0x%08h", name, access_read_data, access_error,
                             value));
    end
    @(negedge clk);
    cycle++;
  endtask

  task automatic read_all();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      run_cycle('0, counter);
    end
  endtask

  task automatic apply_reset(input int cycles);
    count_burst   = '0;
    count_drop    = '0;
    count_error   = '0;
    count_segment = '0;
    count_line    = '0;
    access_valid  = 1'b0;
    reset         = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
    end
    reset = 1'b0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected[counter] = '0;
      previous[counter] = '0;
    end
  endtask

  // PRELOAD BY COUNTING
  // Every counter below PRELOAD_LOW in its low half counts in every cycle, which takes about 65,500 cycles.
  task automatic preload();
    logic [COUNTERS-1:0] events;
    do begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        events[counter] = expected[counter][15:0] < PRELOAD_LOW;
      end
      run_cycle(events, cycle % COUNTERS);
    end while (events != '0);
  endtask

  // Counts one counter alone, every other cycle, until its low half is 0xFFFF.
  task automatic count_to_wrap(input int counter);
    while (expected[counter][15:0] != 16'hFFFF) begin
      run_cycle(single_event(counter), counter);
      run_cycle('0, counter);
    end
  endtask

  // QUIET WRAP
  // The last event wraps the low half, and the counter's group then stays quiet. The wrapping cycle is
  // cycle 0 and the carry is pending in cycle 1. The counter is read in cycles 1, 2, 3 and 1,001, that
  // is 1, 2 and 1,000 cycles after the carry, then every counter is read.
  task automatic quiet_wrap(input int counter, input logic [31:0] target);
    logic [COUNTERS-1:0] siblings;

    count_to_wrap(counter);
    siblings = group_events(counter_group(counter)) & ~single_event(counter) & COUNTERS'(next_random());
    run_cycle(single_event(counter) | siblings, counter);
    wraps++;
    if (expected[counter] !== target) begin
      report_error($sformatf("%s reference 0x%08h after its wrap, trial expects 0x%08h", counter_name(counter),
                             expected[counter], target));
    end

    for (int offset = 1; offset <= QUIET_CYCLES; offset++) begin
      if (offset <= 3 || offset == QUIET_CYCLES) begin
        run_cycle('0, counter);
      end else begin
        run_cycle('0, offset % COUNTERS);
      end
    end
    read_all();
  endtask

  // WRAPS UNDER TRAFFIC
  // Every group is quiet in a quarter of the cycles, and each counter of a busy group counts in half of
  // them. One counter at a time may wrap, and it is read in its wrapping cycle, in the carry cycle and in
  // the cycle after. Counters waiting to wrap are held. In the carry cycle the wrapped counter counts
  // again (mode 0) or not (mode 1), or its whole group is quiet for two cycles (mode 2).
  task automatic traffic_wraps(input int mode);
    logic [COUNTERS-1:0] events;
    logic [COUNTERS-1:0] wrapped;
    bit   [2:0]          covered [COUNTERS];
    int                  focus;
    int                  offset;

    events  = '0;
    wrapped = '0;
    focus   = -1;
    offset  = 3;
    foreach (covered[counter]) begin
      covered[counter] = '0;
    end

    while (wrapped != '1 || offset < 3) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (next_random() % 4 == 0) begin
          events &= ~group_events(group);
        end else begin
          events = (events & ~group_events(group)) | (group_events(group) & COUNTERS'(next_random()));
        end
      end
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (expected[counter][15:0] == 16'hFFFF) begin
          events[counter] = 1'b0;
        end
      end

      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (expected[counter][15:0] == 16'hFFFF && offset >= 3) begin
          focus  = counter;
          offset = 0;
        end
      end

      if (focus >= 0 && offset == 0) begin
        events[focus] = 1'b1;
        wrapped[focus] = 1'b1;
        wraps++;
      end else if (focus >= 0 && offset == 1 && mode == 0) begin
        events[focus] = 1'b1;
      end else if (focus >= 0 && offset == 1 && mode == 1) begin
        events[focus] = 1'b0;
      end
      if (focus >= 0 && mode == 2 && (offset == 1 || offset == 2)) begin
        events &= ~group_events(counter_group(focus));
      end

      if (focus >= 0 && offset < 3) begin
        covered[focus][offset] = 1'b1;
        run_cycle(events, focus);
      end else begin
        run_cycle(events, int'(next_random() % COUNTERS));
      end
      offset++;
    end

    foreach (covered[counter]) begin
      if (covered[counter] != 3'b111) begin
        report_error($sformatf("%s not read in every cycle of its carry in traffic mode %0d", counter_name(counter),
                               mode));
      end
    end
  endtask

  // DEPOSIT
  // A 32-bit wrap cannot be reached by counting, so the chosen counters are written through the hierarchy.
  // RTL without the split counters is read with UNSPLIT_COUNTERS defined.
  task automatic deposit(input int counter, input logic [31:0] value);
`ifdef UNSPLIT_COUNTERS
    case (counter)
      3 * DEPOSIT_PORT:                     dut.g_port[DEPOSIT_PORT].burst_count = value;
      3 * DEPOSIT_PORT + 1:                 dut.g_port[DEPOSIT_PORT].drop_count = value;
      3 * DEPOSIT_PORT + 2:                 dut.g_port[DEPOSIT_PORT].error_count = value;
      3 * PORTS + 2 * DEPOSIT_LANE:         dut.g_lane[DEPOSIT_LANE].segment_count = value;
      default:                              dut.g_lane[DEPOSIT_LANE].line_count = value;
    endcase
`else
    case (counter)
      3 * DEPOSIT_PORT: begin
        dut.g_port[DEPOSIT_PORT].burst_low = value[15:0];
        dut.g_port[DEPOSIT_PORT].burst_high = value[31:16];
      end
      3 * DEPOSIT_PORT + 1: begin
        dut.g_port[DEPOSIT_PORT].drop_low = value[15:0];
        dut.g_port[DEPOSIT_PORT].drop_high = value[31:16];
      end
      3 * DEPOSIT_PORT + 2: begin
        dut.g_port[DEPOSIT_PORT].error_low = value[15:0];
        dut.g_port[DEPOSIT_PORT].error_high = value[31:16];
      end
      3 * PORTS + 2 * DEPOSIT_LANE: begin
        dut.g_lane[DEPOSIT_LANE].segment_low = value[15:0];
        dut.g_lane[DEPOSIT_LANE].segment_high = value[31:16];
      end
      default: begin
        dut.g_lane[DEPOSIT_LANE].line_low = value[15:0];
        dut.g_lane[DEPOSIT_LANE].line_high = value[31:16];
      end
    endcase
`endif
    expected[counter] = value;
    previous[counter] = value;
  endtask

  // TRIALS
  int deposited [5] = '{3 * DEPOSIT_PORT, 3 * DEPOSIT_PORT + 1, 3 * DEPOSIT_PORT + 2, 3 * PORTS + 2 * DEPOSIT_LANE,
                         3 * PORTS + 2 * DEPOSIT_LANE + 1};

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    reset             = 1'b1;
    count_burst       = '0;
    count_drop        = '0;
    count_error       = '0;
    count_segment     = '0;
    count_line        = '0;
    random_state      = 32'h9E37_79B9 ^ seed;
    cycle             = 0;
    error_count       = 0;
    lagging_reads     = 0;
    wraps             = 0;
    access_write_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_status[25 * p +: 25] = 25'(next_random());
    end
    @(negedge clk);

    // Reset values
    apply_reset(8);
    read_register(12'h000, 32'h4542_5546, "ID");
    read_register(12'h004, 32'h0000_00FF, "CTRL");
    read_register(12'h008, 32'h0000_0000, "SCRATCH");
    for (int p = 0; p < PORTS; p++) begin
      read_register(12'h10C + 12'(16 * p), {6'd0, port_status[25 * p + 7 +: 18], 1'b0, port_status[25 * p +: 7]},
                    $sformatf("PORT_STATUS[%0d]", p));
    end
    read_all();

    // Quiet wraps of every counter from 0x0000FFFF to 0x00010000
    preload();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      quiet_wrap(counter, 32'h0001_0000);
    end
    $display("quiet wraps: %0d counters, %0d cycles", wraps, cycle);

    // Wraps under traffic
    for (int mode = 0; mode < TRAFFIC_MODES; mode++) begin
      preload();
      traffic_wraps(mode);
      $display("wraps under traffic, mode %0d: %0d counters, %0d cycles", mode, COUNTERS, cycle);
    end
    read_all();

    // Core reset in the carry cycle
    preload();
    count_to_wrap(RESET_PORT_COUNTER);
    count_to_wrap(RESET_LANE_COUNTER);
    run_cycle(single_event(RESET_PORT_COUNTER) | single_event(RESET_LANE_COUNTER), RESET_PORT_COUNTER);
    wraps += 2;
    apply_reset(2);
    repeat (QUIET_CYCLES) begin
      run_cycle('0, cycle % COUNTERS);
    end
    read_all();
    read_register(12'h004, 32'h0000_00FF, "CTRL after reset");

    // 32-bit wraps from a deposited value
    foreach (deposited[index]) begin
      deposit(deposited[index], 32'hFFFF_FFF8);
      quiet_wrap(deposited[index], 32'h0000_0000);
    end
    $display("FIGURE wraps %0d", wraps);
    $display("FIGURE lagging_reads %0d", lagging_reads);
    $display("FIGURE cycles %0d", cycle);

    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "unit testbench failed");
    end
  end

endmodule
