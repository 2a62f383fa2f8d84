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
    CALC_ALIGN,
    CALC_DIVIDE,
    CALC_ACCUMULATE,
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
  assign dm_beat_valid = forwarding & ((in_mode == INPUT_PAD) | ((in_mode == INPUT_FORWARD) & in_valid));
  assign dm_beat_data = (in_mode == INPUT_PAD) ? '0 : in_data;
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
  logic [20:0] product_high;
  logic [20:0] product_low;
  logic [14:0] divisor_high;
  logic [14:0] divisor_low;
  logic [15:0] filler_offset;
  logic [20:0] numerator;
  logic [14:0] divisor;
  logic [3:0]  zc_msb;
  logic [14:0] remainder;
  logic [14:0] numerator_low;
  logic [3:0]  steps_left;
  logic        quotient_bit;
  logic [14:0] k0;

  logic [14:0] ncb_value;
  logic [14:0] zc_value;
  logic [3:0]  zc_msb_next;
  logic [3:0]  shift_right;
  logic [16:0] trial;

  assign ncb_value = header.ncb[14:0];
  assign zc_value = header.zc[14:0];
  assign shift_right = 4'd15 - zc_msb;
  assign trial = {1'b0, remainder, numerator_low[14]} - {2'b00, divisor};

  always_comb begin
    zc_msb_next = 4'd0;
    for (int i = 1; i < 9; i++) begin
      if (header.zc[i])
        zc_msb_next = 4'(i);
    end
  end

  // c = 17, 33, 56 (BG1) and 13, 25, 43 (BG2) as two sums of shifted ncb
  always_comb begin
    product_high = '0;
    product_low = '0;
    case ({header.bg, header.rv})
      3'b001: begin
        product_high = (21'(ncb_value) << 4) + 21'(ncb_value);
      end
      3'b010: begin
        product_high = (21'(ncb_value) << 5) + 21'(ncb_value);
      end
      3'b011: begin
        product_high = (21'(ncb_value) << 6) - (21'(ncb_value) << 3);
      end
      3'b101: begin
        product_high = (21'(ncb_value) << 3) + (21'(ncb_value) << 2);
        product_low = 21'(ncb_value);
      end
      3'b110: begin
        product_high = (21'(ncb_value) << 4) + (21'(ncb_value) << 3);
        product_low = 21'(ncb_value);
      end
      3'b111: begin
        product_high = (21'(ncb_value) << 5) + (21'(ncb_value) << 3);
        product_low = (21'(ncb_value) << 1) + 21'(ncb_value);
      end
      default: begin
        product_high = '0;
      end
    endcase
  end

  // n = 66 (BG1) or 50 (BG2)
  assign divisor_high = header.bg ? (zc_value << 5) + (zc_value << 4) : zc_value << 6;
  assign divisor_low = zc_value << 1;

  logic [20:0] sum_high;
  logic [20:0] sum_low;
  logic [14:0] div_high;
  logic [14:0] div_low;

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
            if (header.rv == 2'd0) begin
              dm_start <= 1'b1;
              calc <= CALC_START;
            end
            else begin
              calc <= CALC_ALIGN;
            end
          end
          CALC_ALIGN: begin
            calc <= CALC_DIVIDE;
          end
          CALC_DIVIDE: begin
            if (steps_left == 4'd1)
              calc <= CALC_ACCUMULATE;
          end
          CALC_ACCUMULATE: begin
            dm_start <= 1'b1;
            calc <= CALC_START;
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
        sum_high <= product_high;
        sum_low <= product_low;
        div_high <= divisor_high;
        div_low <= divisor_low;
        filler_offset <= header.f + (header.zc << 1);
        beats_left <= 12'(header.e[16:6]) + 12'(|header.e[5:0]);
        prior_groups <= 12'(ncb_value[14:3]) + 12'(|ncb_value[2:0]);
        zc_msb <= zc_msb_next;
        k0 <= '0;
        quotient_bit <= 1'b0;
      end
      CALC_SUM: begin
        numerator <= sum_high + sum_low;
        divisor <= div_high + div_low;
        dm_filler_start <= 15'(header.k - filler_offset);
      end
      CALC_ALIGN: begin
        remainder <= 15'(numerator >> shift_right);
        numerator_low <= 15'(numerator << zc_msb);
        steps_left <= shift_right;
      end
      CALC_DIVIDE: begin
        if (trial[16])
          remainder <= {remainder[13:0], numerator_low[14]};
        else
          remainder <= trial[14:0];
        numerator_low <= numerator_low << 1;
        steps_left <= steps_left - 4'd1;
        quotient_bit <= !trial[16];
        k0 <= (k0 << 1) + (quotient_bit ? zc_value : 15'd0);
      end
      CALC_ACCUMULATE: begin
        k0 <= (k0 << 1) + (quotient_bit ? zc_value : 15'd0);
      end
      default: begin
        if (beat_taken)
          beats_left <= beats_left - 12'd1;
      end
    endcase
  end

  assign dm_k0 = k0;

endmodule
