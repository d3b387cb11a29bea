# ============================================================================
# route.tcl
# Detailed routing and repair on the routed wires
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
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt -verbose 1

# Antennas that the routed wires show, with the router run again on them
if {[check_antennas] > 0} {
  repair_antennas_by_diode
  detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt -verbose 1
}

# A route that has not closed gets further starts with other seeds. The
# router keeps the sound wires and rests once its starts stop gaining, and a
# new seed gives it new starts. A missing report stops the starts, and the
# markers left are counted below either way.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

set drc_report $::env(RESULTS_DIR)/drc.rpt
for {set seed 1} {$seed <= $::env(ROUTE_EXTRA_STARTS)} {incr seed} {
  set left [route_violations $drc_report]
  if {$left == 0} break
  puts "route: $left violations left, start with seed $seed"
  detailed_route -or_seed $seed -output_drc $drc_report -verbose 1
}

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
hook_repair_routed $::env(ROUTED_REPAIR_ROUNDS) $::env(CORNER_HOLD_MARGIN) \
  $::env(RCX_RULES_SLOW) $::env(RESULTS_DIR)/drc.rpt
set markers [hook_finish_route]
puts "route: $markers router markers left"
set antennas [check_antennas]
puts "route: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
source [file join [file dirname [info script]] timing_report.tcl]
report_clock_skew
