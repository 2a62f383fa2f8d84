package top_scoreboard_pkg;
  import harq_model_pkg::*;
  import top_bench_pkg::*;
  import top_block_pkg::*;
  import top_packet_pkg::*;
  import top_reply_pkg::*;

  class top_scoreboard;
    top_packet packets[$];
    top_packet ingress_queue[$];
    top_packet driver_current = null;
    top_block blocks[$];
    top_block waiting[$];
    top_block slice_block[SLICES];
    bit slice_unknown[SLICES];
    int slice_last_index[SLICES];
    top_block page_users[longint][$];
    top_reply replies[$];
    config_params_t contexts[32];
    longint region_first[$];
    longint region_end[$];
    longint bus_error_cycles[$];
    longint block_done_cycles[$];
    int write_slices[$];                 // slice of each write-back beat, in AW order
    longint reply_floor[5] = '{0, 0, 0, 0, 0};
    int packet_count = 0;

    // Memory and the expected memory after every packet queued so far, keyed by beat address (address / 64)
    logic [511:0] memory[longint];
    logic [511:0] reference[longint];
    longint next_page = 64'h2a5_a5a5;
    longint next_region = 64'hc0_0000_0000 >> 6;

    // THROUGHPUT
    bit measure = 0;
    longint llr_cycles[$];
    int llr_counts[$];
    int max_reads = 0;
    int max_writes = 0;
    int replies_seen = 0;
    int blocks_seen = 0;

    // RESET
    // Called once a reset has been sampled: the block forgets everything, and the memory keeps what was written.
    function void reset();
      packets.delete();
      ingress_queue.delete();
      blocks.delete();
      waiting.delete();
      replies.delete();
      page_users.delete();
      region_first.delete();
      region_end.delete();
      bus_error_cycles.delete();
      block_done_cycles.delete();
      write_slices.delete();
      foreach (slice_block[s]) begin
        slice_block[s] = null;
        slice_unknown[s] = 0;
        slice_last_index[s] = -1;
      end
      foreach (contexts[u]) begin
        contexts[u].ue = u;
        contexts[u].plist_base = '0;
        contexts[u].plist_len = 0;
      end
      foreach (reply_floor[i])
        reply_floor[i] = 0;
      foreach (stall_until[s])
        stall_until[s] = 0;
      packet_count = 0;
      reference = memory;

      // A packet cut after its first beat goes on, and its tail is counted once it reaches the running block
      if (driver_current != null) begin
        if (driver_current.accepted > 0 && driver_current.accepted < driver_current.beats.size()) begin
          driver_current.tail = 1;
          driver_current.header_error = 0;
          driver_current.length_error = 0;
          driver_current.page_error = 0;
          driver_current.block = null;
          driver_current.first_cycle = -1;
          driver_current.index = packet_count++;
          packets.push_back(driver_current);
        end
        else
          driver_current.dropped = 1;
      end
    endfunction

    // PAGES
    function logic [511:0] random_beat();
      logic [511:0] beat;
      for (int i = 0; i < 16; i++)
        beat[32*i +: 32] = $urandom();
      return beat;
    endfunction

    function void fill_page(longint page);
      for (int b = 0; b < 256; b++) begin
        logic [511:0] beat;
        beat = random_beat();
        memory[(page << 8) + b] = beat;
        reference[(page << 8) + b] = beat;
      end
    endfunction

    function longint new_page();
      longint page;
      page = next_page;
      next_page = next_page + 1 + $urandom_range(3);
      fill_page(page);
      return page;
    endfunction

    // A page list in a fresh region, one entry per page; junk in the bits that are ignored
    function logic [39:0] new_page_list(longint pages[$], int length);
      longint first_beat;
      first_beat = next_region;
      next_region = next_region + (length + 7) / 8 + 1 + $urandom_range(4);
      for (int n = 0; n < (length + 7) / 8; n++)
        memory[first_beat + n] = random_beat();
      for (int c = 0; c < length && c < pages.size(); c++) begin
        logic [63:0] entry;
        entry = {$urandom(), $urandom()};
        entry[39:14] = pages[c][25:0];
        memory[first_beat + c / 8][64 * (c % 8) +: 64] = entry;
      end
      return 40'(first_beat << 6);
    endfunction

    function bit in_plist_region(longint beat_address);
      foreach (region_first[i])
        if (beat_address >= region_first[i] && beat_address < region_end[i])
          return 1;
      return 0;
    endfunction

    // DRAM ACCESSES
    function logic [511:0] dram_read(logic [39:0] address);
      longint beat_address;
      longint page;
      int beat;
      beat_address = longint'(address >> 6);
      page = longint'(address >> 14);
      beat = int'(address[13:6]);
      progress();
      if (in_plist_region(beat_address)) begin
        if (!memory.exists(beat_address))
          fail($sformatf("page-list read of %h never written", address));
        return memory.exists(beat_address) ? memory[beat_address] : '0;
      end
      if (!page_users.exists(page) || page_users[page].size() == 0) begin
        fail($sformatf("read of %h: no page-list region and no pending prior read", address));
        return '0;
      end
      begin
        top_block head;
        head = page_users[page][0];
        if (head.reads_prior && head.reads_done == beat && beat < head.page_beats)
          head.reads_done++;
        else begin
          bit later;
          later = 0;
          for (int i = 1; i < page_users[page].size(); i++)
            if (page_users[page][i].reads_prior && page_users[page][i].reads_done == beat)
              later = 1;
          if (later)
            fail($sformatf("read of %h before block %0d (ue %0d cb %0d) cleared its write-back", address,
                           head.index, head.ue, head.cb));
          else
            fail($sformatf("read of %h out of order or not expected (block %0d reads %0d of %0d, prior %0d)",
                           address, head.index, head.reads_done, head.page_beats, head.reads_prior));
        end
      end
      return memory.exists(beat_address) ? memory[beat_address] : '0;
    endfunction

    function void check_cleared(top_block b);
      if (b.cleared)
        return;
      if (b.write_back ? (b.responses_done == b.page_beats && b.reads_done == (b.reads_prior ? b.page_beats : 0))
                       : b.egress_done) begin
        b.cleared = 1;
        if (b.write_back) begin
          if (page_users[b.page].size() == 0 || page_users[b.page][0] != b)
            fail($sformatf("block %0d cleared out of page order", b.index));
          else
            void'(page_users[b.page].pop_front());
        end
      end
    endfunction

    function top_block dram_write(logic [39:0] address, logic [511:0] data);
      longint beat_address;
      longint page;
      int beat;
      top_block head;
      beat_address = longint'(address >> 6);
      page = longint'(address >> 14);
      beat = int'(address[13:6]);
      memory[beat_address] = data;
      progress();
      if (!page_users.exists(page) || page_users[page].size() == 0) begin
        fail($sformatf("write of %h: no block writes this page", address));
        return null;
      end
      head = page_users[page][0];
      if (!head.write_back || head.writes_done != beat || beat >= head.page_beats) begin
        fail($sformatf("write of %h out of order or not expected (block %0d ue %0d cb %0d, next beat %0d of %0d)",
                       address, head.index, head.ue, head.cb, head.writes_done, head.page_beats));
        return null;
      end
      if (head.reads_prior && head.reads_done <= beat)
        fail($sformatf("write of %h before its prior beat was read (block %0d)", address, head.index));
      if (data !== head.writeback[beat]) begin
        for (int g = 0; g < GROUPS_PER_BEAT; g++)
          if (data[GROUP_BITS*g +: GROUP_BITS] !== head.writeback[beat][GROUP_BITS*g +: GROUP_BITS]) begin
            fail($sformatf("block %0d ue %0d cb %0d page beat %0d group %0d: wrote %h, expected %h", head.index,
                           head.ue, head.cb, beat, 15 * beat + g, data[GROUP_BITS*g +: GROUP_BITS],
                           head.writeback[beat][GROUP_BITS*g +: GROUP_BITS]));
            break;
          end
        if (data[511:510] !== 2'b00)
          fail($sformatf("block %0d page beat %0d: bits 511:510 are %b", head.index, beat, data[511:510]));
      end
      head.writes_done++;
      write_slices.push_back(head.slice);
      return head;
    endfunction

    function void dram_response(top_block b);
      progress();
      if (b == null)
        return;
      b.responses_done++;
      check_cleared(b);
    endfunction

    // COUNTERS
    // A reply's counters lie between what had certainly happened when its packet arrived and what had
    // happened by the time it left. A flush has waited for every earlier block, so it counts them all.
    function void check_counter(string name, int slot, longint value, longint low, longint high);
      if (value < low || value > high)
        fail($sformatf("reply %s = %0d, expected %0d to %0d", name, value, low, high));
      if (value < reply_floor[slot])
        fail($sformatf("reply %s = %0d went down from %0d", name, value, reply_floor[slot]));
      reply_floor[slot] = value;
    endfunction

    function void check_reply_counters(top_reply r, logic [255:0] beat);
      longint arrived;
      int low[3];
      int high[3];
      int done_low;
      int done_high;
      int bus_low;
      int bus_high;
      arrived = r.packet.first_cycle;
      foreach (low[i]) begin
        low[i] = 0;
        high[i] = 0;
      end
      foreach (packets[i]) begin
        top_packet p;
        bit certain;
        bit possible;
        p = packets[i];
        certain = p.index < r.packet.index && p.last_cycle >= 0 &&
                  (r.kind == TYPE_FLUSH || p.last_cycle <= arrived - 64);
        possible = p.first_cycle >= 0 && p.first_cycle <= cycle;
        if (p.header_error) begin
          low[0] += certain;
          high[0] += possible;
        end
        if (p.length_error) begin
          low[1] += certain;
          high[1] += possible;
        end
        if (p.page_error) begin
          low[2] += certain;
          high[2] += possible;
        end
      end
      done_low = 0;
      foreach (block_done_cycles[i])
        if (block_done_cycles[i] <= arrived - 16)
          done_low++;
      done_high = block_done_cycles.size();
      bus_low = 0;
      foreach (bus_error_cycles[i])
        if (bus_error_cycles[i] <= arrived - 16)
          bus_low++;
      bus_high = bus_error_cycles.size();
      check_counter("blocks_done", 0, beat[159:128], done_low, done_high);
      check_counter("header_errors", 1, beat[175:160], low[0], high[0]);
      check_counter("length_errors", 2, beat[191:176], low[1], high[1]);
      check_counter("page_errors", 3, beat[207:192], low[2], high[2]);
      check_counter("bus_errors", 4, beat[223:208], bus_low, bus_high);
    endfunction

    function void check_reply(logic [255:0] beat);
      top_reply r;
      counters_t zero;
      logic [255:0] want;
      if (replies.size() == 0) begin
        fail($sformatf("reply with no configuration packet pending: %h", beat[127:0]));
        return;
      end
      r = replies.pop_front();
      replies_seen++;
      zero = '{0, 0, 0, 0, 0};
      want = reply_beat(r.kind, r.ue_context, zero);
      if (beat[3:0] !== want[3:0] || beat[15:8] !== want[15:8] || beat[103:64] !== want[103:64] ||
          beat[127:112] !== want[127:112])
        fail($sformatf("reply to packet %0d: %h, expected %h", r.packet.index, beat[127:0], want[127:0]));
      check_reply_counters(r, beat);

      // A write has waited for the UE's blocks and a flush for every block before it
      foreach (blocks[i])
        if (blocks[i].index < r.packet.index && !blocks[i].cleared &&
            (r.kind == TYPE_FLUSH || (r.kind == TYPE_CONFIG_WRITE && blocks[i].ue == r.ue_context.ue)))
          fail($sformatf("reply to packet %0d (type %0d) before block %0d (ue %0d cb %0d) cleared", r.packet.index,
                         r.kind, blocks[i].index, blocks[i].ue, blocks[i].cb));
    endfunction

    // EGRESS
    function void egress_beat(int stream, logic [255:0] data, bit last, int id, int kind);
      top_block b;
      progress();
      if (kind == EGRESS_REPLY) begin
        if (stream != 0 || id != 0 || !last)
          fail($sformatf("reply on stream %0d id %0d last %0d", stream, id, last));
        check_reply(data);
        return;
      end
      if (kind != EGRESS_HEADER && kind != EGRESS_LLR) begin
        fail($sformatf("stream %0d: beat type %0d", stream, kind));
        return;
      end
      if (id / 2 != stream) begin
        fail($sformatf("stream %0d carries a beat of slice %0d", stream, id));
        return;
      end
      if (kind == EGRESS_HEADER) begin
        int found;
        if (slice_block[id] != null || slice_unknown[id])
          fail($sformatf("slice %0d: header before the last beat of its block", id));
        if (last)
          fail($sformatf("slice %0d: header beat with last", id));
        slice_block[id] = null;
        slice_unknown[id] = 0;
        found = -1;
        foreach (waiting[i])
          if (found < 0 && waiting[i].head === data)
            found = i;
        if (found < 0) begin
          fail($sformatf("slice %0d: header %h matches no block", id, data[127:0]));
          slice_unknown[id] = 1;
          return;
        end
        b = waiting[found];
        waiting.delete(found);
        b.slice = id;
        b.header_cycle = cycle;
        slice_block[id] = b;

        // A written-back block holds its in-flight entry until its last B response, and only 16 exist
        begin
          int holding;
          holding = 0;
          foreach (blocks[i])
            if (blocks[i].write_back && blocks[i].header_cycle > 0 && !blocks[i].cleared)
              holding++;
          if (holding > INFLIGHT_ENTRIES)
            fail($sformatf("slice %0d: block %0d started with %0d written-back blocks holding entries", id, b.index,
                           holding));
        end
        blocks_seen++;
        if (b.index <= slice_last_index[id])
          fail($sformatf("slice %0d: block %0d after block %0d", id, b.index, slice_last_index[id]));
        slice_last_index[id] = b.index;
        foreach (blocks[i])
          if (blocks[i].index < b.index && blocks[i].ue == b.ue && blocks[i].cb == b.cb && !blocks[i].cleared)
            fail($sformatf("block %0d (ue %0d cb %0d) left before block %0d of the same code block cleared", b.index,
                           b.ue, b.cb, blocks[i].index));
        if (b.stall_cycles > 0)
          stall_until[stream] = cycle + b.stall_cycles;
        return;
      end
      if (slice_unknown[id]) begin
        if (last)
          slice_unknown[id] = 0;
        return;
      end
      b = slice_block[id];
      if (b == null) begin
        fail($sformatf("slice %0d: LLR beat with no header", id));
        return;
      end
      if (data !== b.egress[b.beats_out]) begin
        for (int i = 0; i < EGRESS_LLRS; i++)
          if (data[8*i +: 8] !== b.egress[b.beats_out][8*i +: 8]) begin
            fail($sformatf("block %0d ue %0d cb %0d position %0d: %0d, expected %0d", b.index, b.ue, b.cb,
                           EGRESS_LLRS * b.beats_out + i, $signed(data[8*i +: 8]),
                           $signed(b.egress[b.beats_out][8*i +: 8])));
            break;
          end
      end
      if (measure) begin
        llr_cycles.push_back(cycle);
        llr_counts.push_back(b.ncb - EGRESS_LLRS * b.beats_out < EGRESS_LLRS ? b.ncb - EGRESS_LLRS * b.beats_out
                                                                             : EGRESS_LLRS);
      end
      b.beats_out++;
      if (last != (b.beats_out == b.egress.size()))
        fail($sformatf("block %0d: last %0d on LLR beat %0d of %0d", b.index, last, b.beats_out, b.egress.size()));
      if (last || b.beats_out == b.egress.size()) begin
        b.egress_done = 1;
        block_done_cycles.push_back(cycle);
        slice_block[id] = null;
        check_cleared(b);
      end
    endfunction

    // PACKETS
    function top_packet new_packet(int kind);
      top_packet p;
      p = new();
      p.kind = kind;
      p.index = packet_count++;
      return p;
    endfunction

    function void queue_packet(top_packet p);
      packets.push_back(p);
      ingress_queue.push_back(p);
    endfunction

    // Extra beats of a configuration packet are dropped and counted as a length error
    function void queue_config(int kind, int ue, logic [39:0] base, int length, int extra_beats);
      top_packet p;
      top_reply r;
      config_params_t c;
      logic [511:0] beat;
      c.ue = ue;
      c.plist_base = base;
      c.plist_len = length;
      p = new_packet(kind);
      beat = random_beat();
      beat[127:0] = encode_config_header(kind, c);
      beat[63:16] = $urandom();
      if (kind == TYPE_CONFIG_WRITE)
        beat[111:104] = $urandom();
      else
        beat[127:64] = {$urandom(), $urandom()};
      if (kind == TYPE_FLUSH)
        beat[15:8] = 0;
      p.beats.push_back(beat);
      for (int i = 0; i < extra_beats; i++)
        p.beats.push_back(random_beat());
      p.length_error = extra_beats > 0;
      if (kind == TYPE_CONFIG_WRITE) begin
        contexts[ue].plist_base = {base[39:6], 6'b0};
        contexts[ue].plist_len = length;
        if (length > 0) begin
          region_first.push_back(longint'(base >> 6));
          region_end.push_back(longint'(base >> 6) + (length + 7) / 8);
        end
      end
      r = new();
      r.kind = kind;
      r.ue_context = (kind == TYPE_FLUSH) ? contexts[0] : contexts[ue];
      r.packet = p;
      replies.push_back(r);
      queue_packet(p);
    endfunction

    // An illegal header, with beats behind it up to ingress_last
    function void queue_illegal(logic [127:0] header, int extra_beats);
      top_packet p;
      logic [511:0] beat;
      if (header_legal(header))
        fail("queue_illegal was given a legal header");
      p = new_packet(0);
      beat = random_beat();
      beat[127:0] = header;
      p.beats.push_back(beat);
      for (int i = 0; i < extra_beats; i++)
        p.beats.push_back(random_beat());
      p.header_error = 1;
      queue_packet(p);
    endfunction

    // A legal code block; beat_delta below zero sends a short packet, above zero a long one
    function top_block queue_block(block_params_t params, const ref byte llr[], input int beat_delta,
                                             input int stall_cycles);
      top_packet p;
      top_block b;
      block_model model;
      logic [511:0] llr_beats[];
      logic [511:0] prior[];
      logic [511:0] beat;
      int beats;
      bit page_error;

      p = new_packet(TYPE_CODE_BLOCK);
      model = new();
      model.set_header(encode_block_header(params));
      if (!header_legal(model.header))
        fail($sformatf("queue_block was given an illegal header %h", model.header));
      beats = llr_beat_count(params.e) + beat_delta;
      if (beats < 0)
        beats = 0;
      llr_beats = new[beats];
      foreach (llr_beats[i])
        llr_beats[i] = (i < llr_beat_count(params.e)) ? ingress_llr_beat(llr, i) : random_beat();
      model.set_llr_beats(llr_beats);

      b = new();
      b.index = p.index;
      b.ue = params.ue;
      b.cb = params.cb;
      b.ncb = params.ncb;
      b.stall_cycles = stall_cycles;
      b.page_beats = page_beat_count(params.ncb);
      page_error = params.cb >= contexts[params.ue].plist_len;
      if (!page_error) begin
        logic [39:0] list_address;
        logic [63:0] entry;
        list_address = plist_beat_address(contexts[params.ue].plist_base, params.cb);
        entry = plist_entry(memory[longint'(list_address >> 6)], params.cb);
        b.page = longint'(page_address(entry) >> 14);
        prior = new[b.page_beats];
        foreach (prior[i])
          prior[i] = reference.exists((b.page << 8) + i) ? reference[(b.page << 8) + i] : '0;
      end
      model.run(page_error, prior);
      b.head = model.egress_head;
      b.egress = model.egress;
      b.writeback = model.writeback;
      b.write_back = !page_error;
      b.reads_prior = model.prior_combined;
      if (b.write_back) begin
        foreach (b.writeback[i])
          reference[(b.page << 8) + i] = b.writeback[i];
        page_users[b.page].push_back(b);
      end

      beat = random_beat();
      beat[127:0] = model.header;
      p.beats.push_back(beat);
      foreach (llr_beats[i])
        p.beats.push_back(llr_beats[i]);
      p.length_error = model.length_error;
      p.page_error = page_error;
      p.block = b;
      blocks.push_back(b);
      waiting.push_back(b);
      queue_packet(p);
      return b;
    endfunction

    // IDLE
    function bit idle();
      if (ingress_queue.size() != 0 || driver_current != null)
        return 0;
      if (waiting.size() != 0 || replies.size() != 0)
        return 0;
      foreach (slice_block[s])
        if (slice_block[s] != null)
          return 0;
      foreach (blocks[i])
        if (!blocks[i].cleared)
          return 0;
      return 1;
    endfunction

    function void report_pending();
      $display("pending: %0d packets to send, %0d headers, %0d replies", ingress_queue.size(), waiting.size(),
               replies.size());
      foreach (blocks[i])
        if (!blocks[i].cleared)
          $display("  block %0d ue %0d cb %0d slice %0d: egress %0d of %0d, reads %0d, writes %0d, responses %0d of %0d",
                   blocks[i].index, blocks[i].ue, blocks[i].cb, blocks[i].slice, blocks[i].beats_out,
                   blocks[i].egress.size(), blocks[i].reads_done, blocks[i].writes_done, blocks[i].responses_done,
                   blocks[i].page_beats);
    endfunction
  endclass

  top_scoreboard scoreboard;

endpackage
