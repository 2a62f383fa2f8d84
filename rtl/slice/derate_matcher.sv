// De-rate matcher: places the LLR beats of one code block into the seven LLR banks.
module derate_matcher (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [3:0]        qm,
  input  logic [16:0]       e_len,
  input  logic [14:0]       ncb,
  input  logic [14:0]       k0,
  input  logic [14:0]       filler_start,
  input  logic [14:0]       filler_len,
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [511:0]      beat_data,
  output logic              done,
  output logic [6:0]        bank_ce,
  output logic [6:0]        bank_we,
  output logic [6:0][7:0]   bank_addr,
  output logic [6:0][127:0] bank_wdata,
  input  logic [6:0][127:0] bank_rdata
);

  // CLOCK GATE
  logic busy;
  logic gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (busy || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // BLOCK PARAMETERS
  // The parameters come from registers that also feed the other units of the slice, so the
  // setup and the pass control read a copy taken at start, from the next cycle on.
  logic [16:0] block_e_len;
  logic [14:0] block_ncb;
  logic [14:0] block_k0;
  logic [14:0] block_filler_start;
  logic [14:0] block_filler_len;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      block_e_len <= e_len;
      block_ncb <= ncb;
      block_k0 <= k0;
      block_filler_start <= filler_start;
      block_filler_len <= filler_len;
    end
  end

  // SETUP
  logic        qm1;
  logic        qm2;
  logic        qm4;
  logic        qm6;
  logic        qm8;
  logic        repetition;
  logic        ordered;
  logic [3:0]  fill_offset;
  logic [2:0]  fill_bank;
  logic [7:0]  fill_address;
  logic [14:0] fill_distance;
  logic [3:0]  wrap_offset;
  logic [2:0]  wrap_bank;
  logic [7:0]  wrap_address;
  logic [14:0] wrap_distance;
  logic        wrap_before_filler;
  logic        row_load;
  logic [2:0]  row_slot;
  logic [3:0]  row_offset;
  logic [2:0]  row_bank;
  logic [7:0]  row_address;
  logic [14:0] row_distance;
  logic        row_before_filler;
  logic        setup_ready;

  derate_setup u_setup (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .start             (start),
    .qm                (qm),
    .e_len             (block_e_len),
    .ncb               (block_ncb),
    .k0                (block_k0),
    .filler_start      (block_filler_start),
    .filler_len        (block_filler_len),
    .qm1               (qm1),
    .qm2               (qm2),
    .qm4               (qm4),
    .qm6               (qm6),
    .qm8               (qm8),
    .repetition        (repetition),
    .ordered           (ordered),
    .fill_offset       (fill_offset),
    .fill_bank         (fill_bank),
    .fill_address      (fill_address),
    .fill_distance     (fill_distance),
    .wrap_offset       (wrap_offset),
    .wrap_bank         (wrap_bank),
    .wrap_address      (wrap_address),
    .wrap_distance     (wrap_distance),
    .wrap_before_filler(wrap_before_filler),
    .row_load          (row_load),
    .row_slot          (row_slot),
    .row_offset        (row_offset),
    .row_bank          (row_bank),
    .row_address       (row_address),
    .row_distance      (row_distance),
    .row_before_filler (row_before_filler),
    .ready             (setup_ready)
  );

  // PASS CONTROL
  logic             advance;
  logic             space;
  logic             scheduler_idle;
  logic             drained;
  logic             pass_valid;
  logic             pass_clear;
  logic             pass_half;
  logic             pass_beat;
  logic             pass_last;
  logic [3:0]       pass_emit;
  logic [3:0]       pass_read;
  logic [3:0][2:0]  pass_bank;
  logic [3:0][7:0]  pass_address;
  logic [3:0][15:0] pass_mask;
  logic [3:0][3:0]  pass_rotation;
  logic [3:0]       pass_head;
  logic [3:0]       pass_carry_write;
  logic [3:0]       pass_take_upper;
  logic [3:0][7:0]  pass_split;

  derate_pass_control u_control (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .start             (start),
    .e_len             (block_e_len),
    .qm1               (qm1),
    .qm2               (qm2),
    .qm4               (qm4),
    .qm6               (qm6),
    .qm8               (qm8),
    .repetition        (repetition),
    .ordered           (ordered),
    .fill_offset       (fill_offset),
    .fill_bank         (fill_bank),
    .fill_address      (fill_address),
    .fill_distance     (fill_distance),
    .wrap_offset       (wrap_offset),
    .wrap_bank         (wrap_bank),
    .wrap_address      (wrap_address),
    .wrap_distance     (wrap_distance),
    .wrap_before_filler(wrap_before_filler),
    .row_load          (row_load),
    .row_slot          (row_slot),
    .row_offset        (row_offset),
    .row_bank          (row_bank),
    .row_address       (row_address),
    .row_distance      (row_distance),
    .row_before_filler (row_before_filler),
    .setup_ready       (setup_ready),
    .advance           (advance),
    .scheduler_idle    (drained),
    .busy              (busy),
    .done              (done),
    .pass_valid        (pass_valid),
    .pass_clear        (pass_clear),
    .pass_half         (pass_half),
    .pass_beat         (pass_beat),
    .pass_last         (pass_last),
    .pass_emit         (pass_emit),
    .pass_read         (pass_read),
    .pass_bank         (pass_bank),
    .pass_address      (pass_address),
    .pass_mask         (pass_mask),
    .pass_rotation     (pass_rotation),
    .pass_head         (pass_head),
    .pass_carry_write  (pass_carry_write),
    .pass_take_upper   (pass_take_upper),
    .pass_split        (pass_split)
  );

  // PASS STAGES
  // A pass is split and rotated in the cycle that it leaves the pass control, and merged with
  // the carry words and handed to the scheduler in the next one, the merge stage. Every pass of
  // a beat reads beat_data, which the sender holds until beat_ready; that comes as the beat's
  // last pass enters the merge stage. The merge stage's registers load through a clock gate of
  // their own, so that the late move signal drives one gate and not 600 load enables.
  logic             turn_clk;
  logic             turn_valid;
  logic             turn_clear;
  logic             turn_half;
  logic [3:0]       turn_emit;
  logic [3:0]       turn_read;
  logic [3:0][2:0]  turn_bank;
  logic [3:0][7:0]  turn_address;
  logic [3:1]       turn_chain;            // the lane continues the row of the lane before it
  logic [3:0]       pick_first;            // carry word 0, 1, 3 or 4 for lane 0
  logic [1:0]       pick_second;           // 1 or 5 for lane 1
  logic [2:0]       pick_third;            // 2, 3 or 6 for lane 2
  logic [1:0]       pick_fourth;           // 3 or 7 for lane 3
  logic [3:0]       turn_carry_write;
  logic [3:0]       turn_take_upper;
  logic             turn_free;
  logic             move;

  assign turn_free = !turn_valid || space;
  assign move = pass_valid && turn_free && (!pass_beat || beat_valid);
  assign advance = !pass_valid || move;
  assign beat_ready = pass_valid && pass_last && turn_free;
  assign drained = scheduler_idle && !turn_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
    end
    else if (turn_free) begin
      turn_valid <= move;
    end
  end

  clock_gate u_turn_gate (
    .clk        (gated_clk),
    .enable     (move || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    turn_clear <= pass_clear;
    turn_half <= pass_half;
    turn_emit <= pass_emit;
    turn_read <= pass_read;
    turn_bank <= pass_bank;
    turn_address <= pass_address;
    turn_chain <= ~pass_head[3:1];
    pick_first <= {!qm1 && !qm2 && pass_half, qm1, qm2, !qm1 && !qm2 && !pass_half};
    pick_second <= {pass_head[1] && pass_half, pass_head[1] && !pass_half};
    pick_third <= {pass_head[2] && !qm2 && pass_half, pass_head[2] && qm2, pass_head[2] && !qm2 && !pass_half};
    pick_fourth <= {pass_head[3] && pass_half, pass_head[3] && !pass_half};
    turn_carry_write <= pass_carry_write;
    turn_take_upper <= pass_take_upper;
  end

  // ROW SPLIT
  logic [3:0][15:0][7:0] slots;

  derate_row_split u_split (
    .beat (beat_data),
    .split(pass_split),
    .slots(slots)
  );

  // ROW PACKERS
  // A carry holds the lanes below a rotation of 1 to 15, so its lane 15 is always zero
  logic [7:0][14:0][7:0] carry;
  logic [7:0][15:0][7:0] carry_word;
  logic [3:0][15:0][7:0] carry_in;
  logic [3:0][15:0][7:0] merged;
  logic [3:0][15:0][7:0] upper;
  logic [3:0][15:0][7:0] carry_out;
  logic [3:0][127:0]     word_data;

  // A row head merges its own carry word; the other lanes of a qm 1 or 2 row take the
  // upper part of the lane before them. The choice is registered as one-hot picks when the
  // pass enters the merge stage.
  assign carry_in[0] = ({128{pick_first[3]}} & carry_word[4])
                     | ({128{pick_first[2]}} & carry_word[3])
                     | ({128{pick_first[1]}} & carry_word[1])
                     | ({128{pick_first[0]}} & carry_word[0]);
  assign carry_in[1] = ({128{turn_chain[1]}} & upper[0])
                     | ({128{pick_second[1]}} & carry_word[5])
                     | ({128{pick_second[0]}} & carry_word[1]);
  assign carry_in[2] = ({128{turn_chain[2]}} & upper[1])
                     | ({128{pick_third[2]}} & carry_word[6])
                     | ({128{pick_third[1]}} & carry_word[3])
                     | ({128{pick_third[0]}} & carry_word[2]);
  assign carry_in[3] = ({128{turn_chain[3]}} & upper[2])
                     | ({128{pick_fourth[1]}} & carry_word[7])
                     | ({128{pick_fourth[0]}} & carry_word[3]);

  for (genvar u = 0; u < 4; u++) begin : g_packer

    derate_row_packer u_packer (
      .clk     (turn_clk),
      .slots   (slots[u]),
      .mask    (pass_mask[u]),
      .rotation(pass_rotation[u]),
      .carry   (carry_in[u]),
      .merged  (merged[u]),
      .upper   (upper[u])
    );

    assign carry_out[u] = turn_take_upper[u] ? upper[u] : merged[u];
    assign word_data[u] = merged[u];
  end

  // CARRY WORDS
  // Carry word r is written by the lane r mod 4, in the half that r names. The row's last lane
  // writes it, so under qm 1 row 0 keeps its carry in word 3, and under qm 2 rows 0 and 1 in
  // words 1 and 3; the row heads read them there.
  logic [7:0] carry_write;
  logic       turn_write;

  assign turn_write = turn_valid && space;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      carry_write[r] = turn_clear || (turn_carry_write[r % 4] && turn_half == (r >= 4));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 8; r++) begin
      if (turn_write && carry_write[r])
        carry[r] <= carry_out[r % 4][14:0];
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      carry_word[r] = {8'd0, carry[r]};
    end
  end

  // BANK SCHEDULER
  // The banks are read one at a time, and the buffer puts that word on every bank_rdata word
  derate_bank_scheduler u_scheduler (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .advance     (space),
    .pass_valid  (turn_valid),
    .pass_emit   (turn_emit),
    .pass_bank   (turn_bank),
    .pass_address(turn_address),
    .pass_read   (turn_read),
    .word_data   (word_data),
    .ordered     (ordered),
    .space       (space),
    .idle        (scheduler_idle),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .read_data   (bank_rdata[0])
  );

endmodule
