// Staging ring of prior beats in four SRAMs, with the read-ahead buffer that feeds the combiner.
module stage_buffer
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PRIOR BEATS
  input  logic         pf_valid,
  input  logic [509:0] pf_data,
  output logic         pf_credit,

  // COMBINER
  input  logic         block_start,
  input  logic [11:0]  block_groups,
  output logic [4:0]   ready,
  output logic [1:0][GROUP_BITS-1:0] head,
  input  logic [1:0]   pop,

  // STATUS
  output logic         error_close,
  output logic         error_full
);

  localparam int SRAMS = 4;
  localparam int ROWS = 5;                   // read-ahead rows of four group places
  localparam int ROW_GROUPS = 4;

  logic [BEAT_GROUPS-1:0][GROUP_BITS-1:0] beat_in;

  assign beat_in = pf_data;

  // WRITER STATE
  logic [5:0] write_slot;
  logic [5:0] beat_slot;
  logic       beat_accepted;
  logic [1:0] write_phase;                   // 1 to 3 in the cycles after an arrival
  logic       write_idle;                    // write_phase is 0
  logic [6:0] used_slots;
  logic       slot_free;
  logic       arrived;                       // a beat arrived in the last cycle

  // BEAT REGISTER
  logic       writer_clk;
  logic [6:0][GROUP_BITS-1:0] beat_hold;     // groups 8 to 14

  clock_gate u_writer_gate (
    .clk,
    .enable     (pf_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (writer_clk)
  );

  always_ff @(posedge writer_clk) begin
    beat_hold <= beat_in[14:8];
  end

  // READER STATE
  logic [5:0]  read_slot;
  logic [1:0]  read_row;
  logic [11:0] read_left;
  logic        read_busy;
  logic        return_raw;                    // the stage registers held a read in the last cycle
  logic        return_busy;                   // and it was done
  logic        read_lost;                     // or a beat took the SRAMs from it
  logic [2:0]  return_groups;
  logic [5:0]  lost_slot;
  logic [1:0]  lost_row;
  logic [11:0] lost_left;

  logic [2:0]  row_groups;
  logic        row_ends_slot;
  logic [5:0]  after_slot;
  logic [1:0]  after_row;
  logic [11:0] after_left;
  logic [5:0]  next_slot;
  logic [1:0]  next_row;
  logic        next_in_new_slot;
  logic        read_want;
  logic        release_slot;
  logic        release_raw;
  logic        release_done;                  // the last cycle's read ended its slot
  logic [6:0]  used_view;                     // used_slots after release_done

  logic [ROWS-1:0][ROW_GROUPS-1:0][GROUP_BITS-1:0] rows;
  logic [ROWS-1:0][2:0] row_count;
  logic [2:0]  row_head;
  logic [2:0]  row_tail;
  logic [1:0]  place;
  logic [2:0]  rows_used;

  function automatic logic [2:0] row_step(input logic [2:0] row, input logic [1:0] count);
    logic [3:0] sum;
    sum = 4'(row) + 4'(count);
    if (sum >= 4'(ROWS))
      sum = sum - 4'(ROWS);
    return sum[2:0];
  endfunction

  // ROW ADDRESSING
  always_comb begin
    if (read_row == 2'd3)
      row_groups = 3'd3;
    else
      row_groups = 3'd4;
    if (read_left < 12'(row_groups))
      row_groups = read_left[2:0];
  end

  assign row_ends_slot = (read_row == 2'd3) | (read_left <= 12'd4);
  assign after_slot = row_ends_slot ? read_slot + 6'd1 : read_slot;
  assign after_row = row_ends_slot ? 2'd0 : read_row + 2'd1;
  assign after_left = read_left - 12'(row_groups);

  assign next_slot = read_busy ? after_slot : read_slot;
  assign next_row = read_busy ? after_row : read_row;
  assign next_in_new_slot = read_busy & row_ends_slot;

  // A read that a beat cuts off is known one cycle later, from arrived, so that pf_valid reaches
  // neither the reader's state nor the slot count.
  assign return_busy = return_raw & !arrived;
  assign read_lost = return_raw & arrived;
  assign release_done = release_raw & !arrived;
  assign used_view = used_slots - 7'(release_done);

  // Rows 2 and 3 of a beat own the SRAMs in the next two loads. The tests are written as
  // comparisons of registers, since pf_valid selects between read_want and the writer's loads.
  logic reads_left;
  logic slot_ready;

  assign reads_left = read_busy ? read_left != 12'(row_groups) : read_left != 12'd0;
  assign slot_ready = next_in_new_slot ? used_slots >= 7'd2 + 7'(release_done) : used_slots != 7'(release_done);
  assign read_want = reads_left
                   & slot_ready
                   & (3'(rows_used) + 3'(read_busy) + 3'(return_busy) < 3'(ROWS))
                   & (write_phase != 2'd1)
                   & (write_phase != 2'd2);

  assign release_slot = read_busy & row_ends_slot;

  // SRAM INPUT REGISTERS
  logic [SRAMS-1:0] stage_ce;
  logic [SRAMS-1:0] stage_we;
  // The address has a copy for each SRAM, so that each multiplexer after it stands by its SRAM
  logic [SRAMS-1:0][7:0] stage_addr;
  logic [SRAMS-1:0][GROUP_BITS-1:0] stage_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ce <= '0;
      stage_we <= '0;
    end
    else if (pf_valid) begin
      stage_ce <= {SRAMS{slot_free}};
      stage_we <= {SRAMS{slot_free}};
    end
    else if (write_phase == 2'd1) begin
      stage_ce <= {SRAMS{beat_accepted}};
      stage_we <= {SRAMS{beat_accepted}};
    end
    else if (write_phase == 2'd2) begin
      stage_ce <= {1'b0, {3{beat_accepted}}};
      stage_we <= {1'b0, {3{beat_accepted}}};
    end
    else begin
      stage_ce <= {SRAMS{read_want}};
      stage_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pf_valid)
      stage_addr <= {SRAMS{write_slot, 2'd1}};
    else if (write_phase == 2'd1)
      stage_addr <= {SRAMS{beat_slot, 2'd2}};
    else if (write_phase == 2'd2)
      stage_addr <= {SRAMS{beat_slot, 2'd3}};
    else
      stage_addr <= {SRAMS{next_slot, next_row}};
  end

  // Write data follows the writer's phase alone, since reads ignore it
  always_ff @(posedge clk) begin
    for (int k = 0; k < SRAMS; k++) begin
      if (write_phase == 2'd1)
        stage_wdata[k] <= beat_hold[k];
      else if ((write_phase == 2'd2) && (k < 3))
        stage_wdata[k] <= beat_hold[4 + k];
      else if (write_phase == 2'd2)
        stage_wdata[k] <= beat_hold[k];
      else
        stage_wdata[k] <= beat_in[4 + k];
    end
  end

  // STAGING SRAMS
  // An arriving beat writes its first row straight from pf_data through the one multiplexer. The data
  // multiplexer follows the writer's phase, not pf_valid, so that pf_valid drives only the controls.
  logic [SRAMS-1:0] sram_ce;
  logic [SRAMS-1:0] sram_we;
  logic [SRAMS-1:0][7:0] sram_addr;
  logic [SRAMS-1:0][GROUP_BITS-1:0] sram_wdata;
  logic [SRAMS-1:0][GROUP_BITS-1:0] sram_rdata;

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    assign sram_ce[k] = pf_valid ? slot_free : stage_ce[k];
    assign sram_we[k] = pf_valid ? slot_free : stage_we[k];
    assign sram_addr[k] = pf_valid ? {write_slot, 2'd0} : stage_addr[k];
    assign sram_wdata[k] = write_idle ? beat_in[k] : stage_wdata[k];

    sram_256x34 u_sram (
      .clk,
      .ce   (sram_ce[k]),
      .we   (sram_we[k]),
      .addr (sram_addr[k]),
      .wdata(sram_wdata[k]),
      .rdata(sram_rdata[k])
    );
  end

  // WRITER AND SLOT COUNT
  // A beat takes its slot in the count one cycle after it arrives, and a read frees its slot one
  // cycle after it is done, so that pf_valid reaches only multiplexers and single gates; a slot
  // cannot be read before its rows are written anyway.
  logic       slot_taken;
  logic [6:0] used_kept;

  assign slot_taken = arrived & beat_accepted;
  assign used_kept = used_view + 7'(slot_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_phase <= '0;
      write_idle <= 1'b1;
      beat_accepted <= 1'b0;
      arrived <= 1'b0;
      used_slots <= '0;
      slot_free <= 1'b1;
      error_close <= 1'b0;
      error_full <= 1'b0;
      pf_credit <= 1'b0;
    end
    else begin
      arrived <= pf_valid;
      error_close <= pf_valid & (write_phase != 2'd0);
      error_full <= pf_valid & !slot_free;
      write_slot <= write_slot + 6'(slot_taken);
      used_slots <= used_kept;
      slot_free <= used_kept < 7'(STAGE_SLOTS);
      pf_credit <= release_done;
      if (pf_valid) begin
        write_phase <= 2'd1;
        write_idle <= 1'b0;
        beat_accepted <= slot_free;
      end
      else begin
        write_phase <= write_phase + 2'(write_phase != 2'd0);
        write_idle <= (write_phase == 2'd0) | (write_phase == 2'd3);
      end
    end
  end

  // A beat's slot is write_slot in its arrival cycle, the last idle cycle of the writer
  always_ff @(posedge clk) begin
    if (write_idle)
      beat_slot <= write_slot;
  end

  // READER
  // A read in the stage registers is lost when a beat arrives in its cycle. The reader moves on
  // regardless, and steps back in the next cycle, while the beat's rows hold the SRAMs; the read
  // is then issued again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_row <= '0;
      read_left <= '0;
      read_busy <= 1'b0;
      return_raw <= 1'b0;
      release_raw <= 1'b0;
    end
    else begin
      read_busy <= read_want & !pf_valid;
      return_raw <= read_busy;
      release_raw <= release_slot;

      if (read_lost) begin
        read_slot <= lost_slot;
        read_row <= lost_row;
      end
      else if (read_busy) begin
        read_slot <= after_slot;
        read_row <= after_row;
      end

      if (block_start)
        read_left <= block_groups;
      else if (read_lost)
        read_left <= lost_left;
      else if (read_busy)
        read_left <= after_left;
    end
  end

  always_ff @(posedge clk) begin
    return_groups <= row_groups;
    lost_slot <= read_slot;
    lost_row <= read_row;
    lost_left <= read_left;
  end

  // READ-AHEAD BUFFER
  logic [ROW_GROUPS-1:0][GROUP_BITS-1:0] head_row;
  logic [ROW_GROUPS-1:0][GROUP_BITS-1:0] second_row;
  logic [2:0] head_count;
  logic [2:0] second_count;
  logic [2:0] place_after_one;
  logic [2:0] place_after_two;
  logic [1:0] rows_freed;
  logic [1:0] place_next;

  assign head_row = rows[row_head];
  assign second_row = rows[row_step(row_head, 2'd1)];
  assign head_count = row_count[row_head];
  assign second_count = row_count[row_step(row_head, 2'd1)];
  assign place_after_one = 3'(place) + 3'd1;
  assign place_after_two = 3'(place) + 3'd2;

  assign head[0] = head_row[place];
  assign head[1] = (place_after_one < head_count) ? head_row[place_after_one[1:0]] : second_row[0];

  always_comb begin
    rows_freed = 2'd0;
    place_next = place;
    if (pop == 2'd1) begin
      if (place_after_one == head_count) begin
        rows_freed = 2'd1;
        place_next = 2'd0;
      end
      else begin
        place_next = place_after_one[1:0];
      end
    end
    else if (pop == 2'd2) begin
      if (place_after_two < head_count) begin
        place_next = place_after_two[1:0];
      end
      else if (place_after_two == head_count) begin
        rows_freed = 2'd1;
        place_next = 2'd0;
      end
      else if (second_count == 3'd1) begin
        rows_freed = 2'd2;
        place_next = 2'd0;
      end
      else begin
        rows_freed = 2'd1;
        place_next = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_head <= '0;
      row_tail <= '0;
      place <= '0;
      rows_used <= '0;
      ready <= '0;
    end
    else begin
      row_head <= row_step(row_head, rows_freed);
      place <= place_next;
      row_tail <= row_step(row_tail, 2'(return_busy));
      rows_used <= rows_used + 3'(return_busy) - 3'(rows_freed);
      ready <= ready + (return_busy ? 5'(return_groups) : 5'd0) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (return_busy) begin
      rows[row_tail] <= sram_rdata;
      row_count[row_tail] <= return_groups;
    end
  end

  // ASSERTIONS
  // Armed once this unit's reset has been low for 7 edges in a row. Inside
  // the top, the slice's reset comes through six registers (synchronizer,
  // reset pipeline, the slice's two local stages) that start at any value, so
  // power-up can fake at most 6; the specification's shortest reset gives 8.
`ifndef SYNTHESIS
  int unsigned reset_run = 0;
  logic        checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_run <= (rst_n === 1'b0) ? reset_run + 1 : 0;
    if (rst_n === 1'b0 && reset_run >= 6)
      checks_armed <= 1'b1;
  end

  // An accepted beat's rows are on the SRAM pins in its arrival cycle and the three after it,
  // unless another beat cuts in, which is flagged as error_close.
  row_0_on_arrival: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(pf_valid & slot_free)
    | ((sram_we == 4'hf) & (sram_addr[0] == {write_slot, 2'd0})));

  row_1_next: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !($past(pf_valid & slot_free) & !pf_valid)
    | ((sram_we == 4'hf) & (sram_addr[0][1:0] == 2'd1)));

  row_2_next: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !($past(pf_valid & slot_free, 2) & !$past(pf_valid) & !pf_valid)
    | ((sram_we == 4'hf) & (sram_addr[0][1:0] == 2'd2)));

  last_row_in_three: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !($past(pf_valid & slot_free, 3) & !$past(pf_valid, 2) & !$past(pf_valid) & !pf_valid)
    | ((sram_we[2:0] == 3'b111) & (sram_addr[0][1:0] == 2'd3)));

  beats_four_apart: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !pf_valid | (write_phase == 2'd0));

  beat_has_slot: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !pf_valid | slot_free);

`endif

endmodule
