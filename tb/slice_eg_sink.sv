module slice_eg_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         eg_valid,
  input  logic [127:0] eg_data,
  input  logic         eg_first,
  input  logic         eg_last,
  output logic         eg_ready,
  output int           errors,
  output int           blocks_done
);

  slice_block  queue[$];
  slice_random random;
  slice_stall  stall;
  longint      cycle;
  int          word_index;              // -1 while the header word is due
  bit          held;
  logic [129:0] held_word;

  initial begin
    stall = new();
    cycle = 0;
    errors = 0;
    blocks_done = 0;
    word_index = -1;
    held = 0;
    held_word = '0;
    eg_ready = 0;
  end

  function void seed(int value);
    random = new(value, 33);
  endfunction

  function void push(slice_block block);
    queue.push_back(block);
  endfunction

  function void flush();
    queue.delete();
    word_index = -1;
    held = 0;
  endfunction

  function bit busy();
    return queue.size() != 0;
  endfunction

  function void fail(string message);
    $display("BENCH FAIL eg: %s (cycle %0d)", message, cycle);
    $error("egress mismatch");
    errors++;
  endfunction

  function string lanes(logic [127:0] got, logic [127:0] want, int word);
    string text;
    text = "";
    for (int i = 0; i < 16; i++)
      if (got[8*i +: 8] !== want[8*i +: 8])
        text = {text, $sformatf(" y[%0d] %0d want %0d", 16*word + i,
                                $signed(got[8*i +: 8]), $signed(want[8*i +: 8]))};
    return text;
  endfunction

  function void check_word();
    slice_block block;
    int words;

    if (queue.size() == 0) begin
      fail($sformatf("word %h with no code block due", eg_data));
      return;
    end
    block = queue[0];
    words = block.egress_words.size();

    if (word_index < 0) begin
      if (eg_first !== 1'b1 || eg_last !== 1'b0)
        fail($sformatf("%s: header word with eg_first %b eg_last %b", block.describe(), eg_first, eg_last));
      else if (eg_data !== block.egress_header)
        fail($sformatf("%s: header %h, want %h", block.describe(), eg_data, block.egress_header));
    end
    else begin
      if (eg_first !== 1'b0 || eg_last !== (word_index == words - 1))
        fail($sformatf("%s: word %0d of %0d with eg_first %b eg_last %b", block.describe(), word_index,
                       words, eg_first, eg_last));
      else if (eg_data !== block.egress_words[word_index])
        fail($sformatf("%s: word %0d:%s", block.describe(), word_index,
                       lanes(eg_data, block.egress_words[word_index], word_index)));
    end

    word_index++;
    if (word_index == words) begin
      void'(queue.pop_front());
      word_index = -1;
      blocks_done++;
    end
  endfunction

  always @(negedge clk) begin
    bit ready;

    cycle++;

    if (!rst_n || !armed) begin
      eg_ready <= 0;
      held = 0;
    end
    else begin
      if (eg_valid !== 1'b0 && eg_valid !== 1'b1)
        fail("eg_valid unknown");

      // AXI RULE
      if (held && (eg_valid !== 1'b1 || {eg_first, eg_last, eg_data} !== held_word))
        fail("eg_valid or the word changed before it was taken");

      ready = stall.ready(random);
      eg_ready <= ready;
      if (eg_valid === 1'b1 && ready)
        check_word();

      held = (eg_valid === 1'b1) && !ready;
      held_word = {eg_first, eg_last, eg_data};
    end
  end

endmodule
