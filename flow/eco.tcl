# ============================================================================
# eco.tcl
# Timing and limit repair on the routed design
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
    puts "eco: $line"
    puts $report $line
  }
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Each corner is timed on its own extraction. Setup fails at the slow corner
# alone, so setup repair acts there, and hold is repaired at all three.
# Setup repair only sizes cells up and swaps pins. With buffering too, eco-01
# put 926 buffers on 7,899 changed nets, and their routes, round the crowded
# compare gap, made clk_a 1.4 ns worse and left 3.5 ns slews.
file mkdir $::env(RESULTS_DIR)
set report [open $::env(RESULTS_DIR)/eco.rpt w]
extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
report_violations before $report

# The repair round destroys and routes again the wires of every net it
# touched, so it is a trial, kept only if it ends clean.
set markers 0
set antennas [check_antennas]
if {$::env(ECO_REPAIR_ROUND)} {
  hook_begin_trial
  eco_round {
    repair_design
    repair_timing -setup -sequence "sizeup,swap"
    repair_timing -hold -hold_margin $::env(CORNER_HOLD_MARGIN)
  } $::env(RESULTS_DIR)/drc.rpt
  set markers [hook_finish_route]
  set antennas [check_antennas]
  puts $report "repair round: router markers $markers, antenna violations $antennas"
  hook_end_trial [expr {$markers == 0 && $antennas == 0}]
  if {$markers > 0 || $antennas > 0} {
    puts "eco: repair round taken back"
    set markers [hook_finish_route]
    set antennas [check_antennas]
  }
}

# Antennas that routing left, mended by diodes, kept only without markers
if {$antennas > 0} {
  hook_begin_trial
  for {set pass 1} {$pass <= $::env(ECO_ANTENNA_PASSES) && [check_antennas] > 0} {incr pass} {
    repair_antennas_by_diode
    detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt -verbose 1
  }
  set markers [hook_finish_route]
  set antennas [check_antennas]
  puts $report "antenna passes: router markers $markers, antenna violations $antennas"
  hook_end_trial [expr {$markers == 0}]
  if {$markers > 0} {
    set markers [hook_finish_route]
    set antennas [check_antennas]
  }
}
# Long met5 wires into small gates break the side-area rule by up to three
# times what a diode allows (14 nets of route-28). A large buffer at each such
# pin takes the long wire on its own input, whose gate area is four to six
# times larger, and drives the pin over a short wire.
proc split_antenna_pins {report_file} {
  check_antennas -report_file $report_file
  set net ""
  set pin ""
  set pins {}
  foreach line [split [read [open $report_file]] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net] || [regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $pins {
    set pin [get_pins $name]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(ANTENNA_SPLIT_BUFFER) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name antenna_split -net_name antenna_split
  }
  puts "eco: [llength $pins] antenna pins get a buffer of their own"
}

if {$antennas > 0} {
  hook_begin_trial
  eco_round {
    split_antenna_pins $::env(RESULTS_DIR)/antennas.rpt
  } $::env(RESULTS_DIR)/drc.rpt
  set markers [hook_finish_route]
  set antennas [check_antennas]
  puts $report "split antenna pins: router markers $markers, antenna violations $antennas"
  hook_end_trial [expr {$markers == 0}]
  if {$markers > 0} {
    set markers [hook_finish_route]
    set antennas [check_antennas]
  }
}
# Slew and load limits on the extracted wires. The whole repair round above
# rerouted 1,420 nets; repair_design alone touches only the drivers of nets
# over a limit. It is kept only if the router and the antenna check end clean.
if {$::env(ECO_LIMIT_ROUND) && $markers == 0 && $antennas == 0} {
  extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
  hook_begin_trial
  set changed [eco_round {
    repair_design
  } $::env(RESULTS_DIR)/drc.rpt]
  set markers [hook_finish_route]
  set antennas [check_antennas]
  puts $report "limit round: $changed nets routed again, router markers $markers, antenna violations $antennas"
  hook_end_trial [expr {$markers == 0 && $antennas == 0}]
  if {$markers > 0 || $antennas > 0} {
    puts "eco: limit round taken back"
    set markers [hook_finish_route]
    set antennas [check_antennas]
  }
}
# Clock trees evened out on their routed wires, toward the skew limit of
# the specification with some margin, kept only if routing ends clean
if {$::env(ECO_CLOCK_ROUND) && $markers == 0 && $antennas == 0} {
  extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
  hook_begin_trial
  hook_balance_routed_clocks $::env(ECO_CLOCK_SKEW) $::env(ECO_CLOCK_SLEW) $::env(RCX_RULES_SLOW) $::env(RESULTS_DIR)/drc.rpt
  set markers [hook_finish_route]
  set antennas [check_antennas]
  puts $report "clock round: router markers $markers, antenna violations $antennas"
  hook_end_trial [expr {$markers == 0 && $antennas == 0}]
  if {$markers > 0 || $antennas > 0} {
    puts "eco: clock round taken back"
    set markers [hook_finish_route]
    set antennas [check_antennas]
  }
}
# Hold that the clock round broke, mended by repair of hold alone at every
# corner, kept only if routing ends clean. On route-35 the clock round gained
# 0.3 ns of setup at the slow corner and left one end 0.010 ns short of hold
# at ff_n40C_1v95.
proc worst_hold {} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
if {$::env(ECO_HOLD_ROUND) && $markers == 0 && $antennas == 0} {
  extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
  set hold_before [worst_hold]
  if {$hold_before < 0} {
    hook_begin_trial
    set changed [eco_round {
      repair_timing -hold -hold_margin 0
    } $::env(RESULTS_DIR)/drc.rpt]
    set markers [hook_finish_route]
    set antennas [check_antennas]
    extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
    set hold_after [worst_hold]
    puts $report [format "hold round: %d nets routed again, worst hold %.3f ns before and %.3f ns after, router markers %d, antenna violations %d" \
      $changed $hold_before $hold_after $markers $antennas]
    set kept [expr {$markers == 0 && $antennas == 0 && $hold_after > $hold_before}]
    hook_end_trial $kept
    if {!$kept} {
      puts "eco: hold round taken back"
      set markers [hook_finish_route]
      set antennas [check_antennas]
    }
  }
}

if {$markers > 0 || $antennas > 0} {
  close $report
  error "eco: $markers router markers and $antennas antenna violations left"
}
extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
report_violations after $report
close $report

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
source [file join [file dirname [info script]] timing_report.tcl]
