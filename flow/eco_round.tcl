# ============================================================================
# eco_round.tcl
# Repair round on a routed design
# ============================================================================

# Runs the repair commands given on the routed design, then legalizes the
# new and resized cells with every other cell locked, routes the nets whose
# pins changed or moved again, and mends antennas. Returns the count of
# changed nets.
proc eco_round {repairs drc_report} {
  set block [ord::get_db_block]
  set ::eco_movable [dict create]

  # Cells and pins before the repair
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  global_route -start_incremental
  uplevel #0 $repairs

  # Legalize what the repair added or resized. Unchanged cells are locked
  # around the placer so that none of them moves, except those that the
  # repair names in ::eco_movable to make room.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
        ![dict exists $::eco_movable $name] &&
        [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] &&
        [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name] ||
        [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $changed] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1

  # Antennas of the new wires, with the router run again on them. In eco-03
  # the third pass routed in 3 s and left one violation, so a few more passes
  # are allowed.
  for {set pass 1} {$pass <= 6 && [check_antennas] > 0} {incr pass} {
    repair_antennas_by_diode
    detailed_route -output_drc $drc_report -verbose 1
  }
  return [dict size $changed]
}
