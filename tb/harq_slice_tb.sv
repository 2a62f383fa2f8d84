module harq_slice_tb;

  localparam int RESET_CYCLES = 8;      // the specification's minimum
  localparam longint CYCLE_LIMIT = 400000;
  localparam int PROGRESS_LIMIT = 20000;

  // CLOCK
  logic clk;
  real  period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         cb_valid;
  logic         cb_ready;
  logic [511:0] cb_data;
  logic         cb_header;
  logic         cb_last;
  logic         pf_valid;
  logic [509:0] pf_data;
  logic         pf_credit;
  logic         wb_valid;
  logic         wb_ready;
  logic [67:0]  wb_data;
  logic         wb_last;
  logic         wb_one;
  logic         eg_valid;
  logic         eg_ready;
  logic [127:0] eg_data;
  logic         eg_first;
  logic         eg_last;
  logic         st_idle;
  logic         st_combining;
  logic         st_block_done;
  logic [2:0]   st_phase;
  logic [3:0]   st_error;

  assign scan_en = 1'b0;
  assign scan_in = 4'b0;

  harq_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cb_valid      (cb_valid),
    .cb_ready      (cb_ready),
    .cb_data       (cb_data),
    .cb_header     (cb_header),
    .cb_last       (cb_last),
    .pf_valid      (pf_valid),
    .pf_data       (pf_data),
    .pf_credit     (pf_credit),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .wb_one        (wb_one),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_first      (eg_first),
    .eg_last       (eg_last),
    .st_idle       (st_idle),
    .st_combining  (st_combining),
    .st_block_done (st_block_done),
    .st_phase      (st_phase),
    .st_error      (st_error)
  );

  // BENCH UNITS
  logic armed;
  int   headers_taken;
  int   cb_errors;
  int   pf_errors;
  int   wb_errors;
  int   eg_errors;
  int   st_errors;
  int   wb_blocks;
  int   eg_blocks;

  slice_cb_driver u_cb (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (armed),
    .cb_ready      (cb_ready),
    .st_idle       (st_idle),
    .cb_valid      (cb_valid),
    .cb_data       (cb_data),
    .cb_header     (cb_header),
    .cb_last       (cb_last),
    .headers_taken (headers_taken),
    .errors        (cb_errors)
  );

  slice_pf_feeder u_pf (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (armed),
    .st_idle       (st_idle),
    .st_combining  (st_combining),
    .pf_credit     (pf_credit),
    .headers_taken (headers_taken),
    .pf_valid      (pf_valid),
    .pf_data       (pf_data),
    .errors        (pf_errors)
  );

  slice_wb_sink u_wb (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (armed),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .wb_one        (wb_one),
    .wb_ready      (wb_ready),
    .errors        (wb_errors),
    .blocks_done   (wb_blocks)
  );

  slice_eg_sink u_eg (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (armed),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .eg_first      (eg_first),
    .eg_last       (eg_last),
    .eg_ready      (eg_ready),
    .errors        (eg_errors),
    .blocks_done   (eg_blocks)
  );

  slice_status_monitor u_st (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (armed),
    .cb_valid      (cb_valid),
    .cb_ready      (cb_ready),
    .cb_header     (cb_header),
    .pf_credit     (pf_credit),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .wb_one        (wb_one),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .eg_first      (eg_first),
    .eg_last       (eg_last),
    .st_idle       (st_idle),
    .st_combining  (st_combining),
    .st_block_done (st_block_done),
    .st_phase      (st_phase),
    .st_error      (st_error),
    .errors        (st_errors)
  );

  // CYCLES AND PROGRESS
  longint cycle;
  longint last_progress;

  initial begin
    cycle = 0;
    last_progress = 0;
  end

  always @(negedge clk) begin
    cycle++;
    if ((cb_valid && cb_ready) || pf_valid || (wb_valid && wb_ready) || (eg_valid && eg_ready) || !rst_n)
      last_progress = cycle;
  end

  // WATCHDOG
  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT)
      stop_failed($sformatf("watchdog: the test ran past %0d cycles", CYCLE_LIMIT));
    if (cycle - last_progress > longint'(PROGRESS_LIMIT))
      stop_failed($sformatf("watchdog: no transfer for %0d cycles", PROGRESS_LIMIT));
  end

  function int error_count();
    return cb_errors + pf_errors + wb_errors + eg_errors + st_errors;
  endfunction

  task automatic stop_failed(string message);
    $display("INFO state: cycle %0d st_phase %0d st_idle %b cb_ready %b eg_valid %b wb_valid %b", cycle, st_phase,
             st_idle, cb_ready, eg_valid, wb_valid);
    $display("INFO state: blocks due at cb %0d, pf %0d (credits %0d, %0d beats sent), eg %0d, wb %0d",
             u_cb.queue.size() + u_cb.sending, u_pf.queue.size(), u_pf.credits, u_pf.beats_sent,
             u_eg.queue.size(), u_wb.queue.size());
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  // BLOCKS
  slice_random random;
  slice_block  blocks[$];
  int          seed;
  int          block_count;

  task automatic add_block(slice_block block, int llr_style, int prior_style, int sent_beats, int extra_beats);
    block.ue = random.range(0, 31);
    block.cb = random.range(0, 255);
    if (!block.legal())
      stop_failed($sformatf("bench built an illegal header: %s", block.describe()));
    block.make_packet(random, llr_style, sent_beats, extra_beats);
    block.make_prior(random, prior_style);
    block.predict();
    u_cb.push(block);
    u_pf.push(block);
    u_wb.push(block);
    u_eg.push(block);
    u_st.push(block);
    blocks.push_back(block);
    block_count++;
  endtask

  function slice_block new_block(bit bg, int zc, int ncb, int k, int filler, int e, int qm, int rv,
                                 bit first, bit page_error);
    slice_block block;
    block = new(block_count);
    block.set_header(bg, zc, ncb, k, filler, e, qm, rv, first, page_error);
    return block;
  endfunction

  task automatic add_exact(bit bg, int zc, int ncb, int k, int filler, int e, int qm, int rv, bit first,
                           bit page_error, int llr_style, int prior_style);
    slice_block block;
    block = new_block(bg, zc, ncb, k, filler, e, qm, rv, first, page_error);
    add_block(block, llr_style, prior_style, block.needed_beats, 0);
  endtask

  // A legal header drawn at random, with buffers kept small enough for the time budget.
  function slice_block random_block(int ncb_max, int e_max);
    slice_block block;
    bit bg;
    int zc;
    int ncb;
    int k;
    int filler;
    int e;
    int qm;
    int rv;
    bit first;
    bit page_error;
    int pick;

    bg = random.chance(50);
    pick = random.range(0, 99);
    ncb = (pick < 10) ? 256 : (pick < 15) ? ncb_max : random.range(256, ncb_max);
    zc = random.range(1, 384);
    filler = random.chance(40) ? 0 : random.range(0, (ncb - 64 < 600) ? ncb - 64 : 600);
    k = random.range(2 * zc + filler, ncb - 64 + 2 * zc);
    pick = random.range(0, 4);
    qm = (pick == 0) ? 1 : 2 * pick;
    pick = random.range(0, 99);
    if (pick < 10)
      e = random.range(1, 200);
    else if (pick < 25)
      e = random.range(ncb, 3 * ncb);
    else
      e = random.range(ncb / 4, ncb);
    if (e > e_max)
      e = e_max;
    e = (e + qm - 1) / qm * qm;
    rv = random.range(0, 3);
    first = random.chance(25);
    page_error = random.chance(10);
    block = new_block(bg, zc, ncb, k, filler, e, qm, rv, first, page_error);
    return block;
  endfunction

  // SEQUENCING
  // The bench changes rst_n a quarter period after the rising edge, away from both edges.
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // rst_n starts low at time 0, so the first reset is of the same length as the later ones.
  task automatic reset_slice(int cycles);
    if (rst_n !== 1'b0) begin
      step();
      rst_n = 0;
    end
    repeat (cycles)
      step();
    u_st.check_reset_values();
    u_cb.flush();
    u_pf.flush();
    u_wb.flush();
    u_eg.flush();
    u_st.flush();
    block_count = 0;
    armed = 1;
    rst_n = 1;
  endtask

  task automatic wait_done(string name);
    longint start;
    start = cycle;
    while (u_cb.busy() || u_pf.busy() || u_wb.busy() || u_eg.busy() || st_idle !== 1'b1)
      @(negedge clk);
    repeat (50)
      @(negedge clk);
    if (!u_pf.all_credits())
      stop_failed($sformatf("%s: %0d of 64 staging credits back at the end", name, u_pf.credits));
    u_st.check_length_pulses();
    $display("INFO %s: done after %0d cycles", name, cycle - start);
  endtask

  task automatic set_stalls(int eg_percent, int eg_burst_percent, int eg_burst_max, int wb_percent,
                            int wb_burst_percent, int wb_burst_max);
    u_eg.stall.set(eg_percent, eg_burst_percent, eg_burst_max);
    u_wb.stall.set(wb_percent, wb_burst_percent, wb_burst_max);
  endtask

  task automatic set_prior_timing(int latency, int late_percent, int pause_percent, int pause_max);
    u_pf.latency = latency;
    u_pf.late_percent = late_percent;
    u_pf.pause_percent = pause_percent;
    u_pf.pause_max = pause_max;
  endtask

  // TESTS
  task automatic test_workload();
    set_prior_timing(100, 0, 0, 0);
    for (int n = 0; n < 3; n++)
      add_exact(0, 384, 25344, 8448, 24, 8448, 4, 2, 0, 0, 0, 0);
    wait_done("workload");
    foreach (blocks[n])
      $display("INFO block %0d: header at %0d, st_combining from %0d for %0d cycles", n, blocks[n].header_cycle,
               blocks[n].combine_start_cycle, blocks[n].combine_cycles);
    $display("FIGURE derate_cycles %0d", blocks[1].combine_start_cycle - blocks[1].header_cycle);
    $display("FIGURE combine_cycles %0d", blocks[1].combine_cycles);
  endtask

  task automatic test_stalls();
    u_cb.gap_percent = 20;
    set_stalls(30, 2, 60, 40, 1, 600);
    set_prior_timing(250, 50, 2, 300);
    add_exact(0, 384, 25344, 8448, 24, 8448, 4, 2, 0, 0, 0, 1);
    add_exact(1, 120, 6000, 2400, 80, 7002, 6, 1, 0, 0, 0, 1);
    add_exact(0, 64, 3000, 1000, 0, 3000, 2, 3, 0, 0, 0, 0);
    wait_done("stalls, egress and write-back");

    // Prior beats far behind the combiner, with the sinks always ready.
    set_stalls(0, 0, 0, 0, 0, 0);
    set_prior_timing(0, 80, 5, 400);
    add_exact(0, 384, 25344, 8448, 0, 12000, 8, 1, 0, 0, 0, 1);
    add_exact(1, 52, 4000, 1500, 40, 2000, 4, 0, 0, 0, 0, 0);
    wait_done("stalls, late prior beats");
  endtask

  task automatic test_edge();
    set_prior_timing(0, 0, 0, 0);
    set_stalls(10, 0, 0, 10, 0, 0);
    // QM, RV AND UNALIGNED ROWS
    add_exact(0, 20, 1000, 440, 0, 777, 1, 1, 0, 0, 0, 0);
    add_exact(1, 36, 2000, 720, 40, 2002, 2, 2, 0, 0, 0, 1);
    add_exact(0, 64, 5000, 1408, 100, 6006, 6, 3, 0, 0, 0, 1);
    add_exact(1, 384, 19200, 3840, 200, 9000, 8, 1, 0, 0, 0, 0);
    add_exact(1, 30, 1500, 600, 10, 1203, 1, 3, 0, 0, 0, 1);
    add_exact(1, 30, 1500, 600, 10, 1206, 6, 0, 0, 0, 0, 0);
    // LARGEST NCB, REPETITION WITH SATURATION
    add_exact(0, 384, 25344, 8448, 0, 26000, 8, 3, 0, 0, 1, 1);
    // NCB 256, HEAVY REPETITION
    add_exact(0, 2, 256, 196, 30, 4000, 4, 2, 0, 0, 1, 1);
    add_exact(0, 1, 300, 100, 20, 131071, 1, 1, 0, 0, 1, 1);
    // FILLER
    // k0 of rv 1 is 770, inside the filler range [700, 800), so the walk starts at 800.
    add_exact(0, 10, 3000, 820, 100, 2500, 2, 1, 0, 0, 0, 0);
    // The filler range starts at position 0 and holds k0 of rv 0.
    add_exact(1, 8, 500, 66, 50, 1200, 4, 0, 0, 0, 0, 1);
    // The filler range ends 64 positions before ncb, the limit, and holds k0 of rv 3 (860).
    add_exact(1, 10, 1000, 956, 100, 2000, 2, 3, 0, 0, 0, 1);
    // ODD GROUP COUNT, SHORTEST BLOCKS
    add_exact(0, 4, 257, 150, 12, 600, 6, 2, 0, 0, 0, 1);
    add_exact(1, 5, 256, 80, 0, 1, 1, 3, 0, 0, 0, 1);
    // FIRST TRANSMISSION AND PAGE ERROR
    add_exact(0, 96, 6000, 2112, 0, 3000, 4, 0, 1, 0, 0, 0);
    add_exact(1, 48, 1500, 480, 16, 1000, 2, 2, 0, 1, 0, 0);
    add_exact(0, 16, 800, 352, 8, 960, 8, 1, 1, 1, 0, 0);
    // K0 AT THE EDGES OF THE FILLER RANGE
    // k0 of rv 1 is 770: the first filler position, the last one, and the position after the range.
    add_exact(0, 10, 3000, 840, 50, 900, 2, 1, 0, 0, 0, 1);
    add_exact(0, 10, 3000, 791, 50, 900, 4, 1, 0, 0, 0, 0);
    add_exact(0, 10, 3000, 790, 50, 900, 6, 1, 0, 0, 0, 1);
    // ncb is an exact multiple of 2 zc, so the division of rv 2 leaves no remainder (k0 3000).
    add_exact(0, 100, 6000, 2200, 0, 1200, 8, 2, 0, 0, 0, 0);
    // LARGE K0 AND LARGE E
    // With zc 1, q goes far beyond the 56 that lifting sizes of the standard give.
    add_exact(0, 1, 25344, 25000, 1000, 30000, 2, 3, 0, 0, 0, 1);
    add_exact(1, 1, 9000, 4000, 300, 5000, 4, 3, 0, 0, 0, 0);
    add_exact(0, 384, 25344, 8448, 24, 131064, 8, 2, 0, 0, 2, 1);
    add_exact(1, 52, 3000, 1500, 60, 98304, 6, 1, 0, 0, 0, 1);
    add_exact(0, 20, 700, 400, 0, 65538, 2, 3, 0, 0, 1, 0);
    add_exact(1, 200, 9000, 4000, 100, 70000, 4, 0, 0, 0, 0, 1);
    wait_done("edge");
  endtask

  task automatic add_length(bit bg, int zc, int ncb, int k, int filler, int e, int qm, int rv, bit first,
                            int sent_beats, int extra_beats);
    slice_block block;
    block = new_block(bg, zc, ncb, k, filler, e, qm, rv, first, 0);
    add_block(block, 0, 0, sent_beats, extra_beats);
  endtask

  task automatic test_length();
    u_cb.gap_percent = 10;
    set_stalls(10, 0, 0, 10, 0, 0);
    add_length(0, 20, 1000, 440, 0, 1000, 4, 1, 0, 15, 0);
    add_length(1, 36, 2000, 720, 40, 2000, 2, 2, 0, 0, 0);
    add_length(0, 64, 3000, 1408, 100, 3000, 6, 3, 0, 47, 1);
    add_length(0, 64, 3000, 1408, 100, 3000, 6, 0, 0, 47, 0);
    add_length(1, 30, 1500, 600, 10, 1203, 1, 3, 1, 19, 7);
    add_length(0, 4, 257, 150, 12, 64, 4, 2, 0, 1, 2);
    add_length(0, 10, 3000, 820, 100, 2500, 2, 1, 0, 3, 0);
    add_length(0, 10, 3000, 820, 100, 2500, 2, 1, 0, 40, 0);
    add_length(1, 8, 500, 66, 50, 1200, 4, 0, 1, 19, 0);
    // The extra beats go on long after the block has combined.
    add_length(0, 2, 256, 196, 30, 400, 4, 2, 0, 7, 150);
    add_length(1, 36, 2000, 720, 40, 2002, 2, 2, 0, 32, 0);
    wait_done("length");
  endtask

  // With E at most Nd a word that one row fills whole is written without a read. In these blocks
  // the rows of one pass fall in different banks, so the matcher keeps to its pass rate: one pass
  // a beat, two under qm 6 and 8. The bound leaves 64 cycles for setup and drain.
  task automatic test_rate();
    int passes;
    longint bound;
    longint taken;

    set_prior_timing(0, 0, 0, 0);
    add_exact(0, 384, 25344, 8448, 0, 8448, 8, 0, 1, 0, 0, 0);
    add_exact(0, 384, 25344, 8448, 0, 8448, 6, 0, 0, 0, 0, 0);
    add_exact(0, 384, 25344, 8448, 0, 8448, 4, 0, 1, 0, 0, 0);
    add_exact(0, 384, 25344, 8448, 0, 8448, 2, 0, 0, 0, 2, 1);
    add_exact(0, 384, 25344, 8448, 0, 8448, 1, 0, 1, 0, 0, 0);
    add_exact(0, 384, 25344, 8448, 0, 4096, 8, 0, 0, 0, 0, 0);
    wait_done("rate");

    foreach (blocks[n]) begin
      passes = (blocks[n].qm >= 6) ? 2 : 1;
      bound = longint'(passes * blocks[n].needed_beats + 64);
      taken = blocks[n].combine_start_cycle - blocks[n].header_cycle;
      $display("INFO block %0d, qm %0d: de-rate matching in %0d cycles, at most %0d", n, blocks[n].qm, taken,
               bound);
      if (taken > bound)
        stop_failed($sformatf("%s took %0d cycles from header to combining, more than %0d", blocks[n].describe(),
                              taken, bound));
    end
  endtask

  // Each reset is of the specification's minimum length, and the next header is offered in the
  // first cycle that st_idle allows.
  task automatic test_reset();
    slice_block block;

    // DE-RATE MATCHING
    add_exact(0, 64, 5000, 1408, 100, 6006, 6, 3, 0, 0, 0, 1);
    wait (headers_taken == 1);
    repeat (40)
      @(negedge clk);
    reset_slice(RESET_CYCLES);
    add_exact(1, 36, 2000, 720, 40, 2002, 2, 2, 0, 0, 0, 1);
    wait_done("reset in de-rate matching");

    // COMBINING, OUTPUTS STALLED
    set_stalls(50, 5, 40, 50, 5, 40);
    add_exact(0, 96, 6000, 2112, 0, 3000, 4, 1, 0, 0, 0, 1);
    wait (st_combining === 1'b1);
    repeat (150)
      @(negedge clk);
    reset_slice(RESET_CYCLES);
    set_stalls(0, 0, 0, 0, 0, 0);
    add_exact(0, 20, 1000, 440, 0, 777, 1, 1, 0, 0, 0, 0);
    wait_done("reset in combining");

    // WRITE-BACK TAIL, NEXT BLOCK'S PRIOR IN STAGING
    set_stalls(0, 0, 0, 100, 0, 0);
    add_exact(1, 30, 1500, 600, 10, 1203, 1, 3, 1, 0, 0, 0);
    add_exact(0, 10, 3000, 820, 100, 2500, 2, 1, 0, 0, 0, 1);
    wait (st_block_done === 1'b1);
    repeat (30)
      @(negedge clk);
    reset_slice(RESET_CYCLES);
    set_stalls(20, 0, 0, 20, 0, 0);
    add_exact(0, 4, 257, 150, 12, 600, 6, 2, 0, 0, 0, 1);
    add_exact(0, 384, 25344, 8448, 24, 8448, 4, 2, 0, 0, 0, 1);
    wait_done("reset in the write-back tail");

    // RESET IN AN IDLE SLICE, RIGHT AFTER THE CLEAR
    wait (st_idle === 1'b1);
    reset_slice(RESET_CYCLES);
    add_exact(1, 5, 256, 80, 0, 1, 1, 3, 0, 0, 0, 1);
    wait_done("reset while idle");
  endtask

  // Every draw has a statement of its own, so the order of draws is the same in every simulator.
  task automatic test_random();
    int count;
    int setting[10];

    foreach (setting[i])
      setting[i] = random.range(0, 99);
    u_cb.gap_percent = setting[0] * 30 / 100;
    u_cb.header_wait_max = setting[1] * 20 / 100;
    set_stalls(setting[2] * 40 / 100, setting[3] % 4, 1 + setting[4] * 2, setting[5] * 40 / 100, setting[6] % 4,
               1 + setting[7] * 4);
    set_prior_timing(setting[8] * 250 / 100, setting[9] * 60 / 100, setting[3] % 3, 1 + setting[4] * 3);
    count = random.range(18, 24);
    for (int n = 0; n < count; n++) begin
      slice_block block;
      int sent;
      int extra;
      int llr_style;
      int prior_style;
      block = random_block(12000, 20000);
      sent = block.needed_beats;
      extra = 0;
      if (random.chance(8))
        sent = random.range(0, block.needed_beats - 1);
      else if (random.chance(8))
        extra = random.range(1, 6);
      llr_style = random.range(0, 2);
      prior_style = random.range(0, 1);
      add_block(block, llr_style, prior_style, sent, extra);
    end
    wait_done("random");
  endtask

  // MAIN
  string test;

  initial begin
    rst_n = 0;
    armed = 0;
    block_count = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed, 1);
    u_cb.seed(seed);
    u_pf.seed(seed);
    u_wb.seed(seed);
    u_eg.seed(seed);

    reset_slice(RESET_CYCLES);

    case (test)
      "workload": test_workload();
      "stalls":   test_stalls();
      "edge":     test_edge();
      "length":   test_length();
      "reset":    test_reset();
      "random":   test_random();
      "rate":     test_rate();
      default:    stop_failed($sformatf("unknown test %s", test));
    endcase

    if (error_count() != 0)
      stop_failed($sformatf("%0d errors", error_count()));
    $display("INFO %0d code blocks, %0d cycles", eg_blocks, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
