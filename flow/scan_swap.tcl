# ============================================================================
# scan_swap.tcl
# Scan flops in place of plain flops
# ============================================================================

# Every flop takes its scan twin, the same cell with an s in front. SCE goes
# to the scan enable port. SCD is tied low until the chains are stitched by
# location after global placement.
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE_PORT)"
}

lassign $::env(TIELO_CELL_AND_PORT) tie_master_name tie_port
set tie_master [$db findMaster $tie_master_name]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie_inst findITerm $tie_port] connect $tie_net

set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> base]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  # The twin has two more pins, which swapMaster refuses, so the flop is
  # made again under its own name with the same connections.
  set inst_name [$inst getName]
  set inst_group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$inst_group ne "NULL"} {
    $inst_group addInst $scan_inst
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $tie_net
  dict incr swapped $name
}

dict for {name count} $swapped {
  puts [format "scan: %6d %s" $count $name]
}
global_connect
