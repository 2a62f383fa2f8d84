module top_decoder #(
  parameter int STREAM = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  output logic         ready,
  input  logic [255:0] data,
  input  logic         last,
  input  logic [2:0]   id,
  input  logic [1:0]   kind
);
  import top_bench_pkg::*;
  import top_scoreboard_pkg::*;

  bit held = 0;
  logic [255:0] held_data;
  logic held_last;
  logic [2:0] held_id;
  logic [1:0] held_kind;

  initial
    ready = 0;

  always @(posedge clk) begin
    if (!rst_n)
      held = 0;
    else begin
      // A beat offered and not taken stays as it was
      if (held && (valid !== 1'b1 || data !== held_data || last !== held_last || id !== held_id ||
                   kind !== held_kind))
        fail($sformatf("egress stream %0d changed a beat before it was taken", STREAM));
      if (valid && ready)
        scoreboard.egress_beat(STREAM, data, last, int'(id), int'(kind));
      held = valid === 1'b1 && !ready;
      held_data = data;
      held_last = last;
      held_id = id;
      held_kind = kind;
    end
    ready <= cycle >= stall_until[STREAM] && $urandom_range(99) < egress_ready_percent[STREAM];
  end

endmodule
