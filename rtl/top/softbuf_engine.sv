// Soft-buffer engine: page walk, prior prefetch, write-back and the ends of in-flight entries.
module softbuf_engine
  import harq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   port_open,

  // BLOCKS FROM THE DISPATCHER
  input  logic                   assign_valid,
  output logic                   assign_ready,
  input  logic [3:0]             assign_entry,
  input  logic [2:0]             assign_slice,
  input  logic [4:0]             assign_ue,
  input  logic [7:0]             assign_cb,
  input  logic [33:0]            assign_plist_base,
  input  logic                   assign_prior,
  input  logic                   assign_page_error,
  input  logic [7:0]             assign_beats,
  output logic [7:0]             slice_room,
  output logic [15:0]            entry_clear,
  input  logic                   drop_valid,
  input  logic [4:0]             drop_ue,

  // SOFT-BUFFER CHANNELS (io_regs)
  output logic                   core_ar_valid,
  input  logic                   core_ar_ready,
  output logic [39:0]            core_ar_addr,
  input  logic                   r_pin_valid,
  output logic                   core_r_ready_next,
  input  logic                   core_r_valid,
  input  logic [511:0]           core_r_data,
  input  logic [1:0]             core_r_resp,
  output logic                   core_aw_valid,
  input  logic                   core_aw_ready,
  output logic [39:0]            core_aw_addr,
  output logic                   core_w_valid,
  input  logic                   core_w_ready,
  output logic [511:0]           core_w_data,
  input  logic                   core_b_valid,
  input  logic [1:0]             core_b_resp,

  // SLICES
  output logic [7:0]             pf_valid,
  input  logic [7:0]             pf_credit,
  input  logic [7:0]             st_combining,
  input  logic [7:0][2:0]        st_phase,
  input  logic [7:0]             wb_valid,
  output logic [7:0]             wb_ready,
  input  logic [7:0][67:0]       wb_data,
  input  logic [7:0]             wb_last,
  input  logic [7:0]             wb_one,
  input  logic [7:0]             egress_done,     // last LLR beat of the slice's block left egress

  // COUNTERS
  output logic                   bus_error_read,
  output logic                   bus_error_write
);

  // SLICE STATUS REGISTERS
  logic [7:0]      credit_seen;
  logic [7:0]      combining_seen;
  logic [7:0][2:0] phase_seen;
  logic [7:0]      slow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 8'd0;
      combining_seen <= 8'd0;
      phase_seen <= '0;
    end else begin
      credit_seen <= pf_credit;
      combining_seen <= st_combining;
      phase_seen <= st_phase;
    end
  end

  // The top sees the phase late, so the wider spacing already starts with the drain phase.
  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slow[s] = combining_seen[s] || phase_seen[s] == PHASE_DRAIN || phase_seen[s] == PHASE_COMBINE;
  end

  // ENTRY TABLE
  logic [15:0]       entry_page_valid;
  logic [15:0][25:0] entry_page;
  logic [15:0][7:0]  entry_beats;
  logic              page_valid;
  logic [3:0]        page_entry;
  logic [25:0]       page_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_page_valid <= 16'd0;
    end else begin
      for (int e = 0; e < INFLIGHT; e++) begin
        if (assign_valid && assign_entry == 4'(e))
          entry_page_valid[e] <= 1'b0;
        else if (page_valid && page_entry == 4'(e))
          entry_page_valid[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < INFLIGHT; e++) begin
      if (assign_valid && assign_entry == 4'(e))
        entry_beats[e] <= assign_beats;
      if (page_valid && page_entry == 4'(e))
        entry_page[e] <= page_address;
    end
  end

  // BLOCKS OF EACH SLICE
  logic [7:0]      prefetch_waiting;
  logic [7:0][3:0] prefetch_entry;
  logic [7:0]      prefetch_prior;
  logic [7:0]      prefetch_started;
  logic [7:0]      write_valid;
  logic [7:0][3:0] write_entry;
  logic [7:0]      write_discard;
  logic [7:0]      write_done;
  logic [7:0]      egress_clear;
  logic [7:0][3:0] egress_entry;

  for (genvar s = 0; s < SLICES; s++) begin : g_blocks
    softbuf_blocks u_blocks (
      .clk             (clk),
      .rst_n           (rst_n),
      .push            (assign_valid && assign_slice == 3'(s)),
      .push_entry      (assign_entry),
      .push_prior      (assign_prior),
      .push_discard    (assign_page_error),
      .room            (slice_room[s]),
      .prefetch_waiting(prefetch_waiting[s]),
      .prefetch_entry  (prefetch_entry[s]),
      .prefetch_prior  (prefetch_prior[s]),
      .prefetch_started(prefetch_started[s]),
      .write_valid     (write_valid[s]),
      .write_entry     (write_entry[s]),
      .write_discard   (write_discard[s]),
      .write_done      (write_done[s]),
      .egress_done     (egress_done[s]),
      .egress_clear    (egress_clear[s]),
      .egress_entry    (egress_entry[s])
    );
  end

  // PAGE WALK
  logic        list_read_valid;
  logic        list_read_taken;
  logic [39:0] list_read_addr;
  logic        list_beat_valid;

  softbuf_walk u_walk (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request_valid     (assign_valid && !assign_page_error),
    .request_ready     (assign_ready),
    .request_entry     (assign_entry),
    .request_ue        (assign_ue),
    .request_cb        (assign_cb),
    .request_plist_base(assign_plist_base),
    .drop_valid        (drop_valid),
    .drop_ue           (drop_ue),
    .list_read_valid   (list_read_valid),
    .list_read_taken   (list_read_taken),
    .list_read_addr    (list_read_addr),
    .list_beat_valid   (list_beat_valid),
    .list_beat_data    (core_r_data),
    .page_valid        (page_valid),
    .page_entry        (page_entry),
    .page_address      (page_address)
  );

  // PREFETCH AND FORWARDING
  logic       read_room;
  logic       tag_push;
  logic [2:0] tag_slice;
  logic       list_push;

  softbuf_prefetch u_prefetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .block_waiting   (prefetch_waiting),
    .block_entry     (prefetch_entry),
    .block_prior     (prefetch_prior),
    .block_started   (prefetch_started),
    .entry_page_valid(entry_page_valid),
    .entry_beats     (entry_beats),
    .entry_page      (entry_page),
    .list_read_valid (list_read_valid),
    .list_read_taken (list_read_taken),
    .list_read_addr  (list_read_addr),
    .credit_return   (credit_seen),
    .read_room       (read_room),
    .tag_push        (tag_push),
    .tag_slice       (tag_slice),
    .list_push       (list_push),
    .core_ar_valid   (core_ar_valid),
    .core_ar_ready   (core_ar_ready),
    .core_ar_addr    (core_ar_addr)
  );

  softbuf_forward u_forward (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_open        (port_open),
    .tag_push         (tag_push),
    .tag_slice        (tag_slice),
    .list_push        (list_push),
    .read_room        (read_room),
    .r_pin_valid      (r_pin_valid),
    .core_r_ready_next(core_r_ready_next),
    .core_r_valid     (core_r_valid),
    .core_r_resp      (core_r_resp),
    .slow             (slow),
    .combining        (combining_seen),
    .pf_valid         (pf_valid),
    .list_beat_valid  (list_beat_valid),
    .bus_error_read   (bus_error_read)
  );

  // WRITE-BACK
  logic [7:0]             beat_ready;
  logic [7:0]             beat_final;
  logic [7:0][4:0]        beat_used;
  logic [7:0][17:0][33:0] beat_groups;
  logic [7:0][7:0]        beat_index;
  logic [7:0]             beat_issue;
  logic [7:0]             beat_page_known;
  logic [15:0]            entry_written;

  // A cycle late; the pointer moves only at the end of a block, long before its next full beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_page_known <= 8'd0;
    end else begin
      for (int s = 0; s < SLICES; s++)
        beat_page_known[s] <= entry_page_valid[write_entry[s]];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_gather
    softbuf_gather u_gather (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .wb_valid     (wb_valid[s]),
      .wb_ready     (wb_ready[s]),
      .wb_data      (wb_data[s]),
      .wb_last      (wb_last[s]),
      .wb_one       (wb_one[s]),
      .block_valid  (write_valid[s]),
      .block_discard(write_discard[s]),
      .block_done   (write_done[s]),
      .beat_ready   (beat_ready[s]),
      .beat_final   (beat_final[s]),
      .beat_used    (beat_used[s]),
      .beat_groups  (beat_groups[s]),
      .beat_index   (beat_index[s]),
      .beat_issue   (beat_issue[s])
    );
  end

  softbuf_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_ready      (beat_ready),
    .beat_final      (beat_final),
    .beat_used       (beat_used),
    .beat_groups     (beat_groups),
    .beat_index      (beat_index),
    .beat_entry      (write_entry),
    .beat_page_known (beat_page_known),
    .beat_issue      (beat_issue),
    .entry_page      (entry_page),
    .entry_written   (entry_written),
    .core_aw_valid   (core_aw_valid),
    .core_aw_ready   (core_aw_ready),
    .core_aw_addr    (core_aw_addr),
    .core_w_valid    (core_w_valid),
    .core_w_ready    (core_w_ready),
    .core_w_data     (core_w_data),
    .core_b_valid    (core_b_valid),
    .core_b_resp     (core_b_resp),
    .bus_error_write (bus_error_write)
  );

  // ENTRY ENDS
  logic [15:0] egress_clear_mask;

  always_comb begin
    egress_clear_mask = 16'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (egress_clear[s])
        egress_clear_mask[egress_entry[s]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_clear <= 16'd0;
    else
      entry_clear <= entry_written | egress_clear_mask;
  end

endmodule
