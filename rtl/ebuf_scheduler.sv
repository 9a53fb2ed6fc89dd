// Slot scheduler that grants the oldest port head to a replay lane, one grant a cycle.
module ebuf_scheduler (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  request,          // port head ready to replay
  input  logic [79:0] request_stamp,    // close stamp of port p at [10p+9:10p]
  input  logic [1:0]  lane_slot_open,
  input  logic [1:0]  lane_idle,
  input  logic [1:0]  lane_held,        // lane offers its unstarted latest grant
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
  // Of two open lanes the idle one wins, else lane 0.
  logic [1:0] lane_granted;
  logic [1:0] lane_open;
  logic       choose_lane_one;

  assign lane_granted[0] = grant_valid & ~grant_lane;
  assign lane_granted[1] = grant_valid & grant_lane;
  assign lane_open = lane_slot_open & ~lane_granted;
  assign choose_lane_one = lane_open[1] & (~lane_open[0] | (lane_idle[1] & ~lane_idle[0]));

  // HANDOVER
  // A segment granted to a lane whose engine then held ready low, and not yet started
  // there, is granted again to the other lane once that one opens a slot. It was granted
  // before every request now waiting, so it goes first. A lane's only unstarted segment
  // is always its latest grant, whose port is kept here. While a grant to the lane is in
  // the grant register its offer still describes the segment before, so it is not taken.
  logic [1:0][2:0]  latest_port;
  logic [1:0]       move;
  logic             move_any;

  assign move[0] = lane_held[0] & ~lane_granted[0] & lane_open[1];
  assign move[1] = lane_held[1] & ~lane_granted[1] & lane_open[0];
  assign move_any = |move;

  // GRANT REGISTER
  logic       next_valid;
  logic [2:0] next_port;
  logic       next_lane;

  assign next_valid = move_any | ((|winner) & (|lane_open));
  assign next_port = move[0] ? latest_port[0] : (move[1] ? latest_port[1] : winner_port);
  assign next_lane = move[0] | (~move[1] & choose_lane_one);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_port <= '0;
      grant_lane <= 1'b0;
    end else begin
      grant_valid <= next_valid;
      grant_port <= next_port;
      grant_lane <= next_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (next_valid & (next_lane == 1'(l))) begin
        latest_port[l] <= next_port;
      end
    end
  end

endmodule
