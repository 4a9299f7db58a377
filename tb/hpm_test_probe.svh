// Test-mode probe shared by the bench and its cell and SRAM models
// The bench may not name anything inside the design, and a netlist keeps no
// RTL hierarchy. The models of the clock-gate cell
// (tb/sky130_fd_sc_hd__sdlclkp.sv, in sim.models) and of the SRAM macro
// stand in the RTL, the mutants and both netlists alike, so they count here
// what their pins did while the bench holds a window open, and the bench
// judges the counts. Every variable has a start value, since a run from a
// random start fills the others with noise.
`ifndef HPM_TEST_PROBE_SVH
`define HPM_TEST_PROBE_SVH
package hpm_test_probe;

  localparam int MOST_GATES = 64;

  // Set by the bench: gated clocks must follow their source clocks, and no
  // SRAM port may be selected.
  bit gate_window = 1'b0;
  bit sram_window = 1'b0;

  // Clock gates, one entry per model instance
  int gates = 0;
  string gate_name [MOST_GATES];
  int gate_source [MOST_GATES] = '{default: 0};
  int gate_gated [MOST_GATES] = '{default: 0};
  int gate_enable_low [MOST_GATES] = '{default: 0};

  // SRAM ports, all macros together
  int srams = 0;
  longint sram_selects = 0;
  longint sram_edges = 0;
  longint sram_selected = 0;
  string sram_first = "";

  function automatic int add_gate(string name);
    int id;
    id = gates < MOST_GATES ? gates : MOST_GATES - 1;
    gate_name[id] = name;
    gates++;
    return id;
  endfunction

  function automatic void add_sram();
    srams++;
  endfunction

  function automatic void clear_gates();
    for (int i = 0; i < MOST_GATES; i++) begin
      gate_source[i] = 0;
      gate_gated[i] = 0;
    end
  endfunction

  // One rise of an SRAM port's clock, with the port's csb at that edge
  function automatic void sram_edge(string port, logic csb, realtime now);
    if (csb !== 1'b1) begin
      sram_selects++;
    end
    if (sram_window) begin
      sram_edges++;
      if (csb !== 1'b1) begin
        sram_selected++;
        if (sram_selected == 1) begin
          sram_first = $sformatf("%s, csb %b at %0.3f ns", port, csb, now);
        end
      end
    end
  endfunction

endpackage
`endif
