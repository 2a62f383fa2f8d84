module slice_wb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        wb_valid,
  input  logic [67:0] wb_data,
  input  logic        wb_last,
  input  logic        wb_one,
  output logic        wb_ready,
  output int          errors,
  output int          blocks_done
);

  slice_block  queue[$];
  slice_random random;
  slice_stall  stall;
  longint      cycle;
  int          transfer_index;
  bit          held;
  logic [69:0] held_word;

  initial begin
    stall = new();
    cycle = 0;
    errors = 0;
    blocks_done = 0;
    transfer_index = 0;
    held = 0;
    held_word = '0;
    wb_ready = 0;
  end

  function void seed(int value);
    random = new(value, 44);
  endfunction

  function void push(slice_block block);
    queue.push_back(block);
  endfunction

  function void flush();
    queue.delete();
    transfer_index = 0;
    held = 0;
  endfunction

  function bit busy();
    return queue.size() != 0;
  endfunction

  function void fail(string message);
    $display("BENCH FAIL wb: %s (cycle %0d)", message, cycle);
    $error("write-back mismatch");
    errors++;
  endfunction

  function void check_transfer();
    slice_block block;
    int groups;
    int transfers;
    bit one;
    int g;

    if (queue.size() == 0) begin
      fail($sformatf("transfer %h with no code block due", wb_data));
      return;
    end
    block = queue[0];
    groups = block.groups.size();
    transfers = (groups + 1) / 2;
    one = (transfer_index == transfers - 1) && (groups % 2 == 1);

    if (wb_last !== (transfer_index == transfers - 1) || wb_one !== one)
      fail($sformatf("%s: transfer %0d of %0d with wb_last %b wb_one %b", block.describe(), transfer_index,
                     transfers, wb_last, wb_one));
    else begin
      g = 2 * transfer_index;
      if (wb_data[33:0] !== block.groups[g])
        fail($sformatf("%s: group %0d %h, want %h", block.describe(), g, wb_data[33:0], block.groups[g]));
      if (!one && wb_data[67:34] !== block.groups[g + 1])
        fail($sformatf("%s: group %0d %h, want %h", block.describe(), g + 1, wb_data[67:34],
                       block.groups[g + 1]));
    end

    transfer_index++;
    if (transfer_index == transfers) begin
      void'(queue.pop_front());
      transfer_index = 0;
      blocks_done++;
    end
  endfunction

  always @(negedge clk) begin
    bit ready;

    cycle++;

    if (!rst_n || !armed) begin
      wb_ready <= 0;
      held = 0;
    end
    else begin
      if (wb_valid !== 1'b0 && wb_valid !== 1'b1)
        fail("wb_valid unknown");

      // AXI RULE
      if (held && (wb_valid !== 1'b1 || {wb_last, wb_one, wb_data} !== held_word))
        fail("wb_valid or the transfer changed before it was taken");

      ready = stall.ready(random);
      wb_ready <= ready;
      if (wb_valid === 1'b1 && ready)
        check_transfer();

      held = (wb_valid === 1'b1) && !ready;
      held_word = {wb_last, wb_one, wb_data};
    end
  end

endmodule
