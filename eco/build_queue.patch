--- a/rtl/tm_mux.sv
+++ b/rtl/tm_mux.sv
@@ -308,7 +308,12 @@
   reg  [7:0]  b_cfn;
   wire [2:0]  b_shadow = {b_cell, b_cfn[0]};
   reg         promote;
-  wire [7:0]  act_diff = b_cfn - pend_act[b_cell];
+  // A cell write stored at the end of the activation test is the pending set
+  // that the copy a cycle later reads, so the test takes it as it is stored
+  wire        store_same = cwd_store & (cwd_cell == b_cell);
+  wire        test_valid = pend_valid[b_cell] | store_same;
+  wire [7:0]  test_act   = store_same ? cwd_act : pend_act[b_cell];
+  wire [7:0]  act_diff   = b_cfn - test_act;
   wire        set_en   = promote ? pend_en[b_cell]   : cur_en[b_cell];
   wire [10:0] set_len  = promote ? pend_len[b_cell]  : cur_len[b_cell];
   wire [8:0]  set_base = promote ? pend_base[b_cell] : cur_base[b_cell];
@@ -386,9 +391,8 @@
   reg  [3:0]  q_member;
 
   wire q_push = build_req & ~q_member[build_cell] & ~cfg_clear;
-  // Hold a build back while a cell write is on its way, so that no pending
-  // set changes between the activation test and the copy a cycle later
-  wire q_pop = (state == S_IDLE) & (q_count != 3'd0) & ~cfg_clear & ~cwa_valid & ~cwb_valid & ~cwd_store;
+  // A build starts at its turn whatever cell writes are being checked
+  wire q_pop = (state == S_IDLE) & (q_count != 3'd0) & ~cfg_clear;
   wire build_overrun = build_req & q_member[build_cell] & ~cfg_clear;
   wire build_end = (state == S_FINISH) | ((state == S_SELECT) & ~set_en);
 
@@ -647,7 +651,7 @@
   always_ff @(posedge gclk) begin
     // Decide the activation a cycle ahead of its use
     if (state == S_START) begin
-      promote <= pend_valid[b_cell] & (act_diff < 8'd128);
+      promote <= test_valid & (act_diff < 8'd128);
     end
 
     if (state == S_SELECT) begin
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,8 +32,9 @@
    * - plusarg
      - meaning
    * - ``+test=NAME``
-     - ``tap``, ``bist``, ``reset``, or a script name (``smoke``, ``conv``,
-       ``turbo``, ``cells``, ``errors``, ``workload``, ``lanes``)
+     - ``tap``, ``bist``, ``reset``, ``build_turn``, or a script name
+       (``smoke``, ``conv``, ``turbo``, ``cells``, ``errors``, ``workload``,
+       ``lanes``)
    * - ``+case=PATH``
      - the script to run, by default ``tests/cases/NAME.hex``. With
        ``+test=reset`` the script runs after the directed checks.
@@ -82,10 +83,10 @@
        alone cutting a STATUS clear scan during traffic, both resets together,
        accesses in the first cycle after each reset, and rst_n or jtag_trst_n
        swept over the clk cycles of a BIST start and of a STATUS clear; then
-       the reset script
+       the build turn checks (see below); then the reset script
    * - ``+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2``
      - the directed reset checks from a random start state, with other cut
-       points and reset phases
+       points and reset phases, and the build turn checks
    * - ``+test=smoke +case=tests/cases/smoke.hex``
      - one convolutional TrCH on one cell
    * - ``+test=conv +case=tests/cases/conv.hex +gaps=1``
@@ -128,6 +129,19 @@
        descriptor counts, and a code-block memory filled by a block of
        K = 4,496
 
+The build turn checks test that a frame build starts at its turn in the
+queue while cell writes arrive, on a cell with one TrCH and no TTI, each case
+after a reset. With no cell writes, a request for the frame being built is
+answered as unbuilt one edge before the stated end of the build and with the
+frame at that end. With 591 cell writes back to back across the build, and
+with four whose first precedes the slot-0 request by 1 to 6 edges, the frame
+is served at that end. Then a pending set is followed by cell writes of the
+same cell that replace it, with the request at each of nine edges around the
+first of them: the frame must carry the current set's TFCI when the first
+write counts for the build, the pending set's TFCI when it does not, and never
+the replacing write's. ``+test=build_turn`` runs these checks alone; both reset
+runs hold them, because the sign-off command takes at most twelve runs.
+
 All twelve runs take about 5 s of simulation together, the lanes run 1.3 s of
 it.
 
--- a/tb/trch_mux_tb.sv
+++ b/tb/trch_mux_tb.sv
@@ -811,8 +811,13 @@
   endtask
 
   // Enable a cell from frame cfn and build that frame
+  // A build applies a cell write whose last word was taken four cycles or more before
+  // its turn, which comes two cycles after its slot-0 request with no build ahead. The
+  // request is therefore sampled two edges after the write's last word, the earliest
+  // edge at which the write counts.
   task automatic bring_up_cell(input string label, input int cell_id, input int u_bits, input int base, input logic [9:0] tfci, input int cfn);
     cell_write(cell_id, 1'b1, u_bits, base, tfci, cfn);
+    wait_cycles(1);
     expect_unbuilt({label, ": slot 0 of the frame before"}, cell_id, 0, (cfn + 255) % 256);
     wait_cycles(BUILD_WAIT);
   endtask
@@ -1685,6 +1690,136 @@
     end
   endtask
 
+  // Frame builds at their turn in the queue while cell writes arrive. Cell 0 has
+  // one TrCH and no TTI, so T = 1, T' = 0 and its frames are all DTX.
+  localparam int TURN_U = 1320;
+  localparam int TURN_T = 1;
+  localparam int TURN_LENGTH = TURN_U + 9 * TURN_T + 46;
+  localparam logic [9:0] TURN_TFCI = 10'h155;
+
+  // The cell writes of a turn case, back to back from the rising edge after the call:
+  // a header every third cycle, with s_axis_tvalid held
+  task automatic turn_writes(input string label, input int writes, input int cell_id, input logic enable,
+                             input logic [9:0] tfci, input int activation);
+    longint first;
+    if (writes == 0) begin
+      return;
+    end
+    clk_sync();
+    first = clk_cycles + 1;
+    repeat (writes) begin
+      cell_write(cell_id, enable, TURN_U, 0, tfci, activation);
+    end
+    if (clk_cycles != first + 3 * writes - 1) begin
+      fail($sformatf("%s: %0d cell writes took edges %0d to %0d, not back to back", label, writes, first, clk_cycles));
+    end
+  endtask
+
+  // Wait for the falling edge before the given rising edge, so that a request driven
+  // there is sampled at that edge
+  task automatic turn_await(input string label, input longint edge_number);
+    clk_sync();
+    if (clk_cycles >= edge_number) begin
+      fail($sformatf("%s: edge %0d has passed (now %0d)", label, edge_number, clk_cycles));
+    end
+    while (clk_cycles + 1 < edge_number) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // Cell 0 from frame cfn - 1 with one TrCH, after a reset
+  task automatic turn_setup(input int cfn);
+    clk_reset(RESET_CYCLES);
+    trch_write(0, 0, 0, 0, 600);
+    cell_write(0, 1'b1, TURN_U, 0, TURN_TFCI, (cfn + 255) % 256);
+    wait_cycles(20);
+  endtask
+
+  // Cell writes of cell 1, each disabling it, from edge e0 on; the slot-0 request of
+  // frame cfn is sampled at edge r = e0 + lead and starts the build of frame cfn + 1.
+  // A request for that frame at edge r + 2 + TURN_LENGTH + offset is answered with the
+  // frame when offset is 0 or more, and as unbuilt before.
+  task automatic turn_case(input string label, input int cfn, input int writes, input int lead, input int offset);
+    longint start;
+    longint request;
+    turn_setup(cfn);
+    clk_sync();
+    start = clk_cycles + 1;
+    request = start + lead;
+    $display("turn: %s, %0d cell writes from edge %0d, slot 0 of frame %0d at edge %0d, frame %0d at edge %0d",
+             label, writes, start, cfn, request, (cfn + 1) % 256, request + 2 + TURN_LENGTH + offset);
+    fork
+      turn_writes(label, writes, 1, 1'b0, 10'b0, 0);
+      begin
+        turn_await(label, request);
+        expect_unbuilt({label, ": slot 0 of the frame before"}, 0, 0, cfn);
+        turn_await(label, request + 2 + TURN_LENGTH + offset);
+        if (offset >= 0) begin
+          expect_dtx_slot({label, ": slot 5 of the frame built"}, 0, 5, (cfn + 1) % 256, TURN_U, TURN_TFCI);
+        end else begin
+          expect_unbuilt({label, ": slot 5 of the frame still being built"}, 0, 5, (cfn + 1) % 256);
+        end
+      end
+    join
+  endtask
+
+  // A pending set P1 from frame cfn + 1 and then cell writes P2 of the same cell, with
+  // a later activation, from edge e0 on. The build of frame cfn + 1, started by the
+  // request at edge r = e0 + lead, applies a write whose last word was taken four
+  // edges or more before its turn at r + 2: P2 replaces P1 when e0 + 2 <= r - 2, and
+  // the frame keeps the current set, else P1 becomes current. A build that took P1's
+  // activation with P2's fields would send P2's TFCI.
+  task automatic turn_pending_case(input int cfn, input int lead);
+    longint start;
+    longint request;
+    logic [9:0] expected_tfci;
+    string label;
+    label = $sformatf("pending set, request %0d edges after the first write", lead);
+    turn_setup(cfn);
+    expect_unbuilt({label, ": slot 0 of the first frame"}, 0, 0, (cfn + 255) % 256);
+    wait_cycles(BUILD_WAIT);
+    cell_write(0, 1'b1, TURN_U, 0, 10'h2AA, (cfn + 1) % 256);
+    wait_cycles(20);
+    clk_sync();
+    start = clk_cycles + 1;
+    request = start + lead;
+    expected_tfci = (start + 2 <= request - 2) ? TURN_TFCI : 10'h2AA;
+    $display("turn: %s, frame %0d expects TFCI %h", label, (cfn + 1) % 256, expected_tfci);
+    fork
+      turn_writes(label, 4, 0, 1'b1, 10'h0F0, (cfn + 100) % 256);
+      begin
+        turn_await(label, request);
+        expect_dtx_slot({label, ": slot 0 of the frame before"}, 0, 0, cfn, TURN_U, TURN_TFCI);
+        turn_await(label, request + 2 + TURN_LENGTH);
+        expect_dtx_slot({label, ": slot 5 of the frame built"}, 0, 5, (cfn + 1) % 256, TURN_U, expected_tfci);
+      end
+    join
+  endtask
+
+  task automatic test_build_turn();
+    logic [31:0] status;
+    $display("turn: no cell writes, the stated build length");
+    turn_case("no cell writes", 10, 0, 100, 0);
+    turn_case("no cell writes, one edge early", 20, 0, 100, -1);
+    $display("turn: cell writes throughout the build");
+    turn_case("591 cell writes", 30, 591, 100, 0);
+    $display("turn: four cell writes, the request at each edge around the first");
+    for (int lead = 1; lead <= 6; lead++) begin
+      turn_case($sformatf("four cell writes, request at +%0d", lead), 40 + 10 * lead, 4, lead, 0);
+    end
+    $display("turn: cell writes of the building cell around its turn");
+    for (int lead = 0; lead <= 8; lead++) begin
+      turn_pending_case(120 + 10 * lead, lead);
+    end
+
+    // Leave the design as a reset leaves it, with every flag cleared
+    clk_reset(RESET_CYCLES);
+    read_status(ALL_FLAGS, status);
+    wait_cycles(20);
+    read_status(32'b0, status);
+    expect_equal("turn: STATUS after the checks", status, 32'b0);
+  endtask
+
   // Run selection
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1715,6 +1850,7 @@
       "tap": watchdog_cycles = 200000;
       "bist": watchdog_cycles = 300000;
       "reset": watchdog_cycles = 600000;
+      "build_turn": watchdog_cycles = 200000;
       default: watchdog_cycles = 2000000;
     endcase
     void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
@@ -1731,8 +1867,10 @@
     case (test_name)
       "tap": test_tap();
       "bist": test_bist();
+      "build_turn": test_build_turn();
       "reset": begin
         test_reset();
+        test_build_turn();
         if ($test$plusargs("case=")) begin
           run_script();
         end
