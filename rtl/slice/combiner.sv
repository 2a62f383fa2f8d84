// Sweeps the LLR buffer, adds the prior soft values, sends egress words and requantizes groups for write-back.
module combiner
  import harq_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // CONTROL
  input  logic          start,
  input  logic          use_prior,
  input  logic [14:0]   ncb,
  input  logic [14:0]   filler_start,
  input  logic [14:0]   filler_len,
  input  logic [127:0]  header,
  output logic          done,

  // LLR BUFFER
  output logic          lb_start,
  output logic          lb_read,
  input  logic          lb_rdata_valid,
  input  logic [127:0]  lb_rdata,

  // STAGING
  input  logic [4:0]    prior_ready,
  input  logic [1:0][GROUP_BITS-1:0] prior_head,
  output logic [1:0]    prior_pop,

  // WRITE-BACK
  input  logic [7:0]    wb_used,
  output logic          wb_write,
  output logic [1:0][GROUP_BITS-1:0] wb_groups,
  output logic          wb_write_last,
  output logic          wb_write_one,

  // EGRESS
  output logic          eg_valid,
  input  logic          eg_ready,
  output logic [127:0]  eg_data,
  output logic          eg_first,
  output logic          eg_last,

  // STATUS
  output logic          error_lost
);

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_SETUP,
    SWEEP_HEADER,
    SWEEP_READ,
    SWEEP_FINISH
  } sweep_t;

  localparam int EGRESS_DEPTH = 8;           // a word spends 7 cycles from issue to the queue
  localparam int DELAY = LB_READ_LATENCY;
  localparam int WB_PAIRS = 128;

  // CLOCK GATE
  logic gated_clk;
  logic unit_enable;
  logic pipe_busy;
  logic tail_busy;
  logic [EGRESS_DEPTH-1:0] fifo_level;      // entries in the egress queue, as a thermometer code

  clock_gate u_gate (
    .clk,
    .enable     (unit_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk
  );

  // BLOCK CONSTANTS
  sweep_t      state;
  logic [4:0]  filler_end_low;               // bits 3:0 of the filler end and the carry out of them
  logic [10:0] words_left;
  logic        final_word;                   // words_left is 1
  logic [10:0] word;
  logic        last_single;
  logic [10:0] fill_start_word;
  logic [10:0] fill_end_word;
  logic [10:0] ncb_word;
  logic [15:0] fill_start_lanes;             // lanes at or above the filler start
  logic [15:0] fill_end_lanes;               // lanes below the filler end
  logic [15:0] ncb_lanes;                    // lanes below ncb

  function automatic logic [15:0] lanes_below(input logic [3:0] bound);
    logic [15:0] mask;
    for (int i = 0; i < WORD_LLRS; i++)
      mask[i] = 4'(i) < bound;
    return mask;
  endfunction

  // ISSUE
  // A word is read only when the egress queue and the write-back buffer hold a place for it and its
  // prior groups are in the read-ahead buffer, since the read clears the word and nothing may stall
  // behind it.
  logic [EGRESS_DEPTH-1:0] eg_level;        // entries and words on their way to the queue
  logic [3:0]  wb_in_flight;
  logic        wb_room;
  logic        need_single;                  // the final word holds one group
  logic        prior_ok;
  logic        issue;
  logic        push_header;

  assign prior_ok = !use_prior | (prior_ready >= 5'd2) | ((prior_ready == 5'd1) & need_single);
  assign issue = (state == SWEEP_READ) & !eg_level[EGRESS_DEPTH-1] & wb_room & prior_ok;
  assign push_header = (state == SWEEP_HEADER) & !pipe_busy & !eg_level[EGRESS_DEPTH-1];

  always_comb begin
    if (issue && use_prior)
      prior_pop = need_single ? 2'd1 : 2'd2;
    else
      prior_pop = 2'd0;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= SWEEP_IDLE;
      lb_start <= 1'b0;
    end
    else begin
      lb_start <= push_header;
      case (state)
        SWEEP_IDLE: begin
          if (start)
            state <= SWEEP_SETUP;
        end
        SWEEP_SETUP: begin
          state <= SWEEP_HEADER;
        end
        SWEEP_HEADER: begin
          if (push_header)
            state <= SWEEP_READ;
        end
        SWEEP_READ: begin
          if (issue && final_word)
            state <= SWEEP_FINISH;
        end
        default: begin
          if (done)
            state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    // The filler end is summed in two steps, so that no adder spans 15 bits
    if (state == SWEEP_IDLE) begin
      filler_end_low <= 5'(filler_start[3:0]) + 5'(filler_len[3:0]);
    end
    if (state == SWEEP_SETUP) begin
      words_left <= ncb[14:4] + 11'(|ncb[3:0]);
      final_word <= 1'b0;
      need_single <= 1'b0;
      word <= '0;
      last_single <= (ncb[3:0] != 4'd0) & (ncb[3:0] <= 4'd8);
      fill_start_word <= filler_start[14:4];
      fill_end_word <= filler_start[14:4] + filler_len[14:4] + 11'(filler_end_low[4]);
      ncb_word <= ncb[14:4];
      fill_start_lanes <= ~lanes_below(filler_start[3:0]);
      fill_end_lanes <= lanes_below(filler_end_low[3:0]);
      ncb_lanes <= lanes_below(ncb[3:0]);
    end
    if (issue) begin
      words_left <= words_left - 11'd1;
      final_word <= words_left == 11'd2;
      need_single <= (words_left == 11'd2) & last_single;
      word <= word + 11'd1;
    end
  end

  // DELAY LINE TO THE READ DATA
  logic [DELAY:0]       delay_valid;
  logic [DELAY:0]       delay_last;
  logic [DELAY:0][10:0] delay_word;
  logic [DELAY:0][1:0][GROUP_BITS-1:0] delay_prior;
  logic [DELAY:0][1:0]  delay_has_prior;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end
    else begin
      delay_valid <= {delay_valid[DELAY-1:0], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    delay_last <= {delay_last[DELAY-1:0], final_word};
    delay_word <= {delay_word[DELAY-1:0], word};
    delay_prior <= {delay_prior[DELAY-1:0], prior_head};
    delay_has_prior <= {delay_has_prior[DELAY-1:0], {use_prior & !need_single, use_prior}};
  end

  assign lb_read = delay_valid[0];

  // PRIOR EXPANSION AND LANE MASKS
  function automatic logic [8:0] expand(input logic [3:0] mantissa, input logic [1:0] shift);
    case (shift)
      2'd0: return {{4{mantissa[3]}}, mantissa, 1'b0};
      2'd1: return {{3{mantissa[3]}}, mantissa, 2'b0};
      2'd2: return {{2{mantissa[3]}}, mantissa, 3'b0};
      default: return {mantissa[3], mantissa, 4'b0};
    endcase
  endfunction

  logic         add_valid;
  logic         add_last;
  logic [127:0] add_llrs;
  logic [15:0][8:0] add_prior;
  logic [15:0]  add_filler;
  logic [15:0]  add_inside;

  logic [10:0] late_word;
  logic [15:0] after_fill_start;
  logic [15:0] before_fill_end;
  logic [15:0] below_ncb;

  assign late_word = delay_word[DELAY];

  always_comb begin
    if (late_word > fill_start_word)
      after_fill_start = '1;
    else if (late_word == fill_start_word)
      after_fill_start = fill_start_lanes;
    else
      after_fill_start = '0;

    if (late_word < fill_end_word)
      before_fill_end = '1;
    else if (late_word == fill_end_word)
      before_fill_end = fill_end_lanes;
    else
      before_fill_end = '0;

    if (late_word < ncb_word)
      below_ncb = '1;
    else if (late_word == ncb_word)
      below_ncb = ncb_lanes;
    else
      below_ncb = '0;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end
    else begin
      add_valid <= delay_valid[DELAY];
    end
  end

  always_ff @(posedge gated_clk) begin
    add_last <= delay_last[DELAY];
    add_llrs <= lb_rdata;
    add_filler <= after_fill_start & before_fill_end;
    add_inside <= below_ncb;
    for (int i = 0; i < WORD_LLRS; i++) begin
      if (delay_has_prior[DELAY][i / GROUP_LLRS])
        add_prior[i] <= expand(delay_prior[DELAY][i / GROUP_LLRS][4 * (i % GROUP_LLRS) +: 4],
                               delay_prior[DELAY][i / GROUP_LLRS][32 +: 2]);
      else
        add_prior[i] <= '0;
    end
  end

  // SATURATING ADD
  function automatic logic [7:0] saturate_sum(input logic [7:0] accumulated, input logic [8:0] prior);
    logic [9:0] sum;
    sum = {{2{accumulated[7]}}, accumulated} + {prior[8], prior};
    if (!sum[9] && (sum[8:7] != 2'b00))
      return 8'sd127;
    if (sum[9] && ((sum[8:7] != 2'b11) || (sum[6:0] == 7'd0)))
      return -8'sd127;
    return sum[7:0];
  endfunction

  logic         sum_valid;
  logic         sum_last;
  logic [127:0] sum_llrs;
  logic [15:0]  sum_filler;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      done <= 1'b0;
    end
    else begin
      sum_valid <= add_valid;
      done <= add_valid & add_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_last <= add_last;
    sum_filler <= add_filler;
    for (int i = 0; i < WORD_LLRS; i++) begin
      if (add_filler[i])
        sum_llrs[8 * i +: 8] <= 8'sd127;
      else if (!add_inside[i])
        sum_llrs[8 * i +: 8] <= '0;
      else
        sum_llrs[8 * i +: 8] <= saturate_sum(add_llrs[8 * i +: 8], add_prior[i]);
    end
  end

  assign pipe_busy = (|delay_valid) | add_valid | sum_valid;

  // EGRESS QUEUE
  // A count held as a thermometer code steps by a shift
  function automatic logic [EGRESS_DEPTH-1:0] level_step(input logic [EGRESS_DEPTH-1:0] level,
                                                         input logic up, input logic down);
    if (up && !down)
      return {level[EGRESS_DEPTH-2:0], 1'b1};
    if (down && !up)
      return {1'b0, level[EGRESS_DEPTH-1:1]};
    return level;
  endfunction

  logic [EGRESS_DEPTH-1:0][129:0] fifo_entry;
  logic [2:0]   fifo_write;
  logic [2:0]   fifo_read;
  logic         fifo_push;
  logic         fifo_filled;
  logic         pop_idle;
  logic         fifo_pop;
  logic         eg_push;
  logic [129:0] push_entry;
  logic [129:0] head_entry;

  assign fifo_push = push_header | sum_valid;
  assign eg_push = issue | push_header;
  assign push_entry = push_header ? {1'b1, 1'b0, header} : {1'b0, sum_last, sum_llrs};
  assign head_entry = fifo_entry[fifo_read];

  // eg_ready only selects between next states prepared from registers, since a registered copy
  // would come a cycle after the transfer that it decides. An empty port register takes the head
  // whatever eg_ready says.
  assign fifo_filled = fifo_level[0];
  assign pop_idle = fifo_filled & !eg_valid;
  assign fifo_pop = eg_ready ? fifo_filled : pop_idle;

  always_ff @(posedge gated_clk) begin
    if (fifo_push)
      fifo_entry[fifo_write] <= push_entry;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_level <= '0;
      eg_level <= '0;
      eg_valid <= 1'b0;
    end
    else begin
      fifo_write <= fifo_write + 3'(fifo_push);
      if (eg_ready) begin
        fifo_read <= fifo_read + 3'(fifo_filled);
        fifo_level <= level_step(fifo_level, fifo_push, fifo_filled);
        eg_level <= level_step(eg_level, eg_push, fifo_filled);
        eg_valid <= fifo_filled;
      end
      else begin
        fifo_read <= fifo_read + 3'(pop_idle);
        fifo_level <= level_step(fifo_level, fifo_push, pop_idle);
        eg_level <= level_step(eg_level, eg_push, pop_idle);
        eg_valid <= eg_valid | fifo_filled;
      end
    end
  end

  // The port word loads through a clock gate, so that eg_ready reaches one gate and not the
  // load enables of 130 registers.
  logic port_clk;

  clock_gate u_port_gate (
    .clk        (gated_clk),
    .enable     (fifo_pop | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n)
      {eg_first, eg_last, eg_data} <= '0;
    else
      {eg_first, eg_last, eg_data} <= head_entry;
  end

  // REQUANTIZATION
  // The magnitude takes one stage, the shift choice and the rounding for every shift the next, and
  // the pick and the sign the last.
  logic             mag_valid;
  logic             mag_last;
  logic [15:0][6:0] mag_value;
  logic [15:0]      mag_sign;

  logic             shift_valid;
  logic             shift_last;
  logic [15:0][3:0][2:0] shift_rounded;
  logic [15:0]      shift_sign;
  logic [1:0][1:0]  shift_chosen;

  logic [1:0]       fits_14;
  logic [1:0]       fits_29;
  logic [1:0]       fits_59;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      shift_valid <= 1'b0;
      wb_write <= 1'b0;
    end
    else begin
      mag_valid <= sum_valid;
      shift_valid <= mag_valid;
      wb_write <= shift_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    mag_last <= sum_last;
    for (int i = 0; i < WORD_LLRS; i++) begin
      if (sum_filler[i]) begin
        mag_value[i] <= '0;
        mag_sign[i] <= 1'b0;
      end
      else begin
        mag_value[i] <= sum_llrs[8 * i + 7] ? 7'(-sum_llrs[8 * i +: 8]) : sum_llrs[8 * i +: 7];
        mag_sign[i] <= sum_llrs[8 * i + 7];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      fits_14[g] = 1'b1;
      fits_29[g] = 1'b1;
      fits_59[g] = 1'b1;
      for (int i = 0; i < GROUP_LLRS; i++) begin
        fits_14[g] = fits_14[g] & (mag_value[GROUP_LLRS * g + i] <= 7'd14);
        fits_29[g] = fits_29[g] & (mag_value[GROUP_LLRS * g + i] <= 7'd29);
        fits_59[g] = fits_59[g] & (mag_value[GROUP_LLRS * g + i] <= 7'd59);
      end
    end
  end

  // m = sign(x) * min(7, floor((|x| + 2^s) / 2^(s+1))), which is |x| >> (s+1) plus bit s
  function automatic logic [2:0] rounded(input logic [6:0] magnitude, input int shift);
    logic [3:0] sum;
    sum = 4'(magnitude >> (shift + 1)) + 4'(magnitude[shift]);
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    shift_last <= mag_last;
    shift_sign <= mag_sign;
    for (int i = 0; i < WORD_LLRS; i++) begin
      for (int shift = 0; shift < 4; shift++)
        shift_rounded[i][shift] <= rounded(mag_value[i], shift);
    end
    for (int g = 0; g < 2; g++) begin
      if (fits_14[g])
        shift_chosen[g] <= 2'd0;
      else if (fits_29[g])
        shift_chosen[g] <= 2'd1;
      else if (fits_59[g])
        shift_chosen[g] <= 2'd2;
      else
        shift_chosen[g] <= 2'd3;
    end
  end

  function automatic logic [3:0] signed_mantissa(input logic [2:0] magnitude, input logic sign);
    return sign ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  always_ff @(posedge gated_clk) begin
    wb_write_last <= shift_last;
    wb_write_one <= shift_last & last_single;
    for (int g = 0; g < 2; g++) begin
      wb_groups[g][33:32] <= shift_chosen[g];
      for (int i = 0; i < GROUP_LLRS; i++)
        wb_groups[g][4 * i +: 4] <= signed_mantissa(shift_rounded[GROUP_LLRS * g + i][shift_chosen[g]],
                                                    shift_sign[GROUP_LLRS * g + i]);
    end
  end

  // WRITE-BACK CREDIT
  logic [8:0] wb_committed;

  assign wb_committed = 9'(wb_used) + 9'(wb_in_flight);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wb_in_flight <= '0;
      wb_room <= 1'b0;
      error_lost <= 1'b0;
    end
    else begin
      wb_in_flight <= wb_in_flight + 4'(issue) - 4'(wb_write);
      wb_room <= (wb_committed + 9'd2) <= 9'(WB_PAIRS);
      error_lost <= (fifo_push & fifo_level[EGRESS_DEPTH-1] & !fifo_pop) | (wb_write & (wb_used == 8'(WB_PAIRS)));
    end
  end

  assign tail_busy = mag_valid | shift_valid | wb_write | done | lb_start | error_lost;
  assign unit_enable = start | (state != SWEEP_IDLE) | pipe_busy | tail_busy | fifo_filled | eg_valid;

  // ASSERTIONS
  // Armed once this unit's reset has been low for 7 edges in a row. Inside
  // the top, the slice's reset comes through six registers (synchronizer,
  // reset pipeline, the slice's two local stages) that start at any value, so
  // power-up can fake at most 6; the specification's shortest reset gives 8.
`ifndef SYNTHESIS
  int unsigned reset_run = 0;
  logic        checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_run <= (rst_n === 1'b0) ? reset_run + 1 : 0;
    if (rst_n === 1'b0 && reset_run >= 6)
      checks_armed <= 1'b1;
  end

  read_latency: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    lb_rdata_valid == delay_valid[DELAY]);
`endif

endmodule
