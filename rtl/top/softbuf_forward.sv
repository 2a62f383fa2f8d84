// Read tags and the forwarding of R beats to the slices with their spacing.
module softbuf_forward
  import harq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_open,

  // TAGS IN ADDRESS ORDER
  input  logic       tag_push,
  input  logic [2:0] tag_slice,
  input  logic       list_push,
  output logic       read_room,

  // R CHANNEL
  input  logic       r_pin_valid,          // sbr_rvalid at the pin
  output logic       core_r_ready_next,
  input  logic       core_r_valid,
  input  logic [1:0] core_r_resp,

  // SLICES
  input  logic [7:0] slow,                 // 8 cycles between beats instead of 4
  input  logic [7:0] combining,            // st_combining as registered at the top
  output logic [7:0] pf_valid,
  output logic       list_beat_valid,
  output logic       bus_error_read
);

  localparam int TAG_DEPTH = MAX_READS;

  // COUNTS
  logic [8:0] issued;
  logic [8:0] received;
  logic [8:0] outstanding;
  logic       list_pending;
  logic [8:0] list_seq;

  assign read_room = !outstanding[8];

  // TAG FIFO
  // Slice tags only; the one page-list read in flight is known by its place in the order.
  // The next two tags are kept in registers, so that only the third is read from the array.
  logic [TAG_DEPTH-1:0][2:0] tags;
  logic [7:0]                write_pointer;
  logic [7:0]                read_pointer;
  logic [8:0]                tag_count;
  logic [2:0]                head_tag;
  logic [2:0]                next_tag;
  logic [2:0]                head_fill;
  logic [2:0]                next_fill;
  logic [2:0]                third_fill;
  logic                      pop;

  always_ff @(posedge clk) begin
    if (tag_push)
      tags[write_pointer] <= tag_slice;
  end

  // Tags as they stand after this cycle's push
  assign head_fill = (tag_push && tag_count == 9'd0) ? tag_slice : head_tag;
  assign next_fill = (tag_push && tag_count == 9'd1) ? tag_slice : next_tag;
  assign third_fill = (tag_push && tag_count == 9'd2) ? tag_slice : tags[read_pointer + 8'd2];

  // NEXT TWO BEATS
  logic       ready_seen;
  logic       capture;
  logic       head_list;
  logic       next_list;
  logic [2:0] head_slice;
  logic [2:0] next_slice;
  logic       head_present;
  logic       next_present;
  logic [7:0][2:0] quiet;        // cycles since the slice's last beat, up to 7
  logic [7:0] quiet_enough;
  logic       head_ok;
  logic       next_ok;
  logic [7:0] pf_valid_next;

  assign capture = r_pin_valid && ready_seen;
  assign head_list = list_pending && (list_seq == received);
  assign next_list = list_pending && (list_seq == received + 9'd1);
  assign head_slice = head_tag;
  assign next_slice = head_list ? head_tag : next_tag;
  assign head_present = outstanding != 9'd0;
  assign next_present = outstanding > 9'd1;
  assign pop = capture && !head_list;

  // A beat captured at the end of the next cycle reaches its slice two cycles from now.
  always_comb begin
    for (int s = 0; s < SLICES; s++)
      quiet_enough[s] = quiet[s] >= (slow[s] ? 3'd6 : 3'd2);
  end

  assign head_ok = head_present && (head_list || quiet_enough[head_slice]);
  assign next_ok = next_present && (next_list || (quiet_enough[next_slice] && (head_list || next_slice != head_slice)));
  assign core_r_ready_next = capture ? next_ok : head_ok;

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      pf_valid_next[s] = capture && !head_list && head_slice == 3'(s);
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      issued <= 9'd0;
      received <= 9'd0;
      outstanding <= 9'd0;
      tag_count <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      head_tag <= 3'd0;
      next_tag <= 3'd0;
      list_pending <= 1'b0;
      list_seq <= 9'd0;
      pf_valid <= 8'd0;
      list_beat_valid <= 1'b0;
      quiet <= {SLICES{3'd7}};
    end else begin
      ready_seen <= core_r_ready_next && port_open;
      issued <= issued + {8'd0, tag_push || list_push};
      received <= received + {8'd0, capture};
      outstanding <= outstanding + {8'd0, tag_push || list_push} - {8'd0, capture};
      tag_count <= tag_count + {8'd0, tag_push} - {8'd0, pop};
      write_pointer <= write_pointer + {7'd0, tag_push};
      read_pointer <= read_pointer + {7'd0, pop};
      head_tag <= pop ? next_fill : head_fill;
      next_tag <= pop ? third_fill : next_fill;
      if (list_push) begin
        list_pending <= 1'b1;
        list_seq <= issued;
      end else if (capture && head_list) begin
        list_pending <= 1'b0;
      end
      pf_valid <= pf_valid_next;
      list_beat_valid <= capture && head_list;
      for (int s = 0; s < SLICES; s++) begin
        if (pf_valid_next[s])
          quiet[s] <= 3'd0;
        else if (quiet[s] != 3'd7)
          quiet[s] <= quiet[s] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_error_read <= 1'b0;
    else
      bus_error_read <= core_r_valid && (core_r_resp != 2'd0);
  end

  // CHECKS
  logic [7:0][3:0] beat_gap;
  logic            capture_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_gap <= {SLICES{4'd15}};
      capture_seen <= 1'b0;
    end else begin
      capture_seen <= capture;
      for (int s = 0; s < SLICES; s++) begin
        if (pf_valid[s])
          beat_gap[s] <= 4'd1;
        else if (beat_gap[s] != 4'd15)
          beat_gap[s] <= beat_gap[s] + 4'd1;
      end
    end
  end

  // Immediate checks, so that nothing is judged before reset has acted
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!pf_valid[s] || beat_gap[s] >= 4'd4)
          else $error("prior beats for slice %0d closer than 4 cycles", s);
        assert (!(pf_valid[s] && combining[s]) || beat_gap[s] >= 4'd8)
          else $error("prior beats for combining slice %0d closer than 8 cycles", s);
      end
      assert (outstanding <= 9'(TAG_DEPTH))
        else $error("more than %0d reads outstanding", TAG_DEPTH);
      assert (core_r_valid == capture_seen)
        else $error("R beat from the pin register without a capture of the engine");
    end
  end

endmodule
