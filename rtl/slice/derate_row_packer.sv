// Row packer lane: rotates a row segment onto word lanes, registers it, and merges the carried part.
module derate_row_packer (
  input  logic             clk,              // ticks when a pass moves into the merge stage
  input  logic [15:0][7:0] slots,            // the lane's row window
  input  logic [15:0]      mask,             // slots of the segment
  input  logic [3:0]       rotation,
  input  logic [15:0][7:0] carry,            // LLRs already held for this word, zero elsewhere
  output logic [15:0][7:0] merged,
  output logic [15:0][7:0] upper             // the part that spills into the next word
);

  // ROTATE
  // The segment is masked, then turned: slot j lands on word lane (j + rotation) mod 16
  logic [4:0][15:0][7:0] stage;

  for (genvar j = 0; j < 16; j++) begin : g_mask
    assign stage[0][j] = mask[j] ? slots[j] : 8'd0;
  end

  for (genvar s = 0; s < 4; s++) begin : g_rotate
    for (genvar p = 0; p < 16; p++) begin : g_lane
      assign stage[s + 1][p] = rotation[s] ? stage[s][(p + 16 - (1 << s)) % 16] : stage[s][p];
    end
  end

  // MERGE STAGE
  logic [15:0][7:0] turned;
  logic [3:0]       turned_rotation;

  always_ff @(posedge clk) begin
    turned <= stage[4];
    turned_rotation <= rotation;
  end

  // Lanes outside the segment are zero, so the carried part is ORed in
  for (genvar p = 0; p < 16; p++) begin : g_merge
    logic lower;

    assign lower = p >= turned_rotation;
    assign merged[p] = (lower ? turned[p] : 8'd0) | carry[p];
    assign upper[p] = lower ? 8'd0 : turned[p];
  end

endmodule
