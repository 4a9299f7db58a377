# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC THREADS SOURCES..

lassign $argv out_dir sdc_file threads
set sources [lrange $argv 3 end]
set top silkmoth_hpm
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# Libraries
# The slow corner comes first, so that it sets the units. The SRAM has only
# a typical view.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}
set_thread_count $threads

# Sources
read_rtl -top $top {*}$sources

# Design rules
# Registers keep their names and polarity, so that sign-off can pair them
# with the RTL one by one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy
# Modules are kept only to group the cells by unit. Logic is still optimised
# across their borders, and the netlist is written flat.
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis margin
# The first placement read 1.5 ns more delay on core_clk than this estimate
# (-1.22 ns at global route against +0.29 ns here), mostly wire and repair
# buffers in evaluate's wide sums. We therefore synthesize core_clk with
# 1.5 ns more setup uncertainty than the constraints give; it costs 5% more
# cells and 1.5% more cell area.
set_clock_uncertainty -setup 1.9 [get_clocks core_clk]

# Clock gates
# The instantiated gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *gate_cell*]

# Build
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_cell_usage > $out_dir/cell_usage.txt

# Logic cells by unit
# Buffers and tie cells are left out of the count, as sign-off counts them.
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set kind [get_property $cell ref_name]
  if {[get_property $cell is_buffer] || [string match *conb* $kind]} {
    continue
  }
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name} {
    set unit top
  }
  dict incr counts $unit
}
set report [open $out_dir/logic_cells.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-28s %7d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-28s %7d" all $total]
close $report

# Netlist
write_netlist -flat -paths $out_dir/$top.v
