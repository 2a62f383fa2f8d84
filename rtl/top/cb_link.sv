// Code-block link stage of one slice column, placed by its two slices.
module cb_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FROM THE DISPATCHER
  input  logic         in_valid,
  output logic         in_ready,            // a register, so that cb_ready stays in the column
  input  logic         in_slice,            // 0 the column's north slice, 1 its south slice
  input  logic [511:0] in_data,
  input  logic         in_header,
  input  logic         in_last,

  // SLICES OF THE COLUMN
  output logic [1:0]   cb_valid,
  input  logic [1:0]   cb_ready,
  output logic [511:0] cb_data,
  output logic         cb_header,
  output logic         cb_last
);

  logic         skid_valid;
  logic         skid_slice;
  logic [511:0] skid_data;
  logic         skid_header;
  logic         skid_last;
  logic         push;
  logic         advance;
  logic         skid_valid_next;
  logic         next_valid;
  logic         next_slice;
  logic         skid_clk;
  logic         port_clk;

  assign push = in_valid && in_ready;
  assign advance = !(|cb_valid) || (|(cb_valid & cb_ready));
  assign skid_valid_next = !advance && (skid_valid || push);
  assign next_valid = skid_valid || push;
  assign next_slice = skid_valid ? skid_slice : in_slice;

  // VALID AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= 2'b00;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        cb_valid[0] <= next_valid && !next_slice;
        cb_valid[1] <= next_valid && next_slice;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // SKID ENTRY
  // Loaded in every cycle that it is empty, so only registers drive its gate.
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!skid_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_slice <= in_slice;
    skid_data <= in_data;
    skid_header <= in_header;
    skid_last <= in_last;
  end

  // PORT REGISTERS
  // The data loads whenever the port is free, so cb_ready reaches only the
  // gate here; the slices read it only with cb_valid.
  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    cb_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_header <= 1'b0;
      cb_last <= 1'b0;
    end else if (advance) begin
      cb_header <= skid_valid ? skid_header : in_header;
      cb_last <= skid_valid ? skid_last : in_last;
    end
  end

endmodule
