// Egress beats of two slices a stream and the replies, with the egress port registers.
module egress_packer
  import harq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLICES-1:0]              eg_valid,
  output logic [SLICES-1:0]              eg_ready,
  input  logic [SLICES-1:0][127:0]       eg_data,
  input  logic [SLICES-1:0]              eg_first,
  input  logic [SLICES-1:0]              eg_last,
  input  logic                           rp_valid,
  output logic                           rp_ready,
  input  logic [255:0]                   rp_data,
  input  logic                           port_open,
  output logic [STREAMS-1:0]             egress_valid,
  input  logic [STREAMS-1:0]             egress_ready,
  output logic [STREAMS*256-1:0]         egress_data,
  output logic [STREAMS-1:0]             egress_last,
  output logic [STREAMS*3-1:0]           egress_id,
  output logic [STREAMS*2-1:0]           egress_type,
  output logic                           block_done,
  output logic [SLICES-1:0]              slice_done        // a slice's block left, a cycle late
);

  // Sources of a stream: its even slice, its odd slice and, on stream 0, the replies
  localparam int SOURCES = 3;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [2:0]   id;
    logic [1:0]   kind;
  } beat_t;

  logic [SLICES-1:0]          beat_valid;
  logic [SLICES-1:0]          beat_take;
  logic [SLICES-1:0][127:0]   beat_low;
  logic [SLICES-1:0][127:0]   beat_high;
  logic [SLICES-1:0]          beat_single;
  logic [SLICES-1:0]          beat_header;
  logic [SLICES-1:0]          beat_last;
  logic                       reply_take;
  logic [STREAMS-1:0]         block_finish;
  logic [3:0]                 finish_count;
  logic [3:0]                 finish_pending;

  // SLICE WORD QUEUES
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    egress_word_queue u_queue (
      .clk,
      .rst_n,
      .word_valid (eg_valid[slice]),
      .word_ready (eg_ready[slice]),
      .word_data  (eg_data[slice]),
      .word_first (eg_first[slice]),
      .word_last  (eg_last[slice]),
      .beat_valid (beat_valid[slice]),
      .beat_take  (beat_take[slice]),
      .beat_low   (beat_low[slice]),
      .beat_high  (beat_high[slice]),
      .beat_single(beat_single[slice]),
      .beat_header(beat_header[slice]),
      .beat_last  (beat_last[slice])
    );
  end

  // REPLIES
  // cfg_regs holds each reply in a register until it is taken.
  assign rp_ready = reply_take;

  // STREAMS
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic [SOURCES-1:0] request;
    logic [SOURCES-1:0] choice;
    logic [SOURCES-1:0] high_choice;
    logic [SOURCES-1:0] last_grant;    // one-hot
    logic               accept;
    beat_t [SOURCES-1:0] source_beat;
    beat_t              chosen_beat;
    beat_t              out_beat;

    assign request[0] = beat_valid[2*stream];
    assign request[1] = beat_valid[2*stream+1];
    assign request[2] = stream == 0 ? rp_valid : 1'b0;

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign source_beat[side].data = {beat_high[2*stream+side], beat_low[2*stream+side]};
      assign source_beat[side].last = beat_last[2*stream+side];
      assign source_beat[side].id = 3'(2*stream + side);
      assign source_beat[side].kind = beat_header[2*stream+side] ? EG_HEADER : EG_LLRS;
    end

    assign source_beat[2].data = rp_data;
    assign source_beat[2].last = 1'b1;
    assign source_beat[2].id = '0;
    assign source_beat[2].kind = EG_REPLY;

    // Round robin: the source after the last granted one comes first
    always_comb begin
      case (last_grant)
        3'b001: choice = request[1] ? 3'b010 : request[2] ? 3'b100 : request[0] ? 3'b001 : 3'b000;
        3'b010: choice = request[2] ? 3'b100 : request[0] ? 3'b001 : request[1] ? 3'b010 : 3'b000;
        default: choice = request[0] ? 3'b001 : request[1] ? 3'b010 : request[2] ? 3'b100 : 3'b000;
      endcase
    end

    // The upper half of a single-word beat is masked by its select
    assign high_choice[0] = choice[0] && !beat_single[2*stream];
    assign high_choice[1] = choice[1] && !beat_single[2*stream+1];
    assign high_choice[2] = choice[2];

    always_comb begin
      chosen_beat = '0;
      for (int i = 0; i < SOURCES; i++) begin
        chosen_beat.data[127:0] = chosen_beat.data[127:0] | ({128{choice[i]}} & source_beat[i].data[127:0]);
        chosen_beat.data[255:128] = chosen_beat.data[255:128] | ({128{high_choice[i]}} & source_beat[i].data[255:128]);
        chosen_beat.last = chosen_beat.last | (choice[i] && source_beat[i].last);
        chosen_beat.id = chosen_beat.id | ({3{choice[i]}} & source_beat[i].id);
        chosen_beat.kind = chosen_beat.kind | ({2{choice[i]}} & source_beat[i].kind);
      end
    end

    assign beat_take[2*stream] = accept && choice[0];
    assign beat_take[2*stream+1] = accept && choice[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= 3'b100;
      end else if (accept && request != '0) begin
        last_grant <= choice;
      end
    end

    // PORT REGISTERS
    skid_buffer #(
      .WIDTH($bits(beat_t))
    ) u_port (
      .clk,
      .rst_n,
      .active   (port_open),
      .in_valid (request != '0),
      .in_ready (accept),
      .in_data  (chosen_beat),
      .out_valid(egress_valid[stream]),
      .out_ready(egress_ready[stream]),
      .out_data (out_beat)
    );

    assign egress_data[256*stream+:256] = out_beat.data;
    assign egress_last[stream] = out_beat.last;
    assign egress_id[3*stream+:3] = out_beat.id;
    assign egress_type[2*stream+:2] = out_beat.kind;

    if (stream == 0) begin : g_reply
      assign reply_take = accept && choice[2];
    end

    // egress_ready only enables the port registers and these
    logic [1:0] finish;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finish <= 2'b00;
      end else begin
        for (int side = 0; side < 2; side++)
          finish[side] <= egress_valid[stream]
                       && egress_ready[stream]
                       && out_beat.last
                       && out_beat.kind == EG_LLRS
                       && out_beat.id[0] == side[0];
      end
    end

    assign slice_done[2*stream+:2] = finish;
    assign block_finish[stream] = |finish;
  end

  // BLOCK DONE
  // Several streams can finish blocks in one cycle, so finishes are counted
  // and leave one a cycle. A slice finishes at most one block in nine cycles,
  // so no more than eight ever wait.
  always_comb begin
    finish_count = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      finish_count = finish_count + {3'b0, block_finish[stream]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_pending <= '0;
      block_done <= 1'b0;
    end else begin
      finish_pending <= finish_pending + finish_count - {3'b0, finish_pending != '0};
      block_done <= finish_pending != '0;
    end
  end

endmodule
