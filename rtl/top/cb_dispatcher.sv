// In-order packet sequencer from the parser to the slices, with the in-flight table.
module cb_dispatcher
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PACKETS FROM THE PARSER
  input  logic         pk_valid,
  output logic         pk_ready,
  input  logic [511:0] pk_data,
  input  logic         pk_header,
  input  logic         pk_last,
  input  logic [3:0]   pk_kind,

  // SLICES
  output logic [7:0]   cb_valid,
  input  logic [7:0]   cb_ready,
  output logic [511:0] cb_data,
  output logic         cb_header,
  output logic         cb_last,
  input  logic [7:0]   st_idle,
  input  logic [7:0]   st_combining,

  // CONTEXTS AND CONFIGURATION PACKETS
  output logic [4:0]   cfg_ue,
  input  logic [33:0]  cfg_plist_base,
  input  logic [15:0]  cfg_plist_len,
  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic [3:0]   cfg_kind,
  output logic [33:0]  cfg_write_base,
  output logic [15:0]  cfg_write_len,
  output logic         page_error,

  // SOFT-BUFFER ENGINE
  output logic         assign_valid,
  input  logic         assign_ready,
  output logic [3:0]   assign_entry,
  output logic [2:0]   assign_slice,
  output logic [4:0]   assign_ue,
  output logic [7:0]   assign_cb,
  output logic [33:0]  assign_plist_base,
  output logic         assign_prior,
  output logic         assign_page_error,
  output logic [7:0]   assign_beats,
  input  logic [7:0]   slice_room,
  input  logic [15:0]  entry_clear,
  output logic         drop_valid,
  output logic [4:0]   drop_ue
);

  typedef enum logic [1:0] {
    S_LOOKUP,
    S_DECIDE,
    S_WAIT_IDLE,
    S_FORWARD
  } state_t;

  state_t state;

  // BEAT REGISTERS
  // The output register is what the slices see; the skid register keeps pk_ready a register.
  logic         out_full;
  logic         out_header;
  logic         out_last;
  logic [3:0]   out_kind;
  logic [511:0] out_data;
  logic [1:0]   out_status;
  logic         out_presented;
  logic         skid_full;
  logic         skid_header;
  logic         skid_last;
  logic [3:0]   skid_kind;
  logic [511:0] skid_data;

  logic         take_pk;
  logic         slice_taken;
  logic         cfg_taken;
  logic         taken;
  logic         out_free;
  logic         out_load;
  logic         skid_capture;
  logic         src_header;
  logic         src_last;
  logic [3:0]   src_kind;
  logic [511:0] src_data;
  logic         release_header;
  logic         presented_next;
  logic         out_gated_clk;
  logic         skid_gated_clk;

  assign pk_ready = !skid_full;
  assign take_pk = pk_valid && pk_ready;

  assign slice_taken = |(cb_valid & cb_ready);
  assign taken = slice_taken || cfg_taken;
  assign out_free = !out_full || taken;
  assign out_load = out_free && (skid_full || take_pk);
  assign skid_capture = !skid_full;

  assign src_header = skid_full ? skid_header : pk_header;
  assign src_last = skid_full ? skid_last : pk_last;
  assign src_kind = skid_full ? skid_kind : pk_kind;
  assign src_data = skid_full ? skid_data : pk_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      out_full <= out_load || (out_full && !taken);
      skid_full <= out_free ? (skid_full && take_pk) : (skid_full || take_pk);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_header <= 1'b0;
      out_last <= 1'b0;
      out_kind <= 4'd0;
    end else if (out_load) begin
      out_header <= src_header;
      out_last <= src_last;
      out_kind <= src_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_header <= 1'b0;
      skid_last <= 1'b0;
      skid_kind <= 4'd0;
    end else if (skid_capture) begin
      skid_header <= pk_header;
      skid_last <= pk_last;
      skid_kind <= pk_kind;
    end
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    out_data <= src_data;
  end

  // The skid data loads in every cycle that the skid is empty, so that only
  // registers drive its gate; a beat that goes straight on is simply overwritten.
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_capture || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_data <= pk_data;
  end

  // HEADER FIELDS
  logic [4:0]  head_ue;
  logic [7:0]  head_cb;
  logic        head_first;
  logic [15:0] head_ncb;

  assign head_ue = out_data[H_UE_LSB +: 5];
  assign head_cb = out_data[H_CB_LSB +: 8];
  assign head_first = out_data[H_FIRST_BIT];
  assign head_ncb = out_data[H_NCB_LSB +: 16];

  // IN-FLIGHT TABLE
  logic [15:0]      entry_valid;
  logic [15:0][4:0] entry_ue;
  logic [15:0][7:0] entry_cb;

  logic [15:0] block_match;
  logic [15:0] ue_match;
  logic [3:0]  first_free;

  always_comb begin
    for (int e = 0; e < INFLIGHT; e++) begin
      ue_match[e] = entry_valid[e] && (entry_ue[e] == head_ue);
      block_match[e] = ue_match[e] && (entry_cb[e] == head_cb);
    end
  end

  always_comb begin
    first_free = 4'd0;
    for (int e = INFLIGHT - 1; e >= 0; e--) begin
      if (!entry_valid[e])
        first_free = 4'(e);
    end
  end

  // LOOKUP RESULTS
  // The table only loses entries between the lookup and the decision, so a
  // registered result can only hold a packet one lookup longer than needed.
  logic        block_held;
  logic        ue_held;
  logic        table_empty;
  logic        table_free;
  logic [3:0]  free_entry;
  logic [15:0] block_plist_len;
  logic        block_page_error;
  logic [33:0] block_plist_base;
  logic [11:0] block_groups;
  logic [11:0] groups_rounded;
  logic [11:0] block_groups_rounded;
  logic [7:0]  block_beats;

  // Beats = ceil(ceil(ncb/8)/15), taken as (y * 4370) >> 16, exact for every legal ncb
  assign block_groups = 12'((head_ncb + 16'd7) >> 3);
  assign groups_rounded = block_groups + 12'd14;
  assign block_beats = 8'(({12'd0, block_groups_rounded} * 24'd4370) >> 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_held <= 1'b1;
      ue_held <= 1'b1;
      table_empty <= 1'b0;
      table_free <= 1'b0;
      free_entry <= 4'd0;
      block_plist_len <= 16'd0;
      block_plist_base <= 34'd0;
      block_groups_rounded <= 12'd0;
    end else if (state == S_LOOKUP) begin
      block_held <= |block_match;
      ue_held <= |ue_match;
      table_empty <= !(|entry_valid);
      table_free <= !(&entry_valid);
      free_entry <= first_free;
      block_plist_len <= cfg_plist_len;
      block_plist_base <= cfg_plist_base;
      block_groups_rounded <= groups_rounded;
    end
  end

  assign block_page_error = {8'd0, head_cb} >= block_plist_len;

  // SLICE QUEUE
  // Slices in the order in which they started combining; a slice leaves when it
  // gets a block and comes back when that block starts to combine.
  logic [7:0]      slice_queued;
  logic [7:0]      idle_seen;
  logic [7:0]      combining_seen;
  logic [7:0]      combining_before;
  logic [7:0]      slice_joins;
  logic [7:0]      candidates;
  logic [7:0]      idle_candidates;
  logic [7:0]      pick_set;
  logic [7:0]      pick;
  logic [2:0]      pick_index;
  logic            pick_found;
  logic [2:0]      block_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 8'd0;
      combining_seen <= 8'd0;
      combining_before <= 8'd0;
    end else begin
      idle_seen <= st_idle;
      combining_seen <= st_combining;
      combining_before <= combining_seen;
    end
  end

  assign slice_joins = combining_seen & ~combining_before;
  assign candidates = slice_queued & slice_room;
  assign idle_candidates = candidates & idle_seen;
  assign pick_set = (|idle_candidates) ? idle_candidates : candidates;
  assign pick_found = |pick_set;

  // The slice that joined first is served first; joining counts as being served.
  lru_arbiter #(
    .WIDTH(SLICES)
  ) u_queue_order (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(pick_set),
    .used   (slice_joins),
    .grant  (pick)
  );

  always_comb begin
    pick_index = 3'd0;
    for (int i = 0; i < SLICES; i++) begin
      if (pick[i])
        pick_index = 3'(i);
    end
  end

  // DECISION
  logic is_block;
  logic is_cfg_write;
  logic is_flush;
  logic block_go;
  logic cfg_allowed;
  logic allocate;

  assign is_block = out_kind == TYPE_CODE_BLOCK;
  assign is_cfg_write = out_kind == TYPE_CFG_WRITE;
  assign is_flush = out_kind == TYPE_FLUSH;

  assign block_go = !block_held && table_free && assign_ready && pick_found;
  assign cfg_allowed = !(is_cfg_write && ue_held) && !(is_flush && !table_empty);
  assign allocate = (state == S_DECIDE) && is_block && block_go;

  assign cfg_valid = (state == S_DECIDE) && !is_block && cfg_allowed;
  assign cfg_taken = cfg_valid && cfg_ready;
  assign cfg_ue = head_ue;
  assign cfg_kind = out_kind;
  assign cfg_write_base = out_data[H_PLIST_BASE_LSB + 6 +: 34];
  assign cfg_write_len = out_data[H_PLIST_LEN_LSB +: 16];

  assign release_header = (state == S_WAIT_IDLE) && idle_seen[block_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_LOOKUP;
    end else begin
      case (state)
        S_LOOKUP: begin
          if (out_full && out_header)
            state <= S_DECIDE;
        end
        S_DECIDE: begin
          if (allocate)
            state <= S_WAIT_IDLE;
          else
            state <= S_LOOKUP;
        end
        S_WAIT_IDLE: begin
          if (release_header)
            state <= S_FORWARD;
        end
        default: begin
          if (slice_taken && out_last)
            state <= S_LOOKUP;
        end
      endcase
    end
  end

  // SLICE QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_queued <= 8'hff;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        if (slice_joins[i])
          slice_queued[i] <= 1'b1;
        else if (allocate && pick[i])
          slice_queued[i] <= 1'b0;
      end
    end
  end

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
    end else begin
      for (int e = 0; e < INFLIGHT; e++) begin
        if (allocate && free_entry == 4'(e))
          entry_valid[e] <= 1'b1;
        else if (entry_clear[e])
          entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ue <= '0;
      entry_cb <= '0;
    end else if (allocate) begin
      entry_ue[free_entry] <= head_ue;
      entry_cb[free_entry] <= head_cb;
    end
  end

  // BLOCK TO THE ENGINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_valid <= 1'b0;
      page_error <= 1'b0;
    end else begin
      assign_valid <= allocate;
      page_error <= allocate && block_page_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_entry <= 4'd0;
      assign_slice <= 3'd0;
      assign_ue <= 5'd0;
      assign_cb <= 8'd0;
      assign_plist_base <= 34'd0;
      assign_prior <= 1'b0;
      assign_page_error <= 1'b0;
      assign_beats <= 8'd0;
      block_slice <= 3'd0;
    end else if (allocate) begin
      assign_entry <= free_entry;
      assign_slice <= pick_index;
      assign_ue <= head_ue;
      assign_cb <= head_cb;
      assign_plist_base <= block_plist_base;
      assign_prior <= !head_first && !block_page_error;
      assign_page_error <= block_page_error;
      assign_beats <= block_beats;
      block_slice <= pick_index;
    end
  end

  // PAGE-LIST DROP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_ue <= 5'd0;
    end else begin
      drop_valid <= cfg_taken && is_cfg_write;
      drop_ue <= head_ue;
    end
  end

  // BEATS TO THE SLICE
  // Code-block LLR beats are shown at once; a header waits for its slice to be idle.
  assign presented_next = out_load ? !src_header : (release_header || (out_presented && !taken));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_presented <= 1'b0;
      cb_valid <= 8'd0;
    end else begin
      out_presented <= presented_next;
      for (int i = 0; i < SLICES; i++)
        cb_valid[i] <= presented_next && (block_slice == 3'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_status <= 2'd0;
    else if (out_load)
      out_status <= src_data[H_PRIOR_BIT +: 2];
    else if (allocate)
      out_status <= {block_page_error, !head_first && !block_page_error};
  end

  assign cb_data = {out_data[511:H_PRIOR_BIT + 2], out_status, out_data[H_PRIOR_BIT - 1:0]};
  assign cb_header = out_header;
  assign cb_last = out_last;

endmodule
