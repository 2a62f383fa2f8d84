// Write-back buffer of requantized groups, drained to the top two groups a transfer.
module wb_buffer
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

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
  logic [QUEUE-1:0][ENTRY_BITS-1:0] queue;
  logic [QUEUE-1:0] queue_valid;
  logic [2:0]  queue_count;
  logic        return_busy;
  logic        return_last;
  logic        return_one;
  logic        read_want;
  logic        pop;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [QUEUE-1:0][ENTRY_BITS-1:0] queue_hold;
  logic [QUEUE-1:0][ENTRY_BITS-1:0] queue_shift;
  logic [QUEUE-1:0] valid_hold;
  logic [QUEUE-1:0] valid_shift;

  assign read_want = (used > 8'(read_busy)) & ((queue_count + 3'(read_busy) + 3'(return_busy)) < 3'(QUEUE));
  assign push_entry = {return_one, return_last, odd_rdata, even_rdata};
  assign pop = queue_valid[0] & wb_ready;

  // wb_ready only selects between the two prepared next states of the queue, since a registered
  // copy would come a cycle after the transfer that it decides.
  always_comb begin
    for (int k = 0; k < QUEUE; k++) begin
      queue_hold[k] = queue[k];
      valid_hold[k] = queue_valid[k];
      if (return_busy && (3'(k) == queue_count)) begin
        queue_hold[k] = push_entry;
        valid_hold[k] = 1'b1;
      end

      // An entry keeps its old word when nothing valid moves into it, so the port never shows x
      if ((k < QUEUE - 1) && queue_valid[k + 1]) begin
        queue_shift[k] = queue[k + 1];
        valid_shift[k] = 1'b1;
      end
      else begin
        queue_shift[k] = queue[k];
        valid_shift[k] = 1'b0;
      end
      if (return_busy && (3'(k + 1) == queue_count)) begin
        queue_shift[k] = push_entry;
        valid_shift[k] = 1'b1;
      end
    end
  end

  // Only the entry on the port is reset, so that wb_data is zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue[0] <= '0;
    end
    else if (pop) begin
      queue_valid <= valid_shift;
      queue[0] <= queue_shift[0];
    end
    else begin
      queue_valid <= valid_hold;
      queue[0] <= queue_hold[0];
    end

    for (int k = 1; k < QUEUE; k++) begin
      if (pop)
        queue[k] <= queue_shift[k];
      else
        queue[k] <= queue_hold[k];
    end
  end

  assign wb_valid = queue_valid[0];
  assign {wb_one, wb_last, wb_data} = queue[0];

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      read_busy <= 1'b0;
      return_busy <= 1'b0;
      used <= '0;
      queue_count <= '0;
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
      queue_count <= queue_count + 3'(return_busy) - 3'(pop);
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
