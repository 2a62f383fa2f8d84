// LLR buffer: seven banks of one code block, the clear engine and the combiner's read-and-clear port.
module llr_buffer
  import harq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        owner,
  input  logic              clear_start,
  output logic              clear_done,
  // The dm_ requests of a bank are registered at the end of the cycle that presents them, so
  // they may come from logic; the bank acts in the next cycle. At most one bank is read in a
  // cycle. A read presented in cycle t returns in t+3 on every dm_rdata word (one register
  // serves all banks) and sees every write presented up to t-1. dm_wdata must be zero whenever
  // the owner is not the de-rate matcher, because the clear engine and the combiner write their
  // zeros through it.
  input  logic [6:0]        dm_ce,
  input  logic [6:0]        dm_we,
  input  logic [6:0][7:0]   dm_addr,
  input  logic [6:0][127:0] dm_wdata,
  output logic [6:0][127:0] dm_rdata,
  input  logic              cmb_start,
  input  logic              cmb_read,
  output logic              cmb_rdata_valid,
  output logic [127:0]      cmb_rdata
);

  localparam logic [1:0] OWNER_CLEAR = 2'd0;
  localparam logic [1:0] OWNER_DERATE = 2'd1;
  localparam logic [1:0] OWNER_COMBINER = 2'd2;

  // CLEAR ENGINE
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
    end
    else if (clear_start) begin
      clearing <= 1'b1;
      clear_done <= 1'b0;
      clear_address <= 8'd0;
    end
    else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // COMBINER SWEEP
  // A restart in the same cycle as a read reads word 0. The zero write of a word goes to its
  // bank in the next cycle, while the sweep reads the next bank; a restart must therefore not
  // directly follow a read of bank 0.
  logic [2:0] sweep_bank;
  logic [7:0] sweep_address;
  logic [2:0] read_bank;
  logic [7:0] read_address;
  logic       zero_valid;
  logic [2:0] zero_bank;
  logic [7:0] zero_address;

  assign read_bank = cmb_start ? 3'd0 : sweep_bank;
  assign read_address = cmb_start ? 8'd0 : sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_bank <= 3'd0;
      sweep_address <= 8'd0;
      zero_valid <= 1'b0;
    end
    else begin
      zero_valid <= cmb_read;
      if (cmb_read) begin
        zero_bank <= read_bank;
        zero_address <= read_address;
        if (read_bank == 3'd6) begin
          sweep_bank <= 3'd0;
          sweep_address <= read_address + 8'd1;
        end
        else begin
          sweep_bank <= read_bank + 3'd1;
          sweep_address <= read_address;
        end
      end
      else if (cmb_start) begin
        sweep_bank <= 3'd0;
        sweep_address <= 8'd0;
      end
    end
  end

  // BANK INPUTS
  logic [6:0]        bank_ce;
  logic [6:0]        bank_we;
  logic [6:0][7:0]   bank_addr;
  logic [6:0][127:0] bank_wdata;
  logic [6:0][127:0] bank_rd;
  logic [6:0][3:0]   bank_read;            // the bank read in the cycle before, a copy for each 32 bits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 7'd0;
      bank_we <= 7'd0;
      bank_read <= '0;
    end
    else begin
      for (int b = 0; b < 7; b++) begin
        bank_read[b] <= {4{bank_ce[b] & ~bank_we[b]}};
        case (owner)
          OWNER_CLEAR: begin
            bank_ce[b] <= clearing;
            bank_we[b] <= 1'b1;
          end
          OWNER_DERATE: begin
            bank_ce[b] <= dm_ce[b];
            bank_we[b] <= dm_we[b];
          end
          OWNER_COMBINER: begin
            bank_ce[b] <= (cmb_read && read_bank == 3'(b)) || (zero_valid && zero_bank == 3'(b));
            bank_we[b] <= !(cmb_read && read_bank == 3'(b));
          end
          default: begin
            bank_ce[b] <= 1'b0;
            bank_we[b] <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 7; b++) begin
      bank_wdata[b] <= dm_wdata[b];
      case (owner)
        OWNER_CLEAR:    bank_addr[b] <= clear_address;
        OWNER_DERATE:   bank_addr[b] <= dm_addr[b];
        default:        bank_addr[b] <= (cmb_read && read_bank == 3'(b)) ? read_address : zero_address;
      endcase
    end
  end

  // BANKS
  for (genvar b = 0; b < 7; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rd[b])
    );
  end

  // BANK OUTPUTS
  // One bank is read at a time, so a single register takes the word of the bank read. It holds
  // zero in the cycles after no read, since every reader takes the word exactly three cycles
  // after its read.
  logic [127:0] read_word;
  logic [127:0] read_data;

  always_comb begin
    read_word = 128'd0;
    for (int b = 0; b < 7; b++) begin
      for (int q = 0; q < 4; q++) begin
        read_word[32 * q +: 32] = read_word[32 * q +: 32] | ({32{bank_read[b][q]}} & bank_rd[b][32 * q +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_word;
  end

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      dm_rdata[b] = read_data;
    end
  end

  // COMBINER DATA
  logic [LB_READ_LATENCY-1:0] read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end
    else begin
      read_valid <= {read_valid[LB_READ_LATENCY-2:0], cmb_read && owner == OWNER_COMBINER};
    end
  end

  assign cmb_rdata_valid = read_valid[LB_READ_LATENCY-1];
  assign cmb_rdata = read_data;

endmodule
