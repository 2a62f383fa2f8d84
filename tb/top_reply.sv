package top_reply_pkg;
  import harq_model_pkg::*;
  import top_packet_pkg::*;

  // Expected reply to one configuration packet
  class top_reply;
    int kind = 0;
    config_params_t ue_context;
    top_packet packet;
  endclass

endpackage
