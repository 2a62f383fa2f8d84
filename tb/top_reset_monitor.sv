module top_reset_monitor (
  input logic          clk,
  input logic          rst_n,
  input logic          ingress_ready,
  input logic          sbr_arvalid,
  input logic          sbr_rready,
  input logic          sbw_awvalid,
  input logic          sbw_wvalid,
  input logic          sbw_bready,
  input logic [3:0]    egress_valid,
  input logic [39:0]   sbr_araddr,
  input logic [39:0]   sbw_awaddr,
  input logic [511:0]  sbw_wdata,
  input logic [1023:0] egress_data,
  input logic [3:0]    egress_last,
  input logic [11:0]   egress_id,
  input logic [7:0]    egress_type,
  input logic [3:0]    sbr_arid,
  input logic [7:0]    sbr_arlen,
  input logic [2:0]    sbr_arsize,
  input logic [1:0]    sbr_arburst,
  input logic          sbr_arlock,
  input logic [3:0]    sbr_arcache,
  input logic [2:0]    sbr_arprot,
  input logic [3:0]    sbw_awid,
  input logic [7:0]    sbw_awlen,
  input logic [2:0]    sbw_awsize,
  input logic [1:0]    sbw_awburst,
  input logic          sbw_awlock,
  input logic [3:0]    sbw_awcache,
  input logic [2:0]    sbw_awprot,
  input logic [63:0]   sbw_wstrb,
  input logic          sbw_wlast
);
  import top_bench_pkg::*;

  localparam int CLOSE_EDGES = 3;
  localparam int HOLD_EDGES = 16;
  localparam int READY_CYCLES = 300;
  localparam int MIN_RESET = 8;

  // Edges that sampled rst_n low in this reset, and high since it ended
  int edges_low = 0;
  int edges_high = 0;
  bit sampled_low = 0;
  bit armed = 0;
  bit out_of_reset = 0;
  bit late_reported = 0;
  realtime last_edge = 0;
  int resets = 0;
  int longest_ready = 0;

  logic [9:0] gated;
  assign gated = {ingress_ready, sbr_arvalid, sbr_rready, sbw_awvalid, sbw_wvalid, sbw_bready, egress_valid};

  always @(posedge clk) begin
    last_edge = $realtime;
    sampled_low = !rst_n;
    if (!rst_n) begin
      if (edges_low == 0)
        resets++;
      edges_low++;
      edges_high = 0;
      out_of_reset = 0;
      late_reported = 0;
      if (edges_low > CLOSE_EDGES)
        armed = 1;
    end
    else begin
      if (edges_low > 0 && edges_low < MIN_RESET)
        fail($sformatf("bench reset of %0d cycles is below the minimum", edges_low));
      edges_low = 0;
      edges_high++;
    end
  end

  always @(negedge clk) begin
    if (armed) begin
      // CLOSE AND HOLD
      if (sampled_low && edges_low > CLOSE_EDGES && gated !== '0)
        fail($sformatf("valid or ready output %b high %0d edges into reset", gated, edges_low));
      if (!sampled_low && edges_high <= HOLD_EDGES && !out_of_reset && gated !== '0)
        fail($sformatf("valid or ready output %b high %0d edges after reset", gated, edges_high));

      // RESET VALUES
      if (sampled_low && edges_low >= MIN_RESET &&
          (sbr_araddr !== '0 || sbw_awaddr !== '0 || sbw_wdata !== '0 || egress_data !== '0 || egress_last !== '0 ||
           egress_id !== '0 || egress_type !== '0))
        fail("payload outputs not zero at the end of reset");

      // READY AGAIN
      if (!sampled_low && !out_of_reset && ingress_ready === 1'b1) begin
        out_of_reset = 1;
        if (edges_high > longest_ready)
          longest_ready = edges_high;
      end
      if (!sampled_low && !out_of_reset && edges_high > READY_CYCLES && !late_reported) begin
        fail($sformatf("ingress_ready still low %0d cycles after reset", edges_high));
        late_reported = 1;
      end

      // OUT OF RESET
      if (!sampled_low && out_of_reset && sbw_bready !== 1'b1)
        fail("bready low out of reset");
      if (sbr_arid !== '0 || sbr_arlen !== '0 || sbr_arsize !== 3'd6 || sbr_arburst !== 2'd1 || sbr_arlock !== 0 ||
          sbr_arcache !== 4'b0011 || sbr_arprot !== '0 || sbw_awid !== '0 || sbw_awlen !== '0 ||
          sbw_awsize !== 3'd6 || sbw_awburst !== 2'd1 || sbw_awlock !== 0 || sbw_awcache !== 4'b0011 ||
          sbw_awprot !== '0 || sbw_wstrb !== '1 || sbw_wlast !== 1'b1)
        fail("AXI attribute outputs not at their constant values");
    end
  end

  // Valid and ready outputs change only on rising edges of clk, in reset too
  always @(gated) begin
    if (armed && !(clk === 1'b1 && $realtime == last_edge))
      fail($sformatf("valid or ready output changed to %b between clock edges", gated));
  end

endmodule
