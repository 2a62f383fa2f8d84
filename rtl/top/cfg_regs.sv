// UE contexts, status counters and the replies to configuration packets.
module cfg_regs
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONTEXT OF THE HEAD PACKET
  input  logic [4:0]   head_ue,
  output logic [33:0]  head_plist_base,
  output logic [15:0]  head_plist_len,

  // CONFIGURATION PACKETS
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [3:0]   op_kind,
  input  logic [33:0]  op_plist_base,
  input  logic [15:0]  op_plist_len,

  // EVENTS
  input  logic         header_error,
  input  logic         length_error,
  input  logic [7:0]   slice_length_error,
  input  logic         block_done,
  input  logic         page_error,
  input  logic         bus_error_read,
  input  logic         bus_error_write,

  // REPLIES
  output logic         rp_valid,
  input  logic         rp_ready,
  output logic [255:0] rp_data
);

  logic op_taken;
  logic op_write;

  assign op_ready = !rp_valid;
  assign op_taken = op_valid && op_ready;
  assign op_write = op_taken && (op_kind == TYPE_CFG_WRITE);

  // CONTEXTS
  // One gated row a UE; the rows load zero while reset is held.
  logic [UES-1:0][49:0] context_row;
  logic [49:0]          row_data;

  assign row_data = rst_n ? {op_plist_base, op_plist_len} : 50'd0;

  for (genvar u = 0; u < UES; u++) begin : g_context
    logic        row_clk;
    logic [49:0] row;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((op_write && head_ue == 5'(u)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= row_data;
    end

    assign context_row[u] = row;
  end

  assign head_plist_base = context_row[head_ue][49:16];
  assign head_plist_len = context_row[head_ue][15:0];

  // EVENT REGISTERS
  logic       header_error_seen;
  logic       length_error_seen;
  logic [7:0] slice_length_error_seen;
  logic       block_done_seen;
  logic       page_error_seen;
  logic       bus_error_read_seen;
  logic       bus_error_write_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_error_seen <= 1'b0;
      length_error_seen <= 1'b0;
      slice_length_error_seen <= 8'd0;
      block_done_seen <= 1'b0;
      page_error_seen <= 1'b0;
      bus_error_read_seen <= 1'b0;
      bus_error_write_seen <= 1'b0;
    end else begin
      header_error_seen <= header_error;
      length_error_seen <= length_error;
      slice_length_error_seen <= slice_length_error;
      block_done_seen <= block_done;
      page_error_seen <= page_error;
      bus_error_read_seen <= bus_error_read;
      bus_error_write_seen <= bus_error_write;
    end
  end

  // COUNTERS
  logic [31:0] blocks_done;
  logic [15:0] header_errors;
  logic [15:0] length_errors;
  logic [15:0] page_errors;
  logic [15:0] bus_errors;
  logic [3:0]  length_increment;
  logic [1:0]  bus_increment;
  logic [32:0] blocks_done_sum;
  logic [16:0] header_errors_sum;
  logic [16:0] length_errors_sum;
  logic [16:0] page_errors_sum;
  logic [16:0] bus_errors_sum;

  always_comb begin
    length_increment = {3'd0, length_error_seen};
    for (int s = 0; s < SLICES; s++)
      length_increment = length_increment + {3'd0, slice_length_error_seen[s]};
  end

  assign bus_increment = {1'b0, bus_error_read_seen} + {1'b0, bus_error_write_seen};

  assign blocks_done_sum = {1'b0, blocks_done} + {32'd0, block_done_seen};
  assign header_errors_sum = {1'b0, header_errors} + {16'd0, header_error_seen};
  assign length_errors_sum = {1'b0, length_errors} + {13'd0, length_increment};
  assign page_errors_sum = {1'b0, page_errors} + {16'd0, page_error_seen};
  assign bus_errors_sum = {1'b0, bus_errors} + {15'd0, bus_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_done <= 32'd0;
      header_errors <= 16'd0;
      length_errors <= 16'd0;
      page_errors <= 16'd0;
      bus_errors <= 16'd0;
    end else begin
      blocks_done <= blocks_done_sum[32] ? 32'hffff_ffff : blocks_done_sum[31:0];
      header_errors <= header_errors_sum[16] ? 16'hffff : header_errors_sum[15:0];
      length_errors <= length_errors_sum[16] ? 16'hffff : length_errors_sum[15:0];
      page_errors <= page_errors_sum[16] ? 16'hffff : page_errors_sum[15:0];
      bus_errors <= bus_errors_sum[16] ? 16'hffff : bus_errors_sum[15:0];
    end
  end

  // REPLY
  logic         reply_has_ue;
  logic [4:0]   reply_ue;
  logic [33:0]  reply_base;
  logic [15:0]  reply_len;
  logic [154:0] reply;
  logic [154:0] reply_held;
  logic         reply_clk;

  assign reply_has_ue = op_kind != TYPE_FLUSH;
  assign reply_ue = reply_has_ue ? head_ue : 5'd0;
  assign reply_base = (op_kind == TYPE_CFG_WRITE) ? op_plist_base : (reply_has_ue ? head_plist_base : 34'd0);
  assign reply_len = (op_kind == TYPE_CFG_WRITE) ? op_plist_len : (reply_has_ue ? head_plist_len : 16'd0);
  assign reply = {bus_errors, page_errors, length_errors, header_errors, blocks_done,
                  reply_len, reply_base, reply_ue, op_kind};

  always_ff @(posedge clk) begin
    if (!rst_n)
      rp_valid <= 1'b0;
    else if (op_taken)
      rp_valid <= 1'b1;
    else if (rp_ready)
      rp_valid <= 1'b0;
  end

  clock_gate u_reply_gate (
    .clk        (clk),
    .enable     (op_taken || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_held <= rst_n ? reply : 155'd0;
  end

  always_comb begin
    rp_data = '0;
    rp_data[H_TYPE_LSB +: 4] = reply_held[3:0];
    rp_data[H_UE_LSB +: 5] = reply_held[8:4];
    rp_data[H_PLIST_BASE_LSB + 6 +: 34] = reply_held[42:9];
    rp_data[H_PLIST_LEN_LSB +: 16] = reply_held[58:43];
    rp_data[R_BLOCKS_DONE_LSB +: 96] = reply_held[154:59];
  end

endmodule
