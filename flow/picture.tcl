read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
read_def $::env(PICTURE_DEF)

# Placement density
# The picture needs an area: without one, an offscreen session has no window
# size and writes nothing.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement Alpha 200
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

# Congestion
# The router's congestion report reads as markers, one for each crowded
# routing cell.
if {[info exists ::env(CONGESTION_REPORT)] && [file exists $::env(CONGESTION_REPORT)]} {
  set chip [[ord::get_db] getChip]
  odb::dbMarkerCategory_fromTR $chip congestion $::env(CONGESTION_REPORT)
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::select_marker_category [$chip findMarkerCategory congestion]
  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(CONGESTION_PNG)
}
