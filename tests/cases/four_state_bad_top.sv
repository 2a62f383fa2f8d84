// Deliberately faulty harq_top for the four-state check: egress_valid[0] has no reset.
module harq_top (
  input  logic clk,
  input  logic rst_n,
  input  logic ingress_valid,
  output logic ingress_ready,
  input  logic [511:0] ingress_data,
  input  logic ingress_first,
  input  logic ingress_last,
  output logic sbr_arvalid,
  input  logic sbr_arready,
  output logic [39:0] sbr_araddr,
  output logic [3:0] sbr_arid,
  output logic [7:0] sbr_arlen,
  output logic [2:0] sbr_arsize,
  output logic [1:0] sbr_arburst,
  output logic sbr_arlock,
  output logic [3:0] sbr_arcache,
  output logic [2:0] sbr_arprot,
  input  logic sbr_rvalid,
  output logic sbr_rready,
  input  logic [511:0] sbr_rdata,
  input  logic [3:0] sbr_rid,
  input  logic [1:0] sbr_rresp,
  input  logic sbr_rlast,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  output logic sbw_awvalid,
  input  logic sbw_awready,
  output logic [39:0] sbw_awaddr,
  output logic [3:0] sbw_awid,
  output logic [7:0] sbw_awlen,
  output logic [2:0] sbw_awsize,
  output logic [1:0] sbw_awburst,
  output logic sbw_awlock,
  output logic [3:0] sbw_awcache,
  output logic [2:0] sbw_awprot,
  output logic sbw_wvalid,
  input  logic sbw_wready,
  output logic [511:0] sbw_wdata,
  output logic [63:0] sbw_wstrb,
  output logic sbw_wlast,
  input  logic sbw_bvalid,
  output logic sbw_bready,
  input  logic [3:0] sbw_bid,
  input  logic [1:0] sbw_bresp,
  output logic [3:0] egress_valid,
  input  logic [3:0] egress_ready,
  output logic [1023:0] egress_data,
  output logic [3:0] egress_last,
  output logic [11:0] egress_id,
  output logic [7:0] egress_type
);

  logic stuck_valid;

  always_ff @(posedge clk)
    stuck_valid <= stuck_valid & egress_ready[0];

  assign ingress_ready = 1'b0;
  assign sbr_arvalid = 1'b0;
  assign sbr_araddr = '0;
  assign sbr_arid = '0;
  assign sbr_arlen = '0;
  assign sbr_arsize = '0;
  assign sbr_arburst = '0;
  assign sbr_arlock = 1'b0;
  assign sbr_arcache = '0;
  assign sbr_arprot = '0;
  assign sbr_rready = 1'b0;
  assign scan_out = '0;
  assign sbw_awvalid = 1'b0;
  assign sbw_awaddr = '0;
  assign sbw_awid = '0;
  assign sbw_awlen = '0;
  assign sbw_awsize = '0;
  assign sbw_awburst = '0;
  assign sbw_awlock = 1'b0;
  assign sbw_awcache = '0;
  assign sbw_awprot = '0;
  assign sbw_wvalid = 1'b0;
  assign sbw_wdata = '0;
  assign sbw_wstrb = '0;
  assign sbw_wlast = 1'b0;
  assign sbw_bready = 1'b0;
  assign egress_valid = {3'b000, stuck_valid};
  assign egress_data = '0;
  assign egress_last = '0;
  assign egress_id = '0;
  assign egress_type = '0;

endmodule
