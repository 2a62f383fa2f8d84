module slice_pf_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         st_idle,
  input  logic         st_combining,
  input  logic         pf_credit,
  input  int           headers_taken,
  output logic         pf_valid,
  output logic [509:0] pf_data,
  output int           errors
);

  localparam int SLOTS = 64;

  slice_block  queue[$];                // blocks with prior, in the slice's order
  slice_random random;
  longint      cycle;
  longint      last_beat;
  longint      eligible_cycle;
  int          beat_index;
  int          credits;
  int          beats_sent;
  bit          combining_since_last;
  bit          enabled;                 // st_idle has risen since reset
  int          pause;

  // settings of the running test
  int          latency;                 // cycles from a block's assignment to its first beat
  int          late_percent;            // chance of holding back a beat that may go
  int          pause_percent;           // chance of a pause of up to pause_max cycles
  int          pause_max;

  initial begin
    cycle = 0;
    errors = 0;
    credits = SLOTS;
    beats_sent = 0;
    enabled = 0;
    latency = 0;
    late_percent = 0;
    pause_percent = 0;
    pause_max = 0;
    pause = 0;
    beat_index = 0;
    last_beat = -100;
    eligible_cycle = -1;
    combining_since_last = 0;
    pf_valid = 0;
    pf_data = '0;
  end

  function void seed(int value);
    random = new(value, 22);
  endfunction

  function void push(slice_block block);
    if (block.prior_follows)
      queue.push_back(block);
  endfunction

  function void flush();
    queue.delete();
    beat_index = 0;
    eligible_cycle = -1;
    pause = 0;
  endfunction

  function bit busy();
    return queue.size() != 0;
  endfunction

  function bit all_credits();
    return credits == SLOTS;
  endfunction

  // SPACING
  // A beat may follow the last one after 4 cycles, or after 8 if st_combining was high in any
  // cycle from the last beat up to this one.
  function bit spacing_allows();
    longint gap;
    gap = cycle - last_beat;
    if (gap < 4)
      return 0;
    if (combining_since_last && gap < 8)
      return 0;
    return 1;
  endfunction

  always @(negedge clk) begin
    bit send;
    slice_block block;

    cycle++;

    if (!rst_n || !armed) begin
      enabled = 0;
      credits = SLOTS;
      last_beat = -100;
      combining_since_last = 0;
      pf_valid <= 0;
      pf_data <= 510'(random.bits512());
    end
    else begin
      // CREDITS
      if (pf_credit === 1'b1) begin
        credits++;
        if (credits > SLOTS) begin
          $display("BENCH FAIL pf: pf_credit returned a slot that was never used (%0d credits)", credits);
          $error("credit overflow");
          errors++;
          credits = SLOTS;
        end
      end

      if (st_idle === 1'b1)
        enabled = 1;
      if (st_combining)
        combining_since_last = 1;

      // BEAT
      send = 0;
      if (enabled && queue.size() != 0) begin
        block = queue[0];
        if (headers_taken >= block.index && eligible_cycle < 0)
          eligible_cycle = cycle;

        if (pause > 0)
          pause--;
        else if (eligible_cycle >= 0 && credits > 0 && spacing_allows()) begin
          if (beat_index != 0 || cycle >= eligible_cycle + longint'(latency)) begin
            if (random.chance(pause_percent))
              pause = random.range(1, pause_max);
            else
              send = !random.chance(late_percent);
          end
        end
      end

      if (send) begin
        pf_valid <= 1;
        pf_data <= block.prior[beat_index];
        credits--;
        beats_sent++;
        last_beat = cycle;
        combining_since_last = st_combining;
        beat_index++;
        if (beat_index == block.prior.size()) begin
          void'(queue.pop_front());
          beat_index = 0;
          eligible_cycle = -1;
        end
      end
      else begin
        pf_valid <= 0;
        pf_data <= 510'(random.bits512());
      end
    end
  end

endmodule
