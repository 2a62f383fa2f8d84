class slice_random;

  // Each bench unit draws from a stream of its own, so a seed gives the same stimulus in every
  // simulator, whatever order it runs processes in.
  longint unsigned state;

  function new(int seed, int stream);
    state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 20) ^ longint'(stream);
    repeat (4)
      void'(next());
  endfunction

  // xorshift64*
  function longint unsigned next();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function int unsigned word();
    longint unsigned value;
    value = next();
    return value[63:32];
  endfunction

  function int range(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(next() % span);
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function logic [511:0] bits512();
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = next();
    return value;
  endfunction

endclass
