// Scan shift through every chain of a placed netlist, with the measured lengths held to the stitched ones.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam int MINIMUM_COMPARED = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_LEVEL dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #2.5 clk = ~clk;

  // EXPECTED LENGTHS
  int expected [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int length;
    foreach (expected[c])
      expected[c] = -1;
    if (!$value$plusargs("scan_lengths=%s", path))
      $fatal(1, "no +scan_lengths file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain >= 0 && chain < CHAINS)
        expected[chain] = length;
    end
    $fclose(file);
  end

  // SHIFT
  // Each chain gets its own pseudo-random stream, so that crossed chains show as mismatches.
  logic sent [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];

  initial begin
    foreach (state[c])
      state[c] = 32'h9e3779b9 ^ (32'h01000193 * (c + 1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[c][cycle] = state[c][0];
        scan_in[c] = state[c][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        received[c][cycle] = scan_out[c];
    end
    judge();
    $finish;
  end

  // VERDICT
  // The flops start unknown, so a chain of L flops first drives a known bit after L clocks. An odd L inverts.
  task automatic judge();
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = 0;
      int compared = 0;
      int mismatches = 0;
      int unknown = 0;
      bit inverted;
      for (int cycle = 0; cycle < CYCLES && length == 0; cycle++) begin
        if (!$isunknown(received[c][cycle]))
          length = cycle + 1;
      end
      if (length == 0) begin
        $display("SCAN chain %0d no known output in %0d cycles, expected length %0d", c, CYCLES, expected[c]);
        failed++;
        continue;
      end
      inverted = length % 2;
      for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        compared++;
        if ($isunknown(received[c][cycle]))
          unknown++;
        else if (received[c][cycle] !== (sent[c][cycle - length + 1] ^ inverted))
          mismatches++;
      end
      $display("SCAN chain %0d length %0d expected %0d %s compared %0d mismatches %0d unknown %0d",
               c, length, expected[c], inverted ? "inverted" : "direct", compared, mismatches, unknown);
      if (length != expected[c] || mismatches != 0 || unknown != 0 || compared < MINIMUM_COMPARED)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
