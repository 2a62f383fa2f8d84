module top_dram_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sbr_arvalid,
  output logic         sbr_arready,
  input  logic [39:0]  sbr_araddr,
  input  logic [3:0]   sbr_arid,
  input  logic [7:0]   sbr_arlen,
  input  logic [2:0]   sbr_arsize,
  input  logic [1:0]   sbr_arburst,
  input  logic         sbr_arlock,
  input  logic [3:0]   sbr_arcache,
  input  logic [2:0]   sbr_arprot,
  output logic         sbr_rvalid,
  input  logic         sbr_rready,
  output logic [511:0] sbr_rdata,
  output logic [3:0]   sbr_rid,
  output logic [1:0]   sbr_rresp,
  output logic         sbr_rlast,

  input  logic         sbw_awvalid,
  output logic         sbw_awready,
  input  logic [39:0]  sbw_awaddr,
  input  logic [3:0]   sbw_awid,
  input  logic [7:0]   sbw_awlen,
  input  logic [2:0]   sbw_awsize,
  input  logic [1:0]   sbw_awburst,
  input  logic         sbw_awlock,
  input  logic [3:0]   sbw_awcache,
  input  logic [2:0]   sbw_awprot,
  input  logic         sbw_wvalid,
  output logic         sbw_wready,
  input  logic [511:0] sbw_wdata,
  input  logic [63:0]  sbw_wstrb,
  input  logic         sbw_wlast,
  output logic         sbw_bvalid,
  input  logic         sbw_bready,
  output logic [3:0]   sbw_bid,
  output logic [1:0]   sbw_bresp
);
  import top_bench_pkg::*;
  import top_block_pkg::*;
  import top_scoreboard_pkg::*;

  // QUEUES
  longint read_ready[$];
  logic [511:0] read_data[$];
  logic [1:0] read_resp[$];
  logic [39:0] write_address[$];
  logic [511:0] write_data[$];
  longint response_ready[$];
  top_block response_block[$];
  logic [1:0] response_resp[$];
  bit ar_held = 0;
  bit aw_held = 0;
  bit w_held = 0;
  logic [39:0] ar_held_address;
  logic [39:0] aw_held_address;
  logic [511:0] w_held_data;
  int reads_outstanding = 0;
  int addresses_taken = 0;
  int data_taken = 0;
  int responses_sent = 0;

  function automatic int outstanding_writes();
    return (addresses_taken > data_taken ? addresses_taken : data_taken) - responses_sent;
  endfunction

  function automatic bit paused();
    return pause_period > 0 && (cycle % pause_period) < pause_length;
  endfunction

  function automatic logic [1:0] response_code();
    return ($urandom_range(99) < bus_error_percent) ? 2'b10 : 2'b00;
  endfunction

  function automatic void check_attributes(string channel, logic [39:0] address, logic [3:0] id, logic [7:0] length,
                                           logic [2:0] size, logic [1:0] burst, logic lock, logic [3:0] cache,
                                           logic [2:0] prot);
    if (address[5:0] !== 6'b0)
      fail($sformatf("%s address %h is not a multiple of 64", channel, address));
    if (id !== 4'd0 || length !== 8'd0 || size !== 3'd6 || burst !== 2'd1 || lock !== 1'b0 || cache !== 4'b0011 ||
        prot !== 3'd0)
      fail($sformatf("%s attributes id %0d len %0d size %0d burst %0d lock %0d cache %b prot %0d", channel, id,
                     length, size, burst, lock, cache, prot));
  endfunction

  initial begin
    sbr_arready = 0;
    sbr_rvalid = 0;
    sbr_rdata = '0;
    sbr_rid = '0;
    sbr_rresp = '0;
    sbr_rlast = 0;
    sbw_awready = 0;
    sbw_wready = 0;
    sbw_bvalid = 0;
    sbw_bid = '0;
    sbw_bresp = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      // The memory bridge is reset with rst_n and forgets every transaction
      read_ready.delete();
      read_data.delete();
      read_resp.delete();
      write_address.delete();
      write_data.delete();
      response_ready.delete();
      response_block.delete();
      response_resp.delete();
      ar_held = 0;
      aw_held = 0;
      w_held = 0;
      reads_outstanding = 0;
      addresses_taken = 0;
      data_taken = 0;
      responses_sent = 0;
      sbr_arready <= 0;
      sbr_rvalid <= 0;
      sbw_awready <= 0;
      sbw_wready <= 0;
      sbw_bvalid <= 0;
    end
    else begin
      // HELD REQUESTS
      // A request offered and not taken stays as it was
      if (ar_held && (sbr_arvalid !== 1'b1 || sbr_araddr !== ar_held_address))
        fail("AR changed before it was taken");
      if (aw_held && (sbw_awvalid !== 1'b1 || sbw_awaddr !== aw_held_address))
        fail("AW changed before it was taken");
      if (w_held && (sbw_wvalid !== 1'b1 || sbw_wdata !== w_held_data))
        fail("W changed before it was taken");
      ar_held = sbr_arvalid === 1'b1 && !sbr_arready;
      aw_held = sbw_awvalid === 1'b1 && !sbw_awready;
      w_held = sbw_wvalid === 1'b1 && !sbw_wready;
      ar_held_address = sbr_araddr;
      aw_held_address = sbw_awaddr;
      w_held_data = sbw_wdata;

      // READ ADDRESS
      if (sbr_arvalid && sbr_arready) begin
        check_attributes("AR", sbr_araddr, sbr_arid, sbr_arlen, sbr_arsize, sbr_arburst, sbr_arlock, sbr_arcache,
                         sbr_arprot);
        reads_outstanding++;
        if (reads_outstanding > scoreboard.max_reads)
          scoreboard.max_reads = reads_outstanding;
        if (reads_outstanding > MAX_OUTSTANDING)
          fail($sformatf("%0d reads outstanding", reads_outstanding));
        begin
          logic [511:0] data;
          data = scoreboard.dram_read(sbr_araddr);
          read_data.push_back(data);
        end
        read_ready.push_back(cycle + read_latency);
        read_resp.push_back(response_code());
      end

      // READ DATA
      if (sbr_rvalid && sbr_rready) begin
        progress();
        reads_outstanding--;
        if (sbr_rresp != 0)
          scoreboard.bus_error_cycles.push_back(cycle);
        void'(read_ready.pop_front());
        void'(read_data.pop_front());
        void'(read_resp.pop_front());
      end
      if ((!sbr_rvalid || sbr_rready) && read_ready.size() > 0 && read_ready[0] <= cycle && !paused()) begin
        sbr_rvalid <= 1;
        sbr_rdata <= read_data[0];
        sbr_rresp <= read_resp[0];
        sbr_rlast <= 1;
      end
      else if (sbr_rvalid && sbr_rready)
        sbr_rvalid <= 0;

      // WRITE ADDRESS AND DATA
      if (sbw_awvalid && sbw_awready) begin
        check_attributes("AW", sbw_awaddr, sbw_awid, sbw_awlen, sbw_awsize, sbw_awburst, sbw_awlock, sbw_awcache,
                         sbw_awprot);
        write_address.push_back(sbw_awaddr);
        addresses_taken++;
      end
      if (sbw_wvalid && sbw_wready) begin
        if (sbw_wstrb !== '1 || sbw_wlast !== 1'b1)
          fail($sformatf("W strobes %h last %b", sbw_wstrb, sbw_wlast));
        write_data.push_back(sbw_wdata);
        data_taken++;
      end
      if (outstanding_writes() > scoreboard.max_writes)
        scoreboard.max_writes = outstanding_writes();
      if (outstanding_writes() > MAX_OUTSTANDING)
        fail($sformatf("%0d writes outstanding", outstanding_writes()));
      // Queue heads are taken into variables first: pop_front() passed straight to a method lost beats in Verilator 5.046
      while (write_address.size() > 0 && write_data.size() > 0) begin
        logic [39:0] address;
        logic [511:0] data;
        address = write_address.pop_front();
        data = write_data.pop_front();
        response_block.push_back(scoreboard.dram_write(address, data));
        response_ready.push_back(cycle + write_latency);
        response_resp.push_back(response_code());
      end

      // WRITE RESPONSE
      if (sbw_bvalid && sbw_bready) begin
        responses_sent++;
        if (sbw_bresp != 0)
          scoreboard.bus_error_cycles.push_back(cycle);
        begin
          top_block written;
          written = response_block.pop_front();
          scoreboard.dram_response(written);
        end
        void'(response_ready.pop_front());
        void'(response_resp.pop_front());
      end
      if ((!sbw_bvalid || sbw_bready) && response_ready.size() > 0 && response_ready[0] <= cycle && !paused()) begin
        sbw_bvalid <= 1;
        sbw_bresp <= response_resp[0];
      end
      else if (sbw_bvalid && sbw_bready)
        sbw_bvalid <= 0;

      // READY
      sbr_arready <= $urandom_range(99) < ar_ready_percent;
      sbw_awready <= $urandom_range(99) < aw_ready_percent && !write_hold;
      sbw_wready <= $urandom_range(99) < w_ready_percent && !write_hold;
    end
  end

endmodule
