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

  // The pin is seen only by the pf_valid registers, which load at the edge
  // that the data registers capture. Everything else follows core_r_valid, the
  // captured valid, so the state of this cycle knows the captures up to the
  // last edge but one, and core_r_valid adds the last one.
  logic captured;
  logic ready_seen;                        // sbr_rready in this cycle

  assign captured = core_r_valid;

  // COUNTS
  logic [8:0] outstanding;                 // reads issued and not yet captured
  logic       list_pending;
  logic [8:0] list_gap;                    // beats before the page-list beat
  logic       list_due;                    // the page-list beat is the next capture

  assign read_room = !outstanding[8];

  // TAG FIFO
  // Slice tags only; the one page-list read in flight is known by its place in the order.
  // The first two tags are kept in registers. The third is chosen after the
  // edge from two array entries read a cycle ahead, so that pop never reaches
  // the array read.
  logic [TAG_DEPTH-1:0][2:0] tags;
  logic [7:0]                write_pointer;
  logic [7:0]                read_pointer;
  logic [8:0]                tag_count;
  logic [2:0]                head_tag;
  logic [2:0]                next_tag;
  logic [2:0]                third_tag;
  logic [2:0]                head_fill;
  logic [2:0]                next_fill;
  logic [2:0]                third_fill;
  logic                      pop;

  // The push comes late in the cycle from the prefetch scheduler, so it goes
  // only into single registers: the array is written one cycle later from
  // pushed_tag, and a push that lands third or fourth is taken from there.
  // The entry that waits for its write is the newest, so where it stands is
  // known from the count at the push.
  logic       write_valid;
  logic [7:0] write_address;
  logic [2:0] pushed_tag;
  logic       third_pushed;              // the last push stands third
  logic       fourth_pushed;             // the last push stands fourth
  logic       popped;                    // pop at the last edge
  logic [2:0] third_before;              // entry at the read pointer plus 2 before the last edge
  logic [2:0] fourth_before;             // entry at the read pointer plus 3 before the last edge

  always_ff @(posedge clk) begin
    write_address <= write_pointer;
    pushed_tag <= tag_slice;
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      tags[write_address] <= pushed_tag;
  end

  always_comb begin
    if (third_pushed)
      third_tag = pushed_tag;
    else if (popped)
      third_tag = fourth_before;
    else
      third_tag = third_before;
  end

  // Tags as they stand after this cycle's push
  assign head_fill = (tag_push && tag_count == 9'd0) ? tag_slice : head_tag;
  assign next_fill = (tag_push && tag_count == 9'd1) ? tag_slice : next_tag;
  assign third_fill = (tag_push && tag_count == 9'd2) ? tag_slice : third_tag;

  // BEATS AROUND THIS EDGE
  // Beat 0 is the one captured at the last edge (when captured is high), beat 1
  // the one that this edge may capture, beat 2 the one after it.
  logic       last_list;
  logic       now_list;
  logic       after_list;
  logic [2:0] now_slice;
  logic [2:0] after_slice;
  logic       now_present;
  logic       after_present;

  // Held in a register, so that pop, which selects among the array reads, comes
  // one gate after the registers
  assign last_list = list_due;
  assign now_list = list_pending && list_gap == {8'd0, captured};
  assign after_list = list_pending && list_gap == {7'd0, captured, !captured};
  assign pop = captured && !last_list;

  // Slice tags are taken in order, so a beat's tag sits as far down the FIFO
  // as there are slice beats before it.
  assign now_slice = pop ? next_tag : head_tag;

  always_comb begin
    case ({pop, !now_list})
      2'b00: after_slice = head_tag;
      2'b11: after_slice = third_tag;
      default: after_slice = next_tag;
    endcase
  end

  assign now_present = outstanding > {8'd0, captured};
  assign after_present = outstanding > {7'd0, captured, !captured};

  // SPACING
  // quiet counts edges since the slice's last capture, up to 7. A beat that
  // the next edge captures reaches its slice two cycles from now.
  logic [7:0][2:0] quiet;
  logic [7:0][2:0] quiet_now;
  logic [7:0]      quiet_enough;
  logic            now_ok;
  logic            after_ok;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      quiet_now[s] = pf_valid[s] ? 3'd0 : quiet[s];
      quiet_enough[s] = quiet_now[s] >= (slow[s] ? 3'd6 : 3'd2);
    end
  end

  // sbr_rready for the next cycle holds whether or not this edge captures:
  // beat 1 must be fit to follow next cycle, and so must beat 2 if beat 1
  // comes now. A read not yet issued cannot return by then.
  assign now_ok = now_present && (now_list || quiet_enough[now_slice]);
  assign after_ok = !after_present
                 || after_list
                 || (quiet_enough[after_slice] && (now_list || after_slice != now_slice));
  assign core_r_ready_next = now_ok && (!ready_seen || after_ok);

  // PIN CAPTURE
  logic [7:0] now_target;

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      now_target[s] = !now_list && now_slice == 3'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pf_valid <= 8'd0;
    else
      pf_valid <= {SLICES{r_pin_valid && ready_seen}} & now_target;
  end

  // The page-list beat is read from its register in the cycle after its capture
  assign list_beat_valid = captured && last_list;

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      outstanding <= 9'd0;
      tag_count <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      write_valid <= 1'b0;
      third_pushed <= 1'b0;
      fourth_pushed <= 1'b0;
      head_tag <= 3'd0;
      next_tag <= 3'd0;
      popped <= 1'b0;
      third_before <= 3'd0;
      fourth_before <= 3'd0;
      list_pending <= 1'b0;
      list_gap <= 9'd0;
      list_due <= 1'b0;
      quiet <= {SLICES{3'd7}};
    end else begin
      ready_seen <= core_r_ready_next && port_open;
      outstanding <= outstanding + {8'd0, tag_push || list_push} - {8'd0, captured};
      tag_count <= tag_count + {8'd0, tag_push} - {8'd0, pop};
      write_pointer <= write_pointer + {7'd0, tag_push};
      read_pointer <= read_pointer + {7'd0, pop};
      head_tag <= pop ? next_fill : head_fill;
      next_tag <= pop ? third_fill : next_fill;
      popped <= pop;
      third_before <= third_pushed ? pushed_tag : tags[read_pointer + 8'd2];
      fourth_before <= fourth_pushed ? pushed_tag : tags[read_pointer + 8'd3];
      write_valid <= tag_push;
      third_pushed <= tag_push && (tag_count - {8'd0, pop} == 9'd2);
      fourth_pushed <= tag_push && (tag_count - {8'd0, pop} == 9'd3);
      if (list_push) begin
        list_pending <= 1'b1;
        list_gap <= outstanding - {8'd0, captured};
        list_due <= outstanding - {8'd0, captured} == 9'd0;
      end else begin
        if (captured && last_list)
          list_pending <= 1'b0;
        list_gap <= list_gap - {8'd0, captured};
        list_due <= list_pending && !(captured && last_list) && list_gap - {8'd0, captured} == 9'd0;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (pf_valid[s])
          quiet[s] <= 3'd1;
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
      capture_seen <= r_pin_valid && ready_seen;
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
        else $error("R beat captured without a capture of the engine");
      assert (!(captured && outstanding == 9'd0))
        else $error("R beat captured with no read outstanding");
      assert (tag_count < 9'd3 || third_tag == (third_pushed ? pushed_tag : tags[read_pointer + 8'd2]))
        else $error("third tag register differs from the tag FIFO");
      assert (list_due == (list_pending && list_gap == 9'd0))
        else $error("page-list flag differs from its count");
    end
  end

endmodule
