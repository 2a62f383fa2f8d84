// In-order packet sequencer from the parser to the slices, with the in-flight table.
module cb_dispatcher
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // PACKETS FROM THE PARSER
  input  logic         pk_valid,
  output logic         pk_ready,
  input  logic [511:0] pk_data,
  input  logic         pk_header,
  input  logic         pk_last,
  input  logic [3:0]   pk_kind,

  // SLICE COLUMN LINKS
  output logic [3:0]   link_valid,
  input  logic [3:0]   link_ready,
  output logic         link_slice,          // slice of the column: 0 north, 1 south
  output logic [511:0] link_data,
  output logic         link_header,
  output logic         link_last,

  // SLICE STATUS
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

  // HEAD BEAT
  // The parser's output register holds the packet at the head, so a beat
  // leaves it in the cycle that a column link or the contexts take it.
  logic link_taken;
  logic cfg_taken;

  assign link_taken = |(link_valid & link_ready);
  assign pk_ready = link_taken || cfg_taken;

  // HEADER FIELDS
  logic [4:0]  head_ue;
  logic [7:0]  head_cb;
  logic        head_first;
  logic [15:0] head_ncb;

  assign head_ue = pk_data[H_UE_LSB +: 5];
  assign head_cb = pk_data[H_CB_LSB +: 8];
  assign head_first = pk_data[H_FIRST_BIT];
  assign head_ncb = pk_data[H_NCB_LSB +: 16];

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
  logic        head_block;              // the head is a code-block header
  logic        cfg_go;                  // the head is a configuration packet that may go
  logic        table_free;
  logic [3:0]  free_entry;
  logic [15:0] block_plist_len;
  logic        block_page_error;
  logic [33:0] block_plist_base;
  logic [11:0] block_groups;
  logic [11:0] groups_rounded;
  logic [11:0] block_groups_rounded;
  logic [7:0]  block_beats;
  logic        is_block;
  logic        is_cfg_write;
  logic        is_flush;
  logic        cfg_allowed;

  // Beats = ceil(ceil(ncb/8)/15), taken as (y * 4370) >> 16, exact for every legal ncb
  assign block_groups = 12'((head_ncb + 16'd7) >> 3);
  assign groups_rounded = block_groups + 12'd14;
  assign block_beats = 8'(({12'd0, block_groups_rounded} * 24'd4370) >> 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_held <= 1'b1;
      head_block <= 1'b0;
      cfg_go <= 1'b0;
      table_free <= 1'b0;
      free_entry <= 4'd0;
      block_plist_len <= 16'd0;
      block_plist_base <= 34'd0;
      block_groups_rounded <= 12'd0;
    end else if (state == S_LOOKUP) begin
      block_held <= |block_match;
      head_block <= is_block;
      cfg_go <= !is_block && cfg_allowed;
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
  logic block_go;
  logic allocate;
  logic release_header;

  assign is_block = pk_kind == TYPE_CODE_BLOCK;
  assign is_cfg_write = pk_kind == TYPE_CFG_WRITE;
  assign is_flush = pk_kind == TYPE_FLUSH;

  // The kind and the table are read at the lookup, so that pk_ready comes from
  // registers; the table only loses entries before the decision.
  assign block_go = !block_held && table_free && assign_ready && pick_found;
  assign cfg_allowed = !(is_cfg_write && (|ue_match)) && !(is_flush && (|entry_valid));
  assign allocate = (state == S_DECIDE) && head_block && block_go;

  assign cfg_valid = (state == S_DECIDE) && cfg_go;
  assign cfg_taken = cfg_valid && cfg_ready;
  assign cfg_ue = head_ue;
  assign cfg_kind = pk_kind;
  assign cfg_write_base = pk_data[H_PLIST_BASE_LSB + 6 +: 34];
  assign cfg_write_len = pk_data[H_PLIST_LEN_LSB +: 16];

  assign release_header = (state == S_WAIT_IDLE) && idle_seen[block_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_LOOKUP;
    end else begin
      case (state)
        S_LOOKUP: begin
          if (pk_valid && pk_header)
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
          if (link_taken && pk_last)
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

  // BEATS TO THE COLUMN LINKS
  // The header leaves once its slice is idle, the LLR beats as they come.
  logic [3:0] forward_column;
  logic [1:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_column <= 4'd0;
    end else if (release_header) begin
      forward_column <= 4'd1 << block_slice[2:1];
    end else if (link_taken && pk_last) begin
      forward_column <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= 2'd0;
    else if (allocate)
      status <= {block_page_error, !head_first && !block_page_error};
  end

  assign link_valid = {4{pk_valid}} & forward_column;
  assign link_slice = block_slice[0];
  assign link_data = {pk_data[511:H_PRIOR_BIT + 2],
                      pk_header ? status : pk_data[H_PRIOR_BIT +: 2],
                      pk_data[H_PRIOR_BIT - 1:0]};
  assign link_header = pk_header;
  assign link_last = pk_last;

endmodule
