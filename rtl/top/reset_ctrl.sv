// Reset synchronizer, reset pipeline and port gate of the top.
module reset_ctrl
  import harq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              top_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              port_open
);

  localparam int HOLD_BITS = $clog2(RESET_HOLD);

  logic                 rst_n_sync;
  logic                 pipe_rst_n;
  logic [HOLD_BITS-1:0] hold_count;

  reset_sync u_reset_sync (
    .clk,
    .rst_n,
    .rst_n_sync
  );

  // RESET PIPELINE
  // No reset of their own, so that assertion runs down the stages like release.
  always_ff @(posedge clk) begin
    pipe_rst_n <= rst_n_sync;
    top_rst_n <= pipe_rst_n;
    slice_rst_n <= {SLICES{pipe_rst_n}};
  end

  // PORT GATE
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      hold_count <= '0;
      port_open <= 1'b0;
    end else if (!port_open) begin
      hold_count <= hold_count + 1'b1;
      port_open <= hold_count == HOLD_BITS'(RESET_HOLD - 1);
    end
  end

endmodule
