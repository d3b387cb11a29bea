# ============================================================================
# pins.tcl
# Port placement by interface prefix and edge
# ============================================================================

set pin_length 1.0
set channels [llength [get_ports fast_valid*]]

proc track_snap {layer_name axis value} {
  set layer [[$::db getTech] findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  if {$axis eq "x"} {
    set origin [um [lindex [$grid getGridX] 0]]
    set step   [um [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  } else {
    set origin [um [lindex [$grid getGridY] 0]]
    set step   [um [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  }
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Ports of a group in channel-major order, so that each channel's pins lie
# together on the edge next to its own logic.
proc ordered_ports {patterns} {
  set entries {}
  set widths [dict create]
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set base $name
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    dict incr widths $base
    lappend entries [list $base $bit $name]
  }
  set keys {}
  foreach entry $entries {
    lassign $entry base bit name
    set width [dict get $widths $base]
    set channel 0
    if {$width >= $::channels && $width % $::channels == 0} {
      set channel [expr {$bit / ($width / $::channels)}]
    }
    lappend keys [list $channel $base $bit $name]
  }
  set names {}
  foreach key [lsort -dictionary $keys] {
    lappend names [lindex $key 3]
  }
  return $names
}

# Spread pins evenly over one stretch of an edge. The edge is fixed by axis
# (the coordinate that changes along it) and by the inward direction.
proc place_edge_pins {names layer axis from to edge inward} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {($to - $from) / double($count)}]
  set layer_width [um [[[$::db getTech] findLayer $layer] getWidth]]
  set position [expr {$edge + $inward * $::pin_length / 2.0}]
  set index 0
  foreach name $names {
    set along [track_snap $layer $axis [expr {$from + ($index + 0.5) * $pitch}]]
    if {$axis eq "y"} {
      place_pin -pin_name $name -layer $layer -location [list $position $along] -pin_size [list $::pin_length $layer_width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $position] -pin_size [list $layer_width $::pin_length]
    }
    incr index
  }
  puts [format "pins: %4d on %s from %.2f to %.2f at %.2f um pitch" $count $layer $from $to $pitch]
}

set corner $::env(PIN_CORNER_SPACE)
set notch_pitch $::env(NOTCH_PIN_PITCH)
set horizontal $::env(IO_PLACER_H)
set vertical $::env(IO_PLACER_V)

# ----------------------------------------------------------------------------
# Fast cluster, west edge
# ----------------------------------------------------------------------------
set fast_ports [ordered_ports {fast_*}]
place_edge_pins $fast_ports $horizontal y $corner [expr {$die_height - $corner}] 0 1

# ----------------------------------------------------------------------------
# Checker cluster, south edge under the checker band
# ----------------------------------------------------------------------------
set check_ports [ordered_ports {chk_*}]
place_edge_pins $check_ports $vertical x $fast_x $hold_x0 0 1

# ----------------------------------------------------------------------------
# AXI4, AHB-Lite and fabric outputs, east edge of the lower leg
# ----------------------------------------------------------------------------
set east_ports [concat [ordered_ports {axi_*}] [ordered_ports {ahb_*}] [ordered_ports {fab_*}]]
place_edge_pins $east_ports $horizontal y $corner [expr {$notch_y - $corner}] $die_width -1

# ----------------------------------------------------------------------------
# Clocks, resets and test, notch edges by the inner corner
# ----------------------------------------------------------------------------
set root_ports [ordered_ports {clk_* rst_* stop_*}]
set root_end [expr {$notch_x + $corner + [llength $root_ports] * $notch_pitch}]
place_edge_pins $root_ports $vertical x [expr {$notch_x + $corner}] $root_end $notch_y -1

set test_ports [ordered_ports {test_mode scan_*}]
set test_end [expr {$notch_y + $corner + [llength $test_ports] * $notch_pitch}]
place_edge_pins $test_ports $horizontal y [expr {$notch_y + $corner}] $test_end $notch_x -1

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set placed [concat $fast_ports $check_ports $east_ports $root_ports $test_ports]
set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports with no edge: [lrange $missing 0 9]"
}
