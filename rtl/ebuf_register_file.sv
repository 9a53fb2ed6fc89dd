// Configuration, status and event counters behind the APB bridge.
module ebuf_register_file (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic [31:0]  access_read_data,
  output logic         access_error,
  output logic [7:0]   port_enable,
  input  logic [7:0]   count_burst,
  input  logic [7:0]   count_drop,
  input  logic [7:0]   count_error,
  input  logic [199:0] port_status,       // port p at [25p+24:25p]
  input  logic [1:0]   count_segment,
  input  logic [1:0]   count_line
);

  localparam logic [31:0] IDENTIFIER = 32'h4542_5546;  // "EBUF"

  logic [31:0] scratch;
  logic [31:0] burst_value [8];
  logic [31:0] drop_value [8];
  logic [31:0] error_value [8];
  logic [31:0] status_value [8];
  logic [31:0] segment_value [2];
  logic [31:0] line_value [2];

  // PORT COUNTERS
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        counter_clk;
    logic [31:0] burst_count;
    logic [31:0] drop_count;
    logic [31:0] error_count;

    ebuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_burst[p] | count_drop[p] | count_error[p]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        burst_count <= '0;
        drop_count  <= '0;
        error_count <= '0;
      end else begin
        if (count_burst[p]) begin
          burst_count <= burst_count + 32'd1;
        end
        if (count_drop[p]) begin
          drop_count <= drop_count + 32'd1;
        end
        if (count_error[p]) begin
          error_count <= error_count + 32'd1;
        end
      end
    end

    assign burst_value[p]  = burst_count;
    assign drop_value[p]   = drop_count;
    assign error_value[p]  = error_count;
    assign status_value[p] = {6'd0, port_status[25*p+7 +: 18], 1'b0, port_status[25*p +: 7]};
  end

  // LANE COUNTERS
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic        counter_clk;
    logic [31:0] segment_count;
    logic [31:0] line_count;

    ebuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_segment[l] | count_line[l]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        segment_count <= '0;
        line_count    <= '0;
      end else begin
        if (count_segment[l]) begin
          segment_count <= segment_count + 32'd1;
        end
        if (count_line[l]) begin
          line_count <= line_count + 32'd1;
        end
      end
    end

    assign segment_value[l] = segment_count;
    assign line_value[l]    = line_count;
  end

  // ADDRESS DECODE AND READ
  logic        aligned;
  logic        general_space;
  logic        port_space;
  logic        lane_space;
  logic [2:0]  port_index;
  logic        lane_index;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  assign aligned       = access_address[1:0] == 2'b00;
  assign general_space = access_address[11:4] == 8'h00;
  assign port_space    = access_address[11:7] == 5'b00010;
  assign lane_space    = access_address[11:5] == 7'b0010000 && !access_address[3];
  assign port_index    = access_address[6:4];
  assign lane_index    = access_address[4];

  always_comb begin
    read_value = '0;
    mapped     = aligned;
    writable   = 1'b0;
    if (general_space) begin
      case (access_address[3:2])
        2'd0: read_value = IDENTIFIER;
        2'd1: begin
          read_value = {24'd0, port_enable};
          writable   = 1'b1;
        end
        2'd2: begin
          read_value = scratch;
          writable   = 1'b1;
        end
        default: mapped = 1'b0;
      endcase
    end else if (port_space) begin
      case (access_address[3:2])
        2'd0: read_value = burst_value[port_index];
        2'd1: read_value = drop_value[port_index];
        2'd2: read_value = error_value[port_index];
        default: read_value = status_value[port_index];
      endcase
    end else if (lane_space) begin
      read_value = access_address[2] ? line_value[lane_index] : segment_value[lane_index];
    end else begin
      mapped = 1'b0;
    end
  end

  // Misaligned and unmapped reads return 0 with an error
  assign access_read_data = mapped ? read_value : '0;
  assign access_error     = !mapped || (access_write && !writable);

  // CONFIGURATION REGISTERS
  logic write_enable;

  assign write_enable = access_valid && access_write && mapped && writable;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 8'hFF;
      scratch     <= '0;
    end else if (write_enable) begin
      if (access_address[3]) begin
        scratch <= access_write_data;
      end else begin
        port_enable <= access_write_data[7:0];
      end
    end
  end

endmodule
