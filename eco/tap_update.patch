diff --git a/rtl/tm_tap.sv b/rtl/tm_tap.sv
index f6d3faf..1e60abf 100644
--- a/rtl/tm_tap.sv
+++ b/rtl/tm_tap.sv
@@ -53,8 +53,9 @@ module tm_tap (
 
   reg  [3:0]  state_q;
   reg  [3:0]  state_next;
-  reg  [3:0]  ir_q;
-  reg  [3:0]  ir_next;
+  reg         reset_q;
+  reg  [3:0]  ir_update_q;
+  wire [3:0]  ir_q;
   reg  [3:0]  ir_shift_q;
   reg  [31:0] dr_shift_q;
   reg         bist_run_q;
@@ -63,7 +64,7 @@ module tm_tap (
   reg         bsr_capture_q;
   reg         bsr_shift_q;
   reg         bsr_update_q;
-  reg         bsr_mode_q;
+  reg         extest_q;
   reg         tdo_q;
   reg         tdo_en_q;
 
@@ -89,33 +90,39 @@ module tm_tap (
     endcase
   end
 
-  // Next instruction, IDCODE from the moment the controller enters reset
-  always_comb begin
-    if (state_next == TEST_LOGIC_RESET) begin
-      ir_next = IDCODE;
-    end else if (state_q == UPDATE_IR) begin
-      ir_next = ir_shift_q;
-    end else begin
-      ir_next = ir_q;
-    end
-  end
-
-  wire bsr_selected = (ir_q == EXTEST) | (ir_q == SAMPLE);
-  wire bsr_selected_next = (ir_next == EXTEST) | (ir_next == SAMPLE);
-
-  // Controller and instruction
+  // Controller
   // jtag_trst_n is released with jtag_tms at 1, so every register below
   // already holds its next value at the release and needs no synchronizer.
   always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
     if (!jtag_trst_n) begin
       state_q <= TEST_LOGIC_RESET;
-      ir_q <= IDCODE;
+      reset_q <= 1'b1;
     end else begin
       state_q <= state_next;
-      ir_q <= ir_next;
+      reset_q <= (state_next == TEST_LOGIC_RESET);
     end
   end
 
+  // Update the instruction on the falling edge in Update-IR
+  // The update stage leaves Test-Logic-Reset holding IDCODE, and reset_q
+  // selects IDCODE from the rising edge that enters that state.
+  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
+    if (!jtag_trst_n) begin
+      ir_update_q <= IDCODE;
+      extest_q <= 1'b0;
+    end else if (state_q == TEST_LOGIC_RESET) begin
+      ir_update_q <= IDCODE;
+      extest_q <= 1'b0;
+    end else if (state_q == UPDATE_IR) begin
+      ir_update_q <= ir_shift_q;
+      extest_q <= (ir_shift_q == EXTEST);
+    end
+  end
+
+  assign ir_q = reset_q ? IDCODE : ir_update_q;
+
+  wire bsr_selected = (ir_q == EXTEST) | (ir_q == SAMPLE);
+
   // Shift the instruction register
   always_ff @(posedge jtag_tck) begin
     if (state_q == CAPTURE_IR) begin
@@ -192,20 +199,19 @@ module tm_tap (
       bsr_capture_q <= 1'b0;
       bsr_shift_q <= 1'b0;
       bsr_update_q <= 1'b0;
-      bsr_mode_q <= 1'b0;
     end else begin
-      bsr_capture_q <= bsr_selected_next & (state_next == CAPTURE_DR);
-      bsr_shift_q <= bsr_selected_next & (state_next == SHIFT_DR);
-      bsr_update_q <= bsr_selected_next & (state_next == UPDATE_DR);
-      bsr_mode_q <= (ir_next == EXTEST);
+      bsr_capture_q <= bsr_selected & (state_next == CAPTURE_DR);
+      bsr_shift_q <= bsr_selected & (state_next == SHIFT_DR);
+      bsr_update_q <= bsr_selected & (state_next == UPDATE_DR);
     end
   end
 
   // Keep scan patterns away from the pad ring
+  // extest_q and reset_q change on opposite edges, so the mode output does not glitch.
   assign jtag_bsr_capture = bsr_capture_q & ~scan_mode;
   assign jtag_bsr_shift = bsr_shift_q & ~scan_mode;
   assign jtag_bsr_update = bsr_update_q & ~scan_mode;
-  assign jtag_bsr_mode = bsr_mode_q & ~scan_mode;
+  assign jtag_bsr_mode = extest_q & ~reset_q & ~scan_mode;
 
   // Drive TDO on the falling edge
   wire shift_ir = (state_q == SHIFT_IR);
diff --git a/tb/README.rst b/tb/README.rst
index 563bc24..a6bc1fd 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -159,7 +159,8 @@ Checks in every run
   controller in the bench gives the state.
 * jtag_bsr_capture, shift and update are 1 exactly in Capture-DR, Shift-DR and
   Update-DR under EXTEST or SAMPLE/PRELOAD, and jtag_bsr_mode exactly under
-  EXTEST. All four are 0 while scan_mode is 1.
+  EXTEST, which is the current instruction from the falling edge of jtag_tck
+  in Update-IR. All four are 0 while scan_mode is 1.
 * STATUS bits 15 and 21 to 31 read 0, bit 19 too with three lanes, and
   BIST_RESULT fail bits read 0 while done is 0.
 * scan_out is 0 while scan_mode is 0.
diff --git a/tb/trch_mux_tb.sv b/tb/trch_mux_tb.sv
index 3025825..e670810 100644
--- a/tb/trch_mux_tb.sv
+++ b/tb/trch_mux_tb.sv
@@ -360,9 +360,9 @@ module trch_mux_tb;
     expected[2] = boundary && tap_state == UPDATE_DR;
     expected[3] = model_ir == IR_EXTEST && scan_mode === 1'b0;
     got = {jtag_bsr_mode, jtag_bsr_update, jtag_bsr_shift, jtag_bsr_capture};
-    // The instruction changes within Update-IR, so mode is judged from the next state on
+    // The new instruction is current from the falling edge in Update-IR
     if (tap_state == UPDATE_IR) begin
-      expected[3] = got[3];
+      expected[3] = model_ir_shift == IR_EXTEST && scan_mode === 1'b0;
     end
     if (got !== expected) begin
       fail($sformatf("jtag_bsr mode/update/shift/capture are %b, expected %b, in TAP state %s with instruction %b, scan_mode %b",
@@ -483,6 +483,28 @@ module trch_mux_tb;
     expect_equal($sformatf("instruction register capture, loading %b", instruction), captured, IR_CAPTURE);
   endtask
 
+  // Scan an instruction in and check jtag_bsr_mode on both sides of the falling edge in Update-IR
+  task automatic ir_scan_update_edge(input logic [3:0] instruction, input logic old_mode, input logic new_mode);
+    logic tdo;
+    tck_cycle(1'b1, 1'b0, tdo);
+    tck_cycle(1'b1, 1'b0, tdo);
+    tck_cycle(1'b0, 1'b0, tdo);
+    tck_cycle(1'b0, 1'b0, tdo);
+    for (int i = 0; i < 4; i++) begin
+      tck_cycle(i == 3, instruction[i], tdo);
+    end
+    tck_cycle(1'b1, 1'b0, tdo);
+    #(TCK_HALF_NS / 2.0);
+    expect_equal($sformatf("jtag_bsr_mode in Update-IR of %b before the falling edge", instruction), jtag_bsr_mode, old_mode);
+    @(negedge jtag_tck);
+    #(TCK_HALF_NS / 2.0);
+    expect_equal($sformatf("jtag_bsr_mode in Update-IR of %b after the falling edge", instruction), jtag_bsr_mode, new_mode);
+    jtag_tms <= 1'b0;
+    jtag_tdi <= 1'b0;
+    @(posedge jtag_tck);
+    current_ir = instruction;
+  endtask
+
   task automatic select_ir(input logic [3:0] instruction);
     if (current_ir !== instruction) begin
       ir_scan(instruction);
@@ -1162,6 +1184,12 @@ module trch_mux_tb;
     ir_scan(IR_BYPASS);
     tap_idle(1);
     expect_equal("jtag_bsr_mode after EXTEST", jtag_bsr_mode, 1'b0);
+
+    $display("tap: jtag_bsr_mode follows the falling edge in Update-IR");
+    ir_scan_update_edge(IR_EXTEST, 1'b0, 1'b1);
+    ir_scan_update_edge(IR_SAMPLE, 1'b1, 1'b0);
+    ir_scan_update_edge(IR_EXTEST, 1'b0, 1'b1);
+    ir_scan_update_edge(IR_BYPASS, 1'b1, 1'b0);
     latches_before = bsr_latches;
     cells_before = bsr_cells;
     dr_scan(24, {40'b0, pattern}, data);
diff --git a/tests/faults/tdo_rising_edge.patch b/tests/faults/tdo_rising_edge.patch
index 2de9c8f..465123c 100644
--- a/tests/faults/tdo_rising_edge.patch
+++ b/tests/faults/tdo_rising_edge.patch
@@ -2,7 +2,7 @@ deliberate test bug: TDO is launched on the rising edge of jtag_tck
 
 --- a/rtl/tm_tap.sv
 +++ b/rtl/tm_tap.sv
-@@ -213,7 +213,7 @@
+@@ -219,7 +219,7 @@
    wire dr_out = bsr_selected ? jtag_bsr_tdo : dr_shift_q[0];
    wire tdo_next = shift_ir ? ir_shift_q[0] : (shift_dr & dr_out);
  
diff --git a/tests/unit/tm_tap_tb.sv b/tests/unit/tm_tap_tb.sv
index d9a9f6b..96f5cc5 100644
--- a/tests/unit/tm_tap_tb.sv
+++ b/tests/unit/tm_tap_tb.sv
@@ -100,7 +100,8 @@ module tm_tap_tb;
       check(jtag_bsr_capture === (!scan_mode && bsr_on && model == CAPTURE_DR), "bsr_capture");
       check(jtag_bsr_shift === (!scan_mode && bsr_on && model == SHIFT_DR), "bsr_shift");
       check(jtag_bsr_update === (!scan_mode && bsr_on && model == UPDATE_DR), "bsr_update");
-      check(jtag_bsr_mode === (!scan_mode && model_ir == 4'b0000), "bsr_mode");
+      // The new instruction is current from the falling edge in Update-IR
+      check(jtag_bsr_mode === (!scan_mode && (model == UPDATE_IR ? model_ir_shift : model_ir) == 4'b0000), "bsr_mode");
       tdo_sampled = jtag_tdo;
       if (model == UPDATE_IR) begin
         model_ir <= model_ir_shift;
