diff --git a/rtl/tm_ingress.sv b/rtl/tm_ingress.sv
index f8d936d..1b4ae7b 100644
--- a/rtl/tm_ingress.sv
+++ b/rtl/tm_ingress.sv
@@ -9,6 +9,8 @@ module tm_ingress #(
   input  [LANES-1:0]   in_ready,
   input  [LANES-1:0]   lane_idle,
   input  [LANES-1:0]   lane_free,
+  input  [LANES-1:0]   lane_room,
+  input  [2*LANES-1:0] lane_count,
   // The lane interface fixes this name, which is also a C library call
   /* verilator lint_off SYMRSVDWORD */
   input  [LANES-1:0]   abort,
@@ -378,17 +380,34 @@ module tm_ingress #(
   end
   wire open_len_bad = blocks_zero ^ head_last;
 
-  // Choose the lowest idle lane, else the lowest free one
+  // Choose the lowest idle lane. With no lane idle, rank the free lanes: a lane with a free eighth in its
+  // code-block memory before one with none, then the fewest TTI descriptors. Among equal lanes the choice
+  // rotates, starting from the lane after the last one chosen (cmd_lane_q). The keys come from the lanes'
+  // registers and the choice is registered in cmd_lane_q.
+  // Every pair of lanes is compared side by side rather than in a chain, to keep the choice shallow.
+  wire [1:0] rot_start = (32'(cmd_lane_q) >= LANES - 1) ? 2'd0 : cmd_lane_q + 2'd1;
+  reg [LANES-1:0] lane_first;
+  reg [2:0] key_this;
+  reg [2:0] key_other;
+  reg       turn_before;
   reg [1:0] pick_lane;
   reg       pick_ok;
   always_comb begin
+    for (int i = 0; i < LANES; i = i + 1) begin
+      lane_first[i] = lane_free[i];
+      key_this = {!lane_room[i], lane_count[2 * i +: 2]};
+      for (int j = 0; j < LANES; j = j + 1) begin
+        key_other = {!lane_room[j], lane_count[2 * j +: 2]};
+        turn_before = ((i + LANES - 32'(rot_start)) % LANES) < ((j + LANES - 32'(rot_start)) % LANES);
+        if (j != i && lane_free[j] && !(key_this < key_other || (key_this == key_other && turn_before)))
+          lane_first[i] = 1'b0;
+      end
+    end
     pick_lane = 2'd0;
-    pick_ok = 1'b0;
+    pick_ok = |lane_free;
     for (int l = LANES - 1; l >= 0; l = l - 1) begin
-      if (lane_free[l]) begin
+      if (lane_first[l])
         pick_lane = l[1:0];
-        pick_ok = 1'b1;
-      end
     end
     for (int l = LANES - 1; l >= 0; l = l - 1) begin
       if (lane_idle[l]) begin
diff --git a/rtl/tm_lane.sv b/rtl/tm_lane.sv
index 3482307..a724d12 100644
--- a/rtl/tm_lane.sv
+++ b/rtl/tm_lane.sv
@@ -46,6 +46,8 @@ module tm_lane (
   // state
   output        lane_idle,
   output        lane_free,
+  output        lane_room,
+  output [1:0]  lane_count,
   output        lane_busy,
   // The port name is fixed by the lane interface.
   /* verilator lint_off SYMRSVDWORD */
@@ -785,5 +787,8 @@ module tm_lane (
   assign lane_busy = held;
   assign lane_idle = !held && (rec_count == 4'd0);
   assign lane_free = (ord_count != 2'd3) && ((ent_valid & ~ent_loaded) == 3'b000);
+  // Keys of ingress's lane choice: a free eighth in the code-block memory, and the descriptor count
+  assign lane_room = (used != 8'hFF);
+  assign lane_count = ord_count;
 
 endmodule
diff --git a/rtl/trch_mux.sv b/rtl/trch_mux.sv
index e346155..37020a6 100644
--- a/rtl/trch_mux.sv
+++ b/rtl/trch_mux.sv
@@ -87,6 +87,8 @@ module trch_mux #(
   wire [LANES-1:0]    lane_in_ready;
   wire [LANES-1:0]    lane_idle;
   wire [LANES-1:0]    lane_free;
+  wire [LANES-1:0]    lane_room;
+  wire [2*LANES-1:0]  lane_count;
   wire [LANES-1:0]    lane_busy;
   wire [LANES-1:0]    lane_abort;
   wire [5*LANES-1:0]  lane_abort_trch;
@@ -188,6 +190,8 @@ module trch_mux #(
     .in_ready          (lane_in_ready),
     .lane_idle         (lane_idle),
     .lane_free         (lane_free),
+    .lane_room         (lane_room),
+    .lane_count        (lane_count),
     .abort             (lane_abort),
     .abort_trch        (lane_abort_trch),
     .clk               (clk),
@@ -301,6 +305,8 @@ module trch_mux #(
         .in_ready     (lane_in_ready[n]),
         .lane_idle    (lane_idle[n]),
         .lane_free    (lane_free[n]),
+        .lane_room    (lane_room[n]),
+        .lane_count   (lane_count[2*n +: 2]),
         .lane_busy    (lane_busy[n]),
         .abort        (lane_abort[n]),
         .abort_trch   (lane_abort_trch[5*n +: 5]),
