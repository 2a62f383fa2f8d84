// Four-state reset check of harq_top: no control output is unknown once reset has acted.
`timescale 1ns/1ps
module four_state_top_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [511:0] ingress_data = '0;
  logic ingress_first = 1'b0;
  logic ingress_last = 1'b0;
  logic sbr_arvalid;
  logic sbr_arready = 1'b1;
  logic [39:0] sbr_araddr;
  logic [3:0] sbr_arid;
  logic [7:0] sbr_arlen;
  logic [2:0] sbr_arsize;
  logic [1:0] sbr_arburst;
  logic sbr_arlock;
  logic [3:0] sbr_arcache;
  logic [2:0] sbr_arprot;
  logic sbr_rvalid = 1'b0;
  logic sbr_rready;
  logic [511:0] sbr_rdata = '0;
  logic [3:0] sbr_rid = '0;
  logic [1:0] sbr_rresp = '0;
  logic sbr_rlast = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic sbw_awvalid;
  logic sbw_awready = 1'b1;
  logic [39:0] sbw_awaddr;
  logic [3:0] sbw_awid;
  logic [7:0] sbw_awlen;
  logic [2:0] sbw_awsize;
  logic [1:0] sbw_awburst;
  logic sbw_awlock;
  logic [3:0] sbw_awcache;
  logic [2:0] sbw_awprot;
  logic sbw_wvalid;
  logic sbw_wready = 1'b1;
  logic [511:0] sbw_wdata;
  logic [63:0] sbw_wstrb;
  logic sbw_wlast;
  logic sbw_bvalid = 1'b0;
  logic sbw_bready;
  logic [3:0] sbw_bid = '0;
  logic [1:0] sbw_bresp = '0;
  logic [3:0] egress_valid;
  logic [3:0] egress_ready = 4'hf;
  logic [1023:0] egress_data;
  logic [3:0] egress_last;
  logic [11:0] egress_id;
  logic [7:0] egress_type;

  harq_top dut (.*);

  always #0.37 clk = ~clk;

  // CONTROL OUTPUTS
  logic [31:0] controls;
  assign controls = {ingress_ready, sbr_arvalid, sbr_rready, sbw_awvalid, sbw_wvalid, sbw_wlast, sbw_bready,
                     egress_valid, egress_last, egress_type, egress_id[3:0]};

  int unknown_cycles = 0;
  int cycle = 0;
  int ready_cycle = -1;

  always @(posedge clk) begin
    if (ready_cycle < 0 && rst_n && ingress_ready === 1'b1)
      ready_cycle <= cycle;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 6 && $isunknown(controls)) begin
      unknown_cycles <= unknown_cycles + 1;
      if (unknown_cycles < 5)
        $display("unknown control output in cycle %0d: %b", cycle, controls);
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (600) @(posedge clk);
    if (unknown_cycles != 0 || $isunknown(controls))
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown_cycles);
    else if (ready_cycle < 0 || ready_cycle > 8 + 300)
      $display("FOUR-STATE FAIL: ingress_ready not high within 300 cycles of reset (cycle %0d)", ready_cycle);
    else
      $display("FOUR-STATE PASS: ingress_ready high in cycle %0d, %0d after reset", ready_cycle, ready_cycle - 8);
    $finish;
  end

endmodule
