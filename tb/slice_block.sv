class slice_block;

  harq_model_pkg::block_model model;

  // HEADER FIELDS
  int       index;
  bit       bg;
  int       zc;
  int       ncb;
  int       k;
  int       filler;
  int       e;
  int       qm;
  int       rv;
  bit       first;
  bit       page_error;
  int       ue;
  int       cb;
  bit       prior_follows;

  // STIMULUS
  logic [511:0] header_beat;
  logic [511:0] beats[$];             // LLR beats as sent, extra beats of a long packet included
  int           needed_beats;
  bit           length_error;
  logic [509:0] prior[];

  // EXPECTED OUTPUTS
  logic [127:0] egress_header;
  logic [127:0] egress_words[];
  logic [33:0]  groups[];

  // MEASURED AT THE PORTS, IN RISING EDGES
  longint header_cycle;                 // the edge that takes the header
  longint combine_start_cycle;          // the edge after which st_combining is high
  longint combine_cycles;

  function new(int index);
    this.index = index;
    header_cycle = -1;
    combine_start_cycle = -1;
    combine_cycles = 0;
  endfunction

  function void set_header(bit bg, int zc, int ncb, int k, int filler, int e, int qm, int rv,
                           bit first, bit page_error);
    this.bg = bg;
    this.zc = zc;
    this.ncb = ncb;
    this.k = k;
    this.filler = filler;
    this.e = e;
    this.qm = qm;
    this.rv = rv;
    this.first = first;
    this.page_error = page_error;
    prior_follows = !first && !page_error;
    needed_beats = harq_model_pkg::llr_beat_count(e);
  endfunction

  function harq_model_pkg::block_params_t fields();
    harq_model_pkg::block_params_t p;
    p.ue = ue;
    p.cb = cb;
    p.bg = bg;
    p.first = first;
    p.rv = rv;
    p.qm = qm;
    p.zc = zc;
    p.ncb = ncb;
    p.k = k;
    p.f = filler;
    p.e = e;
    return p;
  endfunction

  function bit legal();
    return harq_model_pkg::block_header_legal(harq_model_pkg::encode_block_header(fields()));
  endfunction

  function string describe();
    return $sformatf("block %0d (bg %0d zc %0d ncb %0d k %0d f %0d e %0d qm %0d rv %0d first %0d page error %0d)",
                     index, bg, zc, ncb, k, filler, e, qm, rv, first, page_error);
  endfunction

  // LLR VALUES
  function byte draw_llr(slice_random random, int style);
    int pick;
    pick = random.range(0, 99);
    case (style)
      1:
        return (pick < 50) ? -8'sd128 : 8'sd127;
      2:
        return byte'(random.range(-6, 6));
      default: begin
        if (pick < 8)
          return -8'sd128;
        if (pick < 16)
          return 8'sd127;
        if (pick < 20)
          return -8'sd127;
        if (pick < 50)
          return byte'(random.range(-12, 12));
        return byte'(random.range(-128, 127));
      end
    endcase
  endfunction

  // A short packet ends after sent_beats of the needed beats; a long one adds extra_beats of noise.
  function void make_packet(slice_random random, int style, int sent_beats, int extra_beats);
    logic [511:0] beat;

    header_beat = random.bits512();
    header_beat[127:0] = header_word();

    beats.delete();
    for (int b = 0; b < sent_beats; b++) begin
      beat = random.bits512();
      for (int i = 0; i < 64; i++)
        if (64 * b + i < e)
          beat[8*i +: 8] = draw_llr(random, style);
      beats.push_back(beat);
    end
    for (int b = 0; b < extra_beats; b++)
      beats.push_back(random.bits512());

    length_error = (sent_beats != needed_beats) || (extra_beats != 0);
  endfunction

  // The top sets the status bits of a code-block header before the slice sees it.
  function logic [127:0] header_word();
    logic [127:0] word;
    word = harq_model_pkg::encode_block_header(fields());
    word[4] = prior_follows;
    word[5] = page_error;
    return word;
  endfunction

  // PRIOR BEATS
  // Style 0 holds what the writer produces; style 1 mixes in any bit pattern that DRAM can hold,
  // -8 mantissas and groups past the end of the block included.
  function void make_prior(slice_random random, int style);
    int x[8];
    logic [509:0] beat;
    logic [33:0] group;

    prior = new[prior_follows ? harq_model_pkg::page_beat_count(ncb) : 0];
    for (int b = 0; b < prior.size(); b++) begin
      for (int j = 0; j < 15; j++) begin
        if (style == 1 && random.chance(50)) begin
          group[31:0] = random.word();
          group[33:32] = 2'(random.word());
        end
        else begin
          foreach (x[i])
            x[i] = int'(draw_llr(random, 0));
          group = harq_model_pkg::compress_group(x);
        end
        beat[34*j +: 34] = group;
      end
      prior[b] = beat;
    end
  endfunction

  // EXPECTED OUTPUTS
  function void predict();
    logic [511:0] received[];
    logic [511:0] page[];
    int words;
    int group_total;

    received = new[beats.size()];
    foreach (received[b])
      received[b] = beats[b];
    page = new[prior.size()];
    foreach (page[b])
      page[b] = {2'b00, prior[b]};

    model = new();
    model.set_header(header_beat[127:0]);
    model.set_llr_beats(received);
    model.run(page_error, page);

    egress_header = model.egress_head[127:0];
    words = (ncb + 15) / 16;
    egress_words = new[words];
    foreach (egress_words[w])
      egress_words[w] = model.egress[w / 2][128 * (w % 2) +: 128];
    group_total = harq_model_pkg::group_count(ncb);
    groups = new[group_total];
    foreach (groups[g])
      groups[g] = model.writeback[g / 15][34 * (g % 15) +: 34];
  endfunction

endclass
