package harq_model_pkg;

  // FORMATS
  localparam int LLR_LIMIT = 127;
  localparam int GROUP_BITS = 34;
  localparam int GROUPS_PER_BEAT = 15;
  localparam int EGRESS_LLRS = 32;
  localparam int INGRESS_LLRS = 64;
  localparam int PAGE_BYTES = 16384;
  localparam int MAX_E = 131071;
  localparam int MIN_NCB = 256;
  localparam int MAX_NCB = 25344;
  localparam int MAX_ZC = 384;

  localparam int TYPE_CODE_BLOCK = 1;
  localparam int TYPE_CONFIG_WRITE = 2;
  localparam int TYPE_CONFIG_READ = 3;
  localparam int TYPE_FLUSH = 4;

  localparam int EGRESS_HEADER = 0;
  localparam int EGRESS_LLR = 1;
  localparam int EGRESS_REPLY = 2;

  localparam int COUNTER16_MAX = 65535;

  typedef struct {
    int ue;
    int cb;
    int bg;
    int first;
    int rv;
    int qm;
    int zc;
    int ncb;
    int k;
    int f;
    int e;
  } block_params_t;

  typedef struct {
    int ue;
    logic [39:0] plist_base;
    int plist_len;
  } config_params_t;

  typedef struct {
    longint blocks_done;
    int header_errors;
    int length_errors;
    int page_errors;
    int bus_errors;
  } counters_t;

  // ARITHMETIC
  function automatic int saturate(int value);
    if (value > LLR_LIMIT)
      return LLR_LIMIT;
    if (value < -LLR_LIMIT)
      return -LLR_LIMIT;
    return value;
  endfunction

  function automatic int ceil_div(int value, int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  // HEADERS
  // Functions with unrolled loops are kept out of line (no_inline_task), so a call site holds no copy of them
  function automatic logic [127:0] encode_block_header(block_params_t p);
    /*verilator no_inline_task*/
    logic [127:0] header;
    header = '0;
    header[3:0] = 4'(TYPE_CODE_BLOCK);
    header[15:8] = 8'(p.ue);
    header[23:16] = 8'(p.cb);
    header[24] = p.bg[0];
    header[25] = p.first[0];
    header[27:26] = 2'(p.rv);
    header[31:28] = 4'(p.qm);
    header[47:32] = 16'(p.zc);
    header[63:48] = 16'(p.ncb);
    header[79:64] = 16'(p.k);
    header[95:80] = 16'(p.f);
    header[127:96] = 32'(p.e);
    return header;
  endfunction

  function automatic block_params_t decode_block_header(logic [127:0] header);
    /*verilator no_inline_task*/
    block_params_t p;
    p.ue = int'(header[15:8]);
    p.cb = int'(header[23:16]);
    p.bg = int'(header[24]);
    p.first = int'(header[25]);
    p.rv = int'(header[27:26]);
    p.qm = int'(header[31:28]);
    p.zc = int'(header[47:32]);
    p.ncb = int'(header[63:48]);
    p.k = int'(header[79:64]);
    p.f = int'(header[95:80]);
    p.e = (header[127:117] != 0) ? MAX_E + 1 : int'(header[116:96]);
    return p;
  endfunction

  function automatic logic [127:0] encode_config_header(int packet_type, config_params_t c);
    /*verilator no_inline_task*/
    logic [127:0] header;
    header = '0;
    header[3:0] = 4'(packet_type);
    header[15:8] = 8'(c.ue);
    if (packet_type == TYPE_CONFIG_WRITE) begin
      header[103:64] = c.plist_base;
      header[127:112] = 16'(c.plist_len);
    end
    return header;
  endfunction

  function automatic bit qm_legal(int qm);
    return qm == 1 || qm == 2 || qm == 4 || qm == 6 || qm == 8;
  endfunction

  function automatic bit block_header_legal(logic [127:0] header);
    /*verilator no_inline_task*/
    block_params_t p;
    p = decode_block_header(header);
    if (header[7:4] != 0)
      return 0;
    if (p.ue > 31)
      return 0;
    if (!qm_legal(p.qm))
      return 0;
    if (p.zc < 1 || p.zc > MAX_ZC)
      return 0;
    if (p.ncb < MIN_NCB || p.ncb > MAX_NCB)
      return 0;
    if (p.e < 1 || p.e > MAX_E || p.e % p.qm != 0)
      return 0;
    if (2 * p.zc + p.f > p.k)
      return 0;
    if (p.k - 2 * p.zc + 64 > p.ncb)
      return 0;
    return 1;
  endfunction

  // Types 2 to 4 read only their type and ue fields; a flush reads its type alone.
  function automatic bit header_legal(logic [127:0] header);
    /*verilator no_inline_task*/
    case (int'(header[3:0]))
      TYPE_CODE_BLOCK: return block_header_legal(header);
      TYPE_CONFIG_WRITE, TYPE_CONFIG_READ: return header[15:8] <= 31;
      TYPE_FLUSH: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int llr_beat_count(int e);
    return ceil_div(e, INGRESS_LLRS);
  endfunction

  // RATE RECOVERY
  function automatic int start_offset(int bg, int rv, int ncb, int zc);
    int numerator;
    if (rv == 0)
      return 0;
    if (bg == 0)
      numerator = (rv == 1) ? 17 : (rv == 2) ? 33 : 56;
    else
      numerator = (rv == 1) ? 13 : (rv == 2) ? 25 : 43;
    return ((numerator * ncb) / ((bg == 0 ? 66 : 50) * zc)) * zc;
  endfunction

  function automatic int filler_start(block_params_t p);
    return p.k - p.f - 2 * p.zc;
  endfunction

  function automatic bit in_filler(block_params_t p, int position);
    int first_filler;
    first_filler = filler_start(p);
    return position >= first_filler && position < first_filler + p.f;
  endfunction

  function automatic int walk_start(block_params_t p);
    int k0;
    k0 = start_offset(p.bg, p.rv, p.ncb, p.zc);
    if (in_filler(p, k0))
      k0 = filler_start(p) + p.f;
    return k0;
  endfunction

  // Buffer position of each e, 0 to E-1, along the walk from k0.
  function automatic void walk_positions(block_params_t p, ref int position[]);
    /*verilator no_inline_task*/
    int k;
    position = new[p.e];
    k = walk_start(p);
    for (int j = 0; j < p.e; j++) begin
      position[j] = k;
      k = k + 1;
      if (k == p.ncb)
        k = 0;
      if (p.f > 0 && k == filler_start(p))
        k = k + p.f;
    end
  endfunction

  function automatic int deinterleave(int f, int qm, int e);
    return (f % qm) * (e / qm) + f / qm;
  endfunction

  // Received LLRs (index f) summed into the buffer by beat, then row, then column.
  function automatic void accumulate(block_params_t p, const ref byte llr[], ref int sums[]);
    /*verilator no_inline_task*/
    int position[];
    int beats;
    walk_positions(p, position);
    sums = new[p.ncb];
    foreach (sums[k])
      sums[k] = 0;
    beats = llr_beat_count(p.e);
    for (int beat = 0; beat < beats; beat++) begin
      int beat_end;
      beat_end = (beat + 1) * INGRESS_LLRS;
      if (beat_end > p.e)
        beat_end = p.e;
      for (int row = 0; row < p.qm; row++) begin
        int f;
        f = beat * INGRESS_LLRS + ((row - beat * INGRESS_LLRS) % p.qm + p.qm) % p.qm;
        for (; f < beat_end; f += p.qm) begin
          int k;
          int value;
          k = position[deinterleave(f, p.qm, p.e)];
          value = (f < llr.size()) ? int'(llr[f]) : 0;
          sums[k] = saturate(sums[k] + value);
        end
      end
    end
  endfunction

  // SOFT-BUFFER FORMAT
  function automatic logic [33:0] compress_group(int x[8]);
    /*verilator no_inline_task*/
    int largest;
    int shift;
    logic [33:0] group;
    largest = 0;
    foreach (x[i])
      if ((x[i] < 0 ? -x[i] : x[i]) > largest)
        largest = x[i] < 0 ? -x[i] : x[i];
    shift = (largest <= 14) ? 0 : (largest <= 29) ? 1 : (largest <= 59) ? 2 : 3;
    group = '0;
    foreach (x[i]) begin
      int magnitude;
      int mantissa;
      magnitude = x[i] < 0 ? -x[i] : x[i];
      mantissa = (magnitude + (1 << shift)) >> (shift + 1);
      if (mantissa > 7)
        mantissa = 7;
      if (x[i] < 0)
        mantissa = -mantissa;
      group[4*i +: 4] = 4'(mantissa);
    end
    group[33:32] = 2'(shift);
    return group;
  endfunction

  function automatic int expand_value(logic [33:0] group, int index);
    int mantissa;
    mantissa = int'(signed'(group[4*index +: 4]));
    return mantissa * (2 << int'(group[33:32]));
  endfunction

  function automatic int group_count(int ncb);
    return ceil_div(ncb, 8);
  endfunction

  function automatic int page_beat_count(int ncb);
    return ceil_div(group_count(ncb), GROUPS_PER_BEAT);
  endfunction

  function automatic void expand_prior(int ncb, const ref logic [511:0] beats[], ref int prior[]);
    /*verilator no_inline_task*/
    prior = new[ncb];
    for (int k = 0; k < ncb; k++) begin
      int group;
      group = k / 8;
      prior[k] = expand_value(beats[group / GROUPS_PER_BEAT][GROUP_BITS * (group % GROUPS_PER_BEAT) +: GROUP_BITS], k % 8);
    end
  endfunction

  // COMBINING
  function automatic void combine(block_params_t p, const ref int sums[], const ref int prior[], input bit use_prior,
                                  ref byte combined[]);
    /*verilator no_inline_task*/
    combined = new[p.ncb];
    for (int k = 0; k < p.ncb; k++) begin
      if (in_filler(p, k))
        combined[k] = 8'(LLR_LIMIT);
      else
        combined[k] = 8'(saturate(sums[k] + (use_prior ? prior[k] : 0)));
    end
  endfunction

  function automatic void writeback_beats(block_params_t p, const ref byte combined[], ref logic [511:0] beats[]);
    /*verilator no_inline_task*/
    int groups;
    groups = group_count(p.ncb);
    beats = new[page_beat_count(p.ncb)];
    foreach (beats[b])
      beats[b] = '0;
    for (int g = 0; g < groups; g++) begin
      int x[8];
      for (int i = 0; i < 8; i++) begin
        int k;
        k = 8 * g + i;
        x[i] = (k >= p.ncb || in_filler(p, k)) ? 0 : int'(combined[k]);
      end
      beats[g / GROUPS_PER_BEAT][GROUP_BITS * (g % GROUPS_PER_BEAT) +: GROUP_BITS] = compress_group(x);
    end
  endfunction

  // EGRESS
  function automatic void egress_llr_beats(int ncb, const ref byte combined[], ref logic [255:0] beats[]);
    /*verilator no_inline_task*/
    beats = new[ceil_div(ncb, EGRESS_LLRS)];
    foreach (beats[b]) begin
      beats[b] = '0;
      for (int i = 0; i < EGRESS_LLRS; i++)
        if (EGRESS_LLRS * b + i < ncb)
          beats[b][8*i +: 8] = combined[EGRESS_LLRS * b + i];
    end
  endfunction

  function automatic logic [255:0] egress_header(logic [127:0] header, bit prior_combined, bit page_error,
                                                 bit length_error);
    /*verilator no_inline_task*/
    logic [255:0] beat;
    beat = '0;
    beat[127:0] = header;
    beat[4] = prior_combined;
    beat[5] = page_error;
    beat[6] = length_error;
    beat[7] = 1'b0;
    return beat;
  endfunction

  function automatic int clamp16(int value);
    return value > COUNTER16_MAX ? COUNTER16_MAX : value;
  endfunction

  function automatic logic [255:0] reply_beat(int packet_type, config_params_t c, counters_t counters);
    /*verilator no_inline_task*/
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'(packet_type);
    if (packet_type != TYPE_FLUSH) begin
      beat[15:8] = 8'(c.ue);
      beat[103:64] = {c.plist_base[39:6], 6'b0};
      beat[127:112] = 16'(c.plist_len);
    end
    beat[159:128] = counters.blocks_done > 64'hffff_ffff ? 32'hffff_ffff : 32'(counters.blocks_done);
    beat[175:160] = 16'(clamp16(counters.header_errors));
    beat[191:176] = 16'(clamp16(counters.length_errors));
    beat[207:192] = 16'(clamp16(counters.page_errors));
    beat[223:208] = 16'(clamp16(counters.bus_errors));
    return beat;
  endfunction

  // PAGES
  function automatic logic [39:0] plist_beat_address(logic [39:0] plist_base, int cb);
    return {plist_base[39:6], 6'b0} + 40'(64 * (cb / 8));
  endfunction

  function automatic logic [39:0] page_address(logic [63:0] entry);
    return {entry[39:14], 14'b0};
  endfunction

  function automatic logic [63:0] plist_entry(logic [511:0] plist_beat, int cb);
    return plist_beat[64 * (cb % 8) +: 64];
  endfunction

  // INGRESS BEATS
  function automatic logic [511:0] ingress_llr_beat(const ref byte llr[], int beat);
    /*verilator no_inline_task*/
    logic [511:0] data;
    data = '0;
    for (int i = 0; i < INGRESS_LLRS; i++)
      if (INGRESS_LLRS * beat + i < llr.size())
        data[8*i +: 8] = llr[INGRESS_LLRS * beat + i];
    return data;
  endfunction

  // WHOLE BLOCK
  // Outputs of one legal code block, from the LLR beats as received (ingress_last included) and the prior page.
  class block_model;
    block_params_t params;
    logic [127:0] header;
    bit page_error;
    bit length_error;
    bit prior_combined;
    byte llr[];
    int sums[];
    int prior[];
    byte combined[];
    logic [511:0] writeback[];
    logic [255:0] egress[];
    logic [255:0] egress_head;

    // The header is set by a method because a function result passed straight to new() is lost in Verilator 5.046
    function void set_header(logic [127:0] header_in);
      header = header_in;
      params = decode_block_header(header_in);
    endfunction

    // Beats as received, up to ingress_last; a short packet is padded and a long one cut to ceil(E/64).
    function void set_llr_beats(const ref logic [511:0] beats[]);
      int expected;
      expected = llr_beat_count(params.e);
      length_error = beats.size() != expected;
      llr = new[expected * INGRESS_LLRS];
      foreach (llr[f])
        llr[f] = 0;
      for (int b = 0; b < expected && b < beats.size(); b++)
        for (int i = 0; i < INGRESS_LLRS; i++)
          llr[INGRESS_LLRS * b + i] = beats[b][8*i +: 8];
    endfunction

    function void run(bit page_error_in, const ref logic [511:0] prior_beats[]);
      page_error = page_error_in;
      prior_combined = params.first == 0 && !page_error;
      accumulate(params, llr, sums);
      if (prior_combined)
        expand_prior(params.ncb, prior_beats, prior);
      else begin
        prior = new[params.ncb];
        foreach (prior[k])
          prior[k] = 0;
      end
      combine(params, sums, prior, prior_combined, combined);
      writeback_beats(params, combined, writeback);
      egress_llr_beats(params.ncb, combined, egress);
      egress_head = egress_header(header, prior_combined, page_error, length_error);
    endfunction
  endclass

endpackage
