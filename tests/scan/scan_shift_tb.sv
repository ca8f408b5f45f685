// Scan shift through every chain of the trch_mux netlist

`timescale 1ns/1ps

module tb;

  localparam real HALF = 20.0;  // 40 ns shift period, as in the shift-mode SDC
  localparam int MIX_EXTRA = 64;
  localparam int FLOP_CHECKS = 32;  // shift clocks at which every flop is compared, at most SCAN_LEN + MIX_EXTRA

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg jtag_tck = 1'b0;
  reg jtag_tms = 1'b1;
  reg jtag_tdi = 1'b0;
  reg jtag_trst_n = 1'b1;
  reg jtag_bsr_tdo = 1'b0;
  reg [31:0] s_axis_tdata = '0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  reg eg_req = 1'b0;
  reg [1:0] eg_req_cell = '0;
  reg [3:0] eg_req_slot = '0;
  reg [7:0] eg_req_cfn = '0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [8:0] scan_in = '0;

  wire s_axis_tready, eg_valid, eg_first, eg_last, eg_error;
  wire [31:0] eg_data, eg_tfci;
  wire jtag_tdo, jtag_tdo_en, jtag_bsr_capture, jtag_bsr_shift, jtag_bsr_update, jtag_bsr_mode;
  wire [8:0] scan_out;

  trch_mux dut (
    .clk(clk), .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .eg_req(eg_req), .eg_req_cell(eg_req_cell), .eg_req_slot(eg_req_slot), .eg_req_cfn(eg_req_cfn),
    .eg_valid(eg_valid), .eg_first(eg_first), .eg_last(eg_last), .eg_data(eg_data), .eg_tfci(eg_tfci),
    .eg_error(eg_error),
    .jtag_tck(jtag_tck), .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo), .jtag_tdo_en(jtag_tdo_en), .jtag_bsr_tdo(jtag_bsr_tdo),
    .jtag_bsr_capture(jtag_bsr_capture), .jtag_bsr_shift(jtag_bsr_shift), .jtag_bsr_update(jtag_bsr_update),
    .jtag_bsr_mode(jtag_bsr_mode),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

`include "scan_chains.svh"

  int errors = 0;
  int checked_bits = 0;
  int checked_flops = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("SCAN ERROR at %0t: %s", $realtime, message);
  endtask

  function automatic int stream_len(input int len);
    return 3 * len + MIX_EXTRA;
  endfunction

  // The stream into a chain of length len: ones, zeros, the mix, then zeros (after its end)
  task automatic make_stream(input int chain, input int len, ref bit bits []);
    bit [15:0] head = 16'b0011_0101_0000_1111;
    // x^16 + x^14 + x^13 + x^11 + 1, seeded by the chain
    bit [15:0] lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    bits = new[stream_len(len)];
    for (int n = 0; n < bits.size(); n++) begin
      if (n < len) bits[n] = 1'b1;
      else if (n < 2 * len) bits[n] = 1'b0;
      else if (n < 2 * len + 16) bits[n] = head[15 - (n - 2 * len)];
      else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        bits[n] = lfsr[0];
      end
    end
  endtask

  // The stream bits for every chain, precomputed
  bit stream [SCAN_CHAINS][];

  // Check every flop's Q once chain c has taken n shift clocks
  int flop_bad [SCAN_CHAINS];
  task automatic check_flops(input int chain, input int n);
    for (int i = 0; i < SCAN_LEN[chain]; i++) begin
      logic expected = stream[chain][n - 1 - i];
      checked_flops++;
      if (scan_q[chain][i] !== expected) begin
        flop_bad[chain]++;
        if (flop_bad[chain] <= 5)
          fail($sformatf("chain %0d flop %0d (%s) holds %b after %0d shift clocks, the chain order puts %b there",
                         chain, i, scan_name[chain][i], scan_q[chain][i], n, expected));
      end
    end
  endtask

  // Shift every chain of one clock; the other clock rests
  task automatic shift_domain(input int domain);
    int cycles = 0;
    int first_bad [SCAN_CHAINS];
    logic [8:0] resting;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      first_bad[c] = -1;
      if (SCAN_CLOCK[c] == domain && stream_len(SCAN_LEN[c]) + SCAN_LEN[c] > cycles)
        cycles = stream_len(SCAN_LEN[c]) + SCAN_LEN[c];
    end
    resting = scan_out;
    $display("scan: %0d shift clocks on %s", cycles, domain == 0 ? "clk" : "jtag_tck");
    for (int n = 0; n < cycles; n++) begin
      // Inputs for shift clock n+1, set while the clocks are low
      for (int c = 0; c < SCAN_CHAINS; c++)
        if (SCAN_CLOCK[c] == domain)
          scan_in[c] = n < stream[c].size() ? stream[c][n] : 1'b0;
      #(HALF / 2);
      if (domain == 0) clk = 1'b1; else jtag_tck = 1'b1;
      #HALF;
      if (domain == 0) clk = 1'b0; else jtag_tck = 1'b0;
      #(HALF / 2);
      // After n+1 shift clocks, scan_out must give the bit that went in SCAN_LEN clocks before
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        if (SCAN_CLOCK[c] != domain) begin
          if (scan_out[c] !== resting[c] && first_bad[c] < 0) begin
            first_bad[c] = n;
            fail($sformatf("chain %0d rests, but its scan_out went from %b to %b", c, resting[c], scan_out[c]));
          end
          continue;
        end
        if (n + 1 >= SCAN_LEN[c]) begin
          int k = n + 1 - SCAN_LEN[c];
          logic expected = k < stream[c].size() ? stream[c][k] : 1'b0;
          checked_bits++;
          if (scan_out[c] !== expected && first_bad[c] < 0) begin
            first_bad[c] = n;
            fail($sformatf("chain %0d: after %0d shift clocks scan_out is %b, expected %b (bit %0d in)",
                           c, n + 1, scan_out[c], expected, k));
          end
        end
        // The last FLOP_CHECKS shift clocks of the mix: every flop must hold the bit that its place in the
        // chain order puts there. Two flops swapped in the order pass only if all these bit pairs agree.
        if (n + 1 > stream[c].size() - FLOP_CHECKS && n + 1 <= stream[c].size()) check_flops(c, n + 1);
        if (n + 1 == stream[c].size()) begin
          if (flop_bad[c])
            fail($sformatf("chain %0d: %0d flop bits wrong over %0d checks of its %0d flops", c, flop_bad[c],
                           FLOP_CHECKS, SCAN_LEN[c]));
          else
            $display("scan: chain %0d, all %0d flops held the bits of the chain order at %0d shift clocks", c,
                     SCAN_LEN[c], FLOP_CHECKS);
        end
      end
    end
    for (int c = 0; c < SCAN_CHAINS; c++)
      if (SCAN_CLOCK[c] == domain && first_bad[c] < 0)
        $display("scan: chain %0d, %0d flops, gave back its %0d bits after exactly %0d shift clocks",
                 c, SCAN_LEN[c], stream[c].size(), SCAN_LEN[c]);
  endtask

  // Fill every chain with ones, its clock and then the other
  task automatic fill_ones();
    scan_in = '1;
    for (int n = 0; n < SCAN_MAX_LEN + 2; n++) begin
      #(HALF / 2); clk = 1'b1; jtag_tck = 1'b1;
      #HALF; clk = 1'b0; jtag_tck = 1'b0;
      #(HALF / 2);
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    for (int c = 0; c < SCAN_CHAINS; c++)
      $display("scan: chain %0d, %0d flops on %s, %0d falling-edge at its head", c, SCAN_LEN[c],
               SCAN_CLOCK[c] == 0 ? "clk" : "jtag_tck", SCAN_FALLING[c]);
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      make_stream(c, SCAN_LEN[c], stream[c]);
    end

    // 1. scan_mode at 0 with the flops as they start
    #(HALF);
    if (scan_out !== 9'b0) fail($sformatf("scan_mode 0 at the start, scan_out %b", scan_out));
    else $display("scan: scan_mode 0 at the start, scan_out 0");

    // 2. Scan mode, and the resets pulsed while no clock runs
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(HALF);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(2 * HALF);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #(2 * HALF);

    // 3 and 4. Shift
    shift_domain(0);
    shift_domain(1);

    // 5. Ones in every chain, then scan_mode at 0 and back
    fill_ones();
    if (scan_out !== 9'h1ff) fail($sformatf("the chains hold ones, but scan_out is %b", scan_out));
    scan_mode = 1'b0;
    #(HALF);
    if (scan_out !== 9'b0) fail($sformatf("scan_mode 0 with ones in the chains, scan_out %b", scan_out));
    else $display("scan: scan_mode 0 with ones in the chains, scan_out 0");
    scan_mode = 1'b1;
    #(HALF);
    if (scan_out !== 9'h1ff) fail($sformatf("scan_mode back at 1, scan_out %b, expected all ones", scan_out));

    $display("scan: %0d scan_out bits and %0d flops checked", checked_bits, checked_flops);
    if (errors) begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
