// Top level of Pearlite-HARQ: pin registers, packet path, soft-buffer engine and eight slices.
module harq_top
  import harq_pkg::*;
(
  // INGRESS
  input  logic          ingress_valid,
  output logic          ingress_ready,
  input  logic [511:0]  ingress_data,
  input  logic          ingress_first,
  input  logic          ingress_last,

  // SOFT-BUFFER READ
  output logic          sbr_arvalid,
  input  logic          sbr_arready,
  output logic [39:0]   sbr_araddr,
  output logic [3:0]    sbr_arid,
  output logic [7:0]    sbr_arlen,
  output logic [2:0]    sbr_arsize,
  output logic [1:0]    sbr_arburst,
  output logic          sbr_arlock,
  output logic [3:0]    sbr_arcache,
  output logic [2:0]    sbr_arprot,
  input  logic          sbr_rvalid,
  output logic          sbr_rready,
  input  logic [511:0]  sbr_rdata,
  input  logic [3:0]    sbr_rid,
  input  logic [1:0]    sbr_rresp,
  input  logic          sbr_rlast,

  // CLOCK, RESET AND SCAN
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  // SOFT-BUFFER WRITE
  output logic          sbw_awvalid,
  input  logic          sbw_awready,
  output logic [39:0]   sbw_awaddr,
  output logic [3:0]    sbw_awid,
  output logic [7:0]    sbw_awlen,
  output logic [2:0]    sbw_awsize,
  output logic [1:0]    sbw_awburst,
  output logic          sbw_awlock,
  output logic [3:0]    sbw_awcache,
  output logic [2:0]    sbw_awprot,
  output logic          sbw_wvalid,
  input  logic          sbw_wready,
  output logic [511:0]  sbw_wdata,
  output logic [63:0]   sbw_wstrb,
  output logic          sbw_wlast,
  input  logic          sbw_bvalid,
  output logic          sbw_bready,
  input  logic [3:0]    sbw_bid,
  input  logic [1:0]    sbw_bresp,

  // EGRESS
  output logic [3:0]    egress_valid,
  input  logic [3:0]    egress_ready,
  output logic [1023:0] egress_data,
  output logic [3:0]    egress_last,
  output logic [11:0]   egress_id,
  output logic [7:0]    egress_type
);

  localparam int COLUMNS = SLICES / 2;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // RESET
  logic              top_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              port_open;

  reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .slice_rst_n(slice_rst_n),
    .port_open  (port_open)
  );

  // PIN REGISTERS
  logic         core_in_valid;
  logic         core_in_ready;
  logic [511:0] core_in_data;
  logic         core_in_first;
  logic         core_in_last;
  logic         core_ar_valid;
  logic         core_ar_ready;
  logic [39:0]  core_ar_addr;
  logic         core_r_ready_next;
  logic         core_r_valid;
  logic [511:0] core_r_data;
  logic [1:0]   core_r_resp;
  logic [COLUMNS-1:0][509:0] column_r_data;  // pf_data of each column
  logic [SLICES-1:0]         pf_valid;
  logic         core_aw_valid;
  logic         core_aw_ready;
  logic [39:0]  core_aw_addr;
  logic         core_w_valid;
  logic         core_w_ready;
  logic [511:0] core_w_data;
  logic         core_b_valid;
  logic [1:0]   core_b_resp;

  io_regs u_io_regs (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .port_open        (port_open),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_data     (ingress_data),
    .ingress_first    (ingress_first),
    .ingress_last     (ingress_last),
    .sbr_arvalid      (sbr_arvalid),
    .sbr_arready      (sbr_arready),
    .sbr_araddr       (sbr_araddr),
    .sbr_arid         (sbr_arid),
    .sbr_arlen        (sbr_arlen),
    .sbr_arsize       (sbr_arsize),
    .sbr_arburst      (sbr_arburst),
    .sbr_arlock       (sbr_arlock),
    .sbr_arcache      (sbr_arcache),
    .sbr_arprot       (sbr_arprot),
    .sbr_rvalid       (sbr_rvalid),
    .sbr_rready       (sbr_rready),
    .sbr_rdata        (sbr_rdata),
    .sbr_rid          (sbr_rid),
    .sbr_rresp        (sbr_rresp),
    .sbr_rlast        (sbr_rlast),
    .sbw_awvalid      (sbw_awvalid),
    .sbw_awready      (sbw_awready),
    .sbw_awaddr       (sbw_awaddr),
    .sbw_awid         (sbw_awid),
    .sbw_awlen        (sbw_awlen),
    .sbw_awsize       (sbw_awsize),
    .sbw_awburst      (sbw_awburst),
    .sbw_awlock       (sbw_awlock),
    .sbw_awcache      (sbw_awcache),
    .sbw_awprot       (sbw_awprot),
    .sbw_wvalid       (sbw_wvalid),
    .sbw_wready       (sbw_wready),
    .sbw_wdata        (sbw_wdata),
    .sbw_wstrb        (sbw_wstrb),
    .sbw_wlast        (sbw_wlast),
    .sbw_bvalid       (sbw_bvalid),
    .sbw_bready       (sbw_bready),
    .sbw_bid          (sbw_bid),
    .sbw_bresp        (sbw_bresp),
    .core_in_valid    (core_in_valid),
    .core_in_ready    (core_in_ready),
    .core_in_data     (core_in_data),
    .core_in_first    (core_in_first),
    .core_in_last     (core_in_last),
    .core_ar_valid    (core_ar_valid),
    .core_ar_ready    (core_ar_ready),
    .core_ar_addr     (core_ar_addr),
    .core_r_ready_next(core_r_ready_next),
    .core_r_valid     (core_r_valid),
    .core_r_data      (core_r_data),
    .core_r_resp      (core_r_resp),
    .column_r_data    (column_r_data),
    .core_aw_valid    (core_aw_valid),
    .core_aw_ready    (core_aw_ready),
    .core_aw_addr     (core_aw_addr),
    .core_w_valid     (core_w_valid),
    .core_w_ready     (core_w_ready),
    .core_w_data      (core_w_data),
    .core_b_valid     (core_b_valid),
    .core_b_resp      (core_b_resp)
  );

  // PARSER
  logic         pk_valid;
  logic         pk_ready;
  logic [511:0] pk_data;
  logic         pk_header;
  logic         pk_last;
  logic [3:0]   pk_kind;
  logic         header_error;
  logic         length_error;

  ingress_parser u_ingress_parser (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .core_in_valid(core_in_valid),
    .core_in_ready(core_in_ready),
    .core_in_data (core_in_data),
    .core_in_first(core_in_first),
    .core_in_last (core_in_last),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_data      (pk_data),
    .pk_header    (pk_header),
    .pk_last      (pk_last),
    .pk_kind      (pk_kind),
    .header_error (header_error),
    .length_error (length_error)
  );

  // SLICE LINKS
  logic [SLICES-1:0]         cb_valid;
  logic [SLICES-1:0]         cb_ready;
  logic [COLUMNS-1:0][511:0] cb_data;
  logic [COLUMNS-1:0]        cb_header;
  logic [COLUMNS-1:0]        cb_last;
  logic [SLICES-1:0]         pf_credit;
  logic [SLICES-1:0]         wb_valid;
  logic [SLICES-1:0]         wb_ready;
  logic [SLICES-1:0][67:0]   wb_data;
  logic [SLICES-1:0]         wb_last;
  logic [SLICES-1:0]         wb_one;
  logic [SLICES-1:0]         eg_valid;
  logic [SLICES-1:0]         eg_ready;
  logic [SLICES-1:0][127:0]  eg_data;
  logic [SLICES-1:0]         eg_first;
  logic [SLICES-1:0]         eg_last;
  logic [SLICES-1:0]         st_idle;
  logic [SLICES-1:0]         st_combining;
  logic [SLICES-1:0][2:0]    st_phase;
  logic [SLICES-1:0][3:0]    st_error;
  logic [SLICES-1:0]         slice_length_error;

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slice_length_error[s] = st_error[s][0];
  end

  // DISPATCHER
  logic [COLUMNS-1:0] link_valid;
  logic [COLUMNS-1:0] link_ready;
  logic               link_slice;
  logic [511:0]       link_data;
  logic               link_header;
  logic               link_last;
  logic [4:0]         cfg_ue;
  logic [33:0]        cfg_plist_base;
  logic [15:0]        cfg_plist_len;
  logic               cfg_valid;
  logic               cfg_ready;
  logic [3:0]         cfg_kind;
  logic [33:0]        cfg_write_base;
  logic [15:0]        cfg_write_len;
  logic               page_error;
  logic               assign_valid;
  logic               assign_ready;
  logic [3:0]         assign_entry;
  logic [2:0]         assign_slice;
  logic [4:0]         assign_ue;
  logic [7:0]         assign_cb;
  logic [33:0]        assign_plist_base;
  logic               assign_prior;
  logic               assign_page_error;
  logic [7:0]         assign_beats;
  logic [7:0]         slice_room;
  logic [15:0]        entry_clear;
  logic               drop_valid;
  logic [4:0]         drop_ue;

  cb_dispatcher u_cb_dispatcher (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .pk_valid         (pk_valid),
    .pk_ready         (pk_ready),
    .pk_data          (pk_data),
    .pk_header        (pk_header),
    .pk_last          (pk_last),
    .pk_kind          (pk_kind),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_slice       (link_slice),
    .link_data        (link_data),
    .link_header      (link_header),
    .link_last        (link_last),
    .st_idle          (st_idle),
    .st_combining     (st_combining),
    .cfg_ue           (cfg_ue),
    .cfg_plist_base   (cfg_plist_base),
    .cfg_plist_len    (cfg_plist_len),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_kind         (cfg_kind),
    .cfg_write_base   (cfg_write_base),
    .cfg_write_len    (cfg_write_len),
    .page_error       (page_error),
    .assign_valid     (assign_valid),
    .assign_ready     (assign_ready),
    .assign_entry     (assign_entry),
    .assign_slice     (assign_slice),
    .assign_ue        (assign_ue),
    .assign_cb        (assign_cb),
    .assign_plist_base(assign_plist_base),
    .assign_prior     (assign_prior),
    .assign_page_error(assign_page_error),
    .assign_beats     (assign_beats),
    .slice_room       (slice_room),
    .entry_clear      (entry_clear),
    .drop_valid       (drop_valid),
    .drop_ue          (drop_ue)
  );

  // COLUMN LINKS
  // One link stage for each slice column, placed by its slices, so that the
  // slices' cb_ready is used only there and each copy of the beat drives two slices.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    cb_link u_cb_link (
      .clk      (clk),
      .rst_n    (top_rst_n),
      .scan_en  (scan_en),
      .in_valid (link_valid[c]),
      .in_ready (link_ready[c]),
      .in_slice (link_slice),
      .in_data  (link_data),
      .in_header(link_header),
      .in_last  (link_last),
      .cb_valid (cb_valid[2*c+:2]),
      .cb_ready (cb_ready[2*c+:2]),
      .cb_data  (cb_data[c]),
      .cb_header(cb_header[c]),
      .cb_last  (cb_last[c])
    );
  end

  // CONTEXTS, COUNTERS AND REPLIES
  logic         rp_valid;
  logic         rp_ready;
  logic [255:0] rp_data;
  logic         block_done;
  logic [7:0]   egress_done;
  logic         bus_error_read;
  logic         bus_error_write;

  cfg_regs u_cfg_regs (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .head_ue           (cfg_ue),
    .head_plist_base   (cfg_plist_base),
    .head_plist_len    (cfg_plist_len),
    .op_valid          (cfg_valid),
    .op_ready          (cfg_ready),
    .op_kind           (cfg_kind),
    .op_plist_base     (cfg_write_base),
    .op_plist_len      (cfg_write_len),
    .header_error      (header_error),
    .length_error      (length_error),
    .slice_length_error(slice_length_error),
    .block_done        (block_done),
    .page_error        (page_error),
    .bus_error_read    (bus_error_read),
    .bus_error_write   (bus_error_write),
    .rp_valid          (rp_valid),
    .rp_ready          (rp_ready),
    .rp_data           (rp_data)
  );

  // SOFT-BUFFER ENGINE
  // The engine loads the slices' pf_valid at the edge that the column copies
  // capture, so those registers also see sbr_rvalid at the pin.
  softbuf_engine u_softbuf_engine (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .port_open        (port_open),
    .assign_valid     (assign_valid),
    .assign_ready     (assign_ready),
    .assign_entry     (assign_entry),
    .assign_slice     (assign_slice),
    .assign_ue        (assign_ue),
    .assign_cb        (assign_cb),
    .assign_plist_base(assign_plist_base),
    .assign_prior     (assign_prior),
    .assign_page_error(assign_page_error),
    .assign_beats     (assign_beats),
    .slice_room       (slice_room),
    .entry_clear      (entry_clear),
    .drop_valid       (drop_valid),
    .drop_ue          (drop_ue),
    .core_ar_valid    (core_ar_valid),
    .core_ar_ready    (core_ar_ready),
    .core_ar_addr     (core_ar_addr),
    .r_pin_valid      (sbr_rvalid),
    .core_r_ready_next(core_r_ready_next),
    .core_r_valid     (core_r_valid),
    .core_r_data      (core_r_data),
    .core_r_resp      (core_r_resp),
    .core_aw_valid    (core_aw_valid),
    .core_aw_ready    (core_aw_ready),
    .core_aw_addr     (core_aw_addr),
    .core_w_valid     (core_w_valid),
    .core_w_ready     (core_w_ready),
    .core_w_data      (core_w_data),
    .core_b_valid     (core_b_valid),
    .core_b_resp      (core_b_resp),
    .pf_valid         (pf_valid),
    .pf_credit        (pf_credit),
    .st_combining     (st_combining),
    .st_phase         (st_phase),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_data          (wb_data),
    .wb_last          (wb_last),
    .wb_one           (wb_one),
    .egress_done      (egress_done),
    .bus_error_read   (bus_error_read),
    .bus_error_write  (bus_error_write)
  );

  // EGRESS
  egress_packer u_egress_packer (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready),
    .eg_data     (eg_data),
    .eg_first    (eg_first),
    .eg_last     (eg_last),
    .rp_valid    (rp_valid),
    .rp_ready    (rp_ready),
    .rp_data     (rp_data),
    .port_open   (port_open),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data (egress_data),
    .egress_last (egress_last),
    .egress_id   (egress_id),
    .egress_type (egress_type),
    .block_done  (block_done),
    .slice_done  (egress_done)
  );

  // SLICES
  harq_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (),
    .cb_valid     (cb_valid[0]),
    .cb_ready     (cb_ready[0]),
    .cb_data      (cb_data[0]),
    .cb_header    (cb_header[0]),
    .cb_last      (cb_last[0]),
    .pf_valid     (pf_valid[0]),
    .pf_data      (column_r_data[0]),
    .pf_credit    (pf_credit[0]),
    .wb_valid     (wb_valid[0]),
    .wb_ready     (wb_ready[0]),
    .wb_data      (wb_data[0]),
    .wb_last      (wb_last[0]),
    .wb_one       (wb_one[0]),
    .eg_valid     (eg_valid[0]),
    .eg_ready     (eg_ready[0]),
    .eg_data      (eg_data[0]),
    .eg_first     (eg_first[0]),
    .eg_last      (eg_last[0]),
    .st_idle      (st_idle[0]),
    .st_combining (st_combining[0]),
    .st_block_done(),
    .st_phase     (st_phase[0]),
    .st_error     (st_error[0])
  );

  harq_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (),
    .cb_valid     (cb_valid[1]),
    .cb_ready     (cb_ready[1]),
    .cb_data      (cb_data[0]),
    .cb_header    (cb_header[0]),
    .cb_last      (cb_last[0]),
    .pf_valid     (pf_valid[1]),
    .pf_data      (column_r_data[0]),
    .pf_credit    (pf_credit[1]),
    .wb_valid     (wb_valid[1]),
    .wb_ready     (wb_ready[1]),
    .wb_data      (wb_data[1]),
    .wb_last      (wb_last[1]),
    .wb_one       (wb_one[1]),
    .eg_valid     (eg_valid[1]),
    .eg_ready     (eg_ready[1]),
    .eg_data      (eg_data[1]),
    .eg_first     (eg_first[1]),
    .eg_last      (eg_last[1]),
    .st_idle      (st_idle[1]),
    .st_combining (st_combining[1]),
    .st_block_done(),
    .st_phase     (st_phase[1]),
    .st_error     (st_error[1])
  );

  harq_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (),
    .cb_valid     (cb_valid[2]),
    .cb_ready     (cb_ready[2]),
    .cb_data      (cb_data[1]),
    .cb_header    (cb_header[1]),
    .cb_last      (cb_last[1]),
    .pf_valid     (pf_valid[2]),
    .pf_data      (column_r_data[1]),
    .pf_credit    (pf_credit[2]),
    .wb_valid     (wb_valid[2]),
    .wb_ready     (wb_ready[2]),
    .wb_data      (wb_data[2]),
    .wb_last      (wb_last[2]),
    .wb_one       (wb_one[2]),
    .eg_valid     (eg_valid[2]),
    .eg_ready     (eg_ready[2]),
    .eg_data      (eg_data[2]),
    .eg_first     (eg_first[2]),
    .eg_last      (eg_last[2]),
    .st_idle      (st_idle[2]),
    .st_combining (st_combining[2]),
    .st_block_done(),
    .st_phase     (st_phase[2]),
    .st_error     (st_error[2])
  );

  harq_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (),
    .cb_valid     (cb_valid[3]),
    .cb_ready     (cb_ready[3]),
    .cb_data      (cb_data[1]),
    .cb_header    (cb_header[1]),
    .cb_last      (cb_last[1]),
    .pf_valid     (pf_valid[3]),
    .pf_data      (column_r_data[1]),
    .pf_credit    (pf_credit[3]),
    .wb_valid     (wb_valid[3]),
    .wb_ready     (wb_ready[3]),
    .wb_data      (wb_data[3]),
    .wb_last      (wb_last[3]),
    .wb_one       (wb_one[3]),
    .eg_valid     (eg_valid[3]),
    .eg_ready     (eg_ready[3]),
    .eg_data      (eg_data[3]),
    .eg_first     (eg_first[3]),
    .eg_last      (eg_last[3]),
    .st_idle      (st_idle[3]),
    .st_combining (st_combining[3]),
    .st_block_done(),
    .st_phase     (st_phase[3]),
    .st_error     (st_error[3])
  );

  harq_slice u_slice4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (),
    .cb_valid     (cb_valid[4]),
    .cb_ready     (cb_ready[4]),
    .cb_data      (cb_data[2]),
    .cb_header    (cb_header[2]),
    .cb_last      (cb_last[2]),
    .pf_valid     (pf_valid[4]),
    .pf_data      (column_r_data[2]),
    .pf_credit    (pf_credit[4]),
    .wb_valid     (wb_valid[4]),
    .wb_ready     (wb_ready[4]),
    .wb_data      (wb_data[4]),
    .wb_last      (wb_last[4]),
    .wb_one       (wb_one[4]),
    .eg_valid     (eg_valid[4]),
    .eg_ready     (eg_ready[4]),
    .eg_data      (eg_data[4]),
    .eg_first     (eg_first[4]),
    .eg_last      (eg_last[4]),
    .st_idle      (st_idle[4]),
    .st_combining (st_combining[4]),
    .st_block_done(),
    .st_phase     (st_phase[4]),
    .st_error     (st_error[4])
  );

  harq_slice u_slice5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (),
    .cb_valid     (cb_valid[5]),
    .cb_ready     (cb_ready[5]),
    .cb_data      (cb_data[2]),
    .cb_header    (cb_header[2]),
    .cb_last      (cb_last[2]),
    .pf_valid     (pf_valid[5]),
    .pf_data      (column_r_data[2]),
    .pf_credit    (pf_credit[5]),
    .wb_valid     (wb_valid[5]),
    .wb_ready     (wb_ready[5]),
    .wb_data      (wb_data[5]),
    .wb_last      (wb_last[5]),
    .wb_one       (wb_one[5]),
    .eg_valid     (eg_valid[5]),
    .eg_ready     (eg_ready[5]),
    .eg_data      (eg_data[5]),
    .eg_first     (eg_first[5]),
    .eg_last      (eg_last[5]),
    .st_idle      (st_idle[5]),
    .st_combining (st_combining[5]),
    .st_block_done(),
    .st_phase     (st_phase[5]),
    .st_error     (st_error[5])
  );

  harq_slice u_slice6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (),
    .cb_valid     (cb_valid[6]),
    .cb_ready     (cb_ready[6]),
    .cb_data      (cb_data[3]),
    .cb_header    (cb_header[3]),
    .cb_last      (cb_last[3]),
    .pf_valid     (pf_valid[6]),
    .pf_data      (column_r_data[3]),
    .pf_credit    (pf_credit[6]),
    .wb_valid     (wb_valid[6]),
    .wb_ready     (wb_ready[6]),
    .wb_data      (wb_data[6]),
    .wb_last      (wb_last[6]),
    .wb_one       (wb_one[6]),
    .eg_valid     (eg_valid[6]),
    .eg_ready     (eg_ready[6]),
    .eg_data      (eg_data[6]),
    .eg_first     (eg_first[6]),
    .eg_last      (eg_last[6]),
    .st_idle      (st_idle[6]),
    .st_combining (st_combining[6]),
    .st_block_done(),
    .st_phase     (st_phase[6]),
    .st_error     (st_error[6])
  );

  harq_slice u_slice7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (),
    .cb_valid     (cb_valid[7]),
    .cb_ready     (cb_ready[7]),
    .cb_data      (cb_data[3]),
    .cb_header    (cb_header[3]),
    .cb_last      (cb_last[3]),
    .pf_valid     (pf_valid[7]),
    .pf_data      (column_r_data[3]),
    .pf_credit    (pf_credit[7]),
    .wb_valid     (wb_valid[7]),
    .wb_ready     (wb_ready[7]),
    .wb_data      (wb_data[7]),
    .wb_last      (wb_last[7]),
    .wb_one       (wb_one[7]),
    .eg_valid     (eg_valid[7]),
    .eg_ready     (eg_ready[7]),
    .eg_data      (eg_data[7]),
    .eg_first     (eg_first[7]),
    .eg_last      (eg_last[7]),
    .st_idle      (st_idle[7]),
    .st_combining (st_combining[7]),
    .st_block_done(),
    .st_phase     (st_phase[7]),
    .st_error     (st_error[7])
  );

endmodule
