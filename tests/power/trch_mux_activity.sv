// Activity in the power window

// Bound into the testbench by tests/power/run.sh only, because the sign-off bench
// must reach the design through its ports alone.
module trch_mux_activity #(
  parameter int LANES = 3
) (
  input                  clk,
  input                  window_armed,
  input                  window_open,
  input longint unsigned window_start,
  input longint unsigned capture_cycle,
  input longint unsigned clk_cycles
);

  // Least shares of the window, in percent: each lane busy, and every lane busy
  // while a frame build runs
  localparam int LANE_BUSY_LEAST = 70;
  localparam int OVERLAP_LEAST = 50;

  longint unsigned lane_busy [LANES];
  longint unsigned lane_coding [LANES];
  longint unsigned lane_taken [LANES];
  longint unsigned lane_matched [LANES];
  longint unsigned lane_words [LANES];
  longint unsigned build_cycles [4];
  longint unsigned builds [4];
  longint unsigned answers [4];
  longint unsigned tti_writes [4];
  longint unsigned tti_reads [4];
  longint unsigned frame_writes [2];
  longint unsigned frame_reads [2];
  longint unsigned unbuilt_answers = 0;
  longint unsigned egress_busy = 0;
  longint unsigned egress_words = 0;
  longint unsigned build_any = 0;
  longint unsigned lanes_and_build = 0;
  longint unsigned lanes_build_egress = 0;
  bit was_open = 1'b0;

  logic [LANES-1:0] busy;
  logic [LANES-1:0] coding;
  logic [1:0]       taken [LANES];
  logic [2:0]       matched [LANES];
  logic [LANES-1:0] word_written;
  logic [3:0]       building;
  logic [3:0]       was_building = '0;
  logic [7:0]       frame_cfn;
  longint unsigned  build_from [4];
  logic [7:0]       build_frame [4];
  logic             egress_accept;
  logic             egress_built;
  logic [1:0]       egress_cell;
  logic             egress_busy_now;
  logic             egress_valid;
  logic [3:0]       tti_write;
  logic [3:0]       tti_read;
  logic [1:0]       frame_write;
  logic [1:0]       frame_read;

  // Sample the lanes
  assign busy = ~trch_mux_tb.dut.lane_idle;
  assign word_written = trch_mux_tb.dut.lane_wr_gnt;
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign coding[l] = trch_mux_tb.dut.g_lane[l].u_lane.cd_active;
    assign taken[l] = trch_mux_tb.dut.g_lane[l].u_lane.cf_take;
    assign matched[l] = trch_mux_tb.dut.g_lane[l].u_lane.rm_stall ? 3'd0 : trch_mux_tb.dut.g_lane[l].u_lane.rm_count;
  end

  // Sample the frame builder, the egress formatter and the memories' enables
  assign building = trch_mux_tb.dut.u_mux.busy_cell;
  assign frame_cfn = trch_mux_tb.dut.u_mux.b_cfn;
  assign egress_accept = trch_mux_tb.dut.u_egress.accept;
  assign egress_built = trch_mux_tb.dut.u_egress.built;
  assign egress_cell = trch_mux_tb.dut.u_egress.cell_q;
  assign egress_busy_now = trch_mux_tb.dut.u_egress.busy_q;
  assign egress_valid = trch_mux_tb.dut.u_egress.valid_q;
  assign tti_write = trch_mux_tb.dut.u_tti.wen_q;
  assign tti_read = trch_mux_tb.dut.u_tti.ren_q;
  assign frame_write = trch_mux_tb.dut.u_mux.wen_q;
  assign frame_read = trch_mux_tb.dut.u_mux.ren_q;

  // Count over the window
  always @(posedge clk) begin
    if (window_armed) begin
      for (int l = 0; l < LANES; l++) begin
        lane_busy[l] = 0;
        lane_coding[l] = 0;
        lane_taken[l] = 0;
        lane_matched[l] = 0;
        lane_words[l] = 0;
      end
      for (int c = 0; c < 4; c++) begin
        build_cycles[c] = 0;
        builds[c] = 0;
        answers[c] = 0;
        tti_writes[c] = 0;
        tti_reads[c] = 0;
      end
      for (int b = 0; b < 2; b++) begin
        frame_writes[b] = 0;
        frame_reads[b] = 0;
      end
      unbuilt_answers = 0;
      egress_busy = 0;
      egress_words = 0;
      build_any = 0;
      lanes_and_build = 0;
      lanes_build_egress = 0;
    end else if (window_open) begin
      for (int l = 0; l < LANES; l++) begin
        lane_busy[l] += longint'(busy[l]);
        lane_coding[l] += longint'(coding[l]);
        lane_taken[l] += longint'(taken[l]);
        lane_matched[l] += longint'(matched[l]);
        lane_words[l] += longint'(word_written[l]);
      end
      for (int c = 0; c < 4; c++) begin
        build_cycles[c] += longint'(building[c]);
        tti_writes[c] += longint'(tti_write[c]);
        tti_reads[c] += longint'(tti_read[c]);
      end
      for (int b = 0; b < 2; b++) begin
        frame_writes[b] += longint'(frame_write[b]);
        frame_reads[b] += longint'(frame_read[b]);
      end
      for (int c = 0; c < 4; c++) begin
        if (building[c] && !was_building[c]) begin
          builds[c]++;
          build_from[c] = clk_cycles - window_start;
          build_frame[c] = frame_cfn;
        end else if (!building[c] && was_building[c] && builds[c] != 0) begin
          $display("activity: build of cell %0d frame %0d from cycle %0d to %0d of the window",
                   c, build_frame[c], build_from[c], clk_cycles - window_start);
        end
      end
      if (egress_accept && egress_built) begin
        answers[egress_cell]++;
      end
      if (egress_accept && !egress_built) begin
        unbuilt_answers++;
      end
      egress_busy += longint'(egress_busy_now);
      egress_words += longint'(egress_valid);
      build_any += longint'(|building);
      if (&busy && |building) begin
        lanes_and_build++;
        lanes_build_egress += longint'(egress_busy_now);
      end
    end else if (was_open) begin
      report(capture_cycle - window_start);
    end
    was_open = window_open;
    was_building = building;
  end

  function automatic real share(input longint unsigned count, input longint unsigned cycles);
    return 100.0 * real'(count) / real'(cycles);
  endfunction

  task automatic report(input longint unsigned cycles);
    string faults;
    faults = "";
    $display("activity: window of %0d cycles", cycles);
    for (int l = 0; l < LANES; l++) begin
      $display("activity: lane %0d busy %0d cycles (%0.1f%%), coding %0d, %0d coded bits into the rate matcher, %0d out, %0d TTI buffer words",
               l, lane_busy[l], share(lane_busy[l], cycles), lane_coding[l], lane_taken[l], lane_matched[l], lane_words[l]);
      if (share(lane_busy[l], cycles) < real'(LANE_BUSY_LEAST)) begin
        faults = {faults, $sformatf(" lane %0d busy below %0d%%;", l, LANE_BUSY_LEAST)};
      end
      if (lane_matched[l] <= lane_taken[l]) begin
        faults = {faults, $sformatf(" lane %0d not repeating;", l)};
      end
    end
    for (int c = 0; c < 4; c++) begin
      $display("activity: cell %0d build %0d cycles (%0.1f%%), %0d builds started, %0d slot requests answered",
               c, build_cycles[c], share(build_cycles[c], cycles), builds[c], answers[c]);
      if (builds[c] == 0) begin
        faults = {faults, $sformatf(" no build of cell %0d;", c)};
      end
      if (answers[c] == 0) begin
        faults = {faults, $sformatf(" no slot of cell %0d read;", c)};
      end
    end
    for (int b = 0; b < 4; b++) begin
      $display("activity: TTI buffer %0d written %0d cycles, read by builds %0d cycles", b, tti_writes[b], tti_reads[b]);
      if (tti_writes[b] == 0 || tti_reads[b] == 0) begin
        faults = {faults, $sformatf(" TTI buffer %0d not both written and read;", b)};
      end
    end
    for (int b = 0; b < 2; b++) begin
      $display("activity: frame buffer %0d written %0d cycles, read by egress %0d cycles", b, frame_writes[b], frame_reads[b]);
      if (frame_writes[b] == 0 || frame_reads[b] == 0) begin
        faults = {faults, $sformatf(" frame buffer %0d not both written and read;", b)};
      end
    end
    $display("activity: egress busy %0d cycles, %0d words, %0d unbuilt answers", egress_busy, egress_words, unbuilt_answers);
    $display("activity: a build running %0d cycles (%0.1f%%), with every lane busy %0d (%0.1f%%), and egress sending too %0d",
             build_any, share(build_any, cycles), lanes_and_build, share(lanes_and_build, cycles), lanes_build_egress);
    if (share(lanes_and_build, cycles) < real'(OVERLAP_LEAST)) begin
      faults = {faults, $sformatf(" every lane busy during a build below %0d%%;", OVERLAP_LEAST)};
    end
    if (faults == "") begin
      $display("ACTIVITY PASS");
    end else begin
      $display("ACTIVITY FAIL:%s", faults);
    end
  endtask

endmodule

bind trch_mux_tb trch_mux_activity #(.LANES(LANE_COUNT)) u_activity (
  .clk           (clk),
  .window_armed  (window_armed),
  .window_open   (window_open),
  .window_start  (window_start),
  .capture_cycle (capture_cycle),
  .clk_cycles    (clk_cycles)
);
