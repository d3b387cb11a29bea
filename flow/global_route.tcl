# ============================================================================
# global_route.tcl
# Global routing, repair on the global routes and antennas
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
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] rc.tcl]
source $::env(LAYOUT_HOOKS)
source [file join [file dirname [info script]] fences.tcl]
hook_extraction_rules $::env(RCX_RULES_SLOW)
source [file join [file dirname [info script]] antennas.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set_placement_padding -masters $tie_master -left $::env(CELL_PAD_CONB) -right $::env(CELL_PAD_CONB)

# Clock nets above the register level on the top layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set trunk_names [split [string trim [read [open $::env(TRUNK_NETS_FILE)]]] "\n"]
if {[llength $trunk_names]} {
  hook_net_layers $::env(CTS_TRUNK_LAYERS) [get_nets $trunk_names]
}
set reset_nets [get_nets -quiet reset_tree_*]
if {[llength $reset_nets] == 0} {
  error "route: no reset tree net"
}
hook_net_layers $::env(RESET_TREE_LAYERS) $reset_nets

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------
# Some overflow stays at the mouth of the compare gap under the rings; the
# detailed router is left to clear it, and its markers are counted.
file mkdir $::env(RESULTS_DIR)
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose -allow_congestion

# Long wires are cut: past a millimetre or so their side area broke the
# antenna rule beyond what diodes could mend.
estimate_parasitics -global_routing
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
if {$::env(ROUTE_REPAIR_SETUP)} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $::env(CORNER_HOLD_MARGIN)
source [file join [file dirname [info script]] port_buffers.tcl]
legalize
check_placement -verbose
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose -allow_congestion

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas_by_diode
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb

estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_report.tcl]
report_design_area
