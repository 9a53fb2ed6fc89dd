diff --git a/rtl/ebuf_lane.sv b/rtl/ebuf_lane.sv
index cbaf58b..de89346 100644
--- a/rtl/ebuf_lane.sv
+++ b/rtl/ebuf_lane.sv
@@ -12,6 +12,7 @@ module ebuf_lane #(
   output logic         slot_open,
   output logic         idle,
   output logic         held,              // a granted segment waits unstarted while ready is low
+  output logic         engine_ready,      // registered lane ready, for the lane choice
   output logic [7:0]   step,              // one-hot port
   output logic [7:0]   done,              // one-hot port
   input  logic         bus_valid,
@@ -107,12 +108,16 @@ module ebuf_lane #(
   logic       current_free;
 
   // ENGINE READY AND HANDOVER
-  // A segment starts its reads only in a cycle after ready was high, so the engine must
-  // not wait for valid before it raises ready. While ready is low the lane offers its
-  // latest grant, if still unstarted, to the other lane through the scheduler, which sends
-  // it there as a second grant of the same port. A lane holds at most one unstarted
-  // segment, because it opens a slot only when it could start one.
+  // A lane with no line in flight treats its engine as ready, so a granted segment starts
+  // and raises valid even when the engine waits for valid before it raises ready. With
+  // lines in flight a segment starts only in a cycle after ready was high. While it may
+  // not start, the lane offers its latest grant, if still unstarted, to the other lane
+  // through the scheduler, which sends it there as a second grant of the same port. A
+  // lane holds at most one unstarted segment, because it opens a slot only when it could
+  // start one.
   logic       ready_q;
+  logic       lane_empty;
+  logic       may_start;
   logic       latest_unstarted;
   logic [2:0] latest_port;
   logic       handover;
@@ -126,11 +131,14 @@ module ebuf_lane #(
     end
   end
 
+  assign engine_ready = ready_q;
+  assign lane_empty = outstanding == '0;
+  assign may_start = ready_q | lane_empty;
   assign latest_unstarted = queued_valid | (current_valid & current_start);
   assign latest_port = queued_valid ? queued.port : current.port;
-  assign held = latest_unstarted & ~ready_q;
+  assign held = latest_unstarted & ~may_start;
   assign handover = grant_valid & (grant_lane != 1'(LANE_INDEX)) & (grant_port == latest_port) & latest_unstarted;
-  assign start_allowed = ready_q & ~handover;
+  assign start_allowed = may_start & ~handover;
 
   assign issue = current_valid & credit & (~current_start | start_allowed);
   assign issue_last = issue & current_last;
@@ -173,10 +181,12 @@ module ebuf_lane #(
     end
   end
 
-  // A lane is idle only once every line it stepped has left its pins. It offers no slot
-  // while the engine holds its ready low, so no segment is granted behind a stalled replay.
-  assign idle = ~current_valid & (outstanding == '0);
-  assign slot_open = ~queued_valid & credit & ready_q & (~current_valid | (current_left < 5'(LEAD)));
+  // A lane is idle only once every line it stepped has left its pins. A lane that holds a
+  // segment offers no slot while the engine holds its ready low, so no segment is granted
+  // behind a stalled replay. The empty term opens the slot only with no segment held,
+  // because a one-line segment steps before its line counts as outstanding.
+  assign idle = ~current_valid & lane_empty;
+  assign slot_open = ~queued_valid & credit & (ready_q | idle) & (~current_valid | (current_left < 5'(LEAD)));
 
   // STEP AND LINE TAGS
   // A drop marker takes an issue slot with no step, so its tag reaches the FIFO in order
diff --git a/rtl/ebuf_scheduler.sv b/rtl/ebuf_scheduler.sv
index 76a77b1..838cf66 100644
--- a/rtl/ebuf_scheduler.sv
+++ b/rtl/ebuf_scheduler.sv
@@ -7,6 +7,7 @@ module ebuf_scheduler (
   input  logic [1:0]  lane_slot_open,
   input  logic [1:0]  lane_idle,
   input  logic [1:0]  lane_held,        // lane offers its unstarted latest grant
+  input  logic [1:0]  lane_ready,       // registered engine ready of each lane
   output logic        grant_valid,
   output logic [2:0]  grant_port,
   output logic        grant_lane
@@ -71,15 +72,21 @@ module ebuf_scheduler (
 
   // LANE CHOICE
   // A lane granted in this cycle has not yet taken the grant, so its slot counts as closed.
-  // Of two open lanes the idle one wins, else lane 0.
+  // Of two open lanes the one whose engine was ready wins, then the idle one, else lane 0.
+  // An empty lane opens a slot with its engine stalled, and must not take a segment that
+  // an idle lane with a ready engine could replay at once.
   logic [1:0] lane_granted;
   logic [1:0] lane_open;
   logic       choose_lane_one;
+  logic       ready_one;
+  logic       ready_tie;
 
   assign lane_granted[0] = grant_valid & ~grant_lane;
   assign lane_granted[1] = grant_valid & grant_lane;
   assign lane_open = lane_slot_open & ~lane_granted;
-  assign choose_lane_one = lane_open[1] & (~lane_open[0] | (lane_idle[1] & ~lane_idle[0]));
+  assign ready_one = lane_ready[1] & ~lane_ready[0];
+  assign ready_tie = lane_ready[1] == lane_ready[0];
+  assign choose_lane_one = lane_open[1] & (~lane_open[0] | ready_one | (ready_tie & lane_idle[1] & ~lane_idle[0]));
 
   // HANDOVER
   // A segment granted to a lane whose engine then held ready low, and not yet started
diff --git a/rtl/tephra_ebuf.sv b/rtl/tephra_ebuf.sv
index dc6daeb..4e90711 100644
--- a/rtl/tephra_ebuf.sv
+++ b/rtl/tephra_ebuf.sv
@@ -171,6 +171,7 @@ module tephra_ebuf #(
   logic [1:0]    lane_slot_open;
   logic [1:0]    lane_idle;
   logic [1:0]    lane_held;
+  logic [1:0]    lane_engine_ready;
   logic [7:0]    lane_step [2];
   logic [7:0]    lane_done [2];
   logic [1:0]    bus_valid;
@@ -277,6 +278,7 @@ module tephra_ebuf #(
     .lane_slot_open (lane_slot_open),
     .lane_idle      (lane_idle),
     .lane_held      (lane_held),
+    .lane_ready     (lane_engine_ready),
     .grant_valid    (grant_valid),
     .grant_port     (grant_port),
     .grant_lane     (grant_lane)
@@ -322,6 +324,7 @@ module tephra_ebuf #(
       .slot_open       (lane_slot_open[l]),
       .idle            (lane_idle[l]),
       .held            (lane_held[l]),
+      .engine_ready    (lane_engine_ready[l]),
       .step            (lane_step[l]),
       .done            (lane_done[l]),
       .bus_valid       (bus_valid[l]),
