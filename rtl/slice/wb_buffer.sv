// Write-back buffer of requantized groups, drained to the top two groups a transfer.
module wb_buffer
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // COMBINER
  input  logic         write,
  input  logic [1:0][GROUP_BITS-1:0] write_groups,
  input  logic         write_last,
  input  logic         write_one,
  output logic [7:0]   used,

  // WRITE-BACK PORT
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [67:0]  wb_data,
  output logic         wb_last,
  output logic         wb_one
);

  localparam int ENDS = 8;                   // blocks of at least 16 pairs in 128
  localparam int QUEUE = 4;
  localparam int ENTRY_BITS = 2 * GROUP_BITS + 2;

  // SRAMS
  logic [6:0]  write_addr;
  logic [6:0]  read_addr;
  logic        read_busy;
  logic [GROUP_BITS-1:0] even_rdata;
  logic [GROUP_BITS-1:0] odd_rdata;

  sram_128x64_2p u_even (
    .clk,
    .read_enable (read_busy),
    .read_addr   (read_addr),
    .read_data   (even_rdata),
    .write_enable(write),
    .write_addr  (write_addr),
    .write_data  (write_groups[0])
  );

  sram_128x64_2p u_odd (
    .clk,
    .read_enable (read_busy),
    .read_addr   (read_addr),
    .read_data   (odd_rdata),
    .write_enable(write),
    .write_addr  (write_addr),
    .write_data  (write_groups[1])
  );

  // BLOCK ENDS
  logic [ENDS-1:0][7:0] end_entry;
  logic [2:0]  end_write;
  logic [2:0]  end_read;
  logic [3:0]  end_count;
  logic        read_is_end;

  assign read_is_end = (end_count != 4'd0) & (end_entry[end_read][6:0] == read_addr);

  always_ff @(posedge clk) begin
    if (write && write_last)
      end_entry[end_write] <= {write_one, write_addr};
  end

  // DRAIN QUEUE
  // The port register and a ring of QUEUE - 1 entries behind it. A returning entry is always
  // written to the ring, and counted there only if the port register does not take it at once.
  // wb_ready only selects between next states prepared from registers, since a registered copy
  // would come a cycle after the transfer that it decides.
  localparam int RING = QUEUE - 1;

  logic [RING-1:0][ENTRY_BITS-1:0] ring;
  logic [1:0]  ring_write;
  logic [1:0]  ring_read;
  logic [RING-1:0] ring_level;              // entries counted in the ring, as a thermometer code
  logic        ring_filled;
  logic [2:0]  queue_count;
  logic        return_busy;
  logic        return_last;
  logic        return_one;
  logic        read_want;
  logic        return_pending;               // an entry for the port register, if it is free
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] port_next;
  logic                  port_fill;          // the port register takes an entry

  function automatic logic [1:0] ring_step(input logic [1:0] place, input logic step);
    if (!step)
      return place;
    return place == 2'(RING - 1) ? 2'd0 : place + 2'd1;
  endfunction

  // Ring state after a cycle whose port register is free or not
  function automatic logic [RING+3:0] drain_next(input logic free);
    logic            from_ring;
    logic            into_ring;
    logic [RING-1:0] level;
    from_ring = free & ring_filled;
    into_ring = return_busy & !(free & !ring_filled);
    level = ring_level;
    if (into_ring && !from_ring)
      level = {ring_level[RING-2:0], 1'b1};
    else if (from_ring && !into_ring)
      level = {1'b0, ring_level[RING-1:1]};
    return {ring_step(ring_write, into_ring), ring_step(ring_read, from_ring), level};
  endfunction

  assign push_entry = {return_one, return_last, odd_rdata, even_rdata};
  assign ring_filled = ring_level[0];
  assign queue_count = 3'(ring_level[0]) + 3'(ring_level[1]) + 3'(ring_level[2]) + 3'(wb_valid);
  assign read_want = (used > 8'(read_busy)) & ((queue_count + 3'(read_busy) + 3'(return_busy)) < 3'(QUEUE));
  assign return_pending = ring_filled | return_busy;
  assign port_fill = wb_ready ? return_pending : return_pending & !wb_valid;

  always_comb begin
    port_next = push_entry;
    if (ring_filled) begin
      case (ring_read)
        2'd0:    port_next = ring[0];
        2'd1:    port_next = ring[1];
        default: port_next = ring[2];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (return_busy)
      ring[ring_write] <= push_entry;
  end

  // Only the port register is reset, so that wb_data is zero after reset. It keeps its old
  // word when it empties, so the port never shows x. It loads through a clock gate, so that
  // wb_ready reaches one gate and not the load enables of 70 registers.
  logic port_clk;

  clock_gate u_port_gate (
    .clk,
    .enable     (port_fill | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n)
      {wb_one, wb_last, wb_data} <= '0;
    else
      {wb_one, wb_last, wb_data} <= port_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      ring_write <= '0;
      ring_read <= '0;
      ring_level <= '0;
    end
    else begin
      if (wb_ready) begin
        wb_valid <= return_pending;
        {ring_write, ring_read, ring_level} <= drain_next(1'b1);
      end
      else begin
        wb_valid <= wb_valid | return_pending;
        {ring_write, ring_read, ring_level} <= drain_next(!wb_valid);
      end
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      read_busy <= 1'b0;
      return_busy <= 1'b0;
      used <= '0;
      end_write <= '0;
      end_read <= '0;
      end_count <= '0;
    end
    else begin
      write_addr <= write_addr + 7'(write);
      read_addr <= read_addr + 7'(read_busy);
      read_busy <= read_want;
      return_busy <= read_busy;
      used <= used + 8'(write) - 8'(read_busy);
      end_write <= end_write + 3'(write & write_last);
      end_read <= end_read + 3'(read_busy & read_is_end);
      end_count <= end_count + 4'(write & write_last) - 4'(read_busy & read_is_end);
    end
  end

  always_ff @(posedge clk) begin
    return_last <= read_busy & read_is_end;
    return_one <= read_busy & read_is_end & end_entry[end_read][7];
  end

endmodule
