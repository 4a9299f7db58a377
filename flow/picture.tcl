read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
read_def $::env(PICTURE_DEF)

# Layout
# The picture needs an area: without one, an offscreen session has no window
# size and writes nothing.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

# Congestion
# The router's congestion report reads as markers, one for each crowded
# routing cell.
if {[info exists ::env(CONGESTION_REPORT)] && [file exists $::env(CONGESTION_REPORT)]} {
  set chip [[ord::get_db] getChip]
  odb::dbMarkerCategory_fromTR $chip congestion $::env(CONGESTION_REPORT)
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::select_marker_category [$chip findMarkerCategory congestion]
  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(CONGESTION_PNG)
}
