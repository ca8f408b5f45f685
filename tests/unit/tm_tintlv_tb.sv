// Turbo interleaver bench
`timescale 1ns/1ps
module tm_tintlv_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         clear = 1'b0;
  reg         bld_start = 1'b0;
  reg  [12:0] bld_k = 13'd0;
  reg         bld_slot = 1'b0;
  wire        bld_busy;
  wire [1:0]  tag_valid;
  wire [12:0] tag_k0;
  wire [12:0] tag_k1;
  reg         run_start = 1'b0;
  reg         run_slot = 1'b0;
  reg  [2:0]  run_base = 3'd0;
  reg         flush = 1'b0;
  reg         take = 1'b0;
  wire        run_busy;
  wire        ib_valid;
  wire [8:0]  ib_word;
  wire [3:0]  ib_sel;
  wire        perm_men;
  wire        perm_wen;
  wire        perm_ren;
  wire [7:0]  perm_addr;
  wire [15:0] perm_din;
  wire [15:0] perm_bm;
  wire [15:0] perm_dout;
  wire        bist_err;

  localparam int DEPTH = 16;

  always #4.069 clk = ~clk;

  tm_tintlv #(.DEPTH(DEPTH)) dut (.*);

  tm_sram_1p256x16 u_permmem (
    .clk        (clk),
    .scan_mode  (1'b0),
    .men        (perm_men),
    .wen        (perm_wen),
    .ren        (perm_ren),
    .addr       (perm_addr),
    .din        (perm_din),
    .bm         (perm_bm),
    .dout       (perm_dout),
    .bist_sel   (1'b0),
    .bist_addr  (9'd0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_wdata (1'b0),
    .bist_cmp   (1'b0),
    .bist_exp   (1'b0),
    .bist_err   (bist_err)
  );

  logic [15:0] vec [0:70000];
  int          base_of [0:31];
  int          count_of [0:31];
  int          size_of [0:31];
  int          cases;
  int          errors = 0;
  int          seed = 1;
  string       path;

  // Bits read from the code-block memory, as the lane would queue them
  int          queue [$];
  int          received;
  int          checked;
  int          run_case;
  bit          run_on;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20)
        $display("  error at %0t: %s", $time, what);
    end
  endtask

  // Collect read requests and take them back at a random rate
  always @(posedge clk) begin
    if (run_on && ib_valid) begin
      int address;
      address = {ib_word, ib_sel} - 1024 * int'(run_base);
      queue.push_back(address);
      received++;
    end
    if (run_on && take) begin
      int got;
      got = queue.pop_front();
      if (checked < count_of[run_case]) begin
        check(got == int'(vec[base_of[run_case] + checked]),
              $sformatf("K %0d position %0d: address %0d, expected %0d",
                        size_of[run_case], checked, got, vec[base_of[run_case] + checked]));
      end
      checked++;
    end
  end

  always @(negedge clk) begin
    take <= run_on && (queue.size() > 0) && ($urandom_range(0, 99) < 75);
    if (queue.size() > DEPTH)
      check(0, "more interleaved bits outstanding than the credit allows");
  end

  task automatic build(input int index, input bit slot);
    @(negedge clk);
    bld_start = 1'b1;
    bld_k = 13'(size_of[index]);
    bld_slot = slot;
    @(negedge clk);
    bld_start = 1'b0;
  endtask

  task automatic wait_built(input int index, input bit slot);
    int cycles;
    cycles = 0;
    while (bld_busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        check(0, "table build did not finish");
        return;
      end
    end
    check(tag_valid[slot], "slot not valid after its build");
    check((slot ? tag_k1 : tag_k0) == 13'(size_of[index]), "slot tag is not K");
  endtask

  task automatic run(input int index, input bit slot, input bit [2:0] base, input int next);
    int cycles;
    run_case = index;
    received = 0;
    checked = 0;
    queue.delete();
    @(negedge clk);
    run_on = 1'b1;
    run_start = 1'b1;
    run_slot = slot;
    run_base = base;
    @(negedge clk);
    run_start = 1'b0;
    if (next >= 0)
      build(next, !slot);
    cycles = 0;
    while (checked < count_of[index] || run_busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > 40000) begin
        check(0, $sformatf("K %0d: run did not finish, %0d of %0d", size_of[index], checked, count_of[index]));
        break;
      end
    end
    repeat (12) @(negedge clk);
    check(received == count_of[index], $sformatf("K %0d: %0d addresses, expected %0d",
                                                 size_of[index], received, count_of[index]));
    run_on = 1'b0;
    $display("  K %0d in slot %0d, base %0d: %0d addresses in %0d cycles", size_of[index], slot, base,
             received, cycles);
  endtask

  initial begin
    int position;
    $display("tm_tintlv_tb");
    if (!$value$plusargs("vectors=%s", path))
      path = "build/lane/tintlv.hex";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(path, vec);

    // Index the cases
    position = 0;
    cases = 0;
    while (vec[position] != 16'd0 && cases < 32) begin
      size_of[cases] = vec[position];
      count_of[cases] = vec[position + 1];
      base_of[cases] = position + 2;
      position = position + 2 + count_of[cases];
      cases++;
    end
    $display("step: %0d block sizes from %s", cases, path);
    check(cases > 0, "no vectors");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Build the first table alone, then each next one while a block runs
    $display("step: build and run every size, the next table built during each run");
    build(0, 1'b0);
    wait_built(0, 1'b0);
    for (int c = 0; c < cases; c++) begin
      bit slot;
      bit [2:0] base;
      slot = c[0];
      base = (size_of[c] <= 1024) ? c[3:1] : ((size_of[c] <= 2048) ? {c[2:1], 1'b0} : ((size_of[c] <= 4096) ? {c[1], 2'b00} : 3'd0));
      run(c, slot, base, (c + 1 < cases) ? c + 1 : -1);
      if (c + 1 < cases)
        wait_built(c + 1, !slot);
    end

    // A flush in the middle of a run stops it, and the next run is clean
    $display("step: flush in the middle of a run");
    build(cases - 1, 1'b1);
    wait_built(cases - 1, 1'b1);
    @(negedge clk);
    run_on = 1'b1;
    run_start = 1'b1;
    run_slot = 1'b1;
    run_base = 3'd0;
    @(negedge clk);
    run_start = 1'b0;
    repeat (200) @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    run_on = 1'b0;
    repeat (10) @(negedge clk);
    check(!run_busy && !ib_valid, "run still busy after a flush");
    run(cases - 1, 1'b1, 1'b0, -1);

    // Clear drops both tables
    $display("step: clear");
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    check(tag_valid == 2'b00, "tables still valid after clear");

    if (errors == 0) begin
      $display("PASS tm_tintlv_tb");
    end else begin
      $display("FAIL tm_tintlv_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Give up on a hang
  initial begin
    #50ms;
    $display("FAIL tm_tintlv_tb: watchdog");
    $fatal(1);
  end

endmodule
