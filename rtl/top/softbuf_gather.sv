// Write-back gather of one slice: groups two at a time into 15-group DRAM beats.
module softbuf_gather
  import harq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // SLICE
  input  logic              wb_valid,
  output logic              wb_ready,
  input  logic [67:0]       wb_data,
  input  logic              wb_last,
  input  logic              wb_one,

  // BLOCK AT THE WRITE-BACK POINTER
  input  logic              block_valid,
  input  logic              block_discard,      // page error: the groups are dropped
  output logic              block_done,

  // BEAT TO THE WRITER
  output logic              beat_ready,
  output logic              beat_final,
  output logic [4:0]        beat_used,
  output logic [17:0][33:0] beat_groups,
  output logic [7:0]        beat_index,
  input  logic              beat_issue
);

  // Groups shift in at the top, two a transfer. The transfer at the source
  // stands above them as places 16 and 17, so a beat can be completed by it
  // and leave in the cycle that it is taken; the oldest group of the beat is
  // at place 18 - beat_used.
  localparam int PLACES = 16;

  // INPUT STAGE
  // The slice sits across the band, so its outputs only load a register here,
  // and the gather works from that register a cycle later.
  logic        pipe_valid;
  logic [67:0] pipe_data;
  logic        pipe_last;
  logic        pipe_one;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipe_valid <= 1'b0;
    else
      pipe_valid <= wb_valid && wb_ready;
  end

  always_ff @(posedge clk) begin
    pipe_data <= wb_data;
    pipe_last <= wb_last;
    pipe_one <= wb_one;
  end

  // PARK
  // Holds the one transfer that can arrive while the gather cannot take it:
  // the first of the next block, or one behind a full beat.
  logic        park_valid;
  logic [67:0] park_data;
  logic        park_last;
  logic        park_one;
  logic        park_load;
  logic        park_valid_next;

  logic        source_valid;
  logic [67:0] source_data;
  logic        source_last;
  logic        source_one;

  assign source_valid = park_valid || pipe_valid;
  assign source_data = park_valid ? park_data : pipe_data;
  assign source_last = park_valid ? park_last : pipe_last;
  assign source_one = park_valid ? park_one : pipe_one;

  // STATE
  logic [PLACES-1:0][33:0] groups;
  logic [4:0]  used;
  logic        ending;            // the block's last transfer has been taken
  logic [4:0]  pads;              // zero groups at the top after the last transfer
  logic        gated_clk;

  logic        keep;
  logic        drop;
  logic        consume;
  logic        take;
  logic        flush;
  logic        shift;
  logic        pad_high;
  logic        discard_done;
  logic        keep_done;
  logic        through;           // the source completes the beat
  logic        through_armed;     // 13 or 14 groups held, more to come
  logic        through_final;
  logic        ready_held;
  logic        final_held;
  logic [4:0]  used_next;
  logic        ending_next;
  logic [4:0]  pads_next;

  assign keep = block_valid && !block_discard;
  assign drop = block_valid && block_discard;

  // A transfer is taken with two places free, or at a beat's issue, which
  // frees fifteen.
  assign consume = source_valid && (drop || (keep && !ending && (used <= 5'(PLACES - 2) || beat_issue)));
  assign take = consume && keep;
  assign flush = keep && ending && (used < 5'd15) && (used > pads);
  assign shift = take || flush;
  assign pad_high = source_last && source_one;

  assign discard_done = consume && drop && source_last;
  assign keep_done = beat_issue && beat_final;
  assign block_done = discard_done || keep_done;

  assign used_next = used + (shift ? 5'd2 : 5'd0) - (beat_issue ? 5'd15 : 5'd0);
  assign ending_next = ending || (take && source_last);
  assign pads_next = (take && source_last) ? {4'd0, source_one} : (flush ? pads + 5'd2 : pads);

  assign park_load = pipe_valid && (park_valid ? consume : !consume);
  assign park_valid_next = park_valid ? (!consume || pipe_valid) : (pipe_valid && !consume);

  // BEAT TO THE WRITER
  // A beat of stored groups alone is known a cycle ahead; one that the source
  // completes is seen in its own cycle.
  assign through = through_armed && source_valid;
  assign through_final = source_last && (used == 5'd13 || source_one);

  assign beat_ready = ready_held || through;
  assign beat_final = through ? through_final : final_held;
  assign beat_used = used + 5'd2;
  assign beat_groups = {(pad_high ? 34'd0 : source_data[67:34]), source_data[33:0], groups};

  // GROUP REGISTER
  clock_gate u_gate (
    .clk        (clk),
    .enable     (shift || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PLACES - 2; p++)
      groups[p] <= groups[p + 2];
    groups[PLACES - 2] <= flush ? 34'd0 : source_data[33:0];
    groups[PLACES - 1] <= (flush || pad_high) ? 34'd0 : source_data[67:34];
  end

  // PARK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      park_valid <= 1'b0;
    else
      park_valid <= park_valid_next;
  end

  always_ff @(posedge clk) begin
    if (park_load) begin
      park_data <= pipe_data;
      park_last <= pipe_last;
      park_one <= pipe_one;
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 5'd0;
      ending <= 1'b0;
      pads <= 5'd0;
      beat_index <= 8'd0;
    end else if (keep_done) begin
      used <= 5'd0;
      ending <= 1'b0;
      pads <= 5'd0;
      beat_index <= 8'd0;
    end else begin
      used <= used_next;
      ending <= ending_next;
      pads <= pads_next;
      if (beat_issue)
        beat_index <= beat_index + 8'd1;
    end
  end

  // BEAT STATE FOR THE NEXT CYCLE
  // Kept in registers, so that the writer's choice starts close to registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
      final_held <= 1'b0;
      through_armed <= 1'b0;
    end else begin
      ready_held <= keep && !keep_done && (used_next >= 5'd15);
      final_held <= !keep_done && ending_next && (used_next - 5'd15 <= pads_next);
      through_armed <= keep && !keep_done && !ending_next && (used_next == 5'd13 || used_next == 5'd14);
    end
  end

  // READY FOR THE NEXT CYCLE
  // A transfer may be on its way in this cycle. The slice may send again only if
  // the park will be empty when that one arrives, or if the gather is sure to
  // take the one that is waiting.
  logic       sure_to_take;
  logic [1:0] waiting;

  assign sure_to_take = !block_done && block_valid && !ending_next && (block_discard || used_next <= 5'(PLACES - 2));
  assign waiting = {1'b0, park_valid_next} + {1'b0, wb_ready};

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_ready <= 1'b0;
    else
      wb_ready <= (waiting == 2'd0) || (waiting == 2'd1 && sure_to_take);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pipe_valid && park_valid && !consume))
        else $error("write-back transfer arrived with the park full");
    end
  end

endmodule
