`timescale 1ns/1ps
`include "tb/hpm_test_probe.svh"
// The kit's clock gates with a test enable, sdlclkp_1, _2 and _4, for the
// bench. sim.models puts them in place of the kit's cells in the RTL, the
// mutants and both netlists. Each behaves as sign-off's model from the
// Liberty (a latch open while CLK is low takes GATE | SCE, and GCLK is CLK
// and the latch), and hpm_gate_probe counts what its clocks did while the
// bench's test-mode window is open (tb/hpm_test_probe.svh).

module hpm_gate_probe (
  input wire clk,
  input wire enable,
  input wire gated
);

  int id = 0;

  initial id = hpm_test_probe::add_gate($sformatf("%m"));

  always @(posedge clk) begin
    if (hpm_test_probe::gate_window) begin
      hpm_test_probe::gate_source[id]++;
      if (!enable) hpm_test_probe::gate_enable_low[id]++;
    end
  end

  always @(posedge gated) begin
    if (hpm_test_probe::gate_window) hpm_test_probe::gate_gated[id]++;
  end

endmodule

module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
  logic statet;
  always_latch if (!CLK) statet = GATE | SCE;
  assign GCLK = CLK & statet;
  hpm_gate_probe probe (.clk(CLK), .enable(GATE), .gated(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
  logic statet;
  always_latch if (!CLK) statet = GATE | SCE;
  assign GCLK = CLK & statet;
  hpm_gate_probe probe (.clk(CLK), .enable(GATE), .gated(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
  logic statet;
  always_latch if (!CLK) statet = GATE | SCE;
  assign GCLK = CLK & statet;
  hpm_gate_probe probe (.clk(CLK), .enable(GATE), .gated(GCLK));
endmodule
