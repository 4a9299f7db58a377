# Silkmoth-HPM constraints for the func and shift modes

# Mode
# Sign-off names the mode in SIGNOFF_MODE. Synthesis and layout run without it,
# so they get the functional clocks with scan_en and test_mode left free.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
  create_clock -name core_clk -period 50.0 [get_ports core_clk]
  create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
  create_clock -name pt_clk -period 50.0 [get_ports pt_clk]
} else {
  create_clock -name core_clk -period 12.5 [get_ports core_clk]
  create_clock -name cfg_clk -period 25.0 [get_ports cfg_clk]
  create_clock -name pt_clk -period 20.0 [get_ports pt_clk]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # Shift holds scan_en and test_mode high, so the clock gates are open and the SRAMs idle.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  } else {
    # Functional use holds scan_en and test_mode low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
} else {
  # The layout flow leaves scan_en and test_mode free, so that shift paths
  # get their hold repair. Both are static within a mode, so we bound their
  # fan-out (clock-gate test pins, SRAM selects) by the shift port budget and
  # leave out hold.
  set_max_delay 20.0 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Drivers and loads
set clock_ports [get_ports {core_clk cfg_clk pt_clk}]
set reset_ports [get_ports {core_rst_n cfg_rst_n pt_rst_n}]
set point_inputs [get_ports {pt_valid pt_data[*] pt_first pt_last}]
set point_outputs [get_ports pt_ready]
set map_inputs [get_ports map_ready]
set map_outputs [get_ports {map_valid map_data[*] map_last}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $reset_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $point_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $map_inputs
if {$mode eq "shift"} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $axi_inputs
} else {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $axi_inputs
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $scan_inputs

set_load 0.010 $point_outputs
set_load 0.010 $map_outputs
if {$mode eq "shift"} {
  set_load 0.010 $axi_outputs
} else {
  set_load 0.020 $axi_outputs
}
set_load 0.010 $scan_outputs

# Design rules
# We hold every net to 0.5 ns, the SRAM's own limit on its data and control
# pins, so that its address and mask pins get the same bound in place of the
# 0.04 ns that its Liberty gives them.
set_max_transition 0.5 [current_design]

# Port budgets
# Budgets count from the mean clock arrival at the registers, which the
# helper gives once the clock tree is built.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set point_outside [at_mean_arrival pt_clk]

if {$mode eq "shift"} {
  set point_budget 20.0
  set map_budget 20.0
  set axi_budget 20.0
} else {
  set point_budget 8.0
  set map_budget 5.5
  set axi_budget 13.0
}

# point stream
set_input_delay {*}$point_outside -max $point_budget $point_inputs
set_input_delay {*}$point_outside -min 0.0 $point_inputs
set_output_delay {*}$point_outside -max $point_budget $point_outputs
set_output_delay {*}$point_outside -min 0.0 $point_outputs

# map stream
set_input_delay {*}$core_outside -max $map_budget $map_inputs
set_input_delay {*}$core_outside -min 0.0 $map_inputs
set_output_delay {*}$core_outside -max $map_budget $map_outputs
set_output_delay {*}$core_outside -min 0.0 $map_outputs

# AXI4-Lite
set_input_delay {*}$cfg_outside -max $axi_budget $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max $axi_budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# scan
# Each chain's ports count from the chain's own clock, with 5 ns outside in
# functional use, where the chains stand idle but still reach the first and
# last flop, and 20 ns in shift. The pt_clk chain keeps pt_clk so that no
# path crosses into it. Timed from core_clk, its scan_out missed hold in
# shift by 0.054 ns at tt_025C_1v80 (r54), since the pt_clk tree is shorter
# than core_clk's. The cfg_clk chain counts from core_clk, to which cfg_clk
# is timed as synchronous.
if {$mode eq "shift"} {
  set scan_budget 20.0
  set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
} else {
  set scan_budget 5.0
}
foreach {index clock} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 pt_clk 7 core_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$index\]"]
}

# Crossings
# One core_clk period bounds every crossing. It keeps the skew between the
# bits of a Gray pointer below the 12.5 ns between two of its changes.
set crossing_bound 12.5
set first_stages [get_pins -hierarchical *first_stage*/D]

# The reset ports are asynchronous and go only to the first stage of their
# synchronizers. We bound the wire and leave out hold, which has no meaning
# against an outside reset.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Gray pointers, open and close toggles and the FIFO reset handshake enter
# the first stage of a two-flop synchronizer. Hold has no meaning between
# asynchronous clocks, so we cut it.
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# FIFO words are written on pt_clk and read on core_clk only once the
# synchronized write pointer shows them, two core_clk cycles later at the
# earliest. An entry is never rewritten while it is read, so hold is cut.
# Both exceptions end at core_clk, so that the scan links between the words
# inside pt_clk keep their normal setup and hold checks.
set fifo_words [get_cells -hierarchical *entry*word*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
