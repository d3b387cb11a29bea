# ============================================================================
# synth.tcl
# Synthesis of the RMU to sky130hd cells
# ============================================================================

# Run from the project root as: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR THREADS
lassign $argv design_json out_dir threads
if {$threads eq ""} {
  error "usage: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR THREADS"
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set cell_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform $env(FLOW_HOME)/platforms/sky130hd
set sram     sky130_sram_2kbyte_1rw1r_32x512_8

# The cell library comes first, since it sets the units.
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/$sram.lef

# Probe pads and the low-power cells have no use in one supply domain.
set_dont_use {*probe* *lpflow*}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set channel [open $design_json]
set design [read $channel]
close $channel

proc json_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    error "synth.tcl: no list \"$key\" in the design file"
  }
  return [lmap {match word} [regexp -all -inline {"([^"]*)"} $body] {set word}]
}

if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} {
  error "synth.tcl: no top in $design_json"
}
set sources [json_list $design files]
set includes [json_list $design inc]

set read_words [list -top $top]
foreach folder $includes {
  lappend read_words -include $folder
}
read_rtl {*}$read_words {*}$sources

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off comparison pairs every register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_fab_n rst_a_n rst_b_n}

# Cells stay grouped by module for the cell count, while logic is still
# optimised across the module borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/rmu_func.sdc

# The root clock gates are instantiated in the RTL and must stay as placed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence checker and leave the netlist as it is.
file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results                > $out_dir/$top.results.txt
report_cell_usage             > $out_dir/$top.cells.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_count 20  > $out_dir/$top.paths.txt
write_netlist -flat -paths $out_dir/$top.v

# ----------------------------------------------------------------------------
# Cells by module
# ----------------------------------------------------------------------------

# The usage report gives each module's own cells and its submodules. Variants
# of one module ($1, __hash) are summed under its name, and each count covers
# the module with everything below it, over all its instances.
set channel [open $out_dir/$top.cells.txt]
set usage [split [read $channel] "\n"]
close $channel

set module ""
foreach line $usage {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    set own($module) 0
    set below($module) {}
    set in_submodules 0
  } elseif {$module eq "" || $module eq "design hierarchy"} {
    continue
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    set own($module) $count
  } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
    set in_submodules 1
  } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count name]} {
    lappend below($module) $name $count
  }
}

proc cells_below {module} {
  upvar #0 own own below below
  set total $own($module)
  foreach {name count} $below($module) {
    set total [expr {$total + $count * [cells_below $name]}]
  }
  return $total
}

proc instances_of {module target} {
  upvar #0 below below
  if {$module eq $target} { return 1 }
  set total 0
  foreach {name count} $below($module) {
    set total [expr {$total + $count * [instances_of $name $target]}]
  }
  return $total
}

foreach module [array names own] {
  if {$module eq "design hierarchy"} continue
  set name [regsub {(__[0-9a-f]+)?(\$\d+)?$} $module ""]
  dict incr by_name $name [expr {[instances_of $top $module] * [cells_below $module]}]
  dict incr placed $name [instances_of $top $module]
}

set report [open $out_dir/$top.modules.txt w]
puts $report [format "%-20s %9s %9s" module instances cells]
foreach name [lsort [dict keys $by_name]] {
  puts $report [format "%-20s %9d %9d" $name [dict get $placed $name] [dict get $by_name $name]]
}
close $report
