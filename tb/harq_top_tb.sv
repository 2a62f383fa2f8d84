module harq_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import harq_model_pkg::*;
  import top_bench_pkg::*;
  import top_block_pkg::*;
  import top_scoreboard_pkg::*;

  localparam int MIN_RESET_CYCLES = 8;
  localparam int RANDOM_UES = 6;

  // CLOCK AND RESET
  real period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(negedge clk)
    cycle++;

  // PORTS
  logic          ingress_valid;
  logic          ingress_ready;
  logic [511:0]  ingress_data;
  logic          ingress_first;
  logic          ingress_last;
  logic          sbr_arvalid;
  logic          sbr_arready;
  logic [39:0]   sbr_araddr;
  logic [3:0]    sbr_arid;
  logic [7:0]    sbr_arlen;
  logic [2:0]    sbr_arsize;
  logic [1:0]    sbr_arburst;
  logic          sbr_arlock;
  logic [3:0]    sbr_arcache;
  logic [2:0]    sbr_arprot;
  logic          sbr_rvalid;
  logic          sbr_rready;
  logic [511:0]  sbr_rdata;
  logic [3:0]    sbr_rid;
  logic [1:0]    sbr_rresp;
  logic          sbr_rlast;
  logic          scan_en;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;
  logic          sbw_awvalid;
  logic          sbw_awready;
  logic [39:0]   sbw_awaddr;
  logic [3:0]    sbw_awid;
  logic [7:0]    sbw_awlen;
  logic [2:0]    sbw_awsize;
  logic [1:0]    sbw_awburst;
  logic          sbw_awlock;
  logic [3:0]    sbw_awcache;
  logic [2:0]    sbw_awprot;
  logic          sbw_wvalid;
  logic          sbw_wready;
  logic [511:0]  sbw_wdata;
  logic [63:0]   sbw_wstrb;
  logic          sbw_wlast;
  logic          sbw_bvalid;
  logic          sbw_bready;
  logic [3:0]    sbw_bid;
  logic [1:0]    sbw_bresp;
  logic [3:0]    egress_valid;
  logic [3:0]    egress_ready;
  logic [1023:0] egress_data;
  logic [3:0]    egress_last;
  logic [11:0]   egress_id;
  logic [7:0]    egress_type;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  harq_top dut (
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_first (ingress_first),
    .ingress_last  (ingress_last),
    .sbr_arvalid   (sbr_arvalid),
    .sbr_arready   (sbr_arready),
    .sbr_araddr    (sbr_araddr),
    .sbr_arid      (sbr_arid),
    .sbr_arlen     (sbr_arlen),
    .sbr_arsize    (sbr_arsize),
    .sbr_arburst   (sbr_arburst),
    .sbr_arlock    (sbr_arlock),
    .sbr_arcache   (sbr_arcache),
    .sbr_arprot    (sbr_arprot),
    .sbr_rvalid    (sbr_rvalid),
    .sbr_rready    (sbr_rready),
    .sbr_rdata     (sbr_rdata),
    .sbr_rid       (sbr_rid),
    .sbr_rresp     (sbr_rresp),
    .sbr_rlast     (sbr_rlast),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sbw_awvalid   (sbw_awvalid),
    .sbw_awready   (sbw_awready),
    .sbw_awaddr    (sbw_awaddr),
    .sbw_awid      (sbw_awid),
    .sbw_awlen     (sbw_awlen),
    .sbw_awsize    (sbw_awsize),
    .sbw_awburst   (sbw_awburst),
    .sbw_awlock    (sbw_awlock),
    .sbw_awcache   (sbw_awcache),
    .sbw_awprot    (sbw_awprot),
    .sbw_wvalid    (sbw_wvalid),
    .sbw_wready    (sbw_wready),
    .sbw_wdata     (sbw_wdata),
    .sbw_wstrb     (sbw_wstrb),
    .sbw_wlast     (sbw_wlast),
    .sbw_bvalid    (sbw_bvalid),
    .sbw_bready    (sbw_bready),
    .sbw_bid       (sbw_bid),
    .sbw_bresp     (sbw_bresp),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_last   (egress_last),
    .egress_id     (egress_id),
    .egress_type   (egress_type)
  );

  // BENCH MODELS
  top_ingress_driver u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_ready (ingress_ready),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_first (ingress_first),
    .ingress_last  (ingress_last)
  );

  top_dram_model u_dram (
    .clk         (clk),
    .rst_n       (rst_n),
    .sbr_arvalid (sbr_arvalid),
    .sbr_arready (sbr_arready),
    .sbr_araddr  (sbr_araddr),
    .sbr_arid    (sbr_arid),
    .sbr_arlen   (sbr_arlen),
    .sbr_arsize  (sbr_arsize),
    .sbr_arburst (sbr_arburst),
    .sbr_arlock  (sbr_arlock),
    .sbr_arcache (sbr_arcache),
    .sbr_arprot  (sbr_arprot),
    .sbr_rvalid  (sbr_rvalid),
    .sbr_rready  (sbr_rready),
    .sbr_rdata   (sbr_rdata),
    .sbr_rid     (sbr_rid),
    .sbr_rresp   (sbr_rresp),
    .sbr_rlast   (sbr_rlast),
    .sbw_awvalid (sbw_awvalid),
    .sbw_awready (sbw_awready),
    .sbw_awaddr  (sbw_awaddr),
    .sbw_awid    (sbw_awid),
    .sbw_awlen   (sbw_awlen),
    .sbw_awsize  (sbw_awsize),
    .sbw_awburst (sbw_awburst),
    .sbw_awlock  (sbw_awlock),
    .sbw_awcache (sbw_awcache),
    .sbw_awprot  (sbw_awprot),
    .sbw_wvalid  (sbw_wvalid),
    .sbw_wready  (sbw_wready),
    .sbw_wdata   (sbw_wdata),
    .sbw_wstrb   (sbw_wstrb),
    .sbw_wlast   (sbw_wlast),
    .sbw_bvalid  (sbw_bvalid),
    .sbw_bready  (sbw_bready),
    .sbw_bid     (sbw_bid),
    .sbw_bresp   (sbw_bresp)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_decoder
    top_decoder #(
      .STREAM (s)
    ) u_decoder (
      .clk   (clk),
      .rst_n (rst_n),
      .valid (egress_valid[s]),
      .ready (egress_ready[s]),
      .data  (egress_data[256*s +: 256]),
      .last  (egress_last[s]),
      .id    (egress_id[3*s +: 3]),
      .kind  (egress_type[2*s +: 2])
    );
  end

  top_reset_monitor u_reset_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_ready (ingress_ready),
    .sbr_arvalid   (sbr_arvalid),
    .sbr_rready    (sbr_rready),
    .sbw_awvalid   (sbw_awvalid),
    .sbw_wvalid    (sbw_wvalid),
    .sbw_bready    (sbw_bready),
    .egress_valid  (egress_valid),
    .sbr_araddr    (sbr_araddr),
    .sbw_awaddr    (sbw_awaddr),
    .sbw_wdata     (sbw_wdata),
    .egress_data   (egress_data),
    .egress_last   (egress_last),
    .egress_id     (egress_id),
    .egress_type   (egress_type),
    .sbr_arid      (sbr_arid),
    .sbr_arlen     (sbr_arlen),
    .sbr_arsize    (sbr_arsize),
    .sbr_arburst   (sbr_arburst),
    .sbr_arlock    (sbr_arlock),
    .sbr_arcache   (sbr_arcache),
    .sbr_arprot    (sbr_arprot),
    .sbw_awid      (sbw_awid),
    .sbw_awlen     (sbw_awlen),
    .sbw_awsize    (sbw_awsize),
    .sbw_awburst   (sbw_awburst),
    .sbw_awlock    (sbw_awlock),
    .sbw_awcache   (sbw_awcache),
    .sbw_awprot    (sbw_awprot),
    .sbw_wstrb     (sbw_wstrb),
    .sbw_wlast     (sbw_wlast)
  );

  // WATCHDOG
  longint cycle_limit = 150000;
  int stall_limit = 8000;
  bit ending = 0;

  always @(posedge clk) begin
    if (!ending && cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      scoreboard.report_pending();
      end_run();
    end
    if (!ending && rst_n && cycle - last_progress > stall_limit && !scoreboard.idle()) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles", stall_limit));
      scoreboard.report_pending();
      end_run();
    end
    if (!ending && error_count > 40)
      end_run();
  end

  // RUN CONTROL
  string test;
  int seed;

  task automatic end_run();
    ending = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE max_reads_outstanding %0d", scoreboard.max_reads);
    $display("FIGURE max_writes_outstanding %0d", scoreboard.max_writes);
    $display("blocks %0d, replies %0d, errors %0d", scoreboard.blocks_seen, scoreboard.replies_seen, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    @(posedge clk);
    while (!scoreboard.idle())
      @(posedge clk);
  endtask

  // rst_n falls and rises between clock edges, at the given fractions of a period after an edge
  task automatic reset_block(int length, real fall, real rise);
    @(posedge clk);
    #(period_ns * fall);
    rst_n = 0;
    $display("reset at cycle %0d for %0d cycles: %0d reads and %0d writes outstanding, packet %0d at beat %0d", cycle,
             length, u_dram.reads_outstanding, u_dram.outstanding_writes(),
             scoreboard.driver_current == null ? -1 : scoreboard.driver_current.index,
             scoreboard.driver_current == null ? -1 : scoreboard.driver_current.accepted);
    @(posedge clk);
    @(negedge clk);
    scoreboard.reset();
    repeat (length - 1)
      @(posedge clk);
    #(period_ns * rise);
    rst_n = 1;
  endtask

  // Every run ends with a flush, whose reply waits for the last B response and carries every counter
  task automatic finish_test();
    wait_idle();
    scoreboard.queue_config(TYPE_FLUSH, 0, '0, 0, 0);
    wait_idle();
    cycles(300);
    if (u_dram.reads_outstanding != 0 || u_dram.outstanding_writes() != 0)
      fail($sformatf("memory still owes %0d reads and %0d writes", u_dram.reads_outstanding,
                     u_dram.outstanding_writes()));
    end_run();
  endtask

  // STIMULUS
  function automatic void random_llrs(int e, int style, ref byte llr[]);
    llr = new[llr_beat_count(e) * INGRESS_LLRS];
    foreach (llr[f]) begin
      if (f >= e || style == 0)
        llr[f] = $urandom();
      else if (style == 1)
        llr[f] = $urandom_range(40) - 20;
      else
        llr[f] = ($urandom_range(1) ? 1 : -1) * $urandom_range(128, 90);
    end
  endfunction

  function automatic block_params_t make_params(int ue, int cb, int bg, int first, int rv, int qm, int zc, int ncb,
                                                int k, int f, int e);
    block_params_t p;
    p.ue = ue;
    p.cb = cb;
    p.bg = bg;
    p.first = first;
    p.rv = rv;
    p.qm = qm;
    p.zc = zc;
    p.ncb = ncb;
    p.k = k;
    p.f = f;
    p.e = e;
    return p;
  endfunction

  function automatic block_params_t workload_params(int ue, int cb);
    return make_params(ue, cb, 0, 0, 2, 4, 384, 25344, 8448, 24, 8448);
  endfunction

  // NR-shaped parameters: K = 22 Zc or 10 Zc, Ncb up to 66 Zc or 50 Zc, a few filler bits
  function automatic block_params_t random_params(int ue, int cb, int max_ncb, int max_e);
    block_params_t p;
    int full;
    int low;
    int qms[5] = '{1, 2, 4, 6, 8};
    p.ue = ue;
    p.cb = cb;
    p.bg = $urandom_range(1);
    p.first = $urandom_range(3) == 0;
    p.rv = $urandom_range(3);
    p.qm = qms[$urandom_range(4)];
    do begin
      p.zc = $urandom_range(384, 4);
      p.k = (p.bg == 0 ? 22 : 10) * p.zc;
      full = (p.bg == 0 ? 66 : 50) * p.zc;
      low = p.k - 2 * p.zc + 64;
      if (low < MIN_NCB)
        low = MIN_NCB;
    end while (low > max_ncb || low > full);
    p.ncb = $urandom_range(full < max_ncb ? full : max_ncb, low);
    p.f = $urandom_range(3) == 0 ? 0 : $urandom_range(p.k - 2 * p.zc < 400 ? p.k - 2 * p.zc : 400);
    p.e = p.qm * $urandom_range(max_e / p.qm, 1);
    return p;
  endfunction

  function automatic top_block send_block(block_params_t p, int style, int beat_delta, int stall_cycles);
    byte llr[];
    random_llrs(p.e, style, llr);
    return scoreboard.queue_block(p, llr, beat_delta, stall_cycles);
  endfunction

  // UE SET-UP
  longint ue_pages[int][$];

  function automatic void configure_ue(int ue, longint pages[$], int length);
    logic [39:0] base;
    base = scoreboard.new_page_list(pages, length);
    base[5:0] = $urandom();
    scoreboard.queue_config(TYPE_CONFIG_WRITE, ue, base, length, 0);
  endfunction

  function automatic void setup_ue(int ue, int count);
    ue_pages[ue].delete();
    for (int c = 0; c < count; c++) begin
      longint page;
      page = scoreboard.new_page();
      ue_pages[ue].push_back(page);
    end
    configure_ue(ue, ue_pages[ue], count);
  endfunction

  // TESTS
  task automatic test_workload();
    real llrs;
    longint start;
    longint stop;
    string order;
    if (!$value$plusargs("ue_order=%s", order))
      order = "consecutive";
    $display("workload: UE order %s, read latency %0d", order, read_latency);

    // Eight consecutive code blocks of each of four UEs
    if (order == "consecutive") begin
      for (int ue = 0; ue < 4; ue++)
        setup_ue(ue, 8);
      scoreboard.measure = 1;
      for (int ue = 0; ue < 4; ue++)
        for (int cb = 0; cb < 8; cb++)
          void'(send_block(workload_params(ue, cb), 0, 0, 0));
    end

    // Eight UEs of four code blocks take turns, so that every block misses the four-line page-list cache
    else if (order == "turns") begin
      for (int ue = 0; ue < 8; ue++)
        setup_ue(ue, 4);
      scoreboard.measure = 1;
      for (int cb = 0; cb < 4; cb++)
        for (int ue = 0; ue < 8; ue++)
          void'(send_block(workload_params(ue, cb), 0, 0, 0));
    end
    else begin
      fail($sformatf("unknown UE order %s", order));
      end_run();
    end
    wait_idle();

    // Window from the eighth block's header to the last block's header
    start = scoreboard.blocks[7].header_cycle;
    stop = scoreboard.blocks[scoreboard.blocks.size() - 1].header_cycle;
    llrs = 0;
    foreach (scoreboard.llr_cycles[i])
      if (scoreboard.llr_cycles[i] >= start && scoreboard.llr_cycles[i] < stop)
        llrs += scoreboard.llr_counts[i];
    if (stop > start)
      $display("FIGURE llrs_per_cycle %0.1f", llrs / real'(stop - start));
    else
      fail("no steady-state window");
    $display("window %0d to %0d, %0.0f LLRs", start, stop, llrs);
    finish_test();
  endtask

  task automatic test_stalls();
    read_latency = 250;
    write_latency = 250;
    ar_ready_percent = 70;
    aw_ready_percent = 60;
    w_ready_percent = 60;
    pause_period = 900;
    pause_length = 400;
    ingress_gap_percent = 10;
    foreach (egress_ready_percent[s])
      egress_ready_percent[s] = 55;
    setup_ue(0, 8);
    setup_ue(1, 8);
    setup_ue(2, 8);

    // Every third block holds its stream for a while, so the staging rings behind it fill up
    for (int cb = 0; cb < 8; cb++) begin
      void'(send_block(workload_params(0, cb), 0, 0, cb % 3 == 0 ? 1200 : 0));
      void'(send_block(random_params(1, cb, 12000, 6000), 0, 0, 0));
      void'(send_block(random_params(2, cb, 25344, 8000), 0, 0, cb % 3 == 1 ? 1200 : 0));
      if (cb % 2 == 0)
        void'(send_block(random_params(3, cb, 2000, 1000), 1, 0, 0));
    end

    // Every stream stops now and then, so every staging ring fills to its last credit
    while (!scoreboard.idle()) begin
      cycles(2500);
      foreach (stall_until[s])
        stall_until[s] = cycle + 1200;
    end
    finish_test();
  endtask

  task automatic test_config();
    // CONTEXT AFTER RESET
    scoreboard.queue_config(TYPE_CONFIG_READ, 5, '0, 0, 0);
    wait_idle();

    // HEADER ERRORS
    begin
      block_params_t good;
      block_params_t bad;
      logic [127:0] header;
      good = make_params(0, 0, 0, 1, 0, 2, 16, 1056, 352, 8, 640);
      scoreboard.queue_illegal(128'h0, 0);
      scoreboard.queue_illegal(128'h5, 0);
      scoreboard.queue_illegal(128'hf, 3);
      bad = good;
      bad.qm = 3;
      bad.e = 639;
      scoreboard.queue_illegal(encode_block_header(bad), 10);
      bad = good;
      bad.ncb = 255;
      scoreboard.queue_illegal(encode_block_header(bad), 2);
      bad = good;
      bad.ncb = 25345;
      scoreboard.queue_illegal(encode_block_header(bad), 2);
      bad = good;
      bad.e = 0;
      scoreboard.queue_illegal(encode_block_header(bad), 0);
      bad = good;
      bad.e = 641;
      scoreboard.queue_illegal(encode_block_header(bad), 11);
      bad = good;
      bad.qm = 6;
      bad.e = 640;
      scoreboard.queue_illegal(encode_block_header(bad), 10);
      bad = good;
      bad.zc = 0;
      scoreboard.queue_illegal(encode_block_header(bad), 1);
      bad = good;
      bad.zc = 385;
      scoreboard.queue_illegal(encode_block_header(bad), 1);
      bad = good;
      bad.ue = 32;
      scoreboard.queue_illegal(encode_block_header(bad), 10);
      bad = good;
      bad.f = 321;
      scoreboard.queue_illegal(encode_block_header(bad), 10);
      bad = good;
      bad.k = 1100;
      scoreboard.queue_illegal(encode_block_header(bad), 10);
      header = encode_block_header(good);
      header[127:96] = 131072;
      scoreboard.queue_illegal(header, 3);
      header = encode_block_header(good);
      header[4] = 1;
      scoreboard.queue_illegal(header, 10);
      scoreboard.queue_illegal(128'h2802, 0);
      scoreboard.queue_illegal(128'hff03, 0);
    end
    cycles(200);
    scoreboard.queue_config(TYPE_CONFIG_READ, 5, '0, 0, 0);
    wait_idle();

    // A WRITE WAITS FOR THE UE'S BLOCKS
    setup_ue(1, 4);
    scoreboard.queue_config(TYPE_CONFIG_READ, 1, '0, 0, 0);
    for (int cb = 0; cb < 4; cb++)
      void'(send_block(random_params(1, cb, 6000, 3000), 0, 0, 0));
    setup_ue(1, 4);
    for (int cb = 0; cb < 4; cb++)
      void'(send_block(random_params(1, cb, 6000, 3000), 0, 0, 0));
    scoreboard.queue_config(TYPE_CONFIG_READ, 1, '0, 0, 0);

    // PAGE ERRORS
    void'(send_block(random_params(1, 4, 3000, 2000), 1, 0, 0));
    void'(send_block(random_params(9, 0, 3000, 2000), 1, 0, 0));
    void'(send_block(random_params(1, 200, 3000, 2000), 1, 0, 0));

    // PAGE ERRORS ON EVERY IN-FLIGHT ENTRY
    // Large blocks hold the first entries, so the page errors take the rest. Their entries clear when
    // their last beat leaves, and a lost clear would hold the second round forever.
    setup_ue(4, 8);
    for (int cb = 0; cb < 8; cb++)
      void'(send_block(workload_params(4, cb), 0, 0, 0));
    for (int round = 0; round < 2; round++)
      for (int cb = 0; cb < 20; cb++)
        void'(send_block(random_params(9, cb, 1000, 300), 1, 0, 0));

    // LENGTH ERRORS
    void'(send_block(random_params(1, 0, 3000, 2000), 0, -3, 0));
    void'(send_block(random_params(1, 1, 3000, 2000), 0, 2, 0));
    begin
      block_params_t p;
      p = random_params(1, 2, 3000, 2000);
      void'(send_block(p, 0, -llr_beat_count(p.e), 0));
    end
    scoreboard.queue_config(TYPE_CONFIG_READ, 1, '0, 0, 2);
    scoreboard.queue_config(TYPE_FLUSH, 0, '0, 0, 1);
    wait_idle();
    cycles(100);
    scoreboard.queue_config(TYPE_CONFIG_READ, 1, '0, 0, 0);
    wait_idle();

    // PAGES GIVEN TO ANOTHER UE
    // UE 2's old pages go to UE 3 while UE 2's blocks may still write them
    setup_ue(2, 2);
    for (int cb = 0; cb < 2; cb++)
      void'(send_block(workload_params(2, cb), 0, 0, 0));
    ue_pages[3] = ue_pages[2];
    setup_ue(2, 2);
    configure_ue(3, ue_pages[3], 2);
    for (int cb = 0; cb < 2; cb++)
      void'(send_block(random_params(3, cb, 25344, 4000), 0, 0, 0));

    // FLUSH DURING WRITE-BACK
    for (int cb = 0; cb < 2; cb++)
      void'(send_block(workload_params(2, cb), 0, 0, 0));
    scoreboard.queue_config(TYPE_FLUSH, 0, '0, 0, 0);
    scoreboard.queue_config(TYPE_CONFIG_READ, 3, '0, 0, 0);
    wait_idle();

    // BUS ERRORS
    bus_error_percent = 20;
    for (int cb = 0; cb < 4; cb++)
      void'(send_block(random_params(1, cb, 4000, 2000), 0, 0, 0));
    scoreboard.queue_config(TYPE_FLUSH, 0, '0, 0, 0);
    wait_idle();
    bus_error_percent = 0;
    cycles(100);
    scoreboard.queue_config(TYPE_CONFIG_READ, 1, '0, 0, 0);

    // LAST UE AND AN EMPTY LIST
    setup_ue(31, 3);
    scoreboard.queue_config(TYPE_CONFIG_READ, 31, '0, 0, 0);
    void'(send_block(random_params(31, 2, 3000, 2000), 0, 0, 0));
    scoreboard.queue_config(TYPE_CONFIG_WRITE, 31, 40'h12_3456_7800, 0, 0);
    void'(send_block(random_params(31, 0, 3000, 2000), 0, 0, 0));
    scoreboard.queue_config(TYPE_CONFIG_READ, 31, '0, 0, 0);
    finish_test();
  endtask

  task automatic test_reset();
    real fall;
    real rise;

    // ALONE, THEN A CONFIGURATION PACKET FIRST
    reset_block(MIN_RESET_CYCLES, 0.3, 0.6);
    scoreboard.queue_config(TYPE_CONFIG_READ, 0, '0, 0, 0);
    wait_idle();
    cycles(40);
    reset_block(MIN_RESET_CYCLES, 0.8, 0.1);
    reset_block(MIN_RESET_CYCLES + 3, 0.45, 0.9);
    scoreboard.queue_config(TYPE_CONFIG_READ, 7, '0, 0, 0);
    wait_idle();

    // MID CODE BLOCK
    // The cut block's tail is offered during reset and taken in the first cycle that ingress_ready is high
    setup_ue(0, 8);
    void'(send_block(workload_params(0, 0), 0, 0, 0));
    void'(send_block(workload_params(0, 1), 0, 0, 0));
    while (scoreboard.driver_current == null || scoreboard.driver_current.block == null || scoreboard.driver_current.block.cb != 1 ||
           scoreboard.driver_current.accepted < 40)
      @(posedge clk);
    reset_block(MIN_RESET_CYCLES, 0.55, 0.25);
    wait_idle();
    cycles(100);
    scoreboard.queue_config(TYPE_CONFIG_READ, 0, '0, 0, 0);
    wait_idle();

    // MID AXI BURSTS
    // The same pages come back after each reset, as far as the interrupted write-back got
    configure_ue(0, ue_pages[0], 8);
    for (int cb = 0; cb < 8; cb++)
      void'(send_block(workload_params(0, cb), 0, 0, 0));
    while (u_dram.reads_outstanding < 20 && !scoreboard.idle())
      @(posedge clk);
    if (scoreboard.idle())
      fail("no prior reads in flight to cut");
    reset_block(MIN_RESET_CYCLES, 0.15, 0.7);
    configure_ue(0, ue_pages[0], 8);
    for (int cb = 0; cb < 8; cb++)
      void'(send_block(workload_params(0, cb), 0, 0, 0));
    while (u_dram.outstanding_writes() < 6 && !scoreboard.idle())
      @(posedge clk);
    if (scoreboard.idle())
      fail("no write-back in flight to cut");
    reset_block(MIN_RESET_CYCLES, 0.65, 0.35);
    configure_ue(0, ue_pages[0], 8);
    for (int cb = 0; cb < 8; cb++)
      void'(send_block(workload_params(0, cb), 1, 0, 0));
    wait_idle();

    // MID CONFIGURATION WRITE
    // The write waits behind UE 1's blocks and is cut before it is answered
    setup_ue(1, 2);
    for (int cb = 0; cb < 2; cb++)
      void'(send_block(workload_params(1, cb), 0, 0, 0));
    setup_ue(1, 2);
    while (scoreboard.replies.size() == 0 || scoreboard.replies[scoreboard.replies.size() - 1].packet.first_cycle < 0)
      @(posedge clk);
    cycles(20);
    if (scoreboard.replies.size() == 0)
      fail("the configuration write was answered while the UE's blocks were in flight");
    fall = $urandom_range(95, 5) / 100.0;
    rise = $urandom_range(95, 5) / 100.0;
    reset_block(MIN_RESET_CYCLES, fall, rise);
    scoreboard.queue_config(TYPE_CONFIG_READ, 1, '0, 0, 0);
    setup_ue(1, 2);
    for (int cb = 0; cb < 2; cb++)
      void'(send_block(random_params(1, cb, 8000, 3000), 0, 0, 0));
    scoreboard.queue_config(TYPE_FLUSH, 0, '0, 0, 0);
    finish_test();
  endtask

  // WRITE-BACK ORDER AFTER RESET
  // The write channels stay closed while one block runs alone, so that its beats fill whatever the block
  // holds between its arbiter and the pins. Seven more blocks then finish with a beat waiting on every
  // slice. Once the channels open, the seven slices that have not yet written must go in the order of
  // their numbers, ahead of the first slice.
  task automatic write_order_after_reset();
    top_block order_blocks[$];
    int expected[$];
    int seen[$];
    int lone;
    longint deadline;

    write_hold = 1;
    setup_ue(3, SLICES);
    order_blocks.push_back(send_block(make_params(3, 0, 1, 1, 0, 2, 20, 1000, 200, 0, 600), 0, 0, 0));
    while (!order_blocks[0].egress_done)
      @(posedge clk);
    for (int cb = 1; cb < SLICES; cb++)
      order_blocks.push_back(send_block(make_params(3, cb, 1, 1, 0, 2, 20, 1000, 200, 0, 600), 0, 0, 0));
    deadline = cycle + 4000;
    foreach (order_blocks[n])
      while (!order_blocks[n].egress_done && cycle < deadline)
        @(posedge clk);
    cycles(50);
    if (scoreboard.write_slices.size() != 0)
      fail("write-back beats left while the write channels were closed");
    write_hold = 0;
    wait_idle();

    lone = order_blocks[0].slice;
    for (int s = 0; s < SLICES; s++)
      if (s != lone)
        expected.push_back(s);
    foreach (scoreboard.write_slices[i])
      if (seen.size() > 0 || scoreboard.write_slices[i] != lone)
        seen.push_back(scoreboard.write_slices[i]);
    seen = seen[0:SLICES-2];
    $display("write-back order after reset: slice %0d alone, then %p", lone, seen);
    if (seen != expected)
      fail($sformatf("write-back grants after reset %p, expected %p", seen, expected));
  endtask

  task automatic test_edge();
    top_block entry_blocks[$];
    int started;

    write_order_after_reset();
    setup_ue(0, 16);
    setup_ue(1, 16);
    setup_ue(2, 8);

    // MODULATIONS, REDUNDANCY VERSIONS, BASE GRAPHS
    // Row lengths E/qm that are not multiples of 16 and k0 that is not word aligned
    void'(send_block(make_params(0, 0, 0, 0, 1, 1, 36, 2376, 792, 20, 1001), 0, 0, 0));
    void'(send_block(make_params(0, 1, 1, 0, 2, 2, 52, 2600, 520, 12, 1498), 0, 0, 0));
    void'(send_block(make_params(0, 2, 0, 0, 3, 4, 120, 7920, 2640, 0, 2004), 0, 0, 0));
    void'(send_block(make_params(0, 3, 1, 0, 3, 6, 208, 10400, 2080, 100, 3006), 0, 0, 0));
    void'(send_block(make_params(0, 4, 0, 1, 0, 8, 96, 6336, 2112, 40, 2008), 0, 0, 0));
    void'(send_block(make_params(0, 5, 1, 0, 1, 4, 15, 750, 150, 6, 500), 1, 0, 0));
    void'(send_block(make_params(0, 6, 0, 0, 0, 6, 10, 660, 220, 0, 606), 0, 0, 0));
    void'(send_block(make_params(0, 7, 1, 1, 2, 2, 7, 350, 70, 0, 202), 0, 0, 0));

    // FILLER
    // k0 = 130 falls in the filler range [100, 180); E above Nd repeats with saturation
    void'(send_block(make_params(0, 8, 1, 0, 1, 1, 10, 500, 200, 80, 1000), 2, 0, 0));
    void'(send_block(make_params(0, 9, 0, 0, 3, 2, 384, 25344, 8448, 400, 6000), 0, 0, 0));

    // REPETITION
    void'(send_block(make_params(0, 10, 0, 0, 2, 4, 32, 1000, 704, 16, 3 * 984 + 4 * 17), 2, 0, 0));
    void'(send_block(make_params(0, 11, 1, 0, 0, 1, 6, 256, 60, 0, 1025), 2, 0, 0));
    void'(send_block(make_params(0, 12, 0, 0, 3, 8, 384, 25344, 8448, 24, 30000), 2, 0, 0));

    // The longest E, repeated on short buffers, and filler from position 0 with k0 inside it
    void'(send_block(make_params(2, 0, 0, 0, 1, 2, 4, 256, 88, 0, 131070), 2, 0, 0));
    void'(send_block(make_params(2, 1, 1, 0, 3, 1, 13, 300, 130, 8, 131071), 2, 0, 0));
    void'(send_block(make_params(2, 2, 0, 0, 0, 1, 4, 256, 88, 80, 500), 1, 0, 0));

    // SIZES
    void'(send_block(make_params(0, 13, 0, 1, 0, 1, 4, 256, 88, 0, 1), 0, 0, 0));
    void'(send_block(make_params(0, 14, 1, 0, 3, 2, 30, 1001, 300, 9, 1002), 0, 0, 0));
    void'(send_block(make_params(0, 15, 0, 0, 1, 8, 384, 25344, 8448, 0, 8448), 0, 0, 0));

    // BACK-TO-BACK TRANSMISSIONS OF ONE CODE BLOCK
    void'(send_block(make_params(1, 3, 0, 1, 0, 2, 4, 256, 88, 0, 64), 0, 0, 0));
    void'(send_block(make_params(1, 3, 0, 0, 2, 2, 4, 256, 88, 0, 128), 0, 0, 0));
    void'(send_block(make_params(1, 3, 0, 0, 3, 2, 4, 256, 88, 0, 62), 0, 0, 0));
    void'(send_block(make_params(1, 4, 0, 1, 0, 4, 384, 25344, 8448, 24, 8448), 0, 0, 0));
    void'(send_block(make_params(1, 4, 0, 0, 2, 4, 384, 25344, 8448, 24, 8448), 0, 0, 0));
    void'(send_block(make_params(1, 5, 1, 0, 1, 6, 20, 1000, 200, 0, 600), 0, 0, 0));
    void'(send_block(make_params(1, 5, 1, 0, 1, 6, 20, 1000, 200, 0, 606), 0, 0, 0));

    // IN-FLIGHT ENTRIES
    // With the write channels closed no written-back block can clear, so blocks start until the entries
    // run out; the rest wait until the channels open.
    wait_idle();
    write_hold = 1;
    setup_ue(4, 20);
    for (int cb = 0; cb < 20; cb++)
      entry_blocks.push_back(send_block(make_params(4, cb, 1, 1, 0, 2, 20, 1000, 200, 0, 600), 0, 0, 0));
    cycles(4000);
    started = 0;
    foreach (entry_blocks[n])
      started += entry_blocks[n].header_cycle > 0;
    $display("in-flight entries: %0d of 20 blocks started with the write channels closed", started);
    write_hold = 0;

    // A FIRST TRANSMISSION BEHIND A STALLED OLDER BLOCK
    wait_idle();
    void'(send_block(make_params(2, 5, 1, 0, 2, 4, 20, 1000, 200, 8, 1200), 0, 0, 2500));
    void'(send_block(make_params(2, 5, 1, 1, 0, 4, 20, 1000, 200, 8, 800), 0, 0, 0));
    void'(send_block(make_params(2, 6, 0, 0, 1, 2, 40, 2640, 880, 0, 1200), 0, 0, 0));
    void'(send_block(make_params(2, 5, 1, 0, 3, 4, 20, 1000, 200, 8, 400), 0, 0, 0));
    finish_test();
  endtask

  // With E at most Nd a word that one row fills whole is written without a read, and in these
  // blocks the rows of one pass fall in different banks, so a slice keeps to its pass rate of two
  // passes a beat under qm 6 and 8. Each block goes to an idle slice, and the bound leaves 100
  // cycles for the way in, setup, drain and the way out.
  task automatic test_rate();
    top_block rate_blocks[$];
    longint taken;
    longint bound;

    setup_ue(0, SLICES);
    wait_idle();
    cycles(300);
    for (int cb = 0; cb < SLICES; cb++)
      rate_blocks.push_back(send_block(make_params(0, cb, 0, 1, 0, 8, 384, 25344, 8448, 0, 8448), 0, 0, 0));
    wait_idle();
    for (int cb = 0; cb < SLICES; cb++)
      rate_blocks.push_back(send_block(make_params(0, cb, 0, 0, 0, 6, 384, 25344, 8448, 0, 8448), 1, 0, 0));
    wait_idle();

    bound = 2 * llr_beat_count(8448) + 100;
    foreach (rate_blocks[n]) begin
      top_packet_pkg::top_packet p;
      foreach (scoreboard.packets[i])
        if (scoreboard.packets[i].block == rate_blocks[n])
          p = scoreboard.packets[i];
      taken = rate_blocks[n].header_cycle - p.first_cycle;
      $display("block %0d on slice %0d: header in at %0d and out at %0d, %0d cycles", rate_blocks[n].index,
               rate_blocks[n].slice, p.first_cycle, rate_blocks[n].header_cycle, taken);
      if (taken > bound)
        fail($sformatf("block %0d took %0d cycles from ingress to its egress header, more than %0d",
                       rate_blocks[n].index, taken, bound));
    end
    finish_test();
  endtask

  task automatic test_random();
    int lengths[RANDOM_UES];
    int packets_left;
    int reset_at;
    block_params_t previous;
    read_latency = $urandom_range(2) == 0 ? $urandom_range(8, 1) : $urandom_range(250, 20);
    write_latency = $urandom_range(2) == 0 ? $urandom_range(8, 1) : $urandom_range(250, 20);
    ar_ready_percent = $urandom_range(100, 50);
    aw_ready_percent = $urandom_range(100, 50);
    w_ready_percent = $urandom_range(100, 50);
    if ($urandom_range(1)) begin
      pause_period = $urandom_range(1500, 300);
      pause_length = $urandom_range(pause_period / 2, 20);
    end
    ingress_gap_percent = $urandom_range(30);
    foreach (egress_ready_percent[s])
      egress_ready_percent[s] = $urandom_range(100, 40);
    $display("latency %0d and %0d, ready %0d %0d %0d, pause %0d of %0d, gaps %0d, egress ready %0d %0d %0d %0d",
             read_latency, write_latency, ar_ready_percent, aw_ready_percent, w_ready_percent, pause_length,
             pause_period, ingress_gap_percent, egress_ready_percent[0], egress_ready_percent[1],
             egress_ready_percent[2], egress_ready_percent[3]);

    // Page lists up to three beats long, so that six UEs overflow a cache of four list beats
    foreach (lengths[ue]) begin
      lengths[ue] = $urandom_range(20, 4);
      setup_ue(ue, lengths[ue]);
    end
    previous = random_params(0, 0, 3000, 2000);
    packets_left = 70;
    reset_at = $urandom_range(1) ? $urandom_range(50, 10) : -1;
    while (packets_left > 0) begin
      int choice;
      int ue;
      choice = $urandom_range(99);
      ue = $urandom_range(RANDOM_UES - 1);
      packets_left--;

      // MIXED PACKETS
      if (choice < 70) begin
        block_params_t p;
        int delta;
        int stall;
        if ($urandom_range(3) == 0 && previous.e + previous.qm <= MAX_E) begin
          p = previous;
          p.first = $urandom_range(3) == 0;
          p.rv = $urandom_range(3);
          p.e = previous.e + previous.qm;
        end
        else
          p = random_params(ue, $urandom_range(19), $urandom_range(9) == 0 ? 25344 : $urandom_range(9) < 3 ? 10000 : 3000,
                            $urandom_range(9) == 0 ? 12000 : 3000);
        delta = $urandom_range(19) == 0 ? $urandom_range(4) - 2 : 0;
        stall = $urandom_range(19) == 0 ? $urandom_range(1500, 200) : 0;
        void'(send_block(p, $urandom_range(2), delta, stall));
        previous = p;
      end
      else if (choice < 76) begin
        // A burst of large blocks that keeps every slice busy
        for (int n = 0; n < 8; n++)
          void'(send_block(random_params($urandom_range(RANDOM_UES - 1), $urandom_range(19), 25344, 6000),
                           $urandom_range(2), 0, 0));
      end
      else if (choice < 82)
        scoreboard.queue_config(TYPE_CONFIG_READ, ue, '0, 0, $urandom_range(9) == 0);
      else if (choice < 86)
        scoreboard.queue_config(TYPE_FLUSH, 0, '0, 0, 0);
      else if (choice < 93) begin
        lengths[ue] = $urandom_range(20, 3);
        setup_ue(ue, lengths[ue]);
      end
      else
        scoreboard.queue_illegal(128'h6 + ($urandom_range(8) << 4), $urandom_range(3));
      if ($urandom_range(11) == 0)
        cycles($urandom_range(300));

      // RESET FROM WHEREVER THE TRAFFIC IS
      // The UEs get their pages back afterwards, as far as any cut write-back got
      if (packets_left == reset_at) begin
        cycles($urandom_range(2000));
        reset_block($urandom_range(MIN_RESET_CYCLES + 12, MIN_RESET_CYCLES), $urandom_range(95, 5) / 100.0,
                    $urandom_range(95, 5) / 100.0);
        foreach (lengths[u])
          configure_ue(u, ue_pages[u], lengths[u]);
      end
    end
    finish_test();
  endtask

  // MAIN
  initial begin
    rst_n = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("read_latency=%d", read_latency));
    void'($urandom(seed));
    scoreboard = new();
    scoreboard.reset();
    last_progress = 0;
    $display("test %s seed %0d", test, seed);

    // rst_n is low from the start; the first reset is released mid-cycle
    repeat (test == "reset" ? MIN_RESET_CYCLES : 12)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;

    case (test)
      "workload": test_workload();
      "stalls": test_stalls();
      "config": test_config();
      "reset": test_reset();
      "edge": test_edge();
      "random": test_random();
      "rate": test_rate();
      default: begin
        fail($sformatf("unknown test %s", test));
        end_run();
      end
    endcase
  end

endmodule
