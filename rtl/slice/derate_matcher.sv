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
    .e_len             (e_len),
    .ncb               (ncb),
    .k0                (k0),
    .filler_start      (filler_start),
    .filler_len        (filler_len),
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
    .e_len             (e_len),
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
    .scheduler_idle    (scheduler_idle),
    .busy              (busy),
    .done              (done),
    .pass_valid        (pass_valid),
    .pass_clear        (pass_clear),
    .pass_half         (pass_half),
    .pass_beat         (pass_beat),
    .pass_last         (pass_last),
    .pass_emit         (pass_emit),
    .pass_read          (pass_read),
    .pass_bank         (pass_bank),
    .pass_address      (pass_address),
    .pass_mask         (pass_mask),
    .pass_rotation     (pass_rotation),
    .pass_head         (pass_head),
    .pass_carry_write  (pass_carry_write),
    .pass_take_upper   (pass_take_upper),
    .pass_split        (pass_split)
  );

  // BEAT
  // Every pass of a beat reads beat_data, which the sender holds until beat_ready; that comes
  // with the beat's last pass. Without repetition every position takes one LLR, so sat(0 + x)
  // is applied here and whole words can be written without a read.
  logic [511:0] beat;

  assign advance = !pass_valid || (space && (!pass_beat || beat_valid));
  assign beat_ready = pass_valid && pass_last && space;

  always_comb begin
    beat = beat_data;
    for (int i = 0; i < 64; i++) begin
      if (!repetition && beat_data[8 * i +: 8] == 8'h80)
        beat[8 * i] = 1'b1;
    end
  end

  // ROW SPLIT
  logic [3:0][15:0][7:0] slots;

  derate_row_split u_split (
    .beat (beat),
    .split(pass_split),
    .mask (pass_mask),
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
  // upper part of the lane before them.
  for (genvar u = 0; u < 4; u++) begin : g_packer
    if (u == 0) begin : g_first
      assign carry_in[u] = pass_half ? carry_word[u + 4] : carry_word[u];
    end
    else begin : g_next
      assign carry_in[u] = !pass_head[u] ? upper[u - 1] : pass_half ? carry_word[u + 4] : carry_word[u];
    end

    derate_row_packer u_packer (
      .slots   (slots[u]),
      .rotation(pass_rotation[u]),
      .carry   (carry_in[u]),
      .merged  (merged[u]),
      .upper   (upper[u])
    );

    assign carry_out[u] = pass_take_upper[u] ? upper[u] : merged[u];
    assign word_data[u] = merged[u];
  end

  // CARRY WORDS
  // Slot r holds row r (row 1 of qm 2 in slot 2); the row's last lane writes it.
  logic [7:0]            carry_write;
  logic [7:0][15:0][7:0] carry_source;
  logic                  pass_write;

  assign pass_write = advance && pass_valid;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      carry_source[r] = carry_out[r % 4];
      carry_write[r] = pass_clear || (pass_carry_write[r % 4] && pass_half == (r >= 4));
    end
    if (qm1) begin
      carry_source[0] = carry_out[3];
      carry_write[0] = pass_clear || pass_carry_write[3];
    end
    else if (qm2) begin
      carry_source[0] = carry_out[1];
      carry_write[0] = pass_clear || pass_carry_write[1];
      carry_source[2] = carry_out[3];
      carry_write[2] = pass_clear || pass_carry_write[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 8; r++) begin
      if (pass_write && carry_write[r])
        carry[r] <= carry_source[r][14:0];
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
    .advance     (advance),
    .pass_valid  (pass_valid),
    .pass_emit   (pass_emit),
    .pass_bank   (pass_bank),
    .pass_address(pass_address),
    .pass_read    (pass_read),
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
