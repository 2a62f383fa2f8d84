package top_block_pkg;

  // Expected outputs and progress of one code block
  class top_block;
    int index = 0;
    int ue = 0;
    int cb = 0;
    int ncb = 0;
    logic [255:0] head;
    logic [255:0] egress[];
    logic [511:0] writeback[];
    bit write_back = 0;
    bit reads_prior = 0;
    longint page = 0;
    int page_beats = 0;
    int reads_done = 0;
    int writes_done = 0;
    int responses_done = 0;
    int beats_out = 0;
    int slice = -1;
    bit egress_done = 0;
    bit cleared = 0;
    longint header_cycle = 0;
    int stall_cycles = 0;
  endclass

endpackage
