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
  // Stage 2 takes the lane's word, stage 3 adds the word read three cycles after the issue, and
  // stage 4 saturates the sum and writes it back, since the bank write has time to spare. The
  // lanes and the bank outputs lie far apart, so the add is kept to one adder between registers.
  logic [3:1]       stage_valid;
  logic [3:1][3:0]  stage_lane;
  logic [3:0][3:0]  select_lane;           // stage 2's lane again, a copy for each 32 bits of the word
  logic [3:1][2:0]  stage_bank;
  logic [4:1][7:0]  stage_address;
  logic [15:0][8:0] total;                 // the sums of stage 4, one bit wider than an LLR
  logic [15:0][8:0] total_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
      stage_lane <= '0;
      select_lane <= '0;
      write_back <= 7'd0;
    end
    else begin
      stage_valid <= {stage_valid[2:1], |issue};
      stage_lane <= {stage_lane[2:1], issue};
      select_lane <= {4{stage_lane[1]}};
      write_back <= write_back_next;
    end
  end

  always_ff @(posedge clk) begin
    stage_bank <= {stage_bank[2:1], issue_bank};
    stage_address <= {stage_address[3:1], issue_address};
    total <= total_next;
  end

  // ADD
  logic [127:0] update_word;
  logic [127:0] update_next;

  always_comb begin
    update_next = 128'd0;
    for (int q = 0; q < 4; q++) begin
      for (int u = 0; u < 4; u++) begin
        update_next[32 * q +: 32] = update_next[32 * q +: 32] | ({32{select_lane[q][u]}} & lane_data[u][32 * q +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    update_word <= update_next;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      total_next[i] = {bank_rdata[8 * i + 7], bank_rdata[8 * i +: 8]} + {update_word[8 * i + 7], update_word[8 * i +: 8]};
    end
  end

  // SATURATE
  // Every sum lands in -127 to 127, so -128 becomes -127 too
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (!total[i][8] && total[i][7])
        write_data[8 * i +: 8] = 8'sd127;
      else if (total[i][8] && (!total[i][7] || total[i][6:0] == 7'd0))
        write_data[8 * i +: 8] = -8'sd127;
      else
        write_data[8 * i +: 8] = total[i][7:0];
    end
  end

  // BANK USE
  // Stage 4 holds its bank as a one-hot register, since it selects the sum on 128 bits of the bank
  always_comb begin
    for (int x = 0; x < 7; x++) begin
      write_back_next[x] = stage_valid[3] && stage_bank[3] == 3'(x);
      in_flight_next[x] = write_back_next[x] || (stage_valid[2] && stage_bank[2] == 3'(x)) || (stage_valid[1] && stage_bank[1] == 3'(x));
    end
  end

  assign release_lane = stage_lane[3];
  assign write_address = stage_address[4];
  assign idle = stage_valid == 3'd0 && write_back == 7'd0;

endmodule
