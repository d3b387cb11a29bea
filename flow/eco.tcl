# ============================================================================
# eco.tcl
# Timing and limit repair on the routed design
# ============================================================================

set stage eco
source [file join [file dirname [info script]] routed.tcl]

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
  # A buffer put at a pin inside a full fence joins that fence, and the
  # legalizer found no room for one in route-61 (DPL-0036). The buffers leave
  # their fences and take the nearest free site.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match antenna_split* [$inst getName]] && [$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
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
# Slew and load limits on the extracted wires. repair_design alone touches
# only the drivers of nets over a limit. In the full fast fences a cell that
# it sizes up finds no room (DPL-0036), so the members of every fence keep
# their size in this round, and the buffers that it adds leave their fences
# and take the nearest free sites. It is kept only if routing and the
# antenna check end clean with fewer pins over the slew limit at the slow
# corner; a round that stops, as on a legalization error, is taken back.
proc hold_fence_members {} {
  set held {}
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held [$inst getName]
      }
    }
  }
  return $held
}

proc free_fence_members {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
}

proc release_new_cells {names} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      if {![dict exists $names [$inst getName]]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "eco: $released new cells leave their fences"
}

if {$::env(ECO_LIMIT_ROUND) && $markers == 0 && $antennas == 0} {
  extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
  set slow_corner [lindex $::env(CORNERS) 0]
  set slew_before [dict get [limit_violations $slow_corner] slew]
  set held [hold_fence_members]
  set ::limit_names [dict create]
  foreach inst [$block getInsts] {
    dict set ::limit_names [$inst getName] 1
  }
  hook_begin_trial
  set stopped [catch {
    set changed [eco_round {
      repair_design
      release_new_cells $::limit_names
    } $::env(RESULTS_DIR)/drc.rpt]
  } message]
  if {$stopped} {
    puts $report "limit round: stopped: $message"
    set kept 0
  } else {
    set markers [hook_finish_route]
    set antennas [check_antennas]
    # Extraction refuses a layout with router markers (RCX-0577), so the
    # slew is judged only on a clean one.
    if {$markers == 0 && $antennas == 0} {
      extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
      set slew_after [dict get [limit_violations $slow_corner] slew]
    } else {
      set slew_after $slew_before
    }
    puts $report "limit round: $changed nets routed again, router markers $markers, antenna violations $antennas, slew pins at $slow_corner $slew_before before and $slew_after after"
    set kept [expr {$markers == 0 && $antennas == 0 && $slew_after < $slew_before}]
  }
  hook_end_trial $kept
  free_fence_members $held
  if {!$kept} {
    puts "eco: limit round taken back"
    set markers [hook_finish_route]
    set antennas [check_antennas]
  }
}
# Leaf buffers of the clock trees. The tree builder puts no cell on the
# sites of a fence, so where a fence is full, a leaf buffer of its registers
# stands outside it, up to 200 um from them, and drives them over a long
# wire with slow edges. Each leaf buffer that stands more than
# ECO_LEAF_DISTANCE um from the centre of its registers is replaced by one of
# the same cell at that centre, in the fence of its registers. The round is
# kept only if routing ends clean, the slowest clock-pin edge gets faster and
# no clock's latest arrival or skew grows.
proc clock_figures {} {
  set figures [dict create]
  foreach clock [all_clocks] {
    set early ""
    set late ""
    set slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [sta::pin_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
      set late  [expr {$late eq "" ? $arrival : max($late, $arrival)}]
      set slew  [expr {max($slew, [sta::pin_property $pin slew_max_rise])}]
    }
    if {$late eq ""} {
      error "eco: no register clock pin of [get_name $clock] is timed"
    }
    dict set figures [get_name $clock] [list $early $late $slew]
  }
  return $figures
}

proc report_clock_figures {report label figures} {
  dict for {clock figure} $figures {
    lassign $figure early late slew
    puts $report [format "clock leaves %-6s %-8s latest %.3f ns, skew %.3f ns, slowest clock pin %.3f ns" \
      $label $clock $late [expr {$late - $early}] $slew]
  }
}

proc relocate_clock_leaves {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pins [dict create]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set clock_pins $iterm 1
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        if {[regexp {^sky130_fd_sc_hd__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
          dict set leaves $inst $net
        }
      }
    }
  }
  set moved 0
  set members [dict create]
  set room [expr {round($::env(ECO_LEAF_ROOM) * $dbu)}]
  dict for {inst net} $leaves {
    # A leaf drives register clock pins alone.
    set loads {}
    set leaf [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![dict exists $clock_pins $iterm]} {
        set leaf 0
      }
      lappend loads [$iterm getInst]
    }
    if {!$leaf || [llength $loads] == 0} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set group NULL
    foreach load $loads {
      set box [$load getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      if {$group eq "NULL"} {
        set group [$load getGroup]
      }
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set away [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
    if {$away <= $distance} {
      continue
    }
    set master [$inst getMaster]
    set input [[$inst findITerm A] getNet]
    set name [$inst getName]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master "${name}_near"]
    $new setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
    $new setPlacementStatus PLACED
    [$new findITerm A] connect $input
    [$new findITerm X] connect $net
    if {$group ne "NULL"} {
      $group addInst $new
    }
    # A full fence leaves no piece of row wide enough for the buffer, so
    # the members of the fence near its place may move aside.
    if {$group ne "NULL"} {
      if {![dict exists $members $group]} {
        set places {}
        foreach member [$group getInsts] {
          if {![$member isFixed]} {
            lappend places [$member getName] {*}[$member getLocation]
          }
        }
        dict set members $group $places
      }
      foreach {neighbour nx ny} [dict get $members $group] {
        if {abs($nx - $cx) <= $room && abs($ny - $cy) <= $room} {
          dict set ::eco_movable $neighbour 1
        }
      }
    }
    incr moved
  }
  global_connect
  puts "eco: [dict size $leaves] clock leaf buffers, $moved of them moved to their registers, [dict size $::eco_movable] cells free to make room"
  return $moved
}

if {$::env(ECO_CLOCK_LEAF_ROUND) && $markers == 0 && $antennas == 0} {
  extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
  set leaves_before [clock_figures]
  report_clock_figures $report before $leaves_before
  hook_begin_trial
  set stopped [catch {
    set changed [eco_round {
      relocate_clock_leaves $::env(ECO_LEAF_DISTANCE)
    } $::env(RESULTS_DIR)/drc.rpt]
  } message]
  if {$stopped} {
    puts $report "clock leaf round: stopped: $message"
    set kept 0
  } else {
    set markers [hook_finish_route]
    set antennas [check_antennas]
    if {$markers == 0 && $antennas == 0} {
      extract_corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
      set leaves_after [clock_figures]
    } else {
      set leaves_after $leaves_before
    }
    report_clock_figures $report after $leaves_after
    set gains 1
    set slowest_before 0.0
    set slowest_after 0.0
    dict for {clock figure} $leaves_before {
      lassign $figure early late slew
      lassign [dict get $leaves_after $clock] early_after late_after slew_after
      set slowest_before [expr {max($slowest_before, $slew)}]
      set slowest_after  [expr {max($slowest_after, $slew_after)}]
      if {$late_after > $late + 0.005 || $late_after - $early_after > $late - $early + 0.005} {
        set gains 0
      }
    }
    if {$slowest_after >= $slowest_before} {
      set gains 0
    }
    puts $report "clock leaf round: $changed nets routed again, router markers $markers, antenna violations $antennas"
    set kept [expr {$markers == 0 && $antennas == 0 && $gains}]
  }
  hook_end_trial $kept
  if {!$kept} {
    puts "eco: clock leaf round taken back"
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
