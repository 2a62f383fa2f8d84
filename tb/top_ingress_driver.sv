module top_ingress_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ingress_ready,
  output logic         ingress_valid,
  output logic [511:0] ingress_data,
  output logic         ingress_first,
  output logic         ingress_last
);
  import top_bench_pkg::*;
  import top_packet_pkg::*;
  import top_scoreboard_pkg::*;

  int beat = 0;

  initial begin
    ingress_valid = 0;
    ingress_data = '0;
    ingress_first = 0;
    ingress_last = 0;
  end

  always @(posedge clk) begin
    // TRANSFER
    if (ingress_valid && ingress_ready && scoreboard.driver_current != null) begin
      top_packet p;
      p = scoreboard.driver_current;
      progress();
      if (p.tail && rst_n && !p.header_error) begin
        p.header_error = 1;
        p.first_cycle = cycle;
      end
      if (p.first_cycle < 0)
        p.first_cycle = cycle;
      p.accepted++;
      beat++;
      if (beat == p.beats.size()) begin
        p.last_cycle = cycle;
        scoreboard.driver_current = null;
      end
    end
    if (scoreboard.driver_current != null && scoreboard.driver_current.dropped)
      scoreboard.driver_current = null;

    // NEXT PACKET
    // Nothing new starts while rst_n is low; the tail of a cut packet goes on
    if (scoreboard.driver_current == null && rst_n && scoreboard.ingress_queue.size() > 0) begin
      scoreboard.driver_current = scoreboard.ingress_queue.pop_front();
      beat = 0;
    end

    // NEXT BEAT
    if (scoreboard.driver_current == null)
      ingress_valid <= 0;
    else if (ingress_valid && !ingress_ready && beat < scoreboard.driver_current.beats.size() && !scoreboard.driver_current.dropped)
      ingress_valid <= 1;
    else if ($urandom_range(99) < ingress_gap_percent)
      ingress_valid <= 0;
    else begin
      ingress_valid <= 1;
      ingress_data <= scoreboard.driver_current.beats[beat];
      ingress_first <= beat == 0;
      ingress_last <= beat == scoreboard.driver_current.beats.size() - 1;
    end
  end

endmodule
