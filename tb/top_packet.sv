package top_packet_pkg;
  import top_block_pkg::*;

  // One ingress packet, its beats and the counter events it causes
  class top_packet;
    int index = 0;
    int kind = 0;
    logic [511:0] beats[$];
    int accepted = 0;
    longint first_cycle = -1;
    longint last_cycle = -1;
    bit header_error = 0;
    bit length_error = 0;
    bit page_error = 0;
    bit tail = 0;
    bit dropped = 0;
    top_block block = null;
  endclass

endpackage
