module slice_status_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         cb_valid,
  input  logic         cb_ready,
  input  logic         cb_header,
  input  logic         pf_credit,
  input  logic         wb_valid,
  input  logic [67:0]  wb_data,
  input  logic         wb_last,
  input  logic         wb_one,
  input  logic         eg_valid,
  input  logic [127:0] eg_data,
  input  logic         eg_first,
  input  logic         eg_last,
  input  logic         st_idle,
  input  logic         st_combining,
  input  logic         st_block_done,
  input  logic [2:0]   st_phase,
  input  logic [3:0]   st_error,
  output int           errors
);

  localparam int CLEAR_LIMIT = 300;     // cycles from the release of reset to st_idle

  slice_block queue[$];
  slice_block taken[$];                 // headers taken, not yet combined
  slice_block current;                  // the block of the running or last combine phase
  longint     cycle;
  longint     release_cycle;
  bit         after_reset;              // from the release of reset until st_idle first rises
  bit         was_reset;
  longint     idle_cycle;               // first cycle of st_idle after reset, until a header comes
  logic [2:0] last_phase;
  bit         last_combining;
  bit         last_done;
  bit         fell_last;
  int         falls;
  int         dones;
  int         length_pulses;
  int         length_expected;
  int         length_expected_before;   // through the block before the current one

  initial begin
    cycle = 0;
    errors = 0;
    current = null;
    release_cycle = 0;
    after_reset = 0;
    was_reset = 1;
    idle_cycle = -1;
    last_phase = 0;
    last_combining = 0;
    last_done = 0;
    fell_last = 0;
    falls = 0;
    dones = 0;
    length_pulses = 0;
    length_expected = 0;
    length_expected_before = 0;
  end

  function void push(slice_block block);
    queue.push_back(block);
  endfunction

  function void flush();
    queue.delete();
    taken.delete();
    current = null;
    falls = 0;
    dones = 0;
    length_pulses = 0;
    length_expected = 0;
    length_expected_before = 0;
  endfunction

  function void fail(string message);
    $display("BENCH FAIL st: %s (cycle %0d)", message, cycle);
    $error("status check");
    errors++;
  endfunction

  // RESET VALUES
  // Called in the last cycle of a reset of the specification's minimum length.
  function void check_reset_values();
    if ({cb_ready, pf_credit, wb_valid, eg_valid, st_idle, st_combining, st_block_done, st_error} !== '0)
      fail($sformatf("outputs not at their reset values at the end of reset: cb_ready %b pf_credit %b wb_valid %b eg_valid %b st_idle %b st_combining %b st_block_done %b st_error %b",
                     cb_ready, pf_credit, wb_valid, eg_valid, st_idle, st_combining, st_block_done, st_error));
    if ($isunknown(st_phase) || st_phase > 1)
      fail($sformatf("st_phase %b at the end of reset", st_phase));
    if ({wb_data, wb_last, wb_one} !== '0)
      fail($sformatf("write-back payload not zero at the end of reset: wb_data %h wb_last %b wb_one %b", wb_data,
                     wb_last, wb_one));
    if ({eg_data, eg_first, eg_last} !== '0)
      fail($sformatf("egress payload not zero at the end of reset: eg_data %h eg_first %b eg_last %b", eg_data,
                     eg_first, eg_last));
  endfunction

  function void check_length_pulses();
    if (length_pulses != length_expected)
      fail($sformatf("%0d st_error[0] pulses for %0d code blocks with a length error", length_pulses,
                     length_expected));
  endfunction

  // Sampled at the rising edge, where the bench's and the slice's signals are the ones that edge takes.
  always @(posedge clk) begin
    bit header;
    bit rise;
    bit fall;

    cycle++;

    if (!rst_n || !armed) begin
      was_reset = 1;
    end
    else begin
      if (was_reset) begin
        was_reset = 0;
        after_reset = 1;
        release_cycle = cycle;
        last_phase = st_phase;
        last_combining = 0;
        last_done = 0;
        fell_last = 0;
      end

      // KNOWN VALUES
      if ($isunknown({cb_ready, pf_credit, st_idle, st_combining, st_block_done, st_phase, st_error}))
        fail($sformatf("unknown status: cb_ready %b pf_credit %b st_idle %b st_combining %b st_block_done %b st_phase %b st_error %b",
                       cb_ready, pf_credit, st_idle, st_combining, st_block_done, st_phase, st_error));

      // BUFFER CLEAR AFTER RESET
      if (after_reset) begin
        if ({pf_credit, wb_valid, eg_valid, st_combining, st_block_done, st_error} !== '0)
          fail("an output moved before st_idle first rose after reset");
        if (!(st_phase inside {0, 1}))
          fail($sformatf("st_phase %0d before st_idle first rose after reset", st_phase));
        if (st_idle === 1'b1) begin
          after_reset = 0;
          idle_cycle = cycle;
          $display("INFO st_idle rose %0d cycles after the release of reset", cycle - release_cycle);
        end
        else if (cycle - release_cycle > longint'(CLEAR_LIMIT))
          fail($sformatf("st_idle still low %0d cycles after reset", CLEAR_LIMIT));
      end

      // PHASES
      if (st_phase > 4)
        fail($sformatf("st_phase %0d", st_phase));
      if (st_idle === 1'b1 && st_phase != 0)
        fail($sformatf("st_idle with st_phase %0d", st_phase));
      if (st_combining !== (st_phase == 4))
        fail($sformatf("st_combining %b with st_phase %0d", st_combining, st_phase));
      // Phases only advance, 0, 2, 3, 4 and back to 0, and 1 follows reset alone; a phase may be skipped.
      if (st_phase != last_phase) begin
        if (last_phase == 4 ? st_phase != 0 : last_phase == 1 ? st_phase != 0 :
            last_phase == 0 ? (st_phase == 1 && !after_reset) : st_phase <= last_phase)
          fail($sformatf("st_phase went from %0d to %0d", last_phase, st_phase));
      end

      // HEADERS
      header = cb_valid && cb_ready && cb_header;
      if (header) begin
        if (st_idle !== 1'b1)
          fail("a header was taken with st_idle low");
        if (queue.size() == 0)
          fail("a header was taken with no code block due");
        else begin
          slice_block block;
          block = queue.pop_front();
          block.header_cycle = cycle;
          taken.push_back(block);
          if (idle_cycle >= 0)
            $display("INFO the first header after reset went in %0d cycles after st_idle rose", cycle - idle_cycle);
          idle_cycle = -1;
          if (length_pulses < length_expected_before)
            fail($sformatf("no st_error[0] pulse for a length error before %s", block.describe()));
          length_expected_before = length_expected;
          if (block.length_error)
            length_expected++;
        end
      end

      // COMBINE PHASE
      rise = st_combining && !last_combining;
      fall = !st_combining && last_combining;
      if (rise) begin
        if (taken.size() == 0)
          fail("st_combining rose with no code block in the slice");
        else begin
          current = taken.pop_front();
          current.combine_start_cycle = cycle - 1;
        end
      end
      if (st_combining && current != null)
        current.combine_cycles++;

      // st_block_done belongs in the last cycle of st_combining or the first after it.
      if (last_done && !(fell_last || fall))
        fail("st_block_done away from the end of st_combining");
      if (st_block_done)
        dones++;
      if (fall)
        falls++;
      if (fell_last && dones != falls)
        fail($sformatf("%0d st_block_done pulses for %0d combine phases", dones, falls));

      // ERRORS
      if (st_error[3:1] != 0)
        fail($sformatf("st_error %b in legal traffic", st_error));
      if (st_error[0]) begin
        length_pulses++;
        if (length_pulses > length_expected)
          fail("st_error[0] with no length error");
      end

      last_phase = st_phase;
      last_combining = st_combining;
      last_done = st_block_done;
      fell_last = fall;
    end
  end

endmodule
