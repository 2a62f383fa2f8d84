// Code blocks of one slice in order, seen by the prefetch, the write-back and egress.
module softbuf_blocks (
  input  logic       clk,
  input  logic       rst_n,

  // NEW BLOCK
  input  logic       push,
  input  logic [3:0] push_entry,
  input  logic       push_prior,
  input  logic       push_discard,
  output logic       room,

  // PREFETCH POINTER
  output logic       prefetch_waiting,
  output logic [3:0] prefetch_entry,
  output logic       prefetch_prior,
  input  logic       prefetch_started,

  // WRITE-BACK POINTER
  output logic       write_valid,
  output logic [3:0] write_entry,
  output logic       write_discard,
  input  logic       write_done,

  // EGRESS POINTER
  input  logic       egress_done,          // last LLR beat of the block left egress
  output logic       egress_clear,         // pulse: a page-error block's entry is free
  output logic [3:0] egress_entry
);

  // Four blocks a slice: the write-back tail of one, the one combining and the next
  localparam int SLOTS = 4;

  logic [SLOTS-1:0][3:0] slot_entry;
  logic [SLOTS-1:0]      slot_prior;
  logic [SLOTS-1:0]      slot_discard;
  logic [2:0]            push_pointer;
  logic [2:0]            prefetch_pointer;
  logic [2:0]            write_pointer;
  logic [2:0]            egress_pointer;
  logic [2:0]            prefetch_depth;
  logic [2:0]            write_depth;
  logic [2:0]            egress_depth;
  logic [2:0]            depth;

  assign prefetch_depth = push_pointer - prefetch_pointer;
  assign write_depth = push_pointer - write_pointer;
  assign egress_depth = push_pointer - egress_pointer;

  always_comb begin
    depth = prefetch_depth;
    if (write_depth > depth)
      depth = write_depth;
    if (egress_depth > depth)
      depth = egress_depth;
  end

  assign room = depth < 3'(SLOTS);

  assign prefetch_waiting = prefetch_depth != 3'd0;
  assign prefetch_entry = slot_entry[prefetch_pointer[1:0]];
  assign prefetch_prior = slot_prior[prefetch_pointer[1:0]];

  assign write_valid = write_depth != 3'd0;
  assign write_entry = slot_entry[write_pointer[1:0]];
  assign write_discard = slot_discard[write_pointer[1:0]];

  always_ff @(posedge clk) begin
    if (push) begin
      slot_entry[push_pointer[1:0]] <= push_entry;
      slot_prior[push_pointer[1:0]] <= push_prior;
      slot_discard[push_pointer[1:0]] <= push_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= 3'd0;
      prefetch_pointer <= 3'd0;
      write_pointer <= 3'd0;
      egress_pointer <= 3'd0;
      egress_clear <= 1'b0;
      egress_entry <= 4'd0;
    end else begin
      push_pointer <= push_pointer + {2'd0, push};
      prefetch_pointer <= prefetch_pointer + {2'd0, prefetch_started};
      write_pointer <= write_pointer + {2'd0, write_done};
      egress_pointer <= egress_pointer + {2'd0, egress_done && egress_depth != 3'd0};
      egress_clear <= egress_done && egress_depth != 3'd0 && slot_discard[egress_pointer[1:0]];
      egress_entry <= slot_entry[egress_pointer[1:0]];
    end
  end

endmodule
