package top_bench_pkg;

  localparam int SLICES = 8;
  localparam int STREAMS = 4;
  localparam int MAX_OUTSTANDING = 256;
  localparam int INFLIGHT_ENTRIES = 16;

  // RUN STATE
  longint cycle = 0;
  longint last_progress = 0;
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // SETTINGS
  int read_latency = 100;              // cycles from AR to R valid; +read_latency=N sets it
  int write_latency = 100;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int pause_period = 0;                // R and B returns stop for pause_length cycles of every pause_period
  int pause_length = 0;
  int bus_error_percent = 0;
  int ingress_gap_percent = 0;
  bit write_hold = 0;                  // AW and W ready held low
  int egress_ready_percent[STREAMS] = '{100, 100, 100, 100};
  longint stall_until[STREAMS] = '{0, 0, 0, 0};

endpackage
