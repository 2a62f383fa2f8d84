// Egress words of one slice, held in the beat halves that they will leave in.
module egress_word_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [127:0] word_data,
  input  logic         word_first,
  input  logic         word_last,
  output logic         beat_valid,
  input  logic         beat_take,        // the beat leaves at this edge
  output logic [127:0] beat_low,
  output logic [127:0] beat_high,
  output logic         beat_single,      // header or odd last word: the upper half is not part of the beat
  output logic         beat_header,
  output logic         beat_last
);

  // A low word (a header or an even LLR word) waits in the low half, or in
  // the extra entry while an earlier beat still holds the low half. An odd
  // LLR word always goes to the high half, next to its low word.
  logic         low_valid;
  logic [127:0] low_data;
  logic         low_first;
  logic         low_last;
  logic         high_valid;
  logic [127:0] high_data;
  logic         high_last;
  logic         extra_valid;
  logic [127:0] extra_data;
  logic         extra_first;
  logic         extra_last;
  logic         expect_high;             // the next word is an odd LLR word
  logic         push;
  logic         push_low;
  logic         push_high;
  logic         low_move;
  logic         low_valid_next;
  logic         high_valid_next;
  logic         extra_valid_next;
  logic         expect_high_next;

  // BEAT
  assign beat_single = low_first || low_last;
  assign beat_valid = low_valid && (beat_single || high_valid);
  assign beat_low = low_data;
  assign beat_high = high_data;
  assign beat_header = low_first;
  assign beat_last = !low_first && (low_last || high_last);

  // PLACEMENT
  assign push = word_valid && word_ready;
  assign push_low = push && !expect_high;
  assign push_high = push && expect_high;
  assign low_move = beat_take && extra_valid;

  assign low_valid_next = beat_take ? extra_valid || push_low : low_valid || push_low;
  assign extra_valid_next = beat_take ? extra_valid && push_low : extra_valid || (push_low && low_valid);
  assign high_valid_next = (high_valid && !(beat_take && !beat_single)) || push_high;
  assign expect_high_next = push ? !expect_high && !word_first && !word_last : expect_high;

  // Ready only while the next word has its place: the high half for an odd
  // LLR word, else the extra entry, which is free whenever the low half is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      extra_valid <= 1'b0;
      expect_high <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      low_valid <= low_valid_next;
      high_valid <= high_valid_next;
      extra_valid <= extra_valid_next;
      expect_high <= expect_high_next;
      word_ready <= expect_high_next ? !high_valid_next : !extra_valid_next;
    end
  end

  // HALVES AND EXTRA ENTRY
  // Each takes the bus in every cycle that it may receive a word, so the
  // late eg_valid drives no enable.
  always_ff @(posedge clk) begin
    if (!low_valid || beat_take) begin
      low_data <= low_move ? extra_data : word_data;
      low_first <= low_move ? extra_first : word_first;
      low_last <= low_move ? extra_last : word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (expect_high && word_ready) begin
      high_data <= word_data;
      high_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!extra_valid || beat_take) begin
      extra_data <= word_data;
      extra_first <= word_first;
      extra_last <= word_last;
    end
  end

endmodule
