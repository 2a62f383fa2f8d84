module slice_cb_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         cb_ready,
  input  logic         st_idle,
  output logic         cb_valid,
  output logic [511:0] cb_data,
  output logic         cb_header,
  output logic         cb_last,
  output int           headers_taken,
  output int           errors
);

  slice_block  queue[$];
  slice_block  current;
  slice_random random;
  int          beat_index;
  bit          sending;
  bit          holding;                 // offered and not yet taken
  bit          idle_stale;              // a header went in and st_idle has not fallen since

  // settings of the running test
  int          gap_percent;             // an idle cycle before a beat
  int          header_wait_max;         // cycles between idle and the header
  int          header_wait;

  initial begin
    errors = 0;
    headers_taken = 0;
    gap_percent = 0;
    header_wait_max = 0;
    header_wait = 0;
    current = null;
    sending = 0;
    holding = 0;
    idle_stale = 0;
    cb_valid = 0;
    cb_header = 0;
    cb_last = 0;
    cb_data = '0;
  end

  function void seed(int value);
    random = new(value, 11);
  endfunction

  function void push(slice_block block);
    queue.push_back(block);
  endfunction

  function void flush();
    queue.delete();
    current = null;
    sending = 0;
    header_wait = 0;
    holding = 0;
    idle_stale = 0;
    headers_taken = 0;
  endfunction

  function bit busy();
    return sending || queue.size() != 0;
  endfunction

  // DRIVE AND SAMPLE
  // Outputs of the slice come from registers, so at the falling edge they show what the next
  // rising edge samples, and a transfer is known before it happens.
  always @(negedge clk) begin
    bit offer;
    bit transfer;

    if (!rst_n || !armed) begin
      holding = 0;
      idle_stale = 0;
      cb_valid <= 0;
      cb_header <= 0;
      cb_last <= 0;
      cb_data <= random.bits512();
    end
    else begin
      // The slice registers cb_valid before any logic, so st_idle falls a cycle after the header
      // at the earliest, and a header-only packet must not be followed by a header in that cycle.
      if (st_idle !== 1'b1)
        idle_stale = 0;

      offer = 0;
      if (!sending && !idle_stale && queue.size() != 0 && st_idle) begin
        if (header_wait > 0)
          header_wait--;
        else begin
          current = queue.pop_front();
          sending = 1;
          beat_index = -1;
          header_wait = (header_wait_max > 0) ? random.range(0, header_wait_max) : 0;
        end
      end

      if (sending)
        offer = holding || !random.chance(gap_percent);

      if (offer) begin
        cb_valid <= 1;
        cb_header <= (beat_index < 0);
        cb_last <= (beat_index == current.beats.size() - 1);
        cb_data <= (beat_index < 0) ? current.header_beat : current.beats[beat_index];
      end
      else begin
        cb_valid <= 0;
        cb_header <= random.chance(50);
        cb_last <= random.chance(50);
        cb_data <= random.bits512();
      end

      transfer = offer && cb_ready;
      holding = offer && !cb_ready;
      if (transfer) begin
        if (beat_index < 0) begin
          headers_taken <= headers_taken + 1;
          idle_stale = 1;
        end
        beat_index++;
        if (beat_index == current.beats.size())
          sending = 0;
      end
    end
  end

endmodule
