// Header intake, length check, k0 and phase sequencing of the slice.
module slice_ctrl
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // CODE-BLOCK PORT
  input  logic         cb_valid,
  output logic         cb_ready,
  input  logic [511:0] cb_data,
  input  logic         cb_header,
  input  logic         cb_last,

  // DE-RATE MATCHER
  output logic         dm_start,
  output logic [3:0]   dm_qm,
  output logic [16:0]  dm_e_len,
  output logic [14:0]  dm_ncb,
  output logic [14:0]  dm_k0,
  output logic [14:0]  dm_filler_start,
  output logic [14:0]  dm_filler_len,
  output logic         dm_beat_valid,
  input  logic         dm_beat_ready,
  output logic [511:0] dm_beat_data,
  input  logic         dm_done,

  // LLR BUFFER
  output logic [1:0]   lb_owner,
  output logic         lb_clear_start,
  input  logic         lb_clear_done,

  // STAGING
  output logic         prior_start,
  output logic [11:0]  prior_groups,

  // COMBINER
  output logic         combine_start,
  output logic         combine_prior,
  output logic [127:0] combine_header,
  input  logic         combine_done,

  // STATUS
  output logic         st_idle,
  output logic         st_combining,
  output logic         st_block_done,
  output logic [2:0]   st_phase,
  output logic         st_length_error
);

  typedef enum logic [2:0] {
    CALC_PRODUCT,
    CALC_SUM,
    CALC_CARRY,
    CALC_ALIGN,
    CALC_DIGIT_LOW,
    CALC_DIGIT_HIGH,
    CALC_START,
    CALC_RUN
  } calc_t;

  typedef enum logic [1:0] {
    INPUT_HEADER,
    INPUT_FORWARD,
    INPUT_PAD,
    INPUT_DROP
  } input_t;

  localparam logic [1:0] OWNER_CLEAR = 2'd0;
  localparam logic [1:0] OWNER_DERATE = 2'd1;
  localparam logic [1:0] OWNER_COMBINE = 2'd2;

  // INPUT REGISTER AND SKID
  // The input register is the head that the de-rate matcher sees. cb_ready is a register, so one beat
  // can land while the head is held, and the skid register takes it. in_load is a copy of cb_ready
  // that carries the load of the 512-bit registers, so that the port register drives only the pin.
  logic         in_load;
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_header;
  logic         in_last;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_header;
  logic         skid_last;

  logic         head_pop;
  logic         in_frees;
  logic         in_from_skid;
  logic         in_from_port;
  logic         skid_from_port;
  logic         skid_next;

  // cb_ready is low whenever the skid register is full, so a beat never meets a full skid register
  assign in_frees = !in_valid | head_pop;
  assign in_from_skid = in_frees & skid_valid;
  assign in_from_port = in_frees & !skid_valid & in_load;
  assign skid_from_port = in_load & !in_frees;

  // Taken as if a beat arrives whenever cb_ready is high
  assign skid_next = !in_frees & (skid_valid | in_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      cb_ready <= 1'b0;
      in_load <= 1'b0;
    end
    else begin
      if (in_from_port)
        in_valid <= cb_valid;
      else if (in_frees)
        in_valid <= skid_valid;

      if (skid_from_port)
        skid_valid <= cb_valid;
      else if (in_frees)
        skid_valid <= 1'b0;

      cb_ready <= !skid_next;
      in_load <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_from_port) begin
      in_data <= cb_data;
      in_header <= cb_header;
      in_last <= cb_last;
    end
    else if (in_from_skid) begin
      in_data <= skid_data;
      in_header <= skid_header;
      in_last <= skid_last;
    end

    if (skid_from_port) begin
      skid_data <= cb_data;
      skid_header <= cb_header;
      skid_last <= cb_last;
    end
  end

  // STATE
  logic [2:0]  phase;
  logic [2:0]  phase_next;
  calc_t       calc;
  input_t      in_mode;
  input_t      in_mode_next;
  header_t     header;
  logic        length_error;
  logic        length_fault;
  logic        clear_issued;
  logic [11:0] beats_left;
  logic        final_beat;

  logic capture;
  logic discard;
  logic forwarding;
  logic beat_taken;

  assign capture = (phase == PHASE_IDLE) & (in_mode == INPUT_HEADER) & in_valid & in_header;
  assign discard = (in_mode == INPUT_HEADER) & in_valid & !in_header;
  assign forwarding = (phase == PHASE_DERATE) & (calc == CALC_RUN);
  assign final_beat = beats_left == 12'd1;

  // BEAT FORWARDING
  // in_pad holds decoded copies of in_mode, one for each 128 data bits that it gates
  logic [3:0] in_pad;

  assign dm_beat_valid = forwarding & (in_pad[0] | ((in_mode == INPUT_FORWARD) & in_valid));

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      dm_beat_data[128 * q +: 128] = in_pad[q] ? 128'd0 : in_data[128 * q +: 128];
    end
  end

  assign beat_taken = dm_beat_valid & dm_beat_ready;
  assign head_pop = capture | discard | (beat_taken & (in_mode == INPUT_FORWARD)) | ((in_mode == INPUT_DROP) & in_valid);

  // PACKET LENGTH
  always_comb begin
    in_mode_next = in_mode;
    length_fault = 1'b0;
    case (in_mode)
      INPUT_HEADER: begin
        if (capture) begin
          if (in_last) begin
            in_mode_next = INPUT_PAD;
            length_fault = 1'b1;
          end
          else begin
            in_mode_next = INPUT_FORWARD;
          end
        end
      end
      INPUT_FORWARD: begin
        if (beat_taken) begin
          if (final_beat & in_last) begin
            in_mode_next = INPUT_HEADER;
          end
          else if (final_beat) begin
            in_mode_next = INPUT_DROP;
            length_fault = 1'b1;
          end
          else if (in_last) begin
            in_mode_next = INPUT_PAD;
            length_fault = 1'b1;
          end
        end
      end
      INPUT_PAD: begin
        if (beat_taken & final_beat)
          in_mode_next = INPUT_HEADER;
      end
      default: begin
        if (in_valid & in_last)
          in_mode_next = INPUT_HEADER;
      end
    endcase
  end

  // PHASE SEQUENCING
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_CLEAR: begin
        if (clear_issued & !lb_clear_start & lb_clear_done)
          phase_next = PHASE_IDLE;
      end
      PHASE_IDLE: begin
        if (capture)
          phase_next = PHASE_DERATE;
      end
      PHASE_DERATE: begin
        if (beat_taken & final_beat)
          phase_next = PHASE_DRAIN;
      end
      PHASE_DRAIN: begin
        if (dm_done)
          phase_next = PHASE_COMBINE;
      end
      default: begin
        if (combine_done)
          phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
      in_mode <= INPUT_HEADER;
      in_pad <= 4'd0;
      clear_issued <= 1'b0;
      lb_clear_start <= 1'b0;
      lb_owner <= OWNER_CLEAR;
      combine_start <= 1'b0;
      length_error <= 1'b0;
      st_idle <= 1'b0;
      st_combining <= 1'b0;
      st_block_done <= 1'b0;
      st_length_error <= 1'b0;
    end
    else begin
      phase <= phase_next;
      in_mode <= in_mode_next;
      in_pad <= {4{in_mode_next == INPUT_PAD}};
      clear_issued <= 1'b1;
      lb_clear_start <= !clear_issued;

      if (phase_next == PHASE_CLEAR)
        lb_owner <= OWNER_CLEAR;
      else if (phase_next == PHASE_COMBINE)
        lb_owner <= OWNER_COMBINE;
      else
        lb_owner <= OWNER_DERATE;

      combine_start <= (phase == PHASE_DRAIN) & dm_done;

      if (capture)
        length_error <= length_fault;
      else if (length_fault)
        length_error <= 1'b1;

      st_idle <= (phase_next == PHASE_IDLE) & (in_mode_next == INPUT_HEADER);
      st_combining <= phase_next == PHASE_COMBINE;
      st_block_done <= (phase == PHASE_COMBINE) & combine_done;
      st_length_error <= length_fault;
    end
  end

  assign st_phase = phase;

  // HEADER
  always_ff @(posedge clk) begin
    if (capture)
      header <= in_data[127:0];
  end

  assign dm_qm = header.qm;
  assign dm_e_len = header.e[16:0];
  assign dm_ncb = header.ncb[14:0];
  assign dm_filler_len = header.f[14:0];

  // EGRESS HEADER WORD
  logic [127:0] header_bits;

  assign header_bits = header;
  assign combine_prior = header_bits[H_PRIOR_BIT];
  assign combine_header = {header_bits[127:8], 1'b0, length_error, header_bits[5:0]};

  // K0 BY RESTORING DIVISION
  // q = floor(c * ncb / (n * zc)) needs up to 15 quotient bits when zc is small, so the division
  // starts at the quotient bit that zc allows: q * zc < ncb < 2^15 gives q < 2^(15 - msb(zc)).
  // Every sum that spans more than twelve bits is formed in two cycles, the low bits and their
  // carry first, the high bits in the next state. The division takes two quotient bits in two
  // cycles: the low halves of W - D, W - 2D and W - 3D are registered, then the high halves pick
  // the digit. k0 = q * zc is built beside it from the candidates 4 * k0 + digit * zc.
  logic [20:0] high_first;                  // c * ncb = high_first +- high_second + low_first + low_second
  logic [20:0] high_second;
  logic        high_minus;
  logic [16:0] low_first;                   // the low pair is at most 3 * ncb
  logic [16:0] low_second;
  logic [20:0] high_addend;
  logic [10:0] divisor_high;
  logic [14:0] filler_offset;               // f + 2 * zc
  logic        offset_carry;
  logic        start_borrow;
  logic        high_carry;
  logic        low_carry;
  logic [20:0] numerator;
  logic        numerator_carry;
  logic [14:0] divisor;                     // D = n * zc
  logic [16:0] divisor_three;               // 3 * D
  logic        three_carry;
  logic [10:0] zc_three;                    // 3 * zc
  logic [3:0]  zc_msb;
  logic [14:0] remainder;
  logic [15:0] numerator_low;               // the numerator bits still to be shifted in, from bit 15
  logic [3:0]  pairs_left;
  logic [14:0] k0;

  logic [14:0] ncb_value;
  logic [14:0] zc_value;
  logic [3:0]  zc_msb_next;
  logic [3:0]  shift_right;
  logic [4:0]  shift_even;                  // shift_right rounded up to a whole number of digits

  assign ncb_value = header.ncb[14:0];
  assign zc_value = header.zc[14:0];
  assign shift_right = 4'd15 - zc_msb;
  assign shift_even = 5'(shift_right) + 5'(shift_right[0]);

  always_comb begin
    zc_msb_next = 4'd0;
    for (int i = 1; i < 9; i++) begin
      if (header.zc[i])
        zc_msb_next = 4'(i);
    end
  end

  // c = 17, 33, 56 (BG1) and 13, 25, 43 (BG2) as two pairs of shifted ncb
  always_comb begin
    high_first = '0;
    high_second = '0;
    high_minus = 1'b0;
    low_first = '0;
    low_second = '0;
    case ({header.bg, header.rv})
      3'b001: begin
        high_first = 21'(ncb_value) << 4;
        high_second = 21'(ncb_value);
      end
      3'b010: begin
        high_first = 21'(ncb_value) << 5;
        high_second = 21'(ncb_value);
      end
      3'b011: begin
        high_first = 21'(ncb_value) << 6;
        high_second = 21'(ncb_value) << 3;
        high_minus = 1'b1;
      end
      3'b101: begin
        high_first = 21'(ncb_value) << 3;
        high_second = 21'(ncb_value) << 2;
        low_first = 17'(ncb_value);
      end
      3'b110: begin
        high_first = 21'(ncb_value) << 4;
        high_second = 21'(ncb_value) << 3;
        low_first = 17'(ncb_value);
      end
      3'b111: begin
        high_first = 21'(ncb_value) << 5;
        high_second = 21'(ncb_value) << 3;
        low_first = 17'(ncb_value) << 1;
        low_second = 17'(ncb_value);
      end
      default: begin
        high_first = '0;
      end
    endcase
  end

  // A difference is the sum with the complement and a carry into bit 0
  assign high_addend = high_minus ? ~high_second : high_second;

  // n = 66 (BG1) or 50 (BG2), as 16 * (4 or 3) * zc + 2 * zc; zc is at most 384, nine bits
  assign divisor_high = header.bg ? 11'(zc_value[8:0]) + 11'({zc_value[8:0], 1'b0}) : 11'({zc_value[8:0], 2'b00});

  logic [20:0] sum_high;
  logic [16:0] sum_low;
  logic [10:0] div_high;

  // DIGIT STEP
  // W = 4R + the next two numerator bits is below 4D, since R is below D
  logic [16:0]      window;
  logic [3:1][16:0] multiple;               // k * D
  logic [3:1][10:0] zc_multiple;            // k * zc
  logic [3:1][8:0]  difference_low;         // bits 8:0 of W - k * D
  logic [3:1]       difference_borrow;
  logic [3:1][7:0]  k0_low;                 // bits 7:0 of 4 * k0 + k * zc
  logic [3:1]       k0_carry;
  logic [3:1][8:0]  difference_high;        // bits 16:9 of W - k * D and its sign
  logic [3:1][6:0]  k0_high;
  logic [1:0]       digit;

  assign window = {remainder, numerator_low[15:14]};
  assign multiple[1] = 17'(divisor);
  assign multiple[2] = 17'({divisor, 1'b0});
  assign multiple[3] = divisor_three;
  assign zc_multiple[1] = 11'(zc_value[8:0]);
  assign zc_multiple[2] = 11'({zc_value[8:0], 1'b0});
  assign zc_multiple[3] = zc_three;

  always_comb begin
    for (int m = 1; m < 4; m++) begin
      difference_high[m] = {1'b0, window[16:9]} - {1'b0, multiple[m][16:9]} - 9'(difference_borrow[m]);
      k0_high[m] = k0[12:6] + 7'(zc_multiple[m][10:8]) + 7'(k0_carry[m]);
    end
    if (!difference_high[3][8])
      digit = 2'd3;
    else if (!difference_high[2][8])
      digit = 2'd2;
    else if (!difference_high[1][8])
      digit = 2'd1;
    else
      digit = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calc <= CALC_RUN;
      dm_start <= 1'b0;
      prior_start <= 1'b0;
    end
    else begin
      dm_start <= 1'b0;
      prior_start <= 1'b0;
      if (capture) begin
        calc <= CALC_PRODUCT;
      end
      else begin
        case (calc)
          CALC_PRODUCT: begin
            prior_start <= combine_prior;
            calc <= CALC_SUM;
          end
          CALC_SUM: begin
            calc <= CALC_CARRY;
          end
          CALC_CARRY: begin
            if (header.rv == 2'd0) begin
              dm_start <= 1'b1;
              calc <= CALC_START;
            end
            else begin
              calc <= CALC_ALIGN;
            end
          end
          CALC_ALIGN: begin
            calc <= CALC_DIGIT_LOW;
          end
          CALC_DIGIT_LOW: begin
            calc <= CALC_DIGIT_HIGH;
          end
          CALC_DIGIT_HIGH: begin
            if (pairs_left == 4'd1) begin
              dm_start <= 1'b1;
              calc <= CALC_START;
            end
            else begin
              calc <= CALC_DIGIT_LOW;
            end
          end
          default: begin
            calc <= CALC_RUN;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    case (calc)
      CALC_PRODUCT: begin
        {high_carry, sum_high[10:0]} <= 12'(high_first[10:0]) + 12'(high_addend[10:0]) + 12'(high_minus);
        {low_carry, sum_low[10:0]} <= 12'(low_first[10:0]) + 12'(low_second[10:0]);
        div_high <= divisor_high;
        zc_three <= 11'(zc_value[8:0]) + 11'({zc_value[8:0], 1'b0});
        {offset_carry, filler_offset[7:0]} <= 9'(header.f[7:0]) + 9'({zc_value[6:0], 1'b0});
        beats_left <= 12'(header.e[16:6]) + 12'(|header.e[5:0]);
        prior_groups <= 12'(ncb_value[14:3]) + 12'(|ncb_value[2:0]);
        zc_msb <= zc_msb_next;
        k0 <= '0;
      end
      CALC_SUM: begin
        sum_high[20:11] <= high_first[20:11] + high_addend[20:11] + 10'(high_carry);
        sum_low[16:11] <= low_first[16:11] + low_second[16:11] + 6'(low_carry);
        {numerator_carry, numerator[10:0]} <= 12'(sum_high[10:0]) + 12'(sum_low[10:0]);
        divisor <= {div_high, 4'd0} + {5'd0, zc_value[8:0], 1'b0};
        filler_offset[14:8] <= header.f[14:8] + zc_value[13:7] + 7'(offset_carry);
        {start_borrow, dm_filler_start[7:0]} <= {1'b0, header.k[7:0]} - {1'b0, filler_offset[7:0]};
      end
      CALC_CARRY: begin
        numerator[20:11] <= sum_high[20:11] + 10'(sum_low[16:11]) + 10'(numerator_carry);
        dm_filler_start[14:8] <= header.k[14:8] - filler_offset[14:8] - 7'(start_borrow);
        {three_carry, divisor_three[8:0]} <= 10'(divisor[8:0]) + 10'({divisor[7:0], 1'b0});
      end
      CALC_ALIGN: begin
        divisor_three[16:9] <= 8'(divisor[14:9]) + 8'(divisor[14:8]) + 8'(three_carry);
        remainder <= 15'(numerator >> shift_even);
        numerator_low <= 16'(numerator << (5'd16 - shift_even));
        pairs_left <= shift_even[4:1];
      end
      CALC_DIGIT_LOW: begin
        for (int m = 1; m < 4; m++) begin
          {difference_borrow[m], difference_low[m]} <= {1'b0, window[8:0]} - {1'b0, multiple[m][8:0]};
          {k0_carry[m], k0_low[m]} <= 9'({k0[5:0], 2'b00}) + 9'(zc_multiple[m][7:0]);
        end
      end
      CALC_DIGIT_HIGH: begin
        numerator_low <= numerator_low << 2;
        pairs_left <= pairs_left - 4'd1;
        if (digit == 2'd0) begin
          remainder <= window[14:0];
          k0 <= {k0[12:0], 2'b00};
        end
        else begin
          remainder <= {difference_high[digit][5:0], difference_low[digit]};
          k0 <= {k0_high[digit], k0_low[digit]};
        end
      end
      default: begin
        if (beat_taken)
          beats_left <= beats_left - 12'd1;
      end
    endcase
  end

  assign dm_k0 = k0;

endmodule
