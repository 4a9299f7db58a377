# Layout flow settings, by stage

export DESIGN_NAME ?= silkmoth_hpm
export FLOW_BUILD ?= build/flow

# Kit
export KIT_ROOT ?= $(PDK_ROOT)/sky130A
export TECH_LEF ?= $(KIT_ROOT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF ?= $(KIT_ROOT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
export SLOW_LIB ?= $(KIT_ROOT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export TYPICAL_LIB ?= $(KIT_ROOT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB ?= $(KIT_ROOT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export MACRO_NAME ?= sky130_sram_2kbyte_1rw1r_32x512_8
export MACRO_LEF ?= $(KIT_ROOT)/libs.ref/sky130_sram_macros/lef/$(MACRO_NAME).lef
export MACRO_LIB ?= $(KIT_ROOT)/libs.ref/sky130_sram_macros/lib/$(MACRO_NAME)_TT_1p8V_25C.lib
export SITE ?= unithd
export TAP_CELL ?= sky130_fd_sc_hd__tapvpwrvgnd_1

# Inputs from synthesis and constraints
export FLOW_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export FLOW_SDC ?= constraints/$(DESIGN_NAME).sdc

# Rules
export RULE_DIR ?= $(FLOW_BUILD)/rules
export CLOCK_LAYERS ?= met3 met4
export SIGNAL_LAYERS ?= met1 met4
export RESERVED_LAYER ?= met4
export RESERVED_EVERY ?= 5
export PADDED_CELLS ?= sdf* sedf* mux4_* a22o* a31o* a211o* a2bb2o* o22a* o31a* o211a* o2bb2a*
export PADDING_SITES ?= 1
export MACRO_PIN_REACH ?= 0.7

# Floorplan
export CORE_UTILIZATION ?= 45
export ASPECT_RATIO ?= 1.6
export CORE_MARGIN ?= 9.2 10.88
export KEEPOUT_WIDTH_SHARE ?= 0.125
export KEEPOUT_HEIGHT_SHARE ?= 0.2
export MACRO_GAPS ?= 50 56
export EAST_MARGIN ?= 29.4
export NORTH_STRIP ?= 39.5
export ROW_STRIPS ?= 90 90
export ROW_ORIENTATIONS ?= R0 R0 R0
export MACRO_TOP_GRID ?= 6.9
export MACRO_TOP_OFFSET ?= 0.8
export MACRO_HALO ?= 1.38
export TAP_DISTANCE ?= 14
export ROUTING_BANDS ?= 0 16 16
export OPEN_CHANNELS ?= gap2:1 east:1
export RESERVED_MACRO_CLEARANCE ?= 0.3
export PIN_LAYERS ?= met3 met2

# Power grid
export RAIL_WIDTH ?= 0.48
export STRAP4_WIDTH ?= 1.6
export STRAP4_EVERY ?= 6
export STRAP5_WIDTH ?= 1.6
export STRAP5_PITCH ?= 27.2

# Placement
export PLACE_DENSITY ?= 0.55
export PLACE_SEED ?= 1

# Scan chains
export SCAN_END_EXCLUDE ?= *first_stage* *entry*word*

# SRAM input drivers
export MACRO_DRIVER_REACH ?= 25
export MACRO_DRIVER_OFFSET ?= 3
export MACRO_DRIVER_CELL ?= sky130_fd_sc_hd__buf_2

# Clock tree and timing repair
export CTS_MAX_SKEW ?= 0.2
export CTS_BUFFER_DISTANCE ?= 400
export CTS_SINK_SLEW ?= 0.16
export SETUP_MARGIN ?= 0.1
export HOLD_MARGIN ?= 0.05
export WINDOW_CELL ?= sky130_fd_sc_hd__clkdlybuf4s50_2
export WINDOW_CELL_LIMIT ?= 12
export WINDOW_CELL_OFFSET ?= 20
export WINDOW_MARGIN ?= 0.6
export WINDOW_SETUP_UNCERTAINTY ?= 0.4
export WINDOW_HOLD_UNCERTAINTY ?= 0.05

# Global route
export ROUTE_ADJUSTMENTS ?= met1 0.45 met2 0.35 met3 0.1 met4 0.1

# Antennas, detailed route and fill
export DIODE_CELL ?= sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN ?= 30
export ANTENNA_SPLIT_MARGIN ?= 10
export ANTENNA_SPLIT_CELL ?= sky130_fd_sc_hd__buf_4
export ROUTE_TIME_LIMIT ?= 1800
export ROUTE_CALLS ?= 3
export REPAIR_ROUNDS ?= 2
export ECO_ROUTE_ROUNDS ?= 4
export ECO_REPAIR_PASSES ?= 3
export ECO_HOLD_MARGIN ?= 0.1
export DETOUR_RATIO ?= 3
export DETOUR_ALLOWANCE ?= 100
export CLOCK_DETOUR_RATIO ?= 2
export CLOCK_DETOUR_ALLOWANCE ?= 50
export CLOCK_SLEW_LIMIT ?= 0.5
export CLOCK_SLEW_MARGIN ?= 25
export CLOCK_ABUT_SITES ?= 10
export SLEW_MARGIN ?= 10
export FILL_CELLS ?= sky130_fd_sc_hd__fill_*
export EXTRACTION_RULES ?= $(KIT_ROOT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export REPAIR_EXTRACTION_RULES ?= $(KIT_ROOT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# GDS
export KLAYOUT_TECH ?= $(KIT_ROOT)/libs.tech/klayout/tech/sky130A.lyt
export CELL_GDS ?= $(KIT_ROOT)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export MACRO_GDS ?= $(KIT_ROOT)/libs.ref/sky130_sram_macros/gds/$(MACRO_NAME).gds

# Floorplan check
export REGION_DENSITY_LIMIT ?= 60
export UTILIZATION_RANGE ?= 43 55
export CAPTURE_REACH ?= 100
