// Read-add-write pipeline shared by the banks: one update may start each cycle.
module derate_read_add_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        issue,               // lane whose word is read from its bank this cycle
  input  logic [2:0]        issue_bank,
  input  logic [7:0]        issue_address,
  input  logic [3:0][127:0] lane_data,           // the lanes hold their words until the sum is taken
  input  logic [127:0]      bank_rdata,          // the word read three cycles before
  output logic [3:0]        release_lane,        // the lane's word has been added
  output logic [6:0]        write_back,          // the bank takes the sum in this cycle
  output logic [7:0]        write_address,
  output logic [127:0]      write_data,
  output logic [6:0]        write_back_next,
  output logic [6:0]        in_flight_next,      // updates started before this cycle, next cycle
  output logic              idle
);

  // STAGES
  // Stage 3 adds the word read three cycles after the issue; stage 4 writes the sum back.
  logic [4:1]      stage_valid;
  logic [3:1][3:0] stage_lane;
  logic [4:1][2:0] stage_bank;
  logic [4:1][7:0] stage_address;
  logic [127:0]    sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_lane <= '0;
    end
    else begin
      stage_valid <= {stage_valid[3:1], |issue};
      stage_lane <= {stage_lane[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank <= {stage_bank[3:1], issue_bank};
    stage_address <= {stage_address[3:1], issue_address};
    write_data <= sum;
  end

  // SATURATING ADD
  function automatic logic [7:0] saturate_add(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] total;
    total = {a[7], a} + {b[7], b};
    if (!total[8] && total[7])
      saturate_add = 8'sd127;
    else if (total[8] && (!total[7] || total[6:0] == 7'd0))
      saturate_add = -8'sd127;
    else
      saturate_add = total[7:0];
  endfunction

  logic [127:0] update_word;

  always_comb begin
    update_word = 128'd0;
    for (int u = 0; u < 4; u++) begin
      update_word = update_word | ({128{stage_lane[3][u]}} & lane_data[u]);
    end
    for (int i = 0; i < 16; i++) begin
      sum[8 * i +: 8] = saturate_add(bank_rdata[8 * i +: 8], update_word[8 * i +: 8]);
    end
  end

  // BANK USE
  always_comb begin
    for (int x = 0; x < 7; x++) begin
      write_back[x] = stage_valid[4] && stage_bank[4] == 3'(x);
      write_back_next[x] = stage_valid[3] && stage_bank[3] == 3'(x);
      in_flight_next[x] = write_back_next[x] || (stage_valid[2] && stage_bank[2] == 3'(x)) || (stage_valid[1] && stage_bank[1] == 3'(x));
    end
  end

  assign release_lane = stage_lane[3];
  assign write_address = stage_address[4];
  assign idle = stage_valid == 4'd0;

endmodule
