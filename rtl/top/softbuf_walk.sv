// Page walk of one code block at a time, through a cache of four page-list beats.
module softbuf_walk
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BLOCK TO WALK
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [3:0]   request_entry,
  input  logic [4:0]   request_ue,
  input  logic [7:0]   request_cb,
  input  logic [33:0]  request_plist_base,

  // CACHE DROP FOR A CONFIGURATION WRITE
  input  logic         drop_valid,
  input  logic [4:0]   drop_ue,

  // PAGE-LIST READ
  output logic         list_read_valid,
  input  logic         list_read_taken,
  output logic [39:0]  list_read_addr,
  input  logic         list_beat_valid,
  input  logic [511:0] list_beat_data,

  // RESULT
  output logic         page_valid,
  output logic [3:0]   page_entry,
  output logic [25:0]  page_address
);

  localparam int LINES = 4;

  typedef enum logic [1:0] {
    W_IDLE,
    W_LOOKUP,
    W_READ,
    W_WAIT
  } walk_state_t;

  walk_state_t state;

  logic [3:0]  walk_entry;
  logic [4:0]  walk_ue;
  logic [4:0]  walk_index;       // page-list beat: cb div 8
  logic [2:0]  walk_slot;        // entry inside the beat: cb mod 8
  logic [33:0] walk_plist_base;

  // CACHE LINES
  logic [LINES-1:0]            line_valid;
  logic [LINES-1:0][4:0]       line_ue;
  logic [LINES-1:0][4:0]       line_index;
  logic [LINES-1:0][7:0][25:0] line_pages;
  logic [7:0][25:0]            beat_pages;

  logic [LINES-1:0] line_hit;
  logic             hit;
  logic [1:0]       hit_line;
  logic [1:0]       victim;
  logic [LINES-1:0] lru_grant;
  logic             fill;

  assign request_ready = state == W_IDLE;
  assign fill = (state == W_WAIT) && list_beat_valid;

  always_comb begin
    for (int l = 0; l < LINES; l++)
      line_hit[l] = line_valid[l] && line_ue[l] == walk_ue && line_index[l] == walk_index;
  end

  assign hit = |line_hit;

  always_comb begin
    hit_line = 2'd0;
    for (int l = 0; l < LINES; l++) begin
      if (line_hit[l])
        hit_line = 2'(l);
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++)
      beat_pages[c] = list_beat_data[64 * c + 14 +: 26];
  end

  // REPLACEMENT
  // An empty line first, else the least recently used one.
  logic [LINES-1:0] lru_request;
  logic [LINES-1:0] lru_used;
  logic             lru_update;
  logic [1:0]       lru_line;
  logic [1:0]       empty_line;
  logic [1:0]       lru_victim;

  assign lru_request = {LINES{1'b1}};
  assign lru_update = ((state == W_LOOKUP) && hit) || fill;

  always_comb begin
    empty_line = 2'd0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (!line_valid[l])
        empty_line = 2'(l);
    end
  end

  always_comb begin
    lru_victim = 2'd0;
    for (int l = 0; l < LINES; l++) begin
      if (lru_grant[l])
        lru_victim = 2'(l);
    end
  end

  // The line used in this cycle becomes the most recent
  assign lru_line = fill ? victim : hit_line;
  assign lru_used = lru_update ? LINES'(1) << lru_line : '0;

  lru_arbiter #(
    .WIDTH(LINES)
  ) u_lru (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(lru_request),
    .used   (lru_used),
    .grant  (lru_grant)
  );

  // WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= W_IDLE;
    end else begin
      case (state)
        W_IDLE: begin
          if (request_valid)
            state <= W_LOOKUP;
        end
        W_LOOKUP: begin
          if (hit)
            state <= W_IDLE;
          else
            state <= W_READ;
        end
        W_READ: begin
          if (list_read_taken)
            state <= W_WAIT;
        end
        default: begin
          if (list_beat_valid)
            state <= W_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_entry <= 4'd0;
      walk_ue <= 5'd0;
      walk_index <= 5'd0;
      walk_slot <= 3'd0;
      walk_plist_base <= 34'd0;
    end else if (request_valid && request_ready) begin
      walk_entry <= request_entry;
      walk_ue <= request_ue;
      walk_index <= request_cb[7:3];
      walk_slot <= request_cb[2:0];
      walk_plist_base <= request_plist_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= 2'd0;
      list_read_addr <= 40'd0;
    end else if (state == W_LOOKUP) begin
      victim <= (&line_valid) ? lru_victim : empty_line;
      list_read_addr <= {walk_plist_base + {29'd0, walk_index}, 6'd0};
    end
  end

  assign list_read_valid = state == W_READ;

  // LINE UPDATE
  // A drop wins over a fill; the dispatcher never lets both name one UE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_ue <= '0;
      line_index <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (drop_valid && line_ue[l] == drop_ue)
          line_valid[l] <= 1'b0;
        else if (fill && victim == 2'(l))
          line_valid[l] <= 1'b1;
        if (fill && victim == 2'(l)) begin
          line_ue[l] <= walk_ue;
          line_index[l] <= walk_index;
        end
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic             line_clk;
    logic [7:0][25:0] pages;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((fill && victim == 2'(l)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk) begin
      pages <= beat_pages;
    end

    assign line_pages[l] = pages;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid <= 1'b0;
      page_entry <= 4'd0;
      page_address <= 26'd0;
    end else begin
      page_valid <= ((state == W_LOOKUP) && hit) || fill;
      page_entry <= walk_entry;
      page_address <= fill ? beat_pages[walk_slot] : line_pages[hit_line][walk_slot];
    end
  end

endmodule
