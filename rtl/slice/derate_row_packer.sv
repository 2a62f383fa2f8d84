// Row packer lane: rotates a row segment onto word lanes and merges the carried part.
module derate_row_packer (
  input  logic [15:0][7:0] slots,            // zero outside the segment
  input  logic [3:0]       rotation,
  input  logic [15:0][7:0] carry,            // LLRs already held for this word, zero elsewhere
  output logic [15:0][7:0] merged,
  output logic [15:0][7:0] upper             // the part that spills into the next word
);

  // ROTATE
  logic [4:0][15:0][7:0] stage;

  assign stage[0] = slots;

  // Slot j lands on word lane (j + rotation) mod 16
  for (genvar s = 0; s < 4; s++) begin : g_rotate
    for (genvar p = 0; p < 16; p++) begin : g_lane
      assign stage[s + 1][p] = rotation[s] ? stage[s][(p + 16 - (1 << s)) % 16] : stage[s][p];
    end
  end

  // MERGE
  // Lanes outside the segment are zero, so the carried part is ORed in
  for (genvar p = 0; p < 16; p++) begin : g_merge
    logic lower;

    assign lower = p >= rotation;
    assign merged[p] = (lower ? stage[4][p] : 8'd0) | carry[p];
    assign upper[p] = lower ? 8'd0 : stage[4][p];
  end

endmodule
