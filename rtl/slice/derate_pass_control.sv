// Row states and pass sequencing of the de-rate matcher.
module derate_pass_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [16:0]      e_len,               // valid from the cycle after start
  input  logic             qm1,
  input  logic             qm2,
  input  logic             qm4,
  input  logic             qm6,
  input  logic             qm8,
  input  logic             repetition,
  input  logic             ordered,
  input  logic [3:0]       fill_offset,
  input  logic [2:0]       fill_bank,
  input  logic [7:0]       fill_address,
  input  logic [14:0]      fill_distance,
  input  logic [3:0]       wrap_offset,
  input  logic [2:0]       wrap_bank,
  input  logic [7:0]       wrap_address,
  input  logic [14:0]      wrap_distance,
  input  logic             wrap_before_filler,
  input  logic             row_load,
  input  logic [2:0]       row_slot,
  input  logic [3:0]       row_offset,
  input  logic [2:0]       row_bank,
  input  logic [7:0]       row_address,
  input  logic [14:0]      row_distance,
  input  logic             row_before_filler,
  input  logic             setup_ready,
  input  logic             advance,
  input  logic             scheduler_idle,
  output logic             busy,
  output logic             done,
  output logic             pass_valid,
  output logic             pass_clear,          // zero every carry word
  output logic             pass_half,           // rows 4 to 7 on the lanes
  output logic             pass_beat,           // the pass reads the beat on beat_data
  output logic             pass_last,           // the beat's last pass
  output logic [3:0]       pass_emit,
  output logic [3:0]       pass_read,
  output logic [3:0][2:0]  pass_bank,
  output logic [3:0][7:0]  pass_address,
  output logic [3:0][15:0] pass_mask,
  output logic [3:0][3:0]  pass_rotation,
  output logic [3:0]       pass_head,
  output logic [3:0]       pass_carry_write,
  output logic [3:0]       pass_take_upper,
  output logic [3:0][7:0]  pass_split          // row split source of each lane
);

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_SETUP,
    PASS_RUN,
    PASS_FLUSH,
    PASS_DRAIN,
    PASS_DONE
  } pass_state_t;

  pass_state_t state;
  logic        half;
  logic [2:0]  order_row;
  logic [16:0] context_remaining;         // E - 64b for the beat b in hand
  logic [1:0]  context_phase;             // b mod 3, the row phase of qm 6

  // ROW STATES
  logic [7:0][3:0]  row_offset_q;
  logic [7:0][2:0]  row_bank_q;
  logic [7:0][7:0]  row_address_q;
  logic [7:0][14:0] row_distance_q;
  logic [7:0]       row_before_q;
  logic [7:0][6:0]  row_consumed_q;
  logic [7:0][6:0]  row_remaining_q;
  logic [7:0]       row_ends_q;
  logic [7:0]       row_flush_q;
  logic [7:0]       row_carry_q;
  logic [7:0]       row_carry_full_q;

  // ROW COUNTS
  // Every beat but the last gives each row its full count; the last beat's counts are found
  // once per block. Under qm 6 row i starts at lane (i - 4b) mod 6, which takes 11 lanes for
  // the residues 0 to 3 and 10 for 4 and 5.
  function automatic logic [3:0] six_residue(input logic [2:0] row, input logic [1:0] beat_phase);
    logic [3:0] shifted;
    shifted = {1'b0, row} + (beat_phase == 2'd1 ? 4'd2 : beat_phase == 2'd2 ? 4'd4 : 4'd0);
    six_residue = shifted >= 4'd6 ? shifted - 4'd6 : shifted;
  endfunction

  function automatic logic [6:0] full_count(input logic [2:0] slot, input logic [1:0] beat_phase,
                                            input logic one, input logic two, input logic four, input logic six);
    if (one)
      full_count = slot == 3'd0 ? 7'd64 : 7'd0;
    else if (two)
      full_count = (slot == 3'd0 || slot == 3'd2) ? 7'd32 : 7'd0;
    else if (four)
      full_count = slot < 3'd4 ? 7'd16 : 7'd0;
    else if (six)
      full_count = slot > 3'd5 ? 7'd0 : six_residue(slot, beat_phase) <= 4'd3 ? 7'd11 : 7'd10;
    else
      full_count = 7'd8;
  endfunction

  logic [6:0]      limit_now;
  logic [3:0]      sixth_now;
  logic [6:0]      last_limit;             // LLRs of the last beat
  logic [10:0]     last_beat_index;
  logic [3:0]      last_sixth;             // last_limit div 6
  logic [2:0]      last_six_rest;          // last_limit mod 6
  logic [1:0]      last_phase;
  logic [4:0]      index_digits;
  logic [7:0][6:0] last_candidate;
  logic [7:0][6:0] last_count;
  logic [7:0]      last_ends;
  logic [16:0]     next_context;
  logic [1:0]      next_phase;
  logic            next_is_last;
  logic            last_beat;
  logic [7:0][6:0] next_count;
  logic [7:0]      next_ends;

  // (x * 43) >> 8 is x div 6 for x below 70
  assign limit_now = e_len[5:0] == 6'd0 ? 7'd64 : {1'b0, e_len[5:0]};
  assign sixth_now = 4'((14'(limit_now) * 14'd43) >> 8);

  // Registered during setup, a cycle ahead of the counts
  always_ff @(posedge clk) begin
    if (state == PASS_SETUP) begin
      last_limit <= limit_now;
      last_beat_index <= 11'((e_len - 17'd1) >> 6);
      last_sixth <= sixth_now;
      last_six_rest <= 3'(limit_now - {sixth_now, 2'd0} - {1'b0, sixth_now, 1'b0});
    end
  end

  // Sums of two-bit digits give the beat index modulo 3
  always_comb begin
    index_digits = 5'd0;
    for (int i = 0; i < 6; i++) begin
      index_digits = index_digits + {3'd0, 2'(last_beat_index >> (2 * i))};
    end
    last_phase = 2'(index_digits % 5'd3);
    for (int r = 0; r < 8; r++) begin
      if (qm1)
        last_candidate[r] = r == 0 ? last_limit : 7'd0;
      else if (qm2)
        last_candidate[r] = r == 0 ? (last_limit + 7'd1) >> 1 : r == 2 ? last_limit >> 1 : 7'd0;
      else if (qm4)
        last_candidate[r] = r < 4 ? 7'((last_limit + 7'd3 - 7'(r)) >> 2) : 7'd0;
      else if (qm6)
        last_candidate[r] = r > 5 ? 7'd0 : {3'd0, last_sixth} + {6'd0, six_residue(3'(r), last_phase) < {1'b0, last_six_rest}};
      else
        last_candidate[r] = 7'((last_limit + 7'd7 - 7'(r)) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS_SETUP) begin
      for (int r = 0; r < 8; r++) begin
        last_count[r] <= last_candidate[r];
        last_ends[r] <= last_candidate[r] < full_count(3'(r), last_phase, qm1, qm2, qm4, qm6);
      end
    end
  end

  assign next_context = context_remaining - 17'd64;
  assign next_phase = context_phase == 2'd2 ? 2'd0 : context_phase + 2'd1;
  assign next_is_last = context_remaining <= 17'd128;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (state != PASS_SETUP && last_beat) begin
        next_count[r] = 7'd0;
        next_ends[r] = 1'b0;
      end
      else if (state == PASS_SETUP ? e_len <= 17'd64 : next_is_last) begin
        next_count[r] = last_count[r];
        next_ends[r] = last_ends[r];
      end
      else begin
        next_count[r] = full_count(3'(r), state == PASS_SETUP ? 2'd0 : next_phase, qm1, qm2, qm4, qm6);
        next_ends[r] = 1'b0;
      end
    end
  end

  // LANE MAPPING
  // The group on the lanes is registered with its lane slots and activity, ahead of the
  // row-state multiplexers. Lane u only ever holds row slot u or u + 4, or under qm 1 and 2
  // slot 0 or 2, so each slot is registered as a one-hot pick among those.
  logic            in_run;
  logic            in_flush;
  logic            ordered_pass;
  logic            group_half;
  logic [3:0]      lane_pick_low;          // slot u
  logic [3:0]      lane_pick_high;         // slot u + 4
  logic [3:1]      lane_pick_zero;         // slot 0
  logic            lane_pick_two;          // slot 2, lane 3
  logic [3:0][1:0] lane_position;
  logic [2:0]      lane_length;
  logic [3:0]      lane_last;
  logic [3:0]      lane_head;
  logic [3:0]      lane_active;

  assign in_run = state == PASS_RUN;
  assign in_flush = state == PASS_FLUSH;
  assign lane_length = qm1 ? 3'd4 : qm2 ? 3'd2 : 3'd1;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (qm1)
        lane_position[u] = 2'(u);
      else if (qm2)
        lane_position[u] = {1'b0, 1'(u)};
      else
        lane_position[u] = 2'd0;
      lane_head[u] = lane_position[u] == 2'd0;
      lane_last[u] = {1'b0, lane_position[u]} == lane_length - 3'd1;
    end
  end

  // LANES
  logic [3:0]       lane_emit;
  logic [3:0]       lane_read;
  logic [3:0][2:0]  lane_bank;
  logic [3:0][7:0]  lane_address;
  logic [3:0][15:0] lane_mask;
  logic [3:0][3:0]  lane_rotation;
  logic [3:0]       lane_carry_write;
  logic [3:0]       lane_take_upper;
  logic [3:0][3:0]  lane_next_offset;
  logic [3:0][2:0]  lane_next_bank;
  logic [3:0][7:0]  lane_next_address;
  logic [3:0][14:0] lane_next_distance;
  logic [3:0]       lane_next_before;
  logic [3:0][6:0]  lane_next_consumed;
  logic [3:0][6:0]  lane_next_remaining;
  logic [3:0]       lane_next_flush;
  logic [3:0]       lane_next_carry;
  logic [3:0]       lane_next_carry_full;
  logic [3:0]       lane_done;

  // LANE ROW STATES
  typedef struct packed {
    logic [3:0]  offset;
    logic [2:0]  bank;
    logic [7:0]  address;
    logic [14:0] distance;
    logic        before_filler;
    logic [6:0]  consumed;
    logic [6:0]  remaining;
    logic        ends;
    logic        flush;
    logic        carry;
    logic        carry_full;
  } row_state_t;

  row_state_t [7:0] row_state;
  row_state_t [3:0] lane_state;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_state[r].offset = row_offset_q[r];
      row_state[r].bank = row_bank_q[r];
      row_state[r].address = row_address_q[r];
      row_state[r].distance = row_distance_q[r];
      row_state[r].before_filler = row_before_q[r];
      row_state[r].consumed = row_consumed_q[r];
      row_state[r].remaining = row_remaining_q[r];
      row_state[r].ends = row_ends_q[r];
      row_state[r].flush = row_flush_q[r];
      row_state[r].carry = row_carry_q[r];
      row_state[r].carry_full = row_carry_full_q[r];
    end
    for (int u = 0; u < 4; u++) begin
      lane_state[u] = ({$bits(row_state_t){lane_pick_low[u]}} & row_state[u])
                    | ({$bits(row_state_t){lane_pick_high[u]}} & row_state[u + 4]);
    end
    for (int u = 1; u < 4; u++) begin
      lane_state[u] = lane_state[u] | ({$bits(row_state_t){lane_pick_zero[u]}} & row_state[0]);
    end
    lane_state[3] = lane_state[3] | ({$bits(row_state_t){lane_pick_two}} & row_state[2]);
  end

  for (genvar u = 0; u < 4; u++) begin : g_lane
    derate_lane_control u_lane (
      .position          (lane_position[u]),
      .length            (lane_length),
      .last              (lane_last[u]),
      .active            (lane_active[u]),
      .ordered           (ordered_pass),
      .repetition        (repetition),
      .offset            (lane_state[u].offset),
      .bank              (lane_state[u].bank),
      .address           (lane_state[u].address),
      .distance          (lane_state[u].distance),
      .before_filler     (lane_state[u].before_filler),
      .consumed          (lane_state[u].consumed),
      .remaining         (lane_state[u].remaining),
      .ends              (lane_state[u].ends),
      .flush             (lane_state[u].flush),
      .carry             (lane_state[u].carry),
      .carry_full        (lane_state[u].carry_full),
      .fill_offset       (fill_offset),
      .fill_bank         (fill_bank),
      .fill_address      (fill_address),
      .fill_distance     (fill_distance),
      .wrap_offset       (wrap_offset),
      .wrap_bank         (wrap_bank),
      .wrap_address      (wrap_address),
      .wrap_distance     (wrap_distance),
      .wrap_before_filler(wrap_before_filler),
      .emit              (lane_emit[u]),
      .needs_read        (lane_read[u]),
      .word_bank         (lane_bank[u]),
      .word_address      (lane_address[u]),
      .mask              (lane_mask[u]),
      .rotation          (lane_rotation[u]),
      .carry_write       (lane_carry_write[u]),
      .take_upper        (lane_take_upper[u]),
      .next_offset       (lane_next_offset[u]),
      .next_bank         (lane_next_bank[u]),
      .next_address      (lane_next_address[u]),
      .next_distance     (lane_next_distance[u]),
      .next_before_filler(lane_next_before[u]),
      .next_consumed     (lane_next_consumed[u]),
      .next_remaining    (lane_next_remaining[u]),
      .next_flush        (lane_next_flush[u]),
      .next_carry        (lane_next_carry[u]),
      .next_carry_full   (lane_next_carry_full[u]),
      .done              (lane_done[u])
    );
  end

  // SEQUENCE
  pass_state_t state_next;
  logic        half_next;
  logic [2:0]  order_row_next;
  logic        issue;
  logic        commit;
  logic        group_done;
  logic        more_groups;
  logic [2:0]  last_row;
  logic        beat_complete;

  assign issue = in_run || in_flush;
  assign commit = issue && advance;
  assign group_done = &(lane_done | ~lane_head);
  assign last_row = qm2 ? 3'd1 : qm4 ? 3'd3 : qm6 ? 3'd5 : 3'd7;
  assign more_groups = ordered_pass ? order_row != last_row : (qm6 || qm8) && !half;
  assign beat_complete = in_run && commit && group_done && !more_groups;
  assign last_beat = context_remaining <= 17'd64;
  assign busy = start || (state != PASS_IDLE && state != PASS_DONE);

  always_comb begin
    state_next = state;
    half_next = half;
    order_row_next = order_row;
    case (state)
      PASS_SETUP: begin
        if (setup_ready)
          state_next = PASS_RUN;
      end
      PASS_RUN: begin
        if (commit && group_done) begin
          if (more_groups) begin
            half_next = 1'b1;
            order_row_next = order_row + 3'd1;
          end
          else begin
            half_next = 1'b0;
            order_row_next = 3'd0;
            if (last_beat)
              state_next = PASS_FLUSH;
          end
        end
      end
      PASS_FLUSH: begin
        if (commit) begin
          if ((qm6 || qm8) && !half)
            half_next = 1'b1;
          else
            state_next = PASS_DRAIN;
        end
      end
      PASS_DRAIN: begin
        if (!pass_valid && scheduler_idle)
          state_next = PASS_DONE;
      end
      default: begin
      end
    endcase
    if (start) begin
      state_next = PASS_SETUP;
      half_next = 1'b0;
      order_row_next = 3'd0;
    end
  end

  // Lane slots and activity of the next group
  logic            ordered_next;
  logic            group_half_next;
  logic [2:0]      order_slot_next;
  logic [3:0][2:0] lane_slot_next;
  logic [3:0]      lane_active_next;

  assign ordered_next = ordered && state_next == PASS_RUN;
  assign group_half_next = ordered_next ? order_row_next[2] : half_next;
  assign order_slot_next = qm2 ? {1'b0, order_row_next[0], 1'b0} : order_row_next;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (qm1)
        lane_slot_next[u] = 3'd0;
      else if (qm2)
        lane_slot_next[u] = {1'b0, 2'(u) & 2'b10};
      else
        lane_slot_next[u] = {group_half_next, 2'(u)};
      if (state_next != PASS_RUN && state_next != PASS_FLUSH)
        lane_active_next[u] = 1'b0;
      else if (ordered_next)
        lane_active_next[u] = lane_slot_next[u] == order_slot_next;
      else
        lane_active_next[u] = !(qm6 && group_half_next && u >= 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PASS_IDLE;
      done <= 1'b0;
      half <= 1'b0;
      order_row <= 3'd0;
      ordered_pass <= 1'b0;
      group_half <= 1'b0;
      lane_pick_low <= 4'b0001;
      lane_pick_high <= 4'd0;
      lane_pick_zero <= 3'b111;
      lane_pick_two <= 1'b0;
      lane_active <= 4'd0;
    end
    else begin
      state <= state_next;
      half <= half_next;
      order_row <= order_row_next;
      ordered_pass <= ordered_next;
      group_half <= group_half_next;
      for (int u = 0; u < 4; u++) begin
        lane_pick_low[u] <= lane_slot_next[u] == 3'(u);
        lane_pick_high[u] <= lane_slot_next[u] == 3'(u + 4);
      end
      for (int u = 1; u < 4; u++) begin
        lane_pick_zero[u] <= lane_slot_next[u] == 3'd0;
      end
      lane_pick_two <= lane_slot_next[3] == 3'd2;
      lane_active <= lane_active_next;
      if (start)
        done <= 1'b0;
      else if (state == PASS_DRAIN && state_next == PASS_DONE)
        done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS_SETUP) begin
      context_remaining <= e_len;
      context_phase <= 2'd0;
    end
    else if (beat_complete) begin
      context_remaining <= next_context;
      context_phase <= next_phase;
    end
  end

  // ROW STATE UPDATE
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (row_load && row_slot == 3'(r)) begin
        row_offset_q[r] <= row_offset;
        row_bank_q[r] <= row_bank;
        row_address_q[r] <= row_address;
        row_distance_q[r] <= row_distance;
        row_before_q[r] <= row_before_filler;
        row_consumed_q[r] <= 7'd0;
        row_flush_q[r] <= 1'b0;
        row_carry_q[r] <= 1'b0;
        row_carry_full_q[r] <= 1'b0;
      end
      if (state == PASS_SETUP && setup_ready) begin
        row_remaining_q[r] <= next_count[r];
        row_ends_q[r] <= next_ends[r];
      end
      if (commit && lane_active[r % 4] && lane_head[r % 4] && (r < 4 ? lane_pick_low[r % 4] : lane_pick_high[r % 4])) begin
        row_offset_q[r] <= lane_next_offset[r % 4];
        row_bank_q[r] <= lane_next_bank[r % 4];
        row_address_q[r] <= lane_next_address[r % 4];
        row_distance_q[r] <= lane_next_distance[r % 4];
        row_before_q[r] <= lane_next_before[r % 4];
        row_consumed_q[r] <= lane_next_consumed[r % 4];
        row_remaining_q[r] <= lane_next_remaining[r % 4];
        row_flush_q[r] <= lane_next_flush[r % 4];
        row_carry_q[r] <= lane_next_carry[r % 4];
        row_carry_full_q[r] <= lane_next_carry_full[r % 4];
        if (beat_complete && last_beat)
          row_flush_q[r] <= lane_next_flush[r % 4] || lane_next_carry[r % 4];
      end
      else if (beat_complete && last_beat) begin
        row_flush_q[r] <= row_flush_q[r] || row_carry_q[r];
      end
      if (beat_complete) begin
        row_consumed_q[r] <= 7'd0;
        row_remaining_q[r] <= next_count[r];
        row_ends_q[r] <= next_ends[r];
      end
    end
  end

  // DESCRIPTOR
  // Split sources of a lane: 0 qm 1, 1 qm 2, 2 qm 4, 3 and 4 qm 8 rows 0-3 and 4-7,
  // 5 to 7 qm 6 with lane residue (u mod 2) + 2m.
  logic [3:0][7:0] lane_split;
  logic [3:0][3:0] lane_residue;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      lane_residue[u] = six_residue({group_half, 2'(u)}, context_phase);
      lane_split[u] = 8'd0;
      if (qm1)
        lane_split[u][0] = 1'b1;
      else if (qm2)
        lane_split[u][1] = 1'b1;
      else if (qm4)
        lane_split[u][2] = 1'b1;
      else if (qm8)
        lane_split[u][group_half ? 4 : 3] = 1'b1;
      else
        lane_split[u][5 + lane_residue[u][2:1]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_clear <= 1'b0;
      pass_beat <= 1'b0;
      pass_last <= 1'b0;
      pass_emit <= 4'd0;
      pass_carry_write <= 4'd0;
    end
    else if (start) begin
      pass_valid <= 1'b1;
      pass_clear <= 1'b1;
      pass_beat <= 1'b0;
      pass_last <= 1'b0;
      pass_emit <= 4'd0;
      pass_mask <= '0;
      pass_carry_write <= 4'd0;
      pass_take_upper <= 4'hf;
    end
    else if (advance) begin
      pass_valid <= issue;
      pass_clear <= 1'b0;
      pass_half <= group_half;
      pass_beat <= in_run;
      pass_last <= in_run && group_done && !more_groups;
      pass_emit <= lane_emit;
      pass_read <= lane_read;
      pass_bank <= lane_bank;
      pass_address <= lane_address;
      pass_mask <= lane_mask;
      pass_rotation <= lane_rotation;
      pass_head <= lane_head;
      pass_carry_write <= lane_carry_write;
      pass_take_upper <= lane_take_upper;
      pass_split <= lane_split;
    end
  end

endmodule
