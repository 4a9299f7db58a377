// One 512 x 32 two-port SRAM macro with active-high controls
module hpm_sram (
  input  logic        clk,
  input  logic        port0_cs,
  input  logic        port0_we,
  input  logic [8:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_cs,
  input  logic [8:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 memory (
    .clk0(clk),
    .csb0(~port0_cs),
    .web0(~port0_we),
    .wmask0(4'hF),
    .addr0(port0_addr),
    .din0(port0_wdata),
    .dout0(port0_rdata),
    .clk1(clk),
    .csb1(~port1_cs),
    .addr1(port1_addr),
    .dout1(port1_rdata)
  );

endmodule
