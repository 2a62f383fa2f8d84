// Row split: the LLRs of each packer lane's row window, in column order, from one beat.
module derate_row_split (
  input  logic [511:0]           beat,
  input  logic [3:0][7:0]        split,          // one-hot source of each lane
  output logic [3:0][15:0][7:0]  slots
);

  logic [63:0][7:0] lanes;

  assign lanes = beat;

  // Lane u, slot j takes beat lane 16u+j (qm 1), 32(u mod 2)+2j+u div 2 (qm 2), 4j+u (qm 4),
  // 8j+u or 8j+u+4 (qm 8) and 6j+(u mod 2)+2m (qm 6).
  for (genvar u = 0; u < 4; u++) begin : g_lane
    for (genvar j = 0; j < 16; j++) begin : g_slot
      localparam int PAIR = 32 * (u % 2) + 2 * j + u / 2;
      logic [7:0] one;
      logic [7:0] two;
      logic [7:0] four;
      logic [7:0] eight_low;
      logic [7:0] eight_high;
      logic [7:0] six_0;
      logic [7:0] six_1;
      logic [7:0] six_2;

      assign one = {8{split[u][0]}} & lanes[16 * u + j];
      assign two = {8{split[u][1]}} & lanes[PAIR];
      assign four = {8{split[u][2]}} & lanes[4 * j + u];

      if (j < 8) begin : g_eight
        assign eight_low = {8{split[u][3]}} & lanes[8 * j + u];
        assign eight_high = {8{split[u][4]}} & lanes[8 * j + u + 4];
      end
      else begin : g_no_eight
        assign eight_low = 8'd0;
        assign eight_high = 8'd0;
      end

      if (6 * j + u % 2 < 64) begin : g_six_0
        assign six_0 = {8{split[u][5]}} & lanes[6 * j + u % 2];
      end
      else begin : g_no_six_0
        assign six_0 = 8'd0;
      end

      if (6 * j + u % 2 + 2 < 64) begin : g_six_1
        assign six_1 = {8{split[u][6]}} & lanes[6 * j + u % 2 + 2];
      end
      else begin : g_no_six_1
        assign six_1 = 8'd0;
      end

      if (6 * j + u % 2 + 4 < 64) begin : g_six_2
        assign six_2 = {8{split[u][7]}} & lanes[6 * j + u % 2 + 4];
      end
      else begin : g_no_six_2
        assign six_2 = 8'd0;
      end

      assign slots[u][j] = one | two | four | eight_low | eight_high | six_0 | six_1 | six_2;
    end
  end

endmodule
