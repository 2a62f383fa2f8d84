// Top testbench with the cycle count from the read data pins to the slices' staging SRAMs.
module top_read_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import top_bench_pkg::*;
  import top_scoreboard_pkg::*;

  localparam int SRAMS = 4;
  localparam int GROUPS = 15;
  localparam int REPORTED = 8;

  harq_top_tb u_bench ();

  // STAGING SRAM WRITES
  // The sign-off bench may not reach inside the design, so the count is taken here, around it. It is
  // read at the staging SRAM wrappers themselves rather than at the slices' pf_ ports, so that the
  // slice's own share of the path is counted as built and not as documented.
  logic [SLICES-1:0][SRAMS-1:0]       stage_write;
  logic [SLICES-1:0][SRAMS-1:0][7:0]  stage_address;
  logic [SLICES-1:0][SRAMS-1:0][33:0] stage_data;

`define STAGING_TAP(s, k) \
  assign stage_write[s][k] = u_bench.dut.u_slice``s.u_stage.g_sram[k].u_sram.ce \
                           & u_bench.dut.u_slice``s.u_stage.g_sram[k].u_sram.we; \
  assign stage_address[s][k] = u_bench.dut.u_slice``s.u_stage.g_sram[k].u_sram.addr; \
  assign stage_data[s][k] = u_bench.dut.u_slice``s.u_stage.g_sram[k].u_sram.wdata;

`define STAGING_SLICE(s) \
  `STAGING_TAP(s, 0) \
  `STAGING_TAP(s, 1) \
  `STAGING_TAP(s, 2) \
  `STAGING_TAP(s, 3)

  `STAGING_SLICE(0)
  `STAGING_SLICE(1)
  `STAGING_SLICE(2)
  `STAGING_SLICE(3)
  `STAGING_SLICE(4)
  `STAGING_SLICE(5)
  `STAGING_SLICE(6)
  `STAGING_SLICE(7)

`undef STAGING_SLICE
`undef STAGING_TAP

  // BEATS IN FLIGHT
  // Cycle 1 of a beat is the edge that takes it at sbr_rdata. Every value is sampled on the falling
  // edge before the rising edge that acts on it.
  typedef struct {
    longint       accepted;          // edge number of cycle 1
    logic [509:0] data;
    int           slice;             // -1 until its first group is written
    bit [GROUPS-1:0] written;
    longint       last_write;
    bit           late;
  } beat_t;

  int     cycle_limit;
  longint edge_count = 0;
  bit     reads_page_list[$];        // per AR in order: the read is a page-list beat
  beat_t  beats[$];
  int     prior_beats = 0;
  int     list_beats = 0;
  int     late_beats = 0;
  int     worst_cycle = 0;
  int     histogram[int];

  initial
    if (!$value$plusargs("read_cycles=%d", cycle_limit))
      cycle_limit = 5;

  function automatic void late_beat(int index, string what);
    late_beats++;
    beats[index].late = 1;
    if (late_beats <= REPORTED)
      fail($sformatf("read data beat taken at edge %0d: %s, limit cycle %0d", beats[index].accepted, what,
                     cycle_limit));
  endfunction

  always @(posedge u_bench.clk)
    edge_count++;

  always @(negedge u_bench.clk) begin
    longint next_edge;
    next_edge = edge_count + 1;

    // A reset drops every beat in flight, and the memory forgets its reads
    if (!u_bench.rst_n) begin
      reads_page_list.delete();
      beats.delete();
    end
    else begin
      // READ ADDRESS AND DATA AT THE PINS
      if (u_bench.sbr_arvalid && u_bench.sbr_arready)
        reads_page_list.push_back(scoreboard.in_plist_region(longint'(u_bench.sbr_araddr >> 6)));
      if (u_bench.sbr_rvalid && u_bench.sbr_rready) begin
        if (reads_page_list.size() == 0)
          fail("read data beat with no read outstanding");
        else if (reads_page_list.pop_front())
          list_beats++;
        else begin
          beat_t beat;
          beat.accepted = next_edge;
          beat.data = u_bench.sbr_rdata[509:0];
          beat.slice = -1;
          beat.written = '0;
          beat.last_write = 0;
          beat.late = 0;
          beats.push_back(beat);
          prior_beats++;
        end
      end

      // STAGING WRITES AT THE NEXT EDGE
      // Each write goes to the oldest beat still owing that group with that value, on its slice.
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < SRAMS; k++) begin
          if (stage_write[s][k] === 1'b1) begin
            int group;
            bit matched;
            group = 4 * int'(stage_address[s][k][1:0]) + k;
            matched = 0;
            foreach (beats[i]) begin
              if (!matched && beats[i].accepted < next_edge && group < GROUPS &&
                  (beats[i].slice == -1 || beats[i].slice == s) && !beats[i].written[group] &&
                  beats[i].data[34 * group +: 34] === stage_data[s][k]) begin
                beats[i].slice = s;
                beats[i].written[group] = 1'b1;
                beats[i].last_write = next_edge;
                matched = 1;
              end
            end
            if (!matched)
              fail($sformatf("staging write on slice %0d, SRAM %0d, address %0d matches no beat taken at sbr_rdata",
                             s, k, stage_address[s][k]));
          end
        end
      end

      // COUNT
      // A late beat stays in the queue, so that its writes still find it and the worst cycle counts it
      for (int i = 0; i < beats.size(); i++) begin
        if (&beats[i].written) begin
          int cycles;
          cycles = int'(beats[i].last_write - beats[i].accepted) + 1;
          histogram[cycles] = histogram.exists(cycles) ? histogram[cycles] + 1 : 1;
          if (cycles > worst_cycle)
            worst_cycle = cycles;
          if (cycles > cycle_limit && !beats[i].late)
            late_beat(i, $sformatf("its last staging write on slice %0d came in cycle %0d", beats[i].slice, cycles));
          beats.delete(i);
          i--;
        end
        else if (!beats[i].late && next_edge - beats[i].accepted + 1 > cycle_limit)
          late_beat(i, $sformatf("%0d of its %0d groups not in a staging SRAM by cycle %0d", GROUPS - $countones(beats[i].written),
                                 GROUPS, cycle_limit));
      end
    end
  end

  final begin
    foreach (beats[i])
      if (!(&beats[i].written) && !beats[i].late)
        $display("read data beat taken at edge %0d still owed %0d groups at the end", beats[i].accepted,
                 GROUPS - $countones(beats[i].written));
    foreach (histogram[cycles])
      $display("read data beats written by cycle %0d: %0d", cycles, histogram[cycles]);
    $display("FIGURE read_data_cycles %0d", worst_cycle);
    $display("read data: %0d prior beats, %0d page-list beats, %0d late against cycle %0d", prior_beats, list_beats,
             late_beats, cycle_limit);
    if (prior_beats == 0)
      $display("READ-LATENCY FAIL: no prior beat was read");
    else if (late_beats != 0)
      $display("READ-LATENCY FAIL");
    else
      $display("READ-LATENCY PASS");
  end

endmodule
