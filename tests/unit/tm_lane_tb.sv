// Coding lane bench
`timescale 1ns/1ps
module tm_lane_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg         cfg_clear = 1'b0;
  reg         mbist_busy = 1'b0;
  reg  [8:0]  mbist_addr = 9'd0;
  reg         mbist_wen = 1'b0;
  reg         mbist_ren = 1'b0;
  reg         mbist_wdata = 1'b0;
  reg         mbist_cmp = 1'b0;
  reg         mbist_exp = 1'b0;
  reg         mbist_port_b = 1'b0;
  reg  [1:0]  mbist_sel = 2'b00;
  wire [1:0]  mbist_err;
  reg         lane_start = 1'b0;
  reg  [4:0]  tti_trch = 5'd0;
  reg  [1:0]  tti_coding = 2'd0;
  reg  [2:0]  tti_crc = 3'd0;
  reg  [5:0]  tti_blocks = 6'd0;
  reg  [12:0] tti_size = 13'd0;
  reg         tti_punct = 1'b0;
  reg  [17:0] tti_eini0 = 18'd0;
  reg  [17:0] tti_eplus0 = 18'd0;
  reg  [17:0] tti_eminus0 = 18'd0;
  reg  [17:0] tti_eini1 = 18'd0;
  reg  [17:0] tti_eplus1 = 18'd0;
  reg  [17:0] tti_eminus1 = 18'd0;
  reg  [17:0] tti_eini2 = 18'd0;
  reg  [17:0] tti_eplus2 = 18'd0;
  reg  [17:0] tti_eminus2 = 18'd0;
  reg  [1:0]  tti_buffer = 2'd0;
  reg  [8:0]  tti_base = 9'd0;
  reg  [14:0] tti_alloc = 15'd0;
  reg  [31:0] in_data = 32'd0;
  reg         in_valid = 1'b0;
  reg         in_last = 1'b0;
  wire        in_ready;
  wire        lane_idle;
  wire        lane_free;
  wire        lane_busy;
  reg         abort = 1'b0;
  reg  [4:0]  abort_trch = 5'd0;
  wire        wr_req;
  wire [1:0]  wr_buf;
  wire [8:0]  wr_addr;
  wire [63:0] wr_data;
  reg         wr_gnt = 1'b0;
  wire        tti_done;
  wire [4:0]  done_trch;
  wire        rm_overflow;

  always #4.069 clk = ~clk;

  tm_lane dut (.*);

  localparam int MAX_TTI = 8;

  logic [31:0] vec [0:200000];
  logic [63:0] tbuf [0:2047];
  int          errors = 0;
  int          seed = 1;
  int          grant = 100;
  int          abort_after = 500;
  string       path;

  // Parsed TTIs
  int          ttis;
  int          t_header [MAX_TTI];
  int          t_region [MAX_TTI];
  int          t_params [MAX_TTI];
  int          t_words_at [MAX_TTI];
  int          t_nwords [MAX_TTI];
  int          t_expect_at [MAX_TTI];
  int          t_coded [MAX_TTI];
  bit          t_done [MAX_TTI];
  bit          t_aborted [MAX_TTI];
  int          t_abort_cycle [MAX_TTI];
  int          overflows = 0;

  // Code-block memory records and the loader, as seen inside the lane
  int          expect_records = 0;
  int          expect_waits = 0;
  int          expect_holds = 0;
  int          expect_middle = 0;
  int          most_records = 0;
  int          placement_waits = 0;
  int          held_words = 0;
  int          middle_aborts = 0;
  int          free_after_last = 0;
  int          aborted_desc = -1;

  int          cycle = 0;
  int          busy_cycles = 0;
  int          busy_before_clear = 0;
  bit          in_clear_window;
  int          writes = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 30)
        $display("  error at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int field(input int value, input int low, input int width);
    return (value >> low) & ((1 << width) - 1);
  endfunction

  // TTI buffers as seen by the lane, with the write handshake checked
  bit          pending = 1'b0;
  logic [74:0] pending_word;
  bit          abort_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (lane_busy)
      busy_cycles++;
    if (pending && !abort_seen)
      check(wr_req && {wr_buf, wr_addr, wr_data} == pending_word, "write request changed before its grant");
    if (wr_req && wr_gnt) begin
      int index;
      index = {wr_buf, wr_addr};
      tbuf[index] <= wr_data;
      writes++;
      for (int t = 0; t < ttis; t++) begin
        if (t_aborted[t] && cycle > t_abort_cycle[t] + 1 && field(t_region[t], 0, 2) == int'(wr_buf)
            && int'(wr_addr) >= field(t_region[t], 2, 9)
            && int'(wr_addr) < field(t_region[t], 2, 9) + t_nwords[t])
          check(0, $sformatf("word written for aborted TrCH %0d", field(t_header[t], 0, 5)));
      end
    end
    pending <= wr_req && !wr_gnt;
    pending_word <= {wr_buf, wr_addr, wr_data};
    abort_seen <= abort || cfg_clear;
    if (rm_overflow)
      overflows++;
    if (tti_done)
      finish_tti(int'(done_trch));
  end

  always @(negedge clk) begin
    wr_gnt <= wr_req && ($urandom_range(0, 99) < grant);
  end

  // Check the records of the code-block memory every cycle
  always @(posedge clk) begin
    logic [7:0] taken;
    int         count;
    int         youngest;
    taken = 8'h00;
    count = 0;
    youngest = -1;
    for (int r = 0; r < 8; r++) begin
      if (dut.rec_valid[r]) begin
        check((taken & dut.rec_used[8 * r +: 8]) == 8'h00,
              $sformatf("record %0d takes eighths %08b, already taken %08b", r, dut.rec_used[8 * r +: 8], taken));
        check(dut.rec_used[8 * r + int'(dut.rec_base[3 * r +: 3])],
              $sformatf("record %0d does not start at its base eighth", r));
        taken = taken | dut.rec_used[8 * r +: 8];
        count++;
        youngest = r;
      end
    end
    if (count > most_records)
      most_records = count;

    // Check that loader writes stay in the eighths of its own record
    if (youngest >= 0 && dut.ld_busy && !dut.drop_load
        && int'(dut.rec_desc[2 * youngest +: 2]) == int'(dut.ld_idx) && !dut.rec_done[youngest]) begin
      if (dut.wa_en && !dut.nat_req)
        check(dut.rec_used[8 * youngest + int'(dut.wa_addr[8:6])],
              $sformatf("port A write to %0d outside its block", dut.wa_addr));
      if (dut.wb_en && !dut.ib_valid)
        check(dut.rec_used[8 * youngest + int'(dut.wb_addr[8:6])],
              $sformatf("port B write to %0d outside its block", dut.wb_addr));
    end

    // Count a half or whole block that waits while some eighths are free
    if (dut.u_loader.more_blocks && !dut.u_loader.blk_active && dut.blk_span >= 2'd2 && !dut.alloc_ok
        && taken != 8'hFF)
      placement_waits++;

    // Count cycles with the last word of a TTI held back
    if (dut.hold_last && in_valid && !in_ready && dut.u_loader.state == 3'd2 && dut.u_loader.last_word
        && dut.u_loader.tb == dut.u_loader.blocks_q - 6'd1)
      held_words++;

    // Check that no record of an aborted TTI is left, and note an abort between live records
    if (aborted_desc >= 0) begin
      for (int r = 0; r < 8; r++)
        if (dut.rec_valid[r])
          check(int'(dut.rec_desc[2 * r +: 2]) != aborted_desc, $sformatf("record %0d of an aborted TTI left", r));
      aborted_desc = -1;
    end
    if (abort) begin
      for (int e = 0; e < 3; e++) begin
        if (dut.hit[e]) begin
          int first;
          int last;
          first = -1;
          last = -1;
          for (int r = 0; r < 8; r++)
            if (dut.rec_valid[r] && int'(dut.rec_desc[2 * r +: 2]) == e) begin
              if (first < 0)
                first = r;
              last = r;
            end
          if (first > 0 && last + 1 < count) begin
            middle_aborts++;
            $display("  cycle %0d: abort of records %0d to %0d of %0d", cycle, first, last, count);
          end
          aborted_desc = e;
        end
      end
    end
  end

  // Compare a finished TTI's region with the model
  task automatic finish_tti(input int trch);
    int t;
    t = -1;
    for (int n = 0; n < ttis; n++) begin
      if (field(t_header[n], 0, 5) == trch && !t_done[n])
        t = n;
    end
    if (t < 0) begin
      check(0, $sformatf("tti_done for TrCH %0d, which has no TTI in flight", trch));
      return;
    end
    check(!t_aborted[t], $sformatf("tti_done for aborted TrCH %0d", trch));
    check(!in_clear_window, $sformatf("tti_done for TrCH %0d after a configuration clear", trch));
    t_done[t] = 1'b1;
    fork
      begin
        automatic int tt = t;
        automatic int mismatches = 0;
        // The last word lands in the cycle of its grant
        @(negedge clk);
        for (int w = 0; w < t_nwords[tt]; w++) begin
          logic [63:0] got;
          logic [63:0] want;
          got = tbuf[field(t_region[tt], 0, 2) * 512 + field(t_region[tt], 2, 9) + w];
          want = {vec[t_expect_at[tt] + 2 * w + 1], vec[t_expect_at[tt] + 2 * w]};
          if (got !== want) begin
            mismatches++;
            if (mismatches <= 3)
              check(0, $sformatf("TrCH %0d word %0d: %016h, expected %016h", trch, w, got, want));
          end
        end
        check(mismatches == 0, $sformatf("TrCH %0d: %0d of %0d words wrong", trch, mismatches, t_nwords[tt]));
        $display("  cycle %0d: TrCH %0d done, %0d words, %0d coded bits", cycle, trch, t_nwords[tt], t_coded[tt]);
      end
    join_none
  endtask

  int          sent [MAX_TTI];

  function automatic int t_blocks_words(input int t);
    return field(t_header[t], 10, 6) * ((field(t_header[t], 16, 13) + 31) / 32);
  endfunction

  // Words of a region that no longer hold the fill pattern
  function automatic int region_written(input int t);
    int n;
    n = 0;
    for (int w = 0; w < t_nwords[t]; w++)
      if (tbuf[field(t_region[t], 0, 2) * 512 + field(t_region[t], 2, 9) + w] !== 64'h5A5A5A5A5A5A5A5A)
        n++;
    return n;
  endfunction

  // Ingress side: one descriptor, then its block words
  bit          last_taken = 1'b0;

  task automatic send_tti(input int t);
    int waited;
    int at;
    int words;
    int count;
    bit stop;
    at = t_words_at[t];
    count = field(t_header[t], 10, 6);
    words = (field(t_header[t], 16, 13) + 31) / 32;
    waited = 0;
    while (!lane_free) begin
      @(negedge clk);
      waited++;
    end
    if (last_taken) begin
      check(waited <= 2, $sformatf("lane not free %0d cycles after the last word of a TTI", waited));
      if (waited > free_after_last)
        free_after_last = waited;
    end
    last_taken = 1'b0;
    lane_start = 1'b1;
    tti_trch = 5'(field(t_header[t], 0, 5));
    tti_coding = 2'(field(t_header[t], 5, 2));
    tti_crc = 3'(field(t_header[t], 7, 3));
    tti_blocks = 6'(count);
    tti_size = 13'(field(t_header[t], 16, 13));
    tti_punct = t_header[t][29];
    tti_eini0 = 18'(vec[t_params[t] + 0]);
    tti_eini1 = 18'(vec[t_params[t] + 1]);
    tti_eini2 = 18'(vec[t_params[t] + 2]);
    tti_eplus0 = 18'(vec[t_params[t] + 3]);
    tti_eplus1 = 18'(vec[t_params[t] + 4]);
    tti_eplus2 = 18'(vec[t_params[t] + 5]);
    tti_eminus0 = 18'(vec[t_params[t] + 6]);
    tti_eminus1 = 18'(vec[t_params[t] + 7]);
    tti_eminus2 = 18'(vec[t_params[t] + 8]);
    tti_buffer = 2'(field(t_region[t], 0, 2));
    tti_base = 9'(field(t_region[t], 2, 9));
    tti_alloc = 15'(field(t_region[t], 11, 15));
    $display("  cycle %0d: TrCH %0d start, coding %0d, %0d blocks of %0d bits", cycle, tti_trch,
             tti_coding, count, tti_size);
    @(negedge clk);
    lane_start = 1'b0;
    if (t_header[t][30])
      fork
        begin
          automatic int tt = t;
          repeat (abort_after) @(negedge clk);
          abort = 1'b1;
          abort_trch = 5'(field(t_header[tt], 0, 5));
          t_aborted[tt] = 1'b1;
          t_abort_cycle[tt] = cycle;
          $display("  cycle %0d: TrCH %0d aborted, %0d of its %0d block words sent, %0d of %0d region words written",
                   cycle, abort_trch, sent[tt], t_blocks_words(tt), region_written(tt), t_nwords[tt]);
          @(negedge clk);
          abort = 1'b0;
        end
      join_none
    stop = 1'b0;
    for (int b = 0; b < count && !stop; b++) begin
      for (int w = 0; w < words && !stop; w++) begin
        bit taken;
        in_valid = 1'b1;
        in_data = vec[at];
        in_last = (w == words - 1);
        // in_ready comes from registers, so its value at the falling edge is the one sampled
        taken = 1'b0;
        while (!taken && !t_aborted[t]) begin
          taken = in_ready;
          @(negedge clk);
        end
        in_valid = 1'b0;
        in_last = 1'b0;
        at++;
        if (taken)
          sent[t]++;
        if (taken && b == count - 1 && w == words - 1)
          last_taken = 1'b1;
        if (t_aborted[t])
          stop = 1'b1;
      end
    end
  endtask

  initial begin
    int at;
    int total;
    int waited;
    real rate;
    $display("tm_lane_tb");
    if (!$value$plusargs("vectors=%s", path))
      path = "build/lane/lane_conv.hex";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grant=%d", grant));
    void'($value$plusargs("abort_after=%d", abort_after));
    void'($value$plusargs("expect_records=%d", expect_records));
    void'($value$plusargs("expect_waits=%d", expect_waits));
    void'($value$plusargs("expect_holds=%d", expect_holds));
    void'($value$plusargs("expect_middle=%d", expect_middle));
    void'($urandom(seed));
    $readmemh(path, vec);
    for (int n = 0; n < 2048; n++)
      tbuf[n] = 64'h5A5A5A5A5A5A5A5A;

    // Index the TTIs
    at = 0;
    ttis = 0;
    while (vec[at] != 32'hFFFFFFFF && ttis < MAX_TTI) begin
      int count;
      int size;
      t_header[ttis] = vec[at];
      t_region[ttis] = vec[at + 1];
      t_params[ttis] = at + 2;
      count = field(vec[at], 10, 6);
      size = field(vec[at], 16, 13);
      t_words_at[ttis] = at + 11;
      at = at + 11 + count * ((size + 31) / 32);
      t_nwords[ttis] = vec[at];
      t_expect_at[ttis] = at + 1;
      at = at + 1 + 2 * t_nwords[ttis];
      t_coded[ttis] = vec[at];
      at++;
      t_done[ttis] = 1'b0;
      sent[ttis] = 0;
      t_aborted[ttis] = 1'b0;
      ttis++;
    end
    $display("step: %0d TTIs from %s, grant %0d%%", ttis, path, grant);
    check(ttis > 0, "no vectors");
    in_clear_window = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(lane_idle && lane_free && !lane_busy && !in_ready && !wr_req, "lane not idle after reset");

    $display("step: TTIs back to back");
    for (int t = 0; t < ttis; t++)
      send_tti(t);

    // Wait for every TTI that was not aborted
    waited = 0;
    while (waited < 200000) begin
      bit all;
      all = 1'b1;
      for (int t = 0; t < ttis; t++)
        if (!t_done[t] && !t_aborted[t])
          all = 1'b0;
      if (all && lane_idle)
        break;
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    for (int t = 0; t < ttis; t++)
      check(t_done[t] || t_aborted[t], $sformatf("TrCH %0d never finished", field(t_header[t], 0, 5)));
    check(lane_idle && lane_free && !lane_busy, "lane not idle at the end");
    busy_before_clear = busy_cycles;

    // Report the record queue and the loader
    $display("step: at most %0d records, %0d cycles of placement waits, %0d cycles of last words held",
             most_records, placement_waits, held_words);
    $display("step: %0d aborts between live records, lane free at most %0d cycles after a last word",
             middle_aborts, free_after_last);
    check(most_records >= expect_records, $sformatf("at most %0d records, expected %0d", most_records, expect_records));
    check(placement_waits >= expect_waits, $sformatf("%0d cycles of placement waits, expected at least %0d",
                                                     placement_waits, expect_waits));
    check(held_words >= expect_holds, $sformatf("%0d cycles of last words held, expected at least %0d",
                                                held_words, expect_holds));
    check(middle_aborts >= expect_middle, $sformatf("%0d aborts between live records, expected at least %0d",
                                                    middle_aborts, expect_middle));

    // Overflow pulses once for each TTI the model flags
    total = 0;
    for (int t = 0; t < ttis; t++)
      if (t_region[t][26] && !t_aborted[t])
        total++;
    check(overflows == total, $sformatf("%0d rm_overflow pulses, expected %0d", overflows, total));

    // A configuration clear drops a TTI in the middle of its coding
    $display("step: configuration clear while TrCH %0d is coded", field(t_header[0], 0, 5));
    for (int w = 0; w < t_nwords[0]; w++)
      tbuf[field(t_region[0], 0, 2) * 512 + field(t_region[0], 2, 9) + w] = 64'h5A5A5A5A5A5A5A5A;
    t_done[0] = 1'b0;
    in_clear_window = 1'b1;
    send_tti(0);
    repeat (150) @(negedge clk);
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
    repeat (3) @(negedge clk);
    check(lane_idle && lane_free && !lane_busy && !wr_req, "lane not idle after a configuration clear");
    repeat (200) @(negedge clk);
    in_clear_window = 1'b0;
    check(region_written(0) < t_nwords[0], "TTI completed in spite of the clear");

    // The same TTI again, from the start
    $display("step: TrCH %0d again after the clear", field(t_header[0], 0, 5));
    for (int w = 0; w < t_nwords[0]; w++)
      tbuf[field(t_region[0], 0, 2) * 512 + field(t_region[0], 2, 9) + w] = 64'h5A5A5A5A5A5A5A5A;
    send_tti(0);
    waited = 0;
    while (!t_done[0] && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    check(t_done[0], "TTI after the clear never finished");

    // Coded bits a cycle while the lane is busy, over the TTIs before the clear
    total = 0;
    for (int t = 0; t < ttis; t++)
      if (!t_aborted[t])
        total += t_coded[t];
    rate = real'(total) / real'(busy_before_clear);
    $display("step: %0d coded bits in %0d busy cycles", total, busy_before_clear);
    $display("rate: %0.3f coded bits a cycle while busy", rate);

    if (errors == 0) begin
      $display("PASS tm_lane_tb");
    end else begin
      $display("FAIL tm_lane_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tm_lane_tb: watchdog at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
