# ============================================================================
# routed.tcl
# The routed design with its constraints, corners and repair procedures
# ============================================================================

# Sourced by the repair stages on the routed design (eco.tcl, mend.tcl),
# each of which names itself in ::stage first.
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
source [file join [file dirname [info script]] eco_round.tcl]

set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set_placement_padding -masters $tie_master -left $::env(CELL_PAD_CONB) -right $::env(CELL_PAD_CONB)
remove_fillers

# Layers of the clock and reset trees, as in routing. Without them, a reset
# net whose loads were resized in eco-01 was routed again on the lower
# layers, with 0.6 pF of detour and 1.3 ns of slew at 20 reset pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set trunk_names [split [string trim [read [open $::env(TRUNK_NETS_FILE)]]] "\n"]
if {[llength $trunk_names]} {
  hook_net_layers $::env(CTS_TRUNK_LAYERS) [get_nets $trunk_names]
}
hook_net_layers $::env(RESET_TREE_LAYERS) [get_nets reset_tree_*]

# ----------------------------------------------------------------------------
# Violations by class
# ----------------------------------------------------------------------------
proc limit_violations {corner} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -corner $corner
  }
  set counts [dict create slew 0 capacitance 0]
  set class ""
  foreach line [split $text "\n"] {
    if {[string match "max slew*" $line]} {
      set class slew
    } elseif {[string match "max capacitance*" $line]} {
      set class capacitance
    } elseif {$class ne "" && [string match "*(VIOLATED)*" $line]} {
      dict incr counts $class
    }
  }
  return $counts
}

proc report_violations {label report} {
  foreach corner $::env(CORNERS) {
    set setup [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst_setup [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
    set worst_hold [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    set limits [limit_violations $corner]
    set line [format "%-7s %-12s setup %8.3f ns %5d  hold %8.3f ns %5d  slew %5d  capacitance %5d" $label $corner \
      [get_property $worst_setup slack] [llength $setup] [get_property $worst_hold slack] [llength $hold] \
      [dict get $limits slew] [dict get $limits capacitance]]
    puts "$::stage: $line"
    puts $report $line
  }
}
