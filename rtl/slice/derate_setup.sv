// Block constants and row start positions of the de-rate matcher.
module derate_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  qm,
  // The block parameters below are registered copies, valid from the cycle after start
  input  logic [16:0] e_len,
  input  logic [14:0] ncb,
  input  logic [14:0] k0,
  input  logic [14:0] filler_start,
  input  logic [14:0] filler_len,
  output logic        qm1,
  output logic        qm2,
  output logic        qm4,
  output logic        qm6,
  output logic        qm8,
  output logic        repetition,          // E above Nd
  output logic        ordered,             // repetition with rows closer than NEAR
  output logic [3:0]  fill_offset,         // first position after the filler
  output logic [2:0]  fill_bank,
  output logic [7:0]  fill_address,
  output logic [14:0] fill_distance,
  output logic [3:0]  wrap_offset,         // first data position after ncb
  output logic [2:0]  wrap_bank,
  output logic [7:0]  wrap_address,
  output logic [14:0] wrap_distance,
  output logic        wrap_before_filler,
  output logic        row_load,
  output logic [2:0]  row_slot,
  output logic [3:0]  row_offset,
  output logic [2:0]  row_bank,
  output logic [7:0]  row_address,
  output logic [14:0] row_distance,
  output logic        row_before_filler,
  output logic        ready
);

  // Two rows whose start positions differ by less than this, modulo Nd, can reach one
  // position within two beats of each other.
  localparam logic [15:0] NEAR = 16'd80;
  localparam logic [3:0] FILL_TAG = 4'd8;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_PREPARE,
    SETUP_THIRD,
    SETUP_MODULO,
    SETUP_DIVIDE,
    SETUP_ROWS,
    SETUP_FINISH
  } setup_state_t;

  setup_state_t state;
  logic [1:0]   third_step;
  logic [3:0]   item;
  logic [3:0]   rows;
  logic         filler_on;
  logic [14:0]  filler_end;
  logic [14:0]  data_length;             // Nd
  logic         wrap_to_filler;
  logic [15:0]  third_sum;
  logic [16:0]  row_step;                // R, then R mod Nd
  logic [23:0]  divisor;
  logic         divisor_narrow;          // divisor below 2^17
  logic [14:0]  row_position;            // data index of the next row start
  logic [14:0]  row_spacing;             // its distance from row 0, modulo Nd
  logic         near;

  // START POSITION
  logic [15:0] k0_offset;                // k0 - fs, below zero when k0 lies before the filler
  logic        k0_in_reach;              // k0 - fs below F
  logic        in_filler;
  logic        past_filler;
  logic [14:0] after_filler;             // k0 - F

  assign k0_in_reach = k0_offset[14:0] < filler_len;
  assign in_filler = filler_on && !k0_offset[15] && k0_in_reach;
  assign past_filler = filler_on && !k0_offset[15] && !k0_in_reach;

  // ROW STEP
  logic [15:0] half_length;
  logic [16:0] shifted_length;
  logic [15:0] third_next;

  assign half_length = e_len[16:1];

  always_comb begin
    shifted_length = e_len;
    if (qm2)
      shifted_length = {1'b0, e_len[16:1]};
    else if (qm4)
      shifted_length = {2'b0, e_len[16:2]};
    else if (qm8)
      shifted_length = {3'b0, e_len[16:3]};
  end

  // E/6 is exact, so R = (E/2) * 0xAAAB modulo 2^16, built as (1+4)(1+16)(1+256) and one more add
  always_comb begin
    case (third_step)
      2'd0:    third_next = third_sum + (third_sum << 4);
      2'd1:    third_next = third_sum + (third_sum << 8);
      default: third_next = half_length + (third_sum << 1);
    endcase
  end

  // MODULO STEP
  // R mod Nd takes ten restoring steps from Nd * 2^9 down, unless R is below Nd already.
  // Each step takes two cycles: the low nine bits of the difference are registered with their
  // borrow, then the high bits are formed and the difference is kept or dropped.
  logic        step_done;
  logic        step_phase;
  logic [9:0]  step_low;                 // borrow and bits 8:0 of R - divisor
  logic [9:0]  step_low_next;
  logic [8:0]  step_high;                // sign and bits 16:9
  logic        step_narrow;

  assign step_done = qm1 || row_step[15:0] < {1'b0, data_length};
  assign step_low_next = {1'b0, row_step[8:0]} - {1'b0, divisor[8:0]};
  assign step_high = {1'b0, row_step[16:9]} - {1'b0, divisor[16:9]} - {8'd0, step_low[9]};

  // ROW LOOP
  // Both v + R and v + R - Nd are formed, and the second stands when it is not negative
  logic [15:0] row_wrap;                 // R mod Nd - Nd
  logic [15:0] position_sum;
  logic [15:0] position_wrap;
  logic [15:0] spacing_sum;
  logic [15:0] spacing_wrap;
  logic [14:0] position_next;
  logic [14:0] spacing_next;
  logic        row_near;

  assign position_sum = {1'b0, row_position} + row_step[15:0];
  assign position_wrap = {1'b0, row_position} + row_wrap;
  assign spacing_sum = {1'b0, row_spacing} + row_step[15:0];
  assign spacing_wrap = {1'b0, row_spacing} + row_wrap;
  assign position_next = position_wrap[15] ? position_sum[14:0] : position_wrap[14:0];
  assign spacing_next = spacing_wrap[15] ? spacing_sum[14:0] : spacing_wrap[14:0];
  assign row_near = {1'b0, row_spacing} < NEAR || {1'b0, row_spacing} + NEAR > {1'b0, data_length};

  // CONVERSION PIPELINE
  // Word w lives in bank w mod 7, found from its octal digits, at address (w - bank) / 7,
  // which is (w - bank) * 183 modulo 256 because 7 * 183 = 1 modulo 256.
  logic        convert_valid;
  logic [3:0]  convert_tag;
  logic [14:0] convert_position;
  logic        convert_before;           // the position lies before the filler
  logic        word_valid;
  logic [3:0]  word_tag;
  logic [2:0]  word_bank;
  logic [7:0]  word_multiple;            // (w - bank) modulo 256
  logic [7:0]  word_distance_low;         // the distance to the next jump is formed over both stages
  logic        word_borrow;
  logic [6:0]  word_limit_high;
  logic [6:0]  word_position_high;
  logic [14:0] word_distance;
  logic [14:0] word_limit;
  logic        word_before;
  logic [3:0]  word_offset;
  logic [3:0]  item_tag;
  logic [14:0] item_position;
  logic [10:0] next_word;
  logic [4:0]  digit_sum;
  logic [3:0]  digit_fold;
  logic [2:0]  next_bank;
  logic [7:0]  word_address;

  // Row 1 of qm 2 uses slot 2, so that each row head sits in its own packer lane
  assign item_tag = item == 4'd0 ? FILL_TAG : (qm2 && item == 4'd2) ? 4'd2 : item - 4'd1;

  // A row start below the filler stays there; the filler end is past it
  logic item_before;

  assign item_before = filler_on && item != 4'd0 && row_position < filler_start;

  always_comb begin
    item_position = row_position;
    if (item == 4'd0)
      item_position = filler_end;
    else if (filler_on && !item_before)
      item_position = row_position + filler_len;
  end

  assign next_word = convert_position[14:4];
  assign digit_sum = {2'd0, next_word[2:0]} + {2'd0, next_word[5:3]} + {2'd0, next_word[8:6]} + {3'd0, next_word[10:9]};
  assign digit_fold = {2'd0, digit_sum[4:3]} + {1'b0, digit_sum[2:0]};
  assign next_bank = digit_fold >= 4'd7 ? 3'(digit_fold - 4'd7) : digit_fold[2:0];
  assign word_limit = convert_before ? filler_start : ncb;
  assign word_distance = {word_limit_high - word_position_high - 7'(word_borrow), word_distance_low};
  assign word_address = (word_multiple << 7) + (word_multiple << 5) + (word_multiple << 4) + (word_multiple << 2) + (word_multiple << 1) + word_multiple;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETUP_IDLE;
      qm1 <= 1'b0;
      qm2 <= 1'b0;
      qm4 <= 1'b0;
      qm6 <= 1'b0;
      qm8 <= 1'b0;
      repetition <= 1'b0;
      ordered <= 1'b0;
      ready <= 1'b0;
      convert_valid <= 1'b0;
      word_valid <= 1'b0;
      row_load <= 1'b0;
    end
    else begin
      ready <= 1'b0;
      convert_valid <= 1'b0;
      word_valid <= convert_valid;
      row_load <= 1'b0;

      case (state)
        SETUP_IDLE: begin
        end

        SETUP_PREPARE: begin
          filler_on <= filler_len != 15'd0;
          filler_end <= filler_start + filler_len;
          data_length <= ncb - filler_len;
          k0_offset <= {1'b0, k0} - {1'b0, filler_start};
          after_filler <= k0 - filler_len;
          third_sum <= half_length + (half_length << 2);
          third_step <= 2'd0;
          row_step <= shifted_length;
          wrap_to_filler <= filler_len != 15'd0 && filler_start == 15'd0;
          wrap_offset <= 4'd0;
          wrap_bank <= 3'd0;
          wrap_address <= 8'd0;
          wrap_distance <= filler_len != 15'd0 ? filler_start : ncb;
          wrap_before_filler <= filler_len != 15'd0;
          item <= 4'd0;
          step_phase <= 1'b0;
          state <= qm6 ? SETUP_THIRD : SETUP_MODULO;
        end

        SETUP_THIRD: begin
          third_sum <= third_next;
          third_step <= third_step + 2'd1;
          if (third_step == 2'd2) begin
            row_step <= {1'b0, third_next};
            state <= SETUP_MODULO;
          end
        end

        SETUP_DIVIDE: begin
          step_phase <= !step_phase;
          if (!step_phase) begin
            step_low <= step_low_next;
            step_narrow <= divisor_narrow;
          end
          else begin
            if (step_narrow && !step_high[8])
              row_step <= {step_high[7:0], step_low[8:0]};
            divisor <= divisor >> 1;
            divisor_narrow <= divisor[23:18] == 6'd0;
            item <= item + 4'd1;
            if (item == 4'd9) begin
              item <= 4'd0;
              state <= SETUP_ROWS;
            end
          end
        end

        // Where R is below Nd already, the first row item goes out in the modulo state
        SETUP_MODULO, SETUP_ROWS: begin
          if (state == SETUP_MODULO) begin
            repetition <= e_len > {2'b0, data_length};
            divisor <= {data_length, 9'd0};
            divisor_narrow <= data_length[14:8] == 7'd0;
          end
          if (state == SETUP_MODULO && !step_done) begin
            state <= SETUP_DIVIDE;
          end
          else begin
            convert_valid <= 1'b1;
            convert_tag <= item_tag;
            convert_position <= item_position;
            convert_before <= item_before;
            item <= item + 4'd1;
            if (item == 4'd0) begin
              row_position <= in_filler ? filler_start : past_filler ? after_filler : k0;
              row_wrap <= row_step[15:0] - {1'b0, data_length};
              row_spacing <= 15'd0;
              near <= 1'b0;
            end
            else begin
              row_position <= position_next;
              row_spacing <= spacing_next;
              if (item != 4'd1 && row_near)
                near <= 1'b1;
            end
            state <= item == rows ? SETUP_FINISH : SETUP_ROWS;
          end
        end

        // The last row start reaches the row registers of the pass control in the cycle that
        // sees ready, so ready leaves as soon as it is in the word stage.
        SETUP_FINISH: begin
          ordered <= repetition && near && !qm1;
          if (!convert_valid) begin
            ready <= 1'b1;
            state <= SETUP_IDLE;
          end
        end

        default: begin
          state <= SETUP_IDLE;
        end
      endcase

      if (start) begin
        qm1 <= qm == 4'd1;
        qm2 <= qm == 4'd2;
        qm4 <= qm == 4'd4;
        qm6 <= qm == 4'd6;
        qm8 <= qm == 4'd8;
        rows <= qm;
        state <= SETUP_PREPARE;
      end

      // Word stage
      word_tag <= convert_tag;
      word_bank <= next_bank;
      word_multiple <= next_word[7:0] - {5'd0, next_bank};
      word_offset <= convert_position[3:0];
      word_before <= convert_before;
      {word_borrow, word_distance_low} <= {1'b0, word_limit[7:0]} - {1'b0, convert_position[7:0]};
      word_limit_high <= word_limit[14:8];
      word_position_high <= convert_position[14:8];

      // Address stage
      if (word_valid) begin
        if (word_tag == FILL_TAG) begin
          fill_offset <= word_offset;
          fill_bank <= word_bank;
          fill_address <= word_address;
          fill_distance <= word_distance;
          if (wrap_to_filler) begin
            wrap_offset <= word_offset;
            wrap_bank <= word_bank;
            wrap_address <= word_address;
            wrap_distance <= word_distance;
            wrap_before_filler <= 1'b0;
          end
        end
        else begin
          row_load <= 1'b1;
        end
        row_slot <= word_tag[2:0];
        row_offset <= word_offset;
        row_bank <= word_bank;
        row_address <= word_address;
        row_distance <= word_distance;
        row_before_filler <= word_before;
      end
    end
  end

endmodule
