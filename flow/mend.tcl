# ============================================================================
# mend.tcl
# Last repairs on the routed design: drivers over their load limit, reset
# pins past their recovery time, and metal holes under the minimum area
# ============================================================================

set stage mend
source [file join [file dirname [info script]] routed.tcl]

file mkdir $::env(RESULTS_DIR)
set report [open $::env(RESULTS_DIR)/mend.rpt w]
extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
report_violations before $report

# The repair stage before this one ends with neither router markers nor
# antenna violations, or stops.
set markers 0
set antennas [check_antennas]
if {$antennas > 0} {
  close $report
  error "mend: the routed design comes with $antennas antenna violations"
}

# ----------------------------------------------------------------------------
# Drivers over their load limit
# ----------------------------------------------------------------------------
# Route-40 left six drivers over their load limit at the slow corner (the
# worst a repair buffer, 694.8 fF against 604.3 fF). The limit round of
# eco.tcl would repair slew too, which reroutes over a thousand nets; here
# only the drivers of those nets are sized up, one drive step at a time,
# until the timer finds them within their limits on the extracted wires.
# Registers keep their size: in the first trial (mend-01) the one register
# among the six grew, found no room beside it and was moved 265.7 um away by
# the legalizer.

# Driver pins over their load limit at any corner
proc load_violators {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    with_output_to_variable text {
      report_check_types -max_capacitance -violators -corner $corner
    }
    set inside 0
    foreach line [split $text "\n"] {
      if {[string match "max capacitance*" $line]} {
        set inside 1
      } elseif {$inside && [string match "*(VIOLATED)*" $line]} {
        set pin [lindex $line 0]
        if {[llength [get_pins -quiet $pin]] != 1} {
          error "mend: cannot read the pin in '$line'"
        }
        if {$pin ni $pins} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# The next larger drive of a cell's family (name ending in _<drive>) that
# the flow may use, or "" when there is none
proc larger_master {name} {
  if {![regexp {^(.*_)([0-9]+)$} $name -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${family}*] {
    set candidate [get_name $cell]
    if {![regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $candidate -> size] || $size <= $drive} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} {
        set usable 0
      }
    }
    if {$usable && ($best eq "" || $size < $best_drive)} {
      set best $candidate
      set best_drive $size
    }
  }
  return $best
}

proc size_up_load_drivers {report} {
  for {set step 1} {$step <= $::env(MEND_LOAD_STEPS)} {incr step} {
    set pins [load_violators]
    if {[llength $pins] == 0} {
      return
    }
    foreach pin $pins {
      set inst [get_cells -of_objects [get_pins $pin]]
      set name [get_name $inst]
      set master [get_property $inst ref_name]
      if {[dict exists $::registers $name]} {
        puts $report "load step $step: $pin ($master) is a register and keeps its size"
        continue
      }
      set larger [larger_master $master]
      if {$larger eq ""} {
        puts $report "load step $step: $pin ($master) has no larger drive"
        continue
      }
      replace_cell $name $larger
      puts $report "load step $step: $pin $master -> $larger"
    }
  }
}

# A trial that breaks the wiring can leave a layout that the extraction
# refuses. The trial is then taken back, not the stage stopped.
proc trial_extracted {report round} {
  if {[catch {extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)} message]} {
    puts $report "$round: extraction refused the layout ($message)"
    puts "mend: $round: extraction refused the layout"
    return 0
  }
  return 1
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_name $inst] 1
}
set load_before [llength [load_violators]]
if {$::env(MEND_LOAD_STEPS) > 0 && $load_before > 0} {
  hook_begin_trial
  set changed [eco_round {
    size_up_load_drivers $report
  } $::env(RESULTS_DIR)/drc.rpt]
  set markers [hook_finish_route]
  set antennas [check_antennas]
  set extracted [trial_extracted $report "load round"]
  set load_after [expr {$extracted ? [llength [load_violators]] : $load_before}]
  puts $report [format "load round: %d nets routed again, drivers over their load limit %d before and %d after, router markers %d, antenna violations %d" \
    $changed $load_before $load_after $markers $antennas]
  set kept [expr {$extracted && $markers == 0 && $antennas == 0 && $load_after < $load_before}]
  hook_end_trial $kept
  if {!$kept} {
    puts "mend: load round taken back"
    set markers [hook_finish_route]
    set antennas [check_antennas]
  }
}
if {$markers > 0 || $antennas > 0} {
  close $report
  error "mend: $markers router markers and $antennas antenna violations left"
}

# ----------------------------------------------------------------------------
# Reset pins past their recovery time
# ----------------------------------------------------------------------------
# The reset trees are built by bisection, each node at the centroid of the
# sinks below it (trees.tcl). A sink far from the rest of its tree then hangs
# behind the whole tree: on route-40 the rd_valid registers of two fast
# crossings, 0.4 mm and 1.9 mm from the driver of their tree, were reached
# through about twenty buffers by way of the centroid of the tree's 57 loads, 1.8 mm
# west of the driver, and missed recovery by 0.607 ns. Each reset pin that
# misses recovery at the slow corner is driven instead from the net into its
# tree, over repeaters of its own placed RESET_TREE_STEP apart on an L from
# that net's driver, and the tree buffers that are left without a load are
# removed.
source [file join [file dirname [info script]] trees.tcl]
set db [ord::get_db]

# {pin slack tap_net} of each reset pin that misses recovery at a corner,
# where tap_net is the net into the first reset tree buffer on its path
proc late_reset_pins {corner} {
  set late {}
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![regexp {/(RESET_B|SET_B)$} $pin]} {
      continue
    }
    set tap ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "input" &&
          [string match "reset_tree_*" [get_name [get_cells -of_objects $point_pin]]]} {
        set tap [get_name [get_nets -of_objects $point_pin]]
        break
      }
    }
    if {$tap eq ""} {
      puts "mend: the recovery path to $pin passes no reset tree buffer and is left as it is"
      continue
    }
    lappend late [list $pin [get_property $path slack] $tap]
  }
  return $late
}

proc pin_slack {pin delay corner} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    error "mend: no $delay path to $pin at $corner"
  }
  return [get_property $path slack]
}

# Drives each late pin from its tap net and removes the tree buffers that
# are left without a load
proc redrive_reset_pins {late report} {
  # The trees' cells and nets are kept from later repairs (cts.tcl); this
  # edit may change them, and keeps them again afterwards.
  set kept_nets {}
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept_nets [$net getName]
      $net setDoNotTouch 0
    }
  }
  set kept_insts {}
  foreach inst [$::block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept_insts [$inst getName]
      $inst setDoNotTouch 0
    }
  }
  set ::tree_nets {}
  set ::tree_insts {}
  set index 0
  set removed 0
  foreach item $late {
    lassign $item pin slack tap_name
    set tap [$::block findNet $tap_name]
    set iterm [$::block findITerm $pin]
    if {$tap eq "NULL" || $iterm eq "NULL"} {
      error "mend: cannot find $tap_name or $pin in the design"
    }
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL"} {
      error "mend: $tap_name has no driver"
    }
    set leaf [$iterm getNet]
    lassign [tree_wire reset_tap_$index $tap [lrange [iterm_point $driver] 0 1] [lrange [iterm_point $iterm] 0 1] \
      $::env(RESET_TREE_BUFFER) [expr {$::env(RESET_TREE_STEP) * [$::block getDbUnitsPerMicron]}] SIGNAL] net repeaters
    $iterm disconnect
    $iterm connect $net
    puts $report [format "reset round: %s (%.3f ns) driven from %s over %d repeaters" $pin $slack $tap_name $repeaters]
    incr index
    # Tree buffers whose output lost its last load
    while {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
      set inst [[$leaf getFirstOutput] getInst]
      if {![string match "reset_tree_*" [$inst getName]]} {
        break
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $leaf
      incr removed
      set leaf $input
    }
  }
  puts $report "reset round: $removed tree buffers left without a load removed"
  if {[llength $::tree_nets]} {
    hook_net_layers $::env(RESET_TREE_LAYERS) [get_nets [lmap net $::tree_nets {$net getName}]]
  }
  foreach inst $::tree_insts {
    $inst setDoNotTouch 1
  }
  foreach net $::tree_nets {
    $net setDoNotTouch 1
  }
  foreach name $kept_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  foreach name $kept_insts {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

set slow [lindex $::env(CORNERS) 0]
set late [late_reset_pins $slow]
if {$::env(MEND_RESET_ROUND) && [llength $late] > 0} {
  hook_begin_trial
  set changed [eco_round {
    redrive_reset_pins $late $report
  } $::env(RESULTS_DIR)/drc.rpt]
  set markers [hook_finish_route]
  set antennas [check_antennas]
  set extracted [trial_extracted $report "reset round"]
  set kept [expr {$extracted && $markers == 0 && $antennas == 0}]
  foreach item [expr {$extracted ? $late : {}}] {
    lassign $item pin before
    set after [pin_slack $pin max $slow]
    set removal [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {pin_slack $pin min $corner}]]
    puts $report [format "reset round: %s recovery %.3f ns before and %.3f ns after, removal %.3f ns after" $pin $before $after $removal]
    if {$after <= $before || $removal < 0} {
      set kept 0
    }
  }
  puts $report [format "reset round: %d nets routed again, router markers %d, antenna violations %d" $changed $markers $antennas]
  hook_end_trial $kept
  if {!$kept} {
    puts "mend: reset round taken back"
    set markers [hook_finish_route]
    set antennas [check_antennas]
    extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
  }
}
if {$markers > 0 || $antennas > 0} {
  close $report
  error "mend: $markers router markers and $antennas antenna violations left"
}

# ----------------------------------------------------------------------------
# Metal holes
# ----------------------------------------------------------------------------
# The kit's technology LEF gives the router a minimum enclosed area on met1
# and met2 only, and route-40 left a met4 hole of 0.176 um2 inside the wires
# of one net, under the rule's 0.2 um2. Each hole under its layer's minimum
# is filled with metal of the net that bounds it, and the routed design is
# read again to show that none is left.
set scripts [file join [file dirname [info script]] .. scripts]
proc find_holes {def_file patch_file} {
  set command [list $::env(PYTHON_EXE) [file join $::scripts metal_holes.py] --def $def_file --out $patch_file]
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    lappend command --lef $lef
  }
  foreach layer $::env(MIN_HOLE_AREAS) {
    lappend command --layer $layer
  }
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    error "mend: the hole search failed: $message"
  }
  set stream [open $patch_file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not $lines ""]
}

proc fill_holes {patches} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  foreach patch $patches {
    if {[llength $patch] != 6} {
      error "mend: cannot read the patch '$patch'"
    }
    lassign $patch name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
      error "mend: no routed net $name or no layer $layer_name for the patch '$patch'"
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y1
    $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
    $encoder end
    odb::delete_dbWireEncoder $encoder
  }
}

set searched_def $::env(RESULTS_DIR)/holes.def
set filled_def $::env(RESULTS_DIR)/holes_filled.def
write_def $searched_def
set patches [find_holes $searched_def $::env(RESULTS_DIR)/holes.txt]
fill_holes $patches
write_def $filled_def
set left [find_holes $filled_def $::env(RESULTS_DIR)/holes_left.txt]
file delete $searched_def $filled_def
puts $report "metal holes: [llength $patches] rectangles filled, [llength $left] holes left"
foreach patch $patches {
  puts $report "  filled $patch"
}
if {[llength $left] > 0} {
  close $report
  error "mend: [llength $left] metal holes left after filling"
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
