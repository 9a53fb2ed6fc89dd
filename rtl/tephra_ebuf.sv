// Burst elastic buffer of eight PON ports with two replay lanes.
module tephra_ebuf #(
  parameter int SKID_LINES = 8
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  input  logic         port0_valid,
  input  logic         port0_sob,
  input  logic         port0_eob,
  input  logic [1:0]   port0_nbytes,
  input  logic         port0_err,
  input  logic [13:0]  port0_alloc_id,
  input  logic [31:0]  port0_data,
  input  logic         port1_valid,
  input  logic         port1_sob,
  input  logic         port1_eob,
  input  logic [1:0]   port1_nbytes,
  input  logic         port1_err,
  input  logic [13:0]  port1_alloc_id,
  input  logic [31:0]  port1_data,
  input  logic         port2_valid,
  input  logic         port2_sob,
  input  logic         port2_eob,
  input  logic [1:0]   port2_nbytes,
  input  logic         port2_err,
  input  logic [13:0]  port2_alloc_id,
  input  logic [31:0]  port2_data,
  input  logic         port3_valid,
  input  logic         port3_sob,
  input  logic         port3_eob,
  input  logic [1:0]   port3_nbytes,
  input  logic         port3_err,
  input  logic [13:0]  port3_alloc_id,
  input  logic [31:0]  port3_data,
  input  logic         port4_valid,
  input  logic         port4_sob,
  input  logic         port4_eob,
  input  logic [1:0]   port4_nbytes,
  input  logic         port4_err,
  input  logic [13:0]  port4_alloc_id,
  input  logic [31:0]  port4_data,
  input  logic         port5_valid,
  input  logic         port5_sob,
  input  logic         port5_eob,
  input  logic [1:0]   port5_nbytes,
  input  logic         port5_err,
  input  logic [13:0]  port5_alloc_id,
  input  logic [31:0]  port5_data,
  input  logic         port6_valid,
  input  logic         port6_sob,
  input  logic         port6_eob,
  input  logic [1:0]   port6_nbytes,
  input  logic         port6_err,
  input  logic [13:0]  port6_alloc_id,
  input  logic [31:0]  port6_data,
  input  logic         port7_valid,
  input  logic         port7_sob,
  input  logic         port7_eob,
  input  logic [1:0]   port7_nbytes,
  input  logic         port7_err,
  input  logic [13:0]  port7_alloc_id,
  input  logic [31:0]  port7_data,

  output logic         lane0_valid,
  input  logic         lane0_ready,
  output logic [127:0] lane0_data,
  output logic         lane0_sop,
  output logic         lane0_eop,
  output logic [3:0]   lane0_nbytes,
  output logic [2:0]   lane0_port,
  output logic [13:0]  lane0_alloc_id,
  output logic         lane0_sob,
  output logic         lane0_eob,
  output logic         lane0_err,
  output logic         lane0_dropped,
  output logic         lane1_valid,
  input  logic         lane1_ready,
  output logic [127:0] lane1_data,
  output logic         lane1_sop,
  output logic         lane1_eop,
  output logic [3:0]   lane1_nbytes,
  output logic [2:0]   lane1_port,
  output logic [13:0]  lane1_alloc_id,
  output logic         lane1_sob,
  output logic         lane1_eob,
  output logic         lane1_err,
  output logic         lane1_dropped,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic apb_reset;
  logic bridge_reset;

  ebuf_reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  ebuf_reset_synchronizer u_apb_reset (
    .clk       (clk_apb),
    .reset_n   (rst_apb_n),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  ebuf_reset_synchronizer u_bridge_reset (
    .clk       (clk_core),
    .reset_n   (rst_apb_n),
    .scan_mode (scan_mode),
    .reset     (bridge_reset)
  );

  // PORT PINS
  logic [7:0]   pin_valid;
  logic [7:0]   pin_sob;
  logic [7:0]   pin_eob;
  logic [15:0]  pin_nbytes;
  logic [7:0]   pin_err;
  logic [111:0] pin_alloc_id;
  logic [255:0] pin_data;

  assign pin_valid    = {port7_valid, port6_valid, port5_valid, port4_valid, port3_valid, port2_valid, port1_valid, port0_valid};
  assign pin_sob      = {port7_sob, port6_sob, port5_sob, port4_sob, port3_sob, port2_sob, port1_sob, port0_sob};
  assign pin_eob      = {port7_eob, port6_eob, port5_eob, port4_eob, port3_eob, port2_eob, port1_eob, port0_eob};
  assign pin_nbytes   = {port7_nbytes, port6_nbytes, port5_nbytes, port4_nbytes, port3_nbytes, port2_nbytes, port1_nbytes, port0_nbytes};
  assign pin_err      = {port7_err, port6_err, port5_err, port4_err, port3_err, port2_err, port1_err, port0_err};
  assign pin_alloc_id = {port7_alloc_id, port6_alloc_id, port5_alloc_id, port4_alloc_id, port3_alloc_id, port2_alloc_id, port1_alloc_id, port0_alloc_id};
  assign pin_data     = {port7_data, port6_data, port5_data, port4_data, port3_data, port2_data, port1_data, port0_data};

  // INTER-UNIT SIGNALS
  logic [7:0]    port_enable;
  logic [7:0]    port_close;
  logic [7:0]    port_request;
  logic [79:0]   port_stamp;
  logic [223:0]  port_head;
  logic [7:0]    port_grant;
  logic [7:0]    port_step;
  logic [7:0]    port_done;
  logic [7:0]    slice_line_valid;
  logic [7:0]    slice_line_lane;
  logic [1023:0] slice_line_data;
  logic [7:0]    count_burst;
  logic [7:0]    count_drop;
  logic [7:0]    count_error;
  logic [199:0]  port_status;
  logic [9:0]    close_stamp;

  logic          grant_valid;
  logic [2:0]    grant_port;
  logic          grant_lane;
  logic [1:0]    lane_slot_open;
  logic [1:0]    lane_idle;
  logic [1:0]    lane_held;
  logic [7:0]    lane_step [2];
  logic [7:0]    lane_done [2];
  logic [1:0]    bus_valid;
  logic [255:0]  bus_data;
  logic [1:0]    count_segment;
  logic [1:0]    count_line;

  // CLOSE STAMP
  // The counter holds while some queued head is 511 closes old, so every queued stamp
  // stays within half the stamp range and the wrapped comparison orders them. Segments
  // that close meanwhile share a stamp and go by port number.
  logic [7:0] head_too_old;
  logic       stamp_hold;

  for (genvar p = 0; p < 8; p++) begin : g_stamp_age
    logic [9:0] head_age;

    assign head_age = close_stamp - port_stamp[10*p+:10];
    assign head_too_old[p] = (port_status[25*p+:7] != 7'd0) & (head_age >= 10'd511);
  end

  assign stamp_hold = |head_too_old;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      close_stamp <= '0;
    end else if ((|port_close) & ~stamp_hold) begin
      close_stamp <= close_stamp + 10'd1;
    end
  end

  // PORT SLICES
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        word_valid;
    logic        word_sob;
    logic        word_eob;
    logic [1:0]  word_nbytes;
    logic        word_err;
    logic [13:0] word_alloc_id;
    logic [31:0] word_data;

    ebuf_port_input u_input (
      .clk           (clk_core),
      .reset         (core_reset),
      .in_valid      (pin_valid[p]),
      .in_sob        (pin_sob[p]),
      .in_eob        (pin_eob[p]),
      .in_nbytes     (pin_nbytes[2*p+:2]),
      .in_err        (pin_err[p]),
      .in_alloc_id   (pin_alloc_id[14*p+:14]),
      .in_data       (pin_data[32*p+:32]),
      .word_valid    (word_valid),
      .word_sob      (word_sob),
      .word_eob      (word_eob),
      .word_nbytes   (word_nbytes),
      .word_err      (word_err),
      .word_alloc_id (word_alloc_id),
      .word_data     (word_data)
    );

    assign port_grant[p] = grant_valid & (grant_port == 3'(p));
    assign port_step[p]  = lane_step[0][p] | lane_step[1][p];
    assign port_done[p]  = lane_done[0][p] | lane_done[1][p];

    ebuf_port #(
      .SKID_LINES (SKID_LINES)
    ) u_port (
      .clk             (clk_core),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .port_enable     (port_enable[p]),
      .word_valid      (word_valid),
      .word_sob        (word_sob),
      .word_eob        (word_eob),
      .word_nbytes     (word_nbytes),
      .word_err        (word_err),
      .word_alloc_id   (word_alloc_id),
      .word_data       (word_data),
      .close_stamp     (close_stamp),
      .segment_close   (port_close[p]),
      .request         (port_request[p]),
      .request_stamp   (port_stamp[10*p+:10]),
      .head_descriptor (port_head[28*p+:28]),
      .grant           (port_grant[p]),
      .grant_lane      (grant_lane),
      .step            (port_step[p]),
      .done            (port_done[p]),
      .line_valid      (slice_line_valid[p]),
      .line_lane       (slice_line_lane[p]),
      .line_data       (slice_line_data[128*p+:128]),
      .count_burst     (count_burst[p]),
      .count_drop      (count_drop[p]),
      .count_error     (count_error[p]),
      .status          (port_status[25*p+:25])
    );
  end

  // SCHEDULER AND CROSSBAR
  ebuf_scheduler u_scheduler (
    .clk            (clk_core),
    .reset          (core_reset),
    .request        (port_request),
    .request_stamp  (port_stamp),
    .lane_slot_open (lane_slot_open),
    .lane_idle      (lane_idle),
    .lane_held      (lane_held),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .grant_lane     (grant_lane)
  );

  ebuf_crossbar u_crossbar (
    .clk        (clk_core),
    .reset      (core_reset),
    .line_valid (slice_line_valid),
    .line_lane  (slice_line_lane),
    .line_data  (slice_line_data),
    .bus_valid  (bus_valid),
    .bus_data   (bus_data)
  );

  // LANES
  logic [1:0]   lane_ready;
  logic [1:0]   lane_valid;
  logic [255:0] lane_data;
  logic [1:0]   lane_sop;
  logic [1:0]   lane_eop;
  logic [7:0]   lane_nbytes;
  logic [5:0]   lane_port;
  logic [27:0]  lane_alloc_id;
  logic [1:0]   lane_sob;
  logic [1:0]   lane_eob;
  logic [1:0]   lane_err;
  logic [1:0]   lane_dropped;

  assign lane_ready = {lane1_ready, lane0_ready};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    ebuf_lane #(
      .LANE_INDEX (l)
    ) u_lane (
      .clk             (clk_core),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .grant_valid     (grant_valid),
      .grant_port      (grant_port),
      .grant_lane      (grant_lane),
      .head_descriptor (port_head),
      .slot_open       (lane_slot_open[l]),
      .idle            (lane_idle[l]),
      .held            (lane_held[l]),
      .step            (lane_step[l]),
      .done            (lane_done[l]),
      .bus_valid       (bus_valid[l]),
      .bus_data        (bus_data[128*l+:128]),
      .lane_valid      (lane_valid[l]),
      .lane_ready      (lane_ready[l]),
      .lane_data       (lane_data[128*l+:128]),
      .lane_sop        (lane_sop[l]),
      .lane_eop        (lane_eop[l]),
      .lane_nbytes     (lane_nbytes[4*l+:4]),
      .lane_port       (lane_port[3*l+:3]),
      .lane_alloc_id   (lane_alloc_id[14*l+:14]),
      .lane_sob        (lane_sob[l]),
      .lane_eob        (lane_eob[l]),
      .lane_err        (lane_err[l]),
      .lane_dropped    (lane_dropped[l]),
      .count_segment   (count_segment[l]),
      .count_line      (count_line[l])
    );
  end

  assign lane0_valid    = lane_valid[0];
  assign lane0_data     = lane_data[127:0];
  assign lane0_sop      = lane_sop[0];
  assign lane0_eop      = lane_eop[0];
  assign lane0_nbytes   = lane_nbytes[3:0];
  assign lane0_port     = lane_port[2:0];
  assign lane0_alloc_id = lane_alloc_id[13:0];
  assign lane0_sob      = lane_sob[0];
  assign lane0_eob      = lane_eob[0];
  assign lane0_err      = lane_err[0];
  assign lane0_dropped  = lane_dropped[0];
  assign lane1_valid    = lane_valid[1];
  assign lane1_data     = lane_data[255:128];
  assign lane1_sop      = lane_sop[1];
  assign lane1_eop      = lane_eop[1];
  assign lane1_nbytes   = lane_nbytes[7:4];
  assign lane1_port     = lane_port[5:3];
  assign lane1_alloc_id = lane_alloc_id[27:14];
  assign lane1_sob      = lane_sob[1];
  assign lane1_eob      = lane_eob[1];
  assign lane1_err      = lane_err[1];
  assign lane1_dropped  = lane_dropped[1];

  // APB AND REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  ebuf_apb_bridge u_apb_bridge (
    .clk_apb           (clk_apb),
    .apb_reset         (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk_core          (clk_core),
    .bridge_reset      (bridge_reset),
    .core_reset        (core_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  ebuf_register_file u_register_file (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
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

  // SCAN
  // The chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
