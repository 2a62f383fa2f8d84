class slice_stall;

  int percent;                          // a single idle cycle
  int burst_percent;                    // the start of a long stall
  int burst_max;
  int remaining;

  function new();
    percent = 0;
    burst_percent = 0;
    burst_max = 0;
    remaining = 0;
  endfunction

  function void set(int percent, int burst_percent, int burst_max);
    this.percent = percent;
    this.burst_percent = burst_percent;
    this.burst_max = burst_max;
    remaining = 0;
  endfunction

  function bit ready(slice_random random);
    if (remaining > 0) begin
      remaining--;
      return 0;
    end
    if (burst_max > 0 && random.chance(burst_percent)) begin
      remaining = random.range(1, burst_max);
      return 0;
    end
    return !random.chance(percent);
  endfunction

endclass
