`timescale 1ns/1ps
`include "tb/hpm_test_probe.svh"
// Bench model of the 2 kbyte 1rw1r SRAM macro, quiet and strict about unknown data
module sky130_sram_2kbyte_1rw1r_32x512_8 #(
  parameter int NUM_WMASKS = 4,
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 9,
  parameter int RAM_DEPTH = 1 << ADDR_WIDTH,
  parameter real DELAY = 3,
  parameter real T_HOLD = 1
) (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [NUM_WMASKS-1:0] wmask0,
  input [ADDR_WIDTH-1:0] addr0,
  input [DATA_WIDTH-1:0] din0,
  output reg [DATA_WIDTH-1:0] dout0,
  input clk1,
  input csb1,
  input [ADDR_WIDTH-1:0] addr1,
  output reg [DATA_WIDTH-1:0] dout1
);

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg csb0_reg;
  reg web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  // Unknown data is all X in a four-state simulator. A two-state one turns
  // X into zeros, which a cleared grid would read as good data, so we XOR
  // the X onto a scrambled word and such a simulator sees garbage instead.
  reg [31:0] scramble = 32'h9e3779b9;

  function automatic [DATA_WIDTH-1:0] unknown_word();
    scramble = scramble ^ (scramble << 13);
    scramble = scramble ^ (scramble >> 17);
    scramble = scramble ^ (scramble << 5);
    return {DATA_WIDTH{1'bx}} ^ DATA_WIDTH'(scramble);
  endfunction

  // Input registers
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
  end

  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
  end

  // Each port's select at each rise of its clock, for the bench's test-mode
  // check (tb/hpm_test_probe.svh)
  string port0_name = "";
  string port1_name = "";

  initial begin
    port0_name = $sformatf("%m port 0");
    port1_name = $sformatf("%m port 1");
    hpm_test_probe::add_sram();
  end

  always @(posedge clk0) begin
    if (csb0 !== 1'b1 || hpm_test_probe::sram_window) begin
      hpm_test_probe::sram_edge(port0_name, csb0, $realtime);
    end
  end

  always @(posedge clk1) begin
    if (csb1 !== 1'b1 || hpm_test_probe::sram_window) begin
      hpm_test_probe::sram_edge(port1_name, csb1, $realtime);
    end
  end

  // Read data hold ends
  always @(posedge clk0) begin
    #(T_HOLD);
    dout0 = unknown_word();
  end

  always @(posedge clk1) begin
    #(T_HOLD);
    dout1 = unknown_word();
  end

  // Port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int i = 0; i < NUM_WMASKS; i++) begin
        if (wmask0_reg[i]) begin
          mem[addr0_reg][i*8 +: 8] = din0_reg[i*8 +: 8];
        end
      end
    end
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      reg [DATA_WIDTH-1:0] word;
      word = mem[addr0_reg];
      #(DELAY);
      dout0 = word;
    end
  end

  // Port 1 read
  // A read of the word that port 0 writes in the same cycle returns unknown
  // data. The kit's model only warns, and its result depends on event order.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      reg [DATA_WIDTH-1:0] word;
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        word = unknown_word();
      end else begin
        word = mem[addr1_reg];
      end
      #(DELAY);
      dout1 = word;
    end
  end

endmodule
