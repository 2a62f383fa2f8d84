// Write-back issue: one AW and one W a beat, write counts and the B responses.
module softbuf_writer
  import harq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // BEATS OF THE SLICES
  input  logic [7:0]              beat_ready,
  input  logic [7:0]              beat_final,
  input  logic [7:0][4:0]         beat_used,
  input  logic [7:0][17:0][33:0]  beat_groups,
  input  logic [7:0][7:0]         beat_index,
  input  logic [7:0][3:0]         beat_entry,
  input  logic [7:0]              beat_page_known,
  output logic [7:0]              beat_issue,

  // ENTRY TABLE
  input  logic [15:0][25:0]       entry_page,
  output logic [15:0]             entry_written,   // last B of the entry's block

  // WRITE CHANNELS
  output logic                    core_aw_valid,
  input  logic                    core_aw_ready,
  output logic [39:0]             core_aw_addr,
  output logic                    core_w_valid,
  input  logic                    core_w_ready,
  output logic [511:0]            core_w_data,
  input  logic                    core_b_valid,
  input  logic [1:0]              core_b_resp,
  output logic                    bus_error_write
);

  // COUNTS
  logic [8:0] issued;
  logic [8:0] acked;
  logic [8:0] outstanding;
  logic       write_room;

  assign write_room = !outstanding[8];

  // ARBITRATION
  // The grant comes from the gathers' registers through a gate or two; the channel readies only enable the load.
  logic [7:0] eligible;
  logic [7:0] grant;
  logic [7:0] used_grant;
  logic       channels_free;
  logic       load;

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      eligible[s] = beat_ready[s] && beat_page_known[s];
  end

  lru_arbiter #(
    .WIDTH(SLICES)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(eligible),
    .used   (used_grant),
    .grant  (grant)
  );

  assign channels_free = (!core_aw_valid || core_aw_ready) && (!core_w_valid || core_w_ready);
  assign load = channels_free && write_room && (|eligible);
  assign used_grant = load ? grant : 8'd0;
  assign beat_issue = used_grant;

  // BEAT SELECT
  logic [17:0][33:0] selected_groups;
  logic [4:0]        selected_used;
  logic [7:0]        selected_index;
  logic [3:0]        selected_entry;
  logic              selected_final;
  logic [14:0][33:0] beat;

  always_comb begin
    selected_groups = '0;
    selected_used = 5'd0;
    selected_index = 8'd0;
    selected_entry = 4'd0;
    selected_final = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        selected_groups = selected_groups | beat_groups[s];
        selected_used = selected_used | beat_used[s];
        selected_index = selected_index | beat_index[s];
        selected_entry = selected_entry | beat_entry[s];
        selected_final = selected_final | beat_final[s];
      end
    end
  end

  // The beat starts at place 18 - used, which is 0 to 3
  always_comb begin
    for (int j = 0; j < BEAT_GROUPS; j++) begin
      case (selected_used[1:0])
        2'd2: beat[j] = selected_groups[j];
        2'd1: beat[j] = selected_groups[j + 1];
        2'd0: beat[j] = selected_groups[j + 2];
        default: beat[j] = selected_groups[j + 3];
      endcase
    end
  end

  // CHANNEL REGISTERS
  logic w_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_aw_valid <= 1'b0;
      core_w_valid <= 1'b0;
      core_aw_addr <= 40'd0;
    end else if (load) begin
      core_aw_valid <= 1'b1;
      core_w_valid <= 1'b1;
      core_aw_addr <= {entry_page[selected_entry], selected_index, 6'd0};
    end else begin
      core_aw_valid <= core_aw_valid && !core_aw_ready;
      core_w_valid <= core_w_valid && !core_w_ready;
    end
  end

  clock_gate u_w_gate (
    .clk        (clk),
    .enable     (load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (w_clk)
  );

  always_ff @(posedge w_clk) begin
    core_w_data <= {2'd0, beat};
  end

  // LAST WRITES OF BLOCKS
  // B responses return in write order, so each block keeps the place of its last write.
  localparam int FINALS = INFLIGHT;

  logic [FINALS-1:0][3:0] final_entry;
  logic [FINALS-1:0][8:0] final_seq;
  logic [3:0]             final_write;
  logic [3:0]             final_read;
  logic [4:0]             final_count;
  logic                   final_push;
  logic                   final_pop;

  assign final_push = load && selected_final;
  assign final_pop = core_b_valid && (final_count != 5'd0) && (final_seq[final_read] == acked);

  always_ff @(posedge clk) begin
    if (final_push) begin
      final_entry[final_write] <= selected_entry;
      final_seq[final_write] <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 9'd0;
      acked <= 9'd0;
      outstanding <= 9'd0;
      final_write <= 4'd0;
      final_read <= 4'd0;
      final_count <= 5'd0;
      entry_written <= 16'd0;
      bus_error_write <= 1'b0;
    end else begin
      issued <= issued + {8'd0, load};
      acked <= acked + {8'd0, core_b_valid};
      outstanding <= outstanding + {8'd0, load} - {8'd0, core_b_valid};
      final_write <= final_write + {3'd0, final_push};
      final_read <= final_read + {3'd0, final_pop};
      final_count <= final_count + {4'd0, final_push} - {4'd0, final_pop};
      entry_written <= final_pop ? 16'd1 << final_entry[final_read] : 16'd0;
      bus_error_write <= core_b_valid && (core_b_resp != 2'd0);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (outstanding <= 9'(MAX_WRITES))
        else $error("more than %0d writes outstanding", MAX_WRITES);
      assert (!(final_push && final_count == 5'(FINALS) && !final_pop))
        else $error("last-write FIFO overflow");
      assert (!(core_b_valid && outstanding == 9'd0))
        else $error("B response with no write outstanding");
    end
  end

endmodule
