// Slot scheduler that grants the oldest port head to a replay lane, one grant a cycle.
module ebuf_scheduler (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  request,          // port head ready to replay
  input  logic [79:0] request_stamp,    // close stamp of port p at [10p+9:10p]
  input  logic [1:0]  lane_slot_open,
  input  logic [1:0]  lane_idle,
  input  logic [1:0]  lane_held,
  output logic        grant_valid,
  output logic [2:0]  grant_port,
  output logic        grant_lane
);

  localparam int PORTS = 8;
  localparam int STAMP_BITS = 10;

  // PAIRWISE AGE ORDER
  // The comparison is registered to keep the grant loop short. It runs one cycle behind
  // the stamps, which is safe because a head's request rises several cycles after the
  // head changes, and a head changes only after its own grant.
  logic [PORTS-1:0][PORTS-1:0] ahead;   // [p][q]: port p goes before port q

  for (genvar p = 0; p < PORTS; p++) begin : g_row
    assign ahead[p][p] = 1'b1;

    for (genvar q = p + 1; q < PORTS; q++) begin : g_pair
      logic [STAMP_BITS-1:0] distance;
      logic                  earlier;   // p closed first, or in the same cycle

      // Queued stamps lie within half the stamp range, so the sign of the
      // wrapped difference orders them.
      assign distance = request_stamp[STAMP_BITS*q +: STAMP_BITS] - request_stamp[STAMP_BITS*p +: STAMP_BITS];

      always_ff @(posedge clk) begin
        earlier <= ~distance[STAMP_BITS-1];
      end

      assign ahead[p][q] = earlier;
      assign ahead[q][p] = ~earlier;
    end
  end

  // ACTIVE REQUESTS
  // The port on the grant outputs drops its request only in the next cycle, so mask it here.
  logic [PORTS-1:0] granted;
  logic [PORTS-1:0] active;

  assign granted = grant_valid ? (PORTS'(1) << grant_port) : '0;
  assign active = request & ~granted;

  // OLDEST REQUEST
  logic [PORTS-1:0] winner;
  logic [2:0]       winner_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      winner[p] = active[p];
      for (int q = 0; q < PORTS; q++) begin
        winner[p] = winner[p] & (ahead[p][q] | ~active[q]);
      end
    end
  end

  always_comb begin
    winner_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      winner_port = winner_port | ({3{winner[p]}} & 3'(p));
    end
  end

  // LANE CHOICE
  // A lane granted in this cycle has not yet taken the grant, so its slot counts as closed.
  // Of two open lanes an idle one wins, then one that the engine is not holding back.
  logic [1:0] lane_open;
  logic       choose_lane_one;

  assign lane_open[0] = lane_slot_open[0] & ~(grant_valid & ~grant_lane);
  assign lane_open[1] = lane_slot_open[1] & ~(grant_valid & grant_lane);
  assign choose_lane_one = lane_open[1] & (~lane_open[0] | (lane_idle[1] & ~lane_idle[0]) |
                                            (~lane_idle[0] & ~lane_idle[1] & lane_held[0] & ~lane_held[1]));

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_port <= '0;
      grant_lane <= 1'b0;
    end else begin
      grant_valid <= (|winner) & (|lane_open);
      grant_port <= winner_port;
      grant_lane <= choose_lane_one;
    end
  end

endmodule
