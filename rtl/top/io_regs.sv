// Pin registers and skid buffers of ingress and both soft-buffer links.
module io_regs
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_open,

  // INGRESS PINS
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [511:0] ingress_data,
  input  logic         ingress_first,
  input  logic         ingress_last,

  // SOFT-BUFFER READ PINS
  output logic         sbr_arvalid,
  input  logic         sbr_arready,
  output logic [39:0]  sbr_araddr,
  output logic [3:0]   sbr_arid,
  output logic [7:0]   sbr_arlen,
  output logic [2:0]   sbr_arsize,
  output logic [1:0]   sbr_arburst,
  output logic         sbr_arlock,
  output logic [3:0]   sbr_arcache,
  output logic [2:0]   sbr_arprot,
  input  logic         sbr_rvalid,
  output logic         sbr_rready,
  input  logic [511:0] sbr_rdata,
  input  logic [3:0]   sbr_rid,                // one ID, so never read
  input  logic [1:0]   sbr_rresp,
  input  logic         sbr_rlast,              // single-beat reads, so never read

  // SOFT-BUFFER WRITE PINS
  output logic         sbw_awvalid,
  input  logic         sbw_awready,
  output logic [39:0]  sbw_awaddr,
  output logic [3:0]   sbw_awid,
  output logic [7:0]   sbw_awlen,
  output logic [2:0]   sbw_awsize,
  output logic [1:0]   sbw_awburst,
  output logic         sbw_awlock,
  output logic [3:0]   sbw_awcache,
  output logic [2:0]   sbw_awprot,
  output logic         sbw_wvalid,
  input  logic         sbw_wready,
  output logic [511:0] sbw_wdata,
  output logic [63:0]  sbw_wstrb,
  output logic         sbw_wlast,
  input  logic         sbw_bvalid,
  output logic         sbw_bready,
  input  logic [3:0]   sbw_bid,                // one ID, so never read
  input  logic [1:0]   sbw_bresp,

  // CORE SIDE
  output logic         core_in_valid,
  input  logic         core_in_ready,
  output logic [511:0] core_in_data,
  output logic         core_in_first,
  output logic         core_in_last,
  input  logic         core_ar_valid,
  output logic         core_ar_ready,
  input  logic [39:0]  core_ar_addr,
  input  logic         core_r_ready_next,
  output logic         core_r_valid,
  output logic [511:0] core_r_data,
  output logic [1:0]   core_r_resp,
  output logic [SLICES/2-1:0][509:0] column_r_data,  // pf_data of each slice column
  input  logic         core_aw_valid,
  output logic         core_aw_ready,
  input  logic [39:0]  core_aw_addr,
  input  logic         core_w_valid,
  output logic         core_w_ready,
  input  logic [511:0] core_w_data,
  output logic         core_b_valid,
  output logic [1:0]   core_b_resp
);

  localparam int COLUMNS = SLICES / 2;

  // INGRESS
  skid_buffer #(
    .WIDTH        (514),
    .PAYLOAD_RESET(1'b0)
  ) u_ingress (
    .clk,
    .rst_n,
    .active   (port_open),
    .in_valid (ingress_valid),
    .in_ready (ingress_ready),
    .in_data  ({ingress_last, ingress_first, ingress_data}),
    .out_valid(core_in_valid),
    .out_ready(core_in_ready),
    .out_data ({core_in_last, core_in_first, core_in_data})
  );

  // READ ADDRESS
  // Addresses are multiples of 64, so bits 5:0 are neither stored nor driven.
  skid_buffer #(
    .WIDTH(34)
  ) u_read_address (
    .clk,
    .rst_n,
    .active   (port_open),
    .in_valid (core_ar_valid),
    .in_ready (core_ar_ready),
    .in_data  (core_ar_addr[39:6]),
    .out_valid(sbr_arvalid),
    .out_ready(sbr_arready),
    .out_data (sbr_araddr[39:6])
  );

  assign sbr_araddr[5:0] = '0;
  assign sbr_arid = '0;
  assign sbr_arlen = '0;
  assign sbr_arsize = 3'd6;
  assign sbr_arburst = 2'd1;
  assign sbr_arlock = 1'b0;
  assign sbr_arcache = 4'b0011;
  assign sbr_arprot = '0;

  // READ DATA
  // The engine asks for each beat a cycle ahead, so core_r_valid has no ready.
  logic r_capture;

  assign r_capture = sbr_rvalid && sbr_rready;

  always_ff @(posedge clk) begin
    sbr_rready <= core_r_ready_next && port_open;
    core_r_valid <= r_capture;
  end

  always_ff @(posedge clk) begin
    if (r_capture) begin
      core_r_resp <= sbr_rresp;
    end
  end

  // Each slice column has its own copy of the data register, placed by the column and loaded straight
  // from the pins, so that a beat reaches the farthest staging SRAM within five cycles of its pin. The
  // copies load in every cycle that sbr_rready is high, so that only a register drives their gates over
  // that distance; the slices read pf_data only with pf_valid, which the engine loads at the same edge.
  // Bits 511:510 carry no group and are not stored.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic         read_clk;
    logic [509:0] read_data;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (sbr_rready || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= sbr_rdata[509:0];
    end

    assign column_r_data[c] = read_data;
  end

  // PAGE-LIST DATA
  // A page-list beat holds eight entries, each with its page address in bits 39:14; only those are kept.
  logic             list_clk;
  logic [7:0][25:0] list_pages;

  clock_gate u_list_gate (
    .clk        (clk),
    .enable     (r_capture || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      list_pages[entry] <= sbr_rdata[64 * entry + 14 +: 26];
    end
  end

  always_comb begin
    core_r_data = '0;
    for (int entry = 0; entry < 8; entry++) begin
      core_r_data[64 * entry + 14 +: 26] = list_pages[entry];
    end
  end

  // WRITE ADDRESS
  skid_buffer #(
    .WIDTH(34)
  ) u_write_address (
    .clk,
    .rst_n,
    .active   (port_open),
    .in_valid (core_aw_valid),
    .in_ready (core_aw_ready),
    .in_data  (core_aw_addr[39:6]),
    .out_valid(sbw_awvalid),
    .out_ready(sbw_awready),
    .out_data (sbw_awaddr[39:6])
  );

  assign sbw_awaddr[5:0] = '0;
  assign sbw_awid = '0;
  assign sbw_awlen = '0;
  assign sbw_awsize = 3'd6;
  assign sbw_awburst = 2'd1;
  assign sbw_awlock = 1'b0;
  assign sbw_awcache = 4'b0011;
  assign sbw_awprot = '0;

  // WRITE DATA
  skid_buffer #(
    .WIDTH(512)
  ) u_write_data (
    .clk,
    .rst_n,
    .active   (port_open),
    .in_valid (core_w_valid),
    .in_ready (core_w_ready),
    .in_data  (core_w_data),
    .out_valid(sbw_wvalid),
    .out_ready(sbw_wready),
    .out_data (sbw_wdata)
  );

  assign sbw_wstrb = '1;
  assign sbw_wlast = 1'b1;

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    sbw_bready <= port_open;
    core_b_valid <= sbw_bvalid && sbw_bready;
  end

  always_ff @(posedge clk) begin
    if (sbw_bvalid && sbw_bready) begin
      core_b_resp <= sbw_bresp;
    end
  end

endmodule
