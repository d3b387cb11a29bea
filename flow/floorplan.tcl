# ============================================================================
# floorplan.tcl
# L outline, macros, pins, grid, taps and scan flops
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Grid units
# ----------------------------------------------------------------------------
set site         [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width   [um [$site getWidth]]
set row_height   [um [$site getHeight]]
set sram_master  [$db findMaster $::env(SRAM_NAME)]
set sram_width   [um [$sram_master getWidth]]
set sram_height  [um [$sram_master getHeight]]

set margin_x [expr {$::env(CORE_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Lowest y at or above the given one that puts the SRAM top edge at the
# routed offset above the grid.
proc macro_row_y {y} {
  set grid   $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  set top    [expr {$y + $::sram_height - $offset}]
  set top    [expr {[snap_up $top $grid] + $offset}]
  return [expr {round(($top - $::sram_height) * 200.0) / 200.0}]
}

# ----------------------------------------------------------------------------
# Macro stacks
# ----------------------------------------------------------------------------
# West leg: fast band, fast ring column, compare gap, checker ring column and
# the channel to the notch edge.
set fast_x   [snap_up [expr {$margin_x + $::env(FAST_BAND_WIDTH)}] $site_width]
set check_x  [snap_up [expr {$fast_x + $sram_width + $::env(COMPARE_GAP)}] $site_width]
set notch_core_x [snap_up [expr {$check_x + $sram_width + $::env(NOTCH_CHANNEL)}] $site_width]

# Lower leg: hold block of two rows with margins to the south and notch edges,
# east of the crossing area and west of the release strip.
set hold_y0 [macro_row_y [expr {$margin_y + $::env(HOLD_MARGIN)}]]
set hold_y1 [macro_row_y [expr {$hold_y0 + $sram_height + $::env(MACRO_SPACING)}]]
set notch_core_y [expr {$margin_y + [snap_up [expr {$hold_y1 + $sram_height + $::env(HOLD_MARGIN) - $margin_y}] $row_height]}]
set hold_x0 [snap_up [expr {$check_x + $sram_width + $::env(CROSSING_WIDTH)}] $site_width]
set hold_x1 [snap_up [expr {$hold_x0 + $sram_width + $::env(MACRO_SPACING)}] $site_width]
set core_urx [snap_up [expr {$hold_x1 + $sram_width + $::env(RELEASE_STRIP_WIDTH)}] $site_width]

# The rings stand on the corridor that carries the crossings from the fast
# band to the lower leg, with the checker band along its south edge.
set ring_y {}
set y [expr {$margin_y + $::env(CORRIDOR_HEIGHT)}]
for {set k 0} {$k < 3} {incr k} {
  set y [macro_row_y $y]
  lappend ring_y $y
  set y [expr {$y + $sram_height + $::env(RING_SPACING)}]
}
set ring_top [expr {[lindex $ring_y end] + $sram_height}]
set core_ury [expr {$margin_y + [snap_up [expr {$ring_top + $::env(RING_TOP_MARGIN) - $margin_y}] $row_height]}]
if {[lindex $ring_y 0] < $margin_y + $::env(CHECK_BAND_HEIGHT)} {
  error [format "ring columns reach down to %.2f, into the checker band" [lindex $ring_y 0]]
}
if {$notch_core_y + $::env(CLKRST_REGION_SIZE) > $core_ury} {
  error [format "lower leg top %.2f leaves no room above it below the core top %.2f" $notch_core_y $core_ury]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The notch is what the bands leave at the top right of the bounding box.
set notch_x [expr {$notch_core_x + $margin_x}]
set notch_y [expr {$notch_core_y + $margin_y}]
set die_width  [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $margin_x $margin_y $core_urx $margin_y $core_urx $notch_core_y \
  $notch_core_x $notch_core_y $notch_core_x $core_ury $margin_x $core_ury]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# The notch belongs to the chip around the block, so no wire may cross it.
# The obstruction stands 0.1 um off the notch edges: flush with them, every
# pin on the notch edge touched it, and the router counted 60 shorts there
# that no rerouting cleared. The strip left is too narrow for any wire.
set notch_gap 0.1
foreach layer_name {li1 met1 met2 met3 met4 met5} {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [expr {round(($notch_x + $notch_gap) * $dbu)}] \
    [expr {round(($notch_y + $notch_gap) * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

puts [format "outline: box %.2f x %.2f um, notch corner at %.2f %.2f" $die_width $die_height $notch_x $notch_y]
puts [format "outline: west leg %.2f um wide, lower leg %.2f um high" $notch_x $notch_y]
puts [format "outline: bounding box %.0f um2, L die %.0f um2" [expr {$die_width * $die_height}] \
  [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]

# ----------------------------------------------------------------------------
# Stages of the floorplan
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
file mkdir $::env(RESULTS_DIR)
write_db  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
