module model_check_tb;
  import harq_model_pkg::*;

  int failures = 0;
  int checks = 0;

  task automatic check(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      failures++;
      $display("BENCH FAIL %s: got %0d, expected %0d", what, got, want);
    end
  endtask

  function automatic block_params_t params(int bg, int rv, int qm, int zc, int ncb, int k, int f, int e);
    block_params_t p;
    p.ue = 1;
    p.cb = 2;
    p.bg = bg;
    p.first = 1;
    p.rv = rv;
    p.qm = qm;
    p.zc = zc;
    p.ncb = ncb;
    p.k = k;
    p.f = f;
    p.e = e;
    return p;
  endfunction

  // START OFFSETS
  // 38.212 table 5.4.2.1-2 worked by hand: full buffers (66 Zc, 50 Zc) and two limited ones
  task automatic check_start_offsets();
    check("k0 bg1 rv0", start_offset(0, 0, 25344, 384), 0);
    check("k0 bg1 rv1", start_offset(0, 1, 25344, 384), 6528);
    check("k0 bg1 rv2", start_offset(0, 2, 25344, 384), 12672);
    check("k0 bg1 rv3", start_offset(0, 3, 25344, 384), 21504);
    check("k0 bg2 rv0", start_offset(1, 0, 19200, 384), 0);
    check("k0 bg2 rv1", start_offset(1, 1, 19200, 384), 4992);
    check("k0 bg2 rv2", start_offset(1, 2, 19200, 384), 9600);
    check("k0 bg2 rv3", start_offset(1, 3, 19200, 384), 16512);
    check("k0 bg1 lbrm rv1", start_offset(0, 1, 20000, 384), 4992);
    check("k0 bg1 lbrm rv2", start_offset(0, 2, 20000, 384), 9984);
    check("k0 bg1 lbrm rv3", start_offset(0, 3, 20000, 384), 16896);
    check("k0 bg2 zc52 rv1", start_offset(1, 1, 2000, 52), 520);
    check("k0 bg2 zc52 rv2", start_offset(1, 2, 2000, 52), 988);
    check("k0 bg2 zc52 rv3", start_offset(1, 3, 2000, 52), 1716);
  endtask

  // WALK
  task automatic check_walk();
    block_params_t p;
    int position[];

    p = params(0, 2, 4, 384, 25344, 8448, 24, 8448);
    check("workload filler start", filler_start(p), 7656);
    check("workload filler in", in_filler(p, 7679), 1);
    check("workload filler out", in_filler(p, 7680), 0);
    check("workload walk start", walk_start(p), 12672);

    // k0 = 130 lands in the filler range [100, 180), Nd = 420
    p = params(1, 1, 1, 10, 500, 200, 80, 840);
    walk_positions(p, position);
    check("filler walk start", walk_start(p), 180);
    check("filler walk e0", position[0], 180);
    check("filler walk e319", position[319], 499);
    check("filler walk e320", position[320], 0);
    check("filler walk e419", position[419], 99);
    check("filler walk e420", position[420], 180);
    check("filler walk e839", position[839], 99);

    check("deinterleave qm4 f12", deinterleave(12, 4, 1028), 3);
    check("deinterleave qm4 f9", deinterleave(9, 4, 1028), 259);
    check("deinterleave qm4 f6", deinterleave(6, 4, 1028), 515);
    check("deinterleave qm4 f3", deinterleave(3, 4, 1028), 771);
    check("deinterleave qm6 f65", deinterleave(65, 6, 600), 5 * 100 + 10);
  endtask

  // REPETITION ORDER
  // Position 3 gets f = 12, 9, 6, 3 in beat 0 (rows 0 to 3) and f = 1027 in beat 16. In the specified
  // order 100 + 100 saturates before -100 arrives: 27. In arrival order (f = 3, 6, 9, 12) it would be 100.
  task automatic check_repetition();
    block_params_t p;
    byte llr[];
    int sums[];

    p = params(0, 0, 4, 1, 256, 2, 0, 1028);
    llr = new[17 * 64];
    foreach (llr[f])
      llr[f] = 0;
    llr[12] = 100;
    llr[9] = 100;
    llr[6] = -100;
    accumulate(p, llr, sums);
    check("repetition rows", sums[3], 27);

    p = params(0, 0, 1, 1, 256, 2, 0, 768);
    llr = new[12 * 64];
    foreach (llr[f])
      llr[f] = 0;
    llr[0] = 100;
    llr[256] = 100;
    llr[512] = -100;
    llr[1] = -128;
    llr[5] = 60;
    llr[261] = 60;
    accumulate(p, llr, sums);
    check("repetition beats", sums[0], 27);
    check("input -128", sums[1], -127);
    check("repetition sum", sums[5], 120);
  endtask

  // REQUANTIZATION
  task automatic check_requantization();
    int x[8];

    x = '{14, -14, 1, -1, 2, 0, 7, -3};
    check("group shift 0", compress_group(x), 34'h0_e401_f197);
    x = '{29, 15, -2, 1, 0, 0, 0, 0};
    check("group shift 1", compress_group(x), 34'h1_0000_0f47);
    x = '{30, 59, -4, 3, 0, 0, 0, 0};
    check("group shift 2", compress_group(x), 34'h2_0000_0f74);
    x = '{127, -127, 120, 119, 60, 8, 7, -8};
    check("group shift 3", compress_group(x), 34'h3_f014_7797);

    check("expand 7 s0", expand_value(34'h0_e401_f197, 0), 14);
    check("expand -2 s0", expand_value(34'h0_e401_f197, 7), -4);
    check("expand 7 s3", expand_value(34'h3_f014_7797, 0), 112);
    check("expand -7 s3", expand_value(34'h3_f014_7797, 1), -112);
    check("expand -8 s3", expand_value(34'h3_0000_0008, 0), -128);
    check("expand -8 s1", expand_value(34'h1_0000_0080, 1), -32);
  endtask

  // WHOLE BLOCKS
  task automatic check_blocks();
    block_params_t p;
    block_model block;
    logic [511:0] beats[];
    logic [511:0] prior[];

    // first transmission of the row case: y[3] = 27 goes out and back as m = 7, s = 1
    p = params(0, 0, 4, 1, 256, 2, 0, 1028);
    block = new();
    block.set_header(encode_block_header(p));
    beats = new[17];
    foreach (beats[b])
      beats[b] = '0;
    beats[0][12*8 +: 8] = 100;
    beats[0][9*8 +: 8] = 100;
    beats[0][6*8 +: 8] = -100;
    block.set_llr_beats(beats);
    block.run(0, prior);
    check("block length error", block.length_error, 0);
    check("block y3", block.combined[3], 27);
    check("block egress beats", block.egress.size(), 8);
    check("block egress byte 3", block.egress[0][31:24], 27);
    check("block page beats", block.writeback.size(), 3);
    check("block group 0", block.writeback[0][33:0], 34'h1_0000_7000);
    check("block head", block.egress_head[7:0], 8'h01);

    // retransmission with -8 mantissas at shift 3 in group 1, filler 16 to 23, a short packet
    p = params(1, 0, 2, 4, 300, 32, 8, 130);
    p.first = 0;
    block = new();
    block.set_header(encode_block_header(p));
    beats = new[1];
    beats[0] = '0;
    beats[0][7:0] = 8'd5;
    block.set_llr_beats(beats);
    prior = new[3];
    foreach (prior[b])
      prior[b] = '1;
    prior[0][67:34] = 34'h3_8888_8888;
    block.run(0, prior);
    check("short length error", block.length_error, 1);
    check("short head", block.egress_head[7:0], 8'h51);
    check("prior -8", block.combined[8], -127);
    check("filler 127", block.combined[16], 127);
    check("prior -16 plus 5", block.combined[0], -11);
    check("egress beats 300", block.egress.size(), 10);
    check("egress tail zero", block.egress[9][255:96], 0);
    check("egress tail y299", byte'(block.egress[9][95:88]), -16);
    check("page beats 300", block.writeback.size(), 3);
    check("page filler group", block.writeback[0][101:68], 34'h0_0000_0000);
    check("page top bits", block.writeback[2][511:34 * 8], 0);
    check("page last group", block.writeback[2][34*7 +: 34], 34'h1_0000_cccc);

    // page error: no prior whatever the page holds
    block = new();
    block.set_header(encode_block_header(p));
    block.set_llr_beats(beats);
    block.run(1, prior);
    check("page error y0", block.combined[0], 5);
    check("page error head", block.egress_head[7:0], 8'h61);
  endtask

  // HEADERS AND PAGES
  task automatic check_headers();
    block_params_t p;
    config_params_t c;
    counters_t counters;
    logic [255:0] reply;
    logic [511:0] plist;

    p = params(0, 2, 4, 384, 25344, 8448, 24, 8448);
    check("legal workload", header_legal(encode_block_header(p)), 1);
    p.qm = 3;
    check("illegal qm", header_legal(encode_block_header(p)), 0);
    p.qm = 4;
    p.e = 8446;
    check("illegal e", header_legal(encode_block_header(p)), 0);
    p.e = 8448;
    p.ncb = 255;
    check("illegal ncb", header_legal(encode_block_header(p)), 0);
    p.ncb = 25344;
    p.k = 26100;
    check("illegal k", header_legal(encode_block_header(p)), 0);
    p.k = 8448;
    p.f = 7681;
    check("illegal f", header_legal(encode_block_header(p)), 0);
    p.f = 7680;
    check("legal f", header_legal(encode_block_header(p)), 1);
    check("illegal type", header_legal(128'h5), 0);
    check("illegal ue", header_legal(128'h2003), 0);
    check("legal flush", header_legal(128'h4), 1);

    c.ue = 7;
    c.plist_base = 40'h12_3456_78c9;
    c.plist_len = 300;
    counters.blocks_done = 9;
    counters.header_errors = 1;
    counters.length_errors = 2;
    counters.page_errors = 3;
    counters.bus_errors = 70000;
    reply = reply_beat(TYPE_CONFIG_WRITE, c, counters);
    check("reply base", reply[103:64], 40'h12_3456_78c0);
    check("reply len", reply[127:112], 300);
    check("reply ue", reply[15:8], 7);
    check("reply done", reply[159:128], 9);
    check("reply bus saturates", reply[223:208], 65535);

    check("plist beat", plist_beat_address(40'h12_3456_78c9, 19), 40'h12_3456_7940);
    plist = '0;
    plist[3*64 +: 64] = 64'hffff_ff12_3456_ffff;
    check("plist entry", page_address(plist_entry(plist, 19)), 40'h12_3456_c000);
  endtask

  initial begin
    check_start_offsets();
    check_walk();
    check_repetition();
    check_requantization();
    check_blocks();
    check_headers();
    $display("model checks %0d, failures %0d", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
