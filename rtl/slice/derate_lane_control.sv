// Pass decision of one packer lane: its segment, slot mask, word and the next row state.
module derate_lane_control (
  input  logic [1:0]  position,            // lane place in its row
  input  logic [2:0]  length,              // lanes of the row: 1, 2 or 4
  input  logic        last,                // lane is the row's last
  input  logic        active,
  input  logic        ordered,
  input  logic        repetition,
  input  logic [3:0]  offset,              // lane of the next position in its word
  input  logic [2:0]  bank,
  input  logic [7:0]  address,
  input  logic [14:0] distance,            // positions before the next jump, 0 while it waits for a flush
  input  logic        before_filler,
  input  logic [6:0]  consumed,            // LLRs of the row already placed in this beat
  input  logic [6:0]  remaining,           // LLRs of the row left in this beat
  input  logic        ends,                // the row's run ends in this beat
  input  logic        flush,
  input  logic        carry,               // the carry word holds LLRs
  input  logic        carry_full,          // it holds every lane below offset
  input  logic [3:0]  fill_offset,
  input  logic [2:0]  fill_bank,
  input  logic [7:0]  fill_address,
  input  logic [14:0] fill_distance,
  input  logic [3:0]  wrap_offset,
  input  logic [2:0]  wrap_bank,
  input  logic [7:0]  wrap_address,
  input  logic [14:0] wrap_distance,
  input  logic        wrap_before_filler,
  output logic        emit,
  output logic        needs_read,                 // the word needs a read-add-write
  output logic [2:0]  word_bank,
  output logic [7:0]  word_address,
  output logic [15:0] mask,
  output logic [3:0]  rotation,
  output logic        carry_write,
  output logic        take_upper,
  output logic [3:0]  next_offset,
  output logic [2:0]  next_bank,
  output logic [7:0]  next_address,
  output logic [14:0] next_distance,
  output logic        next_before_filler,
  output logic [6:0]  next_consumed,
  output logic [6:0]  next_remaining,
  output logic        next_flush,
  output logic        next_carry,
  output logic        next_carry_full,
  output logic        done
);

  // Bank and address of the word delta words ahead (delta 0 to 4)
  function automatic logic [10:0] word_step(input logic [2:0] from_bank, input logic [7:0] from_address, input logic [2:0] delta);
    logic [3:0] sum;
    sum = {1'b0, from_bank} + {1'b0, delta};
    if (sum >= 4'd7)
      word_step = {sum[2:0] - 3'd7, from_address + 8'd1};
    else
      word_step = {sum[2:0], from_address};
  endfunction

  // ACTION
  logic flushing;
  logic moving;
  logic jump;
  logic forced;

  assign flushing = active && flush;
  assign moving = active && !flush && remaining != 7'd0;
  assign jump = distance[14:7] == 8'd0 && distance[6:0] <= remaining;
  assign forced = jump || ends || ordered;

  // SEGMENT
  // Index i of the row's LLRs in this beat lands at position k - consumed + i; the packers
  // rotate by that position modulo 16, and word 0 of the row is the word of index 0.
  logic [6:0] stop;
  logic [7:0] difference;
  logic [3:0] base;
  logic [7:0] word_end;
  logic [7:0] row_end;
  logic [7:0] stop_wide;

  assign stop = jump ? consumed + distance[6:0] : consumed + remaining;
  assign difference = {4'd0, offset} - {1'b0, consumed};
  assign rotation = difference[3:0];
  assign base = difference[7:4];
  assign word_end = {2'd0, position, 4'd0} + 8'd16 - {4'd0, rotation};
  assign row_end = {1'b0, length, 4'd0} - {4'd0, rotation};
  assign stop_wide = {1'b0, stop};

  // LANE WORD
  // A closed word is whole when the segment covers it from its first lane; for the row's
  // first lane that also needs the carry to hold every lane below the rotation.
  logic       closed;
  logic       filled;
  logic       whole;
  logic [3:0] delta;
  logic [7:0] segment_start;

  assign closed = word_end <= stop_wide;
  assign filled = (position == 2'd0 && carry) || ({1'b0, consumed} < word_end && word_end < stop_wide + 8'd16);
  assign delta = base + {2'd0, position};
  assign segment_start = {1'b0, consumed} + {4'd0, rotation};

  always_comb begin
    if (position == 2'd0)
      whole = closed && consumed == 7'd0 && (rotation == 4'd0 || carry_full);
    else
      whole = closed && segment_start <= {2'd0, position, 4'd0};
  end

  assign needs_read = repetition || flushing || !whole;

  // A flush writes the row's current word, which is its carry word
  always_comb begin
    emit = 1'b0;
    if (flushing)
      emit = position == 2'd0;
    else if (moving)
      emit = filled && (closed || forced);
    {word_bank, word_address} = word_step(bank, address, flushing ? 3'd0 : delta[2:0]);
  end

  // SLOT MASK
  // Slot j of the lane is index 16 * position + j of the row
  logic [7:0] mask_low;
  logic [7:0] mask_high;
  logic [4:0] low_lane;
  logic [4:0] high_lane;

  assign mask_low = {1'b0, consumed} - {2'd0, position, 4'd0};
  assign mask_high = stop_wide - {2'd0, position, 4'd0};
  assign low_lane = mask_low[7] ? 5'd0 : mask_low > 8'd16 ? 5'd16 : mask_low[4:0];
  assign high_lane = mask_high[7] ? 5'd0 : mask_high > 8'd16 ? 5'd16 : mask_high[4:0];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      mask[j] = moving && 5'(j) >= low_lane && 5'(j) < high_lane;
    end
  end

  // CARRY
  // The carry is the row's last word when it is left open, else the part past it (upper lanes).
  logic       last_closed;
  logic       upper_filled;
  logic       last_filled;
  logic       carry_next;
  logic [3:0] carry_delta;

  assign last_closed = row_end <= stop_wide;
  assign take_upper = flushing || last_closed || forced;
  assign upper_filled = stop_wide > row_end;
  assign last_filled = (length == 3'd1 && carry) || ({1'b0, consumed} < row_end && row_end < stop_wide + 8'd16);
  assign carry_next = take_upper ? upper_filled : last_filled;
  assign carry_delta = base + {1'b0, length};
  assign carry_write = active && last && (moving || flushing);

  logic carry_full_next;

  always_comb begin
    if (jump)
      carry_full_next = 1'b0;
    else if (take_upper)
      carry_full_next = segment_start <= {1'b0, length, 4'd0};
    else
      carry_full_next = consumed == 7'd0 && (rotation == 4'd0 || carry_full);
  end

  // NEXT ROW STATE
  // The word steps of every case are formed from the row state alone, beside the segment
  // arithmetic that picks one of them.
  logic [7:0]  advance_sum;
  logic [10:0] step_advance;
  logic [10:0] step_upper;
  logic [10:0] step_last;

  assign advance_sum = {4'd0, offset} + {1'b0, remaining};
  assign step_advance = word_step(bank, address, advance_sum[6:4]);
  assign step_upper = word_step(bank, address, carry_delta[2:0]);
  assign step_last = word_step(bank, address, carry_delta[2:0] - 3'd1);

  // A jump that leaves a carry moves the row to the carry word and waits there, with
  // distance 0, until the flush pass takes the jump.
  logic        take_jump;
  logic [3:0]  target_offset;
  logic [2:0]  target_bank;
  logic [7:0]  target_address;
  logic [14:0] target_distance;
  logic        target_before;

  assign take_jump = flushing ? distance == 15'd0 : moving && jump && !carry_next;
  assign target_offset = before_filler ? fill_offset : wrap_offset;
  assign target_bank = before_filler ? fill_bank : wrap_bank;
  assign target_address = before_filler ? fill_address : wrap_address;
  assign target_distance = before_filler ? fill_distance : wrap_distance;
  assign target_before = before_filler ? 1'b0 : wrap_before_filler;

  always_comb begin
    next_offset = offset;
    next_bank = bank;
    next_address = address;
    next_distance = distance;
    next_before_filler = before_filler;
    next_consumed = consumed;
    next_remaining = remaining;
    next_flush = flush;
    next_carry = carry;
    next_carry_full = carry_full;
    if (flushing) begin
      next_flush = 1'b0;
      next_carry = 1'b0;
      next_carry_full = 1'b0;
    end
    else if (moving) begin
      next_consumed = stop;
      next_carry = carry_next;
      next_carry_full = carry_full_next;
      next_flush = (jump || ordered) && carry_next;
      if (jump) begin
        next_remaining = remaining - distance[6:0];
        next_distance = 15'd0;
        {next_bank, next_address} = take_upper ? step_upper : step_last;
      end
      else begin
        next_remaining = 7'd0;
        next_offset = advance_sum[3:0];
        {next_bank, next_address} = step_advance;
        next_distance = distance - {8'd0, remaining};
      end
    end
    if (take_jump) begin
      next_offset = target_offset;
      next_bank = target_bank;
      next_address = target_address;
      next_distance = target_distance;
      next_before_filler = target_before;
    end
  end

  // A jump or an ordered pass always ends with one more pass of the row, which flushes the
  // carry or finds nothing left; this keeps the flush out of the done path.
  always_comb begin
    if (moving)
      done = !jump && !ordered;
    else if (flushing)
      done = remaining == 7'd0;
    else
      done = 1'b1;
  end

endmodule
