read_db $::env(FLOW_BUILD)/scan_swap/$::env(DESIGN_NAME).odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RULE_DIR)/routing_layers.tcl
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Read-data capture registers
# Read data is valid only from the falling-edge access to the next rising
# edge, so each port's capture register must stand at its pin. The placer
# put them beside their loads, up to 2.2 mm away behind buffers (r64). Each
# one moves next to its pin and the buffers in between go, so the long wire
# is on the register's output, which has a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    lappend macros $inst
  }
}
set moved 0
set removed 0
foreach macro $macros {
  set outline [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match dout* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }

    # Chain of buffers and inverters from the pin to its register
    set net [$pin getNet]
    set chain {}
    set register ""
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && $iterm ne $pin} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        set register $load
        break
      }
      if {![regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
        break
      }
      lappend chain $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$register eq ""} {
      if {[llength [$net getITerms]] > 1 || $net ne [$pin getNet]} {
        puts "capture: [$macro getName]/[[$pin getMTerm] getName] has no single register, left in place"
      }
      continue
    }
    set inverters [llength [lsearch -all -regexp [lmap inst $chain {[$inst getMaster] getName}] {inv_}]]
    if {$inverters % 2} {
      puts "capture: [$macro getName]/[[$pin getMTerm] getName] has an odd inverter chain, left in place"
      continue
    }

    # Register straight on the pin's net
    if {[llength $chain]} {
      set dead_nets [list [$register getNet]]
      $register disconnect
      $register connect [$pin getNet]
      foreach inst $chain {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend dead_nets [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      foreach dead [lsort -unique $dead_nets] {
        odb::dbNet_destroy $dead
      }
    }

    # Second or third row from the pin, legalized below
    # The row at the macro edge is left to the pins' wires and drivers, and
    # neighbouring registers take turns between the two rows behind it.
    set instance [$register getInst]
    set pin_box [$pin getBBox]
    set x [expr {(([$pin_box xMin] + [$pin_box xMax] - [[$instance getMaster] getWidth]) / 2) / [$site getWidth] * [$site getWidth]}]
    set step [expr {(2 + $moved % 2) * [$site getHeight]}]
    if {[$pin_box yMin] <= [$outline yMin]} {
      set y [expr {[$outline yMin] - $halo - $step}]
    } else {
      set y [expr {[$outline yMax] + $halo + $step - [$site getHeight]}]
    }
    $instance setLocation $x $y
    incr moved
  }
}
puts "capture: $moved registers moved to their pins, $removed buffers removed"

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
