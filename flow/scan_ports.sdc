# Scan ports in the layout flow
# The constraints time the scan ports in the shift mode only, so the flow's
# functional clocks would leave the long nets from scan_in and to scan_out
# unrepaired. We give each port its chain's clock, a minimum delay of 0 so
# that hold is repaired as in shift, and a maximum delay that keeps the nets
# short against the functional period. Shift mode times every scan port
# against core_clk, so the cfg_clk chain's ports are too; the pt_clk chain's
# keep pt_clk, which the flow does not time against core_clk.
set scan_budget 5.0
foreach {index clock} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 pt_clk 7 core_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$index\]"]
}
