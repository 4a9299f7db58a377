read_db $::env(FLOW_BUILD)/scan_swap/$::env(DESIGN_NAME).odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RULE_DIR)/routing_layers.tcl
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Detailed placement
detailed_placement
check_placement -verbose

# Timing
set reports $::env(FLOW_BUILD)/place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Checkpoint
write_db $::env(FLOW_BUILD)/place/$::env(DESIGN_NAME).odb
write_def $::env(FLOW_BUILD)/place/$::env(DESIGN_NAME).def
