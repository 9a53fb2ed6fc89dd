// Descriptor FIFO of one port, with its head in flops and the rest in a macro.
module ebuf_descriptor_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [27:0] push_descriptor,
  input  logic [9:0]  push_stamp,
  input  logic        pop,
  output logic        head_valid,
  output logic [27:0] head_descriptor,
  output logic [9:0]  head_stamp
);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;             // entries in the macro
  logic       refill_return;      // the macro output holds the next head
  logic [9:0] stamp_entry [64];

  // MACRO ACCESS
  logic        head_free;
  logic        bypass;
  logic        write;
  logic        refill;
  logic        access;
  logic        ram_clock;
  logic [5:0]  address;
  logic [27:0] read_data;

  // A push goes before a refill read, so the assembler never waits on the macro
  assign head_free = ~head_valid | pop;
  assign bypass = push & head_free & (stored == '0);
  assign write = push & ~bypass;
  assign refill = head_free & ~refill_return & (stored != '0) & ~write;
  assign access = write | refill;
  assign address = write ? write_pointer : read_pointer;

  ebuf_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (access),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (ram_clock)
  );

  ebuf_descriptor_ram u_ram (
    .clk        (ram_clock),
    .access     (access),
    .write      (write),
    .address    (address),
    .write_data (push_descriptor),
    .read_data  (read_data)
  );

  // CLOSE STAMPS, ONE GATE PER ENTRY
  for (genvar i = 0; i < 64; i++) begin : g_stamp
    logic       stamp_enable;
    logic       stamp_clock;
    logic [9:0] stamp;

    assign stamp_enable = write & (write_pointer == 6'(i));

    ebuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (stamp_enable),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
      stamp <= push_stamp;
    end

    assign stamp_entry[i] = stamp;
  end

  // HEAD ENTRY
  always_ff @(posedge clk) begin
    if (refill_return) begin
      head_descriptor <= read_data;
      head_stamp <= stamp_entry[read_pointer];
    end else if (bypass) begin
      head_descriptor <= push_descriptor;
      head_stamp <= push_stamp;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      refill_return <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      refill_return <= refill;
      head_valid <= refill_return | bypass | (head_valid & ~pop);
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (refill_return) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + 7'(write) - 7'(refill_return);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pop && !head_valid));
      assert (!(write && stored[6]));
    end
  end

endmodule
