// Prior reads: one job a slice, staging credits, read address issue.
module softbuf_prefetch
  import harq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // BLOCKS AT THE PREFETCH POINTER OF EACH SLICE
  input  logic [7:0]        block_waiting,
  input  logic [7:0][3:0]   block_entry,
  input  logic [7:0]        block_prior,
  output logic [7:0]        block_started,

  // ENTRY TABLE
  input  logic [15:0]       entry_page_valid,
  input  logic [15:0][7:0]  entry_beats,
  input  logic [15:0][25:0] entry_page,

  // PAGE-LIST READ OF THE WALK
  input  logic              list_read_valid,
  output logic              list_read_taken,
  input  logic [39:0]       list_read_addr,

  // CREDITS AND READ TAGS
  input  logic [7:0]        credit_return,
  input  logic              read_room,
  output logic              tag_push,
  output logic [2:0]        tag_slice,
  output logic              list_push,

  // READ ADDRESS
  output logic              core_ar_valid,
  input  logic              core_ar_ready,
  output logic [39:0]       core_ar_addr
);

  // JOB START
  // One slice is examined a cycle, in turn; a job start is rare next to its reads.
  logic [2:0]  scan;
  logic [3:0]  scan_entry;
  logic        scan_ready;
  logic [7:0]  job_active;
  logic [7:0][3:0] job_entry;
  logic [7:0][7:0] job_beat;
  logic [7:0][7:0] job_last;
  logic [7:0]  job_start;

  assign scan_entry = block_entry[scan];
  assign scan_ready = block_waiting[scan] && !job_active[scan];

  always_comb begin
    block_started = 8'd0;
    job_start = 8'd0;
    if (scan_ready && !block_prior[scan])
      block_started[scan] = 1'b1;
    if (scan_ready && block_prior[scan] && entry_page_valid[scan_entry]) begin
      block_started[scan] = 1'b1;
      job_start[scan] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scan <= 3'd0;
    else
      scan <= scan + 3'd1;
  end

  // CREDITS AND SPACING
  // Reads of one slice are issued at least 8 cycles apart, so that with a steady
  // memory the R beats come back as far apart and the pin is seldom held.
  logic [7:0][6:0] credit;
  logic [7:0]      has_credit;
  logic [7:0][2:0] pick_gap;          // cycles since the slice's last read, less one, up to 7
  logic [7:0]      spaced;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      has_credit[s] = credit[s] != 7'd0;
      spaced[s] = pick_gap[s] == 3'd7;
    end
  end

  // PICK
  // The page list goes first; slices take turns, least recently served first.
  logic        stage_valid;
  logic        stage_list;
  logic [3:0]  stage_entry;
  logic [7:0]  stage_beat;
  logic        out_free;
  logic        can_pick;
  logic [7:0]  slice_request;
  logic [7:0]  slice_grant;
  logic [7:0]  slice_picked;
  logic        pick_list;
  logic        pick_slice;
  logic [2:0]  picked_index;

  assign out_free = !core_ar_valid || core_ar_ready;
  assign can_pick = (!stage_valid || out_free) && read_room;
  assign slice_request = job_active & has_credit & spaced;

  lru_arbiter #(
    .WIDTH(SLICES)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(slice_request),
    .used   (slice_picked),
    .grant  (slice_grant)
  );

  assign pick_list = can_pick && list_read_valid;
  assign pick_slice = can_pick && !list_read_valid && (|slice_request);
  assign slice_picked = pick_slice ? slice_grant : 8'd0;
  assign list_read_taken = pick_list;

  always_comb begin
    picked_index = 3'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_grant[s])
        picked_index = 3'(s);
    end
  end

  assign tag_push = pick_slice;
  assign tag_slice = picked_index;
  assign list_push = pick_list;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {SLICES{7'(STAGE_SLOTS)}};
      pick_gap <= {SLICES{3'd7}};
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= credit[s] - {6'd0, slice_picked[s]} + {6'd0, credit_return[s]};
        if (slice_picked[s])
          pick_gap[s] <= 3'd0;
        else if (!spaced[s])
          pick_gap[s] <= pick_gap[s] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 8'd0;
      job_entry <= '0;
      job_beat <= '0;
      job_last <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (job_start[s]) begin
          job_active[s] <= 1'b1;
          job_entry[s] <= scan_entry;
          job_beat[s] <= 8'd0;
          job_last[s] <= entry_beats[scan_entry] - 8'd1;
        end else if (slice_picked[s]) begin
          job_beat[s] <= job_beat[s] + 8'd1;
          if (job_beat[s] == job_last[s])
            job_active[s] <= 1'b0;
        end
      end
    end
  end

  // ADDRESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (pick_list || pick_slice) begin
      stage_valid <= 1'b1;
    end else if (out_free) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_list <= 1'b0;
      stage_entry <= 4'd0;
      stage_beat <= 8'd0;
    end else if (pick_list || pick_slice) begin
      stage_list <= pick_list;
      stage_entry <= job_entry[picked_index];
      stage_beat <= job_beat[picked_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ar_valid <= 1'b0;
      core_ar_addr <= 40'd0;
    end else if (out_free) begin
      core_ar_valid <= stage_valid;
      if (stage_valid)
        core_ar_addr <= stage_list ? list_read_addr : {entry_page[stage_entry], stage_beat, 6'd0};
    end
  end

endmodule
