// APB slave that hands each access to the core clock over a four-phase handshake.
module ebuf_apb_bridge (
  input  logic        clk_apb,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_core,
  input  logic        bridge_reset,     // APB reset synchronized into clk_core
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic [31:0] result_data;
  logic        result_error;

  // APB SIDE
  logic access_start;
  logic access_done;

  assign access_start = apb_psel && apb_penable && !request && !acknowledge_apb;
  assign access_done  = request && acknowledge_apb;

  // Held fields need no reset because the core reads them only while request is high
  always_ff @(posedge clk_apb) begin
    if (access_start) begin
      held_write      <= apb_pwrite;
      held_address    <= apb_paddr;
      held_write_data <= apb_pwdata;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      request     <= access_start || (request && !acknowledge_apb);

      // Result fields cross unsynchronized, qualified by acknowledge_apb
      apb_pready  <= access_done;
      apb_pslverr <= access_done && result_error;
      if (access_done) begin
        apb_prdata <= result_data;
      end
    end
  end

  ebuf_synchronizer u_acknowledge_sync (
    .clk      (clk_apb),
    .reset    (apb_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_apb)
  );

  // CORE SIDE
  logic access_cycle;

  ebuf_synchronizer u_request_sync (
    .clk      (clk_core),
    .reset    (bridge_reset),
    .async_in (request),
    .sync_out (request_core)
  );

  // One access per request, in the first cycle that sees it
  assign access_cycle = request_core && !acknowledge && !bridge_reset;

  always_ff @(posedge clk_core) begin
    if (bridge_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // Refuse the access while the datapath is in reset and report it as an error
  assign access_valid = access_cycle && !core_reset;

  // Held fields cross unsynchronized, qualified by request_core
  assign access_write      = held_write;
  assign access_address    = held_address;
  assign access_write_data = held_write_data;

  always_ff @(posedge clk_core) begin
    if (access_cycle) begin
      result_data  <= core_reset ? '0 : access_read_data;
      result_error <= core_reset || access_error;
    end
  end

endmodule
