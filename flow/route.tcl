# ============================================================================
# route.tcl
# Global routing, repair, antennas and detailed routing
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set db    [ord::get_db]
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set_placement_padding -masters $tie_master -left $::env(CELL_PAD_CONB) -right $::env(CELL_PAD_CONB)

# Clock nets above the register level on the top layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set trunk_names [split [string trim [read [open $::env(TRUNK_NETS_FILE)]]] "\n"]
if {[llength $trunk_names]} {
  set_net_routing -layers $::env(CTS_TRUNK_LAYERS) [get_nets $trunk_names]
}
set reset_nets [get_nets -quiet reset_tree_*]
if {[llength $reset_nets] == 0} {
  error "route: no reset tree net"
}
set_net_routing -layers $::env(RESET_TREE_LAYERS) $reset_nets

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------
file mkdir $::env(RESULTS_DIR)
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt -verbose 1
set markers [finish_route]
puts "route: $markers router markers left"
set antennas [check_antennas]
puts "route: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

extract_parasitics -for_timing
source [file join [file dirname [info script]] timing_report.tcl]
report_clock_skew
