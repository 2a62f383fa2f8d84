// Bank scheduler: packer output words, bank grants one cycle ahead, crossbar to the banks.
module derate_bank_scheduler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              pass_valid,
  input  logic [3:0]        pass_emit,
  input  logic [3:0][2:0]   pass_bank,
  input  logic [3:0][7:0]   pass_address,
  input  logic [3:0]        pass_read,
  input  logic [3:0][127:0] word_data,
  input  logic              ordered,
  output logic              space,               // every emitting lane can take its word
  output logic              idle,
  output logic [6:0]        bank_ce,
  output logic [6:0]        bank_we,
  output logic [6:0][7:0]   bank_addr,
  output logic [6:0][127:0] bank_wdata,
  input  logic [127:0]      read_data            // the word read three cycles before
);

  // OUTPUT WORDS
  logic [3:0]        out_valid;
  logic [3:0][2:0]   out_bank;
  logic [3:0][7:0]   out_address;
  logic [3:0][127:0] out_data;
  logic [3:0]        out_read;
  logic [3:0]        out_adding;           // the word is in the read-add-write pipeline
  logic [6:0][3:0]   grant;                // bank x takes the word of lane u this cycle
  logic [3:0]        granted;
  logic [3:0]        update_grant;         // the grant that starts a read-add-write
  logic [3:0]        update_start;         // update_grant of a lane that holds its word
  logic [2:0]        update_bank;
  logic [3:0]        release_lane;
  logic [3:0]        leave;                // the word is done with at the end of this cycle

  // SPACE
  // In ordered mode a pass waits until every word of the one before it has its grant, so
  // that no bank sees a later row first.
  logic [3:0] free;
  logic [3:0] issued;
  logic [3:0] load;

  assign update_start = update_grant & out_valid;
  assign leave = (granted & ~update_start) | release_lane;
  assign free = ~out_valid | leave;
  assign issued = ~out_valid | granted | out_adding;
  assign space = &(~pass_emit | free) && (!ordered || &issued);
  assign load = {4{advance && pass_valid}} & pass_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 4'd0;
      out_adding <= 4'd0;
    end
    else begin
      out_valid <= (out_valid & ~leave) | load;
      out_adding <= (out_adding | update_start) & ~release_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (load[u]) begin
        out_bank[u] <= pass_bank[u];
        out_address[u] <= pass_address[u];
        out_data[u] <= word_data[u];
        out_read[u] <= pass_read[u];
      end
    end
  end

  // READ-ADD-WRITE
  logic [6:0]   write_back;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic [6:0]   write_back_next;
  logic [6:0]   in_flight_next;
  logic         pipeline_idle;
  logic [7:0]   update_address;

  always_comb begin
    update_address = 8'd0;
    for (int u = 0; u < 4; u++) begin
      update_address = update_address | ({8{update_start[u]}} & out_address[u]);
    end
  end

  derate_read_add_write u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue          (update_start),
    .issue_bank     (update_bank),
    .issue_address  (update_address),
    .lane_data      (out_data),
    .bank_rdata     (read_data),
    .release_lane   (release_lane),
    .write_back     (write_back),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_back_next(write_back_next),
    .in_flight_next (in_flight_next),
    .idle           (pipeline_idle)
  );

  // GRANTS
  // Grants for the next cycle come from the words the lanes will hold then: words already
  // held first (they are older, and the pass behind them waits for them), then the pass's
  // words taken as loaded, lowest lane first; a grant to a lane that did not load is dropped
  // in its cycle. One read-add-write starts per cycle, and only on a bank with none in
  // flight, so a later update of a word always reads the earlier one's result. The order on
  // a shared bank is decided between pairs of lanes; a picked update competes only with the
  // direct writes, since no other update is picked.
  logic [3:0]      hold;
  logic [3:0]      offered;
  logic [3:0]      next_valid;
  logic [3:0][2:0] next_bank;
  logic [3:0]      next_read;
  logic [6:0]      update_busy;
  logic [3:0]      update_ready;
  logic [3:0]      update_request;
  logic [3:0]      update_held;
  logic [3:0]      update_candidates;
  logic [3:0]      update_pick;
  logic [3:0]      write_request;          // a direct write to a bank with no write-back next cycle
  logic [3:0]      request;
  logic [3:0][3:0] first;                  // first[u][v]: lane v goes before lane u on their bank
  logic [3:0]      write_beaten;
  logic [3:0]      beaten;
  logic [6:0][3:0] next_grant;
  logic [3:0]      next_granted;
  logic [2:0]      pick_bank;

  assign hold = out_valid & ~granted & ~out_adding;
  assign offered = {4{pass_valid}} & pass_emit & free;
  assign next_valid = hold | offered;

  // A lane's bank is looked up for the held word and for the offered one, and hold picks
  always_comb begin
    for (int x = 0; x < 7; x++) begin
      update_busy[x] = in_flight_next[x] || (|update_start && update_bank == 3'(x));
    end
    for (int u = 0; u < 4; u++) begin
      next_bank[u] = hold[u] ? out_bank[u] : pass_bank[u];
      next_read[u] = hold[u] ? out_read[u] : pass_read[u];
      update_ready[u] = hold[u] ? !update_busy[out_bank[u]] : !update_busy[pass_bank[u]];
    end
    update_request = next_valid & next_read & update_ready;
    update_held = update_request & hold;
    update_candidates = update_held != 4'd0 ? update_held : update_request;
    update_pick = update_candidates & (~update_candidates + 4'd1);
    for (int u = 0; u < 4; u++) begin
      write_request[u] = next_valid[u] && !next_read[u];
      for (int x = 0; x < 7; x++) begin
        if (next_bank[u] == 3'(x) && write_back_next[x])
          write_request[u] = 1'b0;
      end
      for (int v = 0; v < 4; v++) begin
        first[u][v] = v != u && next_bank[u] == next_bank[v] && ((hold[v] && !hold[u]) || (hold[v] == hold[u] && v < u));
      end
    end
    request = write_request | update_pick;
    for (int u = 0; u < 4; u++) begin
      write_beaten[u] = |(write_request & first[u]);
      beaten[u] = |(request & first[u]);
    end
    next_granted = request & ~beaten;
    for (int x = 0; x < 7; x++) begin
      for (int u = 0; u < 4; u++) begin
        next_grant[x][u] = next_granted[u] && next_bank[u] == 3'(x);
      end
    end
    pick_bank = 3'd0;
    for (int u = 0; u < 4; u++) begin
      pick_bank = pick_bank | ({3{update_pick[u]}} & next_bank[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      granted <= 4'd0;
      update_grant <= 4'd0;
    end
    else begin
      grant <= next_grant;
      granted <= next_granted;
      update_grant <= update_pick & ~write_beaten;
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= pick_bank;
  end

  // CROSSBAR
  // A word is written without a read only when no position takes two LLRs, so sat(0 + x) is
  // applied to its lanes here: -128 becomes -127. Reads ignore the data.
  logic [3:0][127:0] direct_data;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      direct_data[u] = out_data[u];
      for (int i = 0; i < 16; i++) begin
        if (out_data[u][8 * i +: 8] == 8'h80)
          direct_data[u][8 * i] = 1'b1;
      end
    end
  end

  // A grant never falls on a bank's write-back cycle, so the two sources are ORed. A grant to a
  // lane that did not load still steers the address and data, which the bank then ignores; only
  // the enables wait for out_valid, which keeps it off the wide data multiplexers.
  for (genvar x = 0; x < 7; x++) begin : g_bank
    logic         any;
    logic         read;
    logic [7:0]   address;
    logic [127:0] data;

    logic [3:0]   take;

    always_comb begin
      take = grant[x] & out_valid;
      any = |take;
      read = 1'b0;
      address = 8'd0;
      data = 128'd0;
      for (int u = 0; u < 4; u++) begin
        read = read | (take[u] & out_read[u]);
        address = address | ({8{grant[x][u]}} & out_address[u]);
        data = data | ({128{grant[x][u]}} & direct_data[u]);
      end
    end

    assign bank_ce[x] = any || write_back[x];
    assign bank_we[x] = (any && !read) || write_back[x];
    assign bank_addr[x] = address | ({8{write_back[x]}} & write_address);
    assign bank_wdata[x] = data | ({128{write_back[x]}} & write_data);
  end

  assign idle = out_valid == 4'd0 && pipeline_idle;

endmodule
