// Unknown outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF_NS = 4.069;
  localparam real TCK_HALF_NS = 20.0;
  localparam real SETTLE_NS = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 1200;
  localparam int REQUEST_CYCLE = 100;
  localparam int TIMEOUT_NS = 100000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C3E1001;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_STATUS = 4'b0101;

  // Inputs at defined levels from time 0
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        eg_req = 1'b0;
  logic [1:0]  eg_req_cell = '0;
  logic [3:0]  eg_req_slot = '0;
  logic [7:0]  eg_req_cfn = '0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_bsr_tdo = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  wire         s_axis_tready;
  wire         eg_valid;
  wire         eg_first;
  wire         eg_last;
  wire [31:0]  eg_data;
  wire [31:0]  eg_tfci;
  wire         eg_error;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  wire         jtag_bsr_capture;
  wire         jtag_bsr_shift;
  wire         jtag_bsr_update;
  wire         jtag_bsr_mode;
  wire [8:0]   scan_out;

  trch_mux u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .eg_req           (eg_req),
    .eg_req_cell      (eg_req_cell),
    .eg_req_slot      (eg_req_slot),
    .eg_req_cfn       (eg_req_cfn),
    .eg_valid         (eg_valid),
    .eg_first         (eg_first),
    .eg_last          (eg_last),
    .eg_data          (eg_data),
    .eg_tfci          (eg_tfci),
    .eg_error         (eg_error),
    .jtag_tck         (jtag_tck),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_trst_n      (jtag_trst_n),
    .jtag_tdo         (jtag_tdo),
    .jtag_tdo_en      (jtag_tdo_en),
    .jtag_bsr_tdo     (jtag_bsr_tdo),
    .jtag_bsr_capture (jtag_bsr_capture),
    .jtag_bsr_shift   (jtag_bsr_shift),
    .jtag_bsr_update  (jtag_bsr_update),
    .jtag_bsr_mode    (jtag_bsr_mode),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Control outputs
  localparam int CONTROLS = 20;
  localparam int DOMAIN_CLK = 0;
  localparam int DOMAIN_TCK = 1;
  localparam int DOMAIN_BOTH = 2;

  string control_name [CONTROLS];
  int    control_domain [CONTROLS];
  logic  control_value [CONTROLS];
  logic  control_checked [CONTROLS];

  always_comb begin
    control_value[0] = s_axis_tready;
    control_value[1] = eg_valid;
    control_value[2] = eg_first;
    control_value[3] = eg_last;
    control_value[4] = eg_error;
    control_value[5] = jtag_tdo_en;
    control_value[6] = jtag_tdo;
    control_value[7] = jtag_bsr_capture;
    control_value[8] = jtag_bsr_shift;
    control_value[9] = jtag_bsr_update;
    control_value[10] = jtag_bsr_mode;
    for (int i = 0; i < 9; i++) begin
      control_value[11 + i] = scan_out[i];
    end
    for (int i = 0; i < CONTROLS; i++) begin
      control_checked[i] = 1'b1;
    end
    // jtag_tdo counts only while it is driven, or while its enable is itself unknown
    control_checked[6] = (jtag_tdo_en !== 1'b0);
  end

  initial begin
    control_name[0] = "s_axis_tready";
    control_name[1] = "eg_valid";
    control_name[2] = "eg_first";
    control_name[3] = "eg_last";
    control_name[4] = "eg_error";
    control_name[5] = "jtag_tdo_en";
    control_name[6] = "jtag_tdo";
    control_name[7] = "jtag_bsr_capture";
    control_name[8] = "jtag_bsr_shift";
    control_name[9] = "jtag_bsr_update";
    control_name[10] = "jtag_bsr_mode";
    for (int i = 0; i < 9; i++) begin
      control_name[11 + i] = $sformatf("scan_out[%0d]", i);
    end
    for (int i = 0; i < 5; i++) begin
      control_domain[i] = DOMAIN_CLK;
    end
    for (int i = 5; i < 11; i++) begin
      control_domain[i] = DOMAIN_TCK;
    end
    for (int i = 11; i < CONTROLS; i++) begin
      control_domain[i] = DOMAIN_BOTH;
    end
  end

  // Check state
  bit   clk_released = 1'b0;
  bit   tck_released = 1'b0;
  int   clk_cycle = -RESET_CYCLES;
  int   tck_cycle = 0;
  int   checks [CONTROLS];
  int   unknowns [CONTROLS];
  int   first_clk [CONTROLS];
  int   first_tck [CONTROLS];
  bit   recorded [CONTROLS];
  bit   seen_0 [CONTROLS];
  bit   seen_1 [CONTROLS];
  int   data_checks = 0;
  int   data_unknowns = 0;
  int   data_first_clk = 0;
  int   faults = 0;
  bit   wrong_idcode = 1'b0;
  logic [31:0] idcode_read;
  logic [31:0] status_read;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      checks[i] = 0;
      unknowns[i] = 0;
      first_clk[i] = -1;
      first_tck[i] = -1;
      recorded[i] = 1'b0;
      seen_0[i] = 1'b0;
      seen_1[i] = 1'b0;
    end
  end

  // Clocks
  initial begin
    forever begin
      #(CLK_HALF_NS) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(TCK_HALF_NS) jtag_tck = ~jtag_tck;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge jtag_tck) begin
    if (tck_released) begin
      tck_cycle <= tck_cycle + 1;
    end
  end

  // Judge the outputs of one domain a moment after an edge
  task automatic check_controls(input int domain);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_domain[i] != domain && control_domain[i] != DOMAIN_BOTH) begin
        continue;
      end
      if (!control_checked[i]) begin
        continue;
      end
      checks[i]++;
      if (control_value[i] === 1'b0) begin
        seen_0[i] = 1'b1;
      end else if (control_value[i] === 1'b1) begin
        seen_1[i] = 1'b1;
      end else begin
        unknowns[i]++;
        if (!recorded[i]) begin
          recorded[i] = 1'b1;
          first_clk[i] = clk_cycle;
          first_tck[i] = tck_cycle;
          $display("%0.1f ns: %s is %b at clk cycle %0d, jtag_tck cycle %0d after reset",
                   $realtime, control_name[i], control_value[i], clk_cycle, tck_cycle);
        end
      end
    end
  endtask

  task automatic check_data();
    if (eg_valid !== 1'b1) begin
      return;
    end
    data_checks++;
    $display("%0.1f ns: egress word, first %b last %b error %b data %h tfci %h",
             $realtime, eg_first, eg_last, eg_error, eg_data, eg_tfci);
    if ($isunknown({eg_data, eg_tfci})) begin
      data_unknowns++;
      if (data_unknowns == 1) begin
        data_first_clk = clk_cycle;
      end
    end
  endtask

  always @(clk) begin
    if (clk_released) begin
      #(SETTLE_NS);
      check_controls(DOMAIN_CLK);
      if (clk) begin
        check_data();
      end
    end
  end

  always @(jtag_tck) begin
    if (tck_released) begin
      #(SETTLE_NS);
      check_controls(DOMAIN_TCK);
    end
  end

  // Release the resets after their minimum length
  initial begin
    $display("xprop: resets asserted, every register and memory starts unknown");
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_released = 1'b1;
    $display("%0.1f ns: rst_n released after %0d clk cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    @(posedge jtag_tck);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    tck_released = 1'b1;
    $display("%0.1f ns: jtag_trst_n released after one jtag_tck cycle, jtag_tms at 1", $realtime);
  end

  // Step the TAP, inputs changed on the falling edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_move(input logic tms);
    logic unused;
    tap_step(tms, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic unused;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      jtag_bsr_tdo = data_in[i];
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    jtag_bsr_tdo = 1'b0;
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_sequence();
    logic [31:0] unused;
    wait (tck_released);

    $display("xprop: TAP to Test-Logic-Reset with jtag_tms high, then Run-Test/Idle");
    repeat (6) tap_move(1'b1);
    repeat (4) tap_move(1'b0);

    $display("xprop: TAP reads IDCODE");
    tap_dr(32, 32'h0, idcode_read);
    $display("%0.1f ns: IDCODE %h", $realtime, idcode_read);
    if (idcode_read !== IDCODE_VALUE) begin
      wrong_idcode = 1'b1;
    end

    $display("xprop: TAP scans SAMPLE/PRELOAD and EXTEST through the boundary register ports");
    tap_ir(IR_SAMPLE);
    tap_dr(8, 32'h5A, unused);
    tap_ir(IR_EXTEST);
    tap_dr(8, 32'hA5, unused);

    wait (clk_cycle > REQUEST_CYCLE + 20);
    $display("xprop: TAP reads STATUS");
    tap_ir(IR_STATUS);
    tap_dr(32, 32'h0, status_read);
    $display("%0.1f ns: STATUS %h", $realtime, status_read);

    $display("xprop: TAP back to Test-Logic-Reset, then Run-Test/Idle");
    repeat (5) tap_move(1'b1);
    repeat (4) tap_move(1'b0);
  endtask

  // Send one slot request, answered as an unbuilt frame
  task automatic egress_sequence();
    wait (clk_released);
    while (clk_cycle < REQUEST_CYCLE) begin
      @(negedge clk);
    end
    $display("%0.1f ns: slot request for cell 0, slot 0, CFN 0 at clk cycle %0d", $realtime, clk_cycle);
    eg_req = 1'b1;
    @(negedge clk);
    eg_req = 1'b0;
  endtask

  initial begin
    #(TIMEOUT_NS);
    $display("XPROP FAIL: time-out at %0d ns", TIMEOUT_NS);
    $fatal(1, "time-out");
  end

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Run, then report every output
  initial begin
    fork
      tap_sequence();
      egress_sequence();
    join
    while (clk_cycle < CHECK_CYCLES) begin
      @(negedge clk);
    end
    #(SETTLE_NS * 2);

    $display("");
    $display("%s %s %8s %8s %10s %10s %s", pad("output", 18), pad("domain", 6), "checks", "unknown",
             "first clk", "first tck", "values seen");
    for (int i = 0; i < CONTROLS; i++) begin
      $display("%s %s %8d %8d %10s %10s %s%s", pad(control_name[i], 18),
               pad(control_domain[i] == DOMAIN_CLK ? "clk" : control_domain[i] == DOMAIN_TCK ? "tck" : "both", 6),
               checks[i], unknowns[i],
               recorded[i] ? $sformatf("%0d", first_clk[i]) : "-",
               recorded[i] ? $sformatf("%0d", first_tck[i]) : "-",
               seen_0[i] ? "0" : "", seen_1[i] ? "1" : "");
      if (unknowns[i] > 0) begin
        faults++;
      end
      if (checks[i] == 0) begin
        $display("xprop: %s was never checked", control_name[i]);
        faults++;
      end
    end
    $display("%s %s %8d %8d %10s", pad("eg_data, eg_tfci", 18), pad("clk", 6), data_checks, data_unknowns,
             data_unknowns > 0 ? $sformatf("%0d", data_first_clk) : "-");
    $display("");

    if (data_unknowns > 0) begin
      $display("xprop: eg_data or eg_tfci unknown while eg_valid is 1");
      faults++;
    end
    if (data_checks == 0) begin
      $display("xprop: the slot request got no answer, so the data outputs went unchecked");
      faults++;
    end
    if (!seen_1[5]) begin
      $display("xprop: jtag_tdo_en never rose, so jtag_tdo went unchecked");
      faults++;
    end
    if (wrong_idcode) begin
      $display("xprop: IDCODE read %h, expected %h", idcode_read, IDCODE_VALUE);
      faults++;
    end

    if (faults == 0) begin
      $display("XPROP PASS: %0d control outputs known in %0d clk cycles and %0d jtag_tck cycles after reset",
               CONTROLS, clk_cycle, tck_cycle);
      $finish;
    end else begin
      $display("XPROP FAIL: %0d faults", faults);
      $fatal(1, "unknown outputs after reset");
    end
  end

endmodule
