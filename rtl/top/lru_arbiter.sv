// Least-recently-granted arbiter with an age matrix.
module lru_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] used,           // requesters served in this cycle become the most recent
  output logic [WIDTH-1:0] grant
);

  // older[i][j]: requester i was served less recently than j. Only i < j is
  // stored; the rest of the matrix follows from it.
  logic [WIDTH-1:0][WIDTH-1:0] older;

  for (genvar i = 0; i < WIDTH; i++) begin : g_row
    for (genvar j = 0; j < WIDTH; j++) begin : g_column
      if (i < j) begin : g_stored
        logic age;

        always_ff @(posedge clk) begin
          if (!rst_n)
            age <= 1'b1;
          else if (used[i])
            age <= 1'b0;
          else if (used[j])
            age <= 1'b1;
        end

        assign older[i][j] = age;
      end else if (i > j) begin : g_mirrored
        assign older[i][j] = !older[j][i];
      end else begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = request[i];
      for (int j = 0; j < WIDTH; j++) begin
        if (request[j] && older[j][i])
          grant[i] = 1'b0;
      end
    end
  end

endmodule
