// Wrapper of the 128x64 two-port register file (write-back), one group a word.
module sram_128x64_2p (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [33:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [33:0] write_data
);

  logic [63:0] macro_rdata;

  // Upper 30 bits are never written
  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .raddr_in (read_addr),
    .ren_in   (read_enable),
    .rdata_out(macro_rdata),
    .waddr_in (write_addr),
    .wen_in   (write_enable),
    .wdata_in ({30'd0, write_data}),
    .wmask_in ({30'd0, {34{1'b1}}})
  );

  assign read_data = macro_rdata[33:0];

endmodule
