// Two-entry skid buffer with a registered ready.
module skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit PAYLOAD_RESET = 1'b1          // payload reads zero until the first beat
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             active,            // low: empty, valid and ready low
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             advance;
  logic             skid_valid_next;

  assign push = in_valid && in_ready;
  assign advance = !out_valid || out_ready;
  assign skid_valid_next = !advance && (skid_valid || push);

  // VALID AND READY
  always_ff @(posedge clk) begin
    if (!active) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // SKID ENTRY
  // Loaded in every cycle that it is empty, so only registers drive its enable.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // OUTPUT ENTRY
  if (PAYLOAD_RESET) begin : g_reset_payload
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (advance && (skid_valid || push)) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end else begin : g_free_payload
    always_ff @(posedge clk) begin
      if (advance) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end

endmodule
