# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location per clock domain
# ============================================================================

# Chains by domain, as the ports are numbered
set chain_clocks {clk_fab clk_fab clk_fab clk_fab clk_a clk_a clk_a clk_b}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
set domain_flops [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "scan: no scan flop on $clock"
  }
  dict set domain_flops $clock $flops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set domain_total 0
dict for {clock flops} $domain_flops {
  incr domain_total [llength $flops]
}
if {$domain_total != $scan_flops} {
  error "scan: $scan_flops scan flops, but $domain_total belong to the chain clocks"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each domain is walked in horizontal bands, left to right and back, and the
# walk is cut into that domain's chains. The band height follows the flop
# density, so that a link is about as long across a band as along it.
proc serpentine {flops} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set band [expr {max(1.0, sqrt(2.0 * ($x1 - $x0 + 1.0) * ($y1 - $y0 + 1.0) / [llength $flops]))}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - $y0) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach the scan output port unsampled.
proc first_stage {inst} {
  return [regexp {_sync\.stage1} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set tie_net  [$block findNet scan_tie_lo]
set tie_inst [$block findInst scan_tie_lo]
set out_master [$db findMaster $::env(SCAN_OUT_BUFFER)]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set chain_list {}
dict for {clock flops} $domain_flops {
  set chains [lsearch -all $chain_clocks $clock]
  set ordered [serpentine $flops]
  set count [llength $ordered]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set members [lrange $ordered $first $last]
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $members $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]

    # scan_in to the first flop, each Q to the next SCD
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net [$inst findITerm Q]]
    }

    # Last Q to scan_out through a buffer, in place of the tie
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set driven 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            incr driven
          }
        }
        if {$driven == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED

    set first_name [[lindex $members 0] getName]
    set last_name  [[lindex $members end] getName]
    lappend chain_list [list $chain $clock [llength $members] "scan_in\[$chain\]" "scan_out\[$chain\]"]
    puts [format "scan: chain %d %-7s %6d flops" $chain $clock [llength $members]]
  }
}

# No flop may still load the tie
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs left on the tie"
  }
  odb::dbInst_destroy $tie_inst
  odb::dbNet_destroy $tie_net
}
global_connect

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
file mkdir $::env(RESULTS_DIR)
set list_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_scan.txt w]
foreach chain [lsort -index 0 -integer $chain_list] {
  puts $list_file "chain [join $chain { }]"
}
close $list_file
