# ============================================================================
# macros.tcl
# SRAM placement, placement regions and channel blockages
# ============================================================================

proc sram_list {pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_NAME) && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_sram {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$::block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %-48s %-2s %9.2f %9.2f %9.2f %9.2f" $name $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc channel_blockage {x0 y0 x1 y1} {
  if {$x1 - $x0 > 0.5 && $y1 - $y0 > 0.5} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# ----------------------------------------------------------------------------
# SRAM groups
# ----------------------------------------------------------------------------
set fast_rams  [sram_list $::env(RING_FAST_MACROS)]
set check_rams [sram_list $::env(RING_CHECK_MACROS)]
set hold_rams  [sram_list $::env(HOLD_MACROS)]
set all_rams   [sram_list *]

if {[llength $fast_rams] != 3 || [llength $check_rams] != 3 || [llength $hold_rams] != 4} {
  error "SRAM groups: [llength $fast_rams] fast ring, [llength $check_rams] checker ring, [llength $hold_rams] hold (want 3, 3, 4)"
}
if {[llength $all_rams] != 10} {
  error "[llength $all_rams] SRAMs in the netlist, want 10"
}

# ----------------------------------------------------------------------------
# Ring columns
# ----------------------------------------------------------------------------
# Each ring is one column of three SRAMs, with the ring channel between them.
# The checker column is mirrored, so that the read ports of both columns,
# whose addresses enter at one short edge, face the channel. Turned the other
# way, toward the fabric area, its read ports faced the notch channel too,
# and global routing overflowed by 4,031 tracks against 1,087 (grt-06,
# grt-07).
foreach name $fast_rams y $ring_y {
  place_sram $name $fast_x $y R0
}
foreach name $check_rams y $ring_y {
  place_sram $name $check_x $y MY
}

# ----------------------------------------------------------------------------
# Hold block
# ----------------------------------------------------------------------------
# The lower row is mirrored, so write data of all four meet in the middle
# gap, whose west mouth faces the fabric area. Read data leave at the outer
# long edges, next to their registers, toward the release strip on the east.
set fabric_width [expr {$hold_x0 - $check_x - $sram_width}]
if {$fabric_width < 2 * $::env(MACRO_CHANNEL)} {
  error [format "fabric area between checker ring and hold block is %.2f um" $fabric_width]
}

place_sram [lindex $hold_rams 0] $hold_x0 $hold_y0 MX
place_sram [lindex $hold_rams 1] $hold_x1 $hold_y0 MX
place_sram [lindex $hold_rams 2] $hold_x0 $hold_y1 R0
place_sram [lindex $hold_rams 3] $hold_x1 $hold_y1 R0

puts [format "bands: fast %.2f um, corridor under the rings %.2f um, ring channel %.2f um, fabric area %.2f um, release strip %.2f um" \
  [expr {$fast_x - $margin_x}] [expr {[lindex $ring_y 0] - $margin_y}] [expr {$check_x - $fast_x - $sram_width}] \
  $fabric_width [expr {$core_urx - $hold_x1 - $sram_width}]]

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# Soft blockages keep global placement out of the gaps between SRAMs, where
# cells would crowd the mouths and overflow the router. Buffers may still go
# there when the design is legalized.
foreach column [list $fast_x $check_x] {
  foreach below [lrange $ring_y 0 end-1] above [lrange $ring_y 1 end] {
    channel_blockage $column [expr {$below + $sram_height}] [expr {$column + $sram_width}] $above
  }
}
set ring_bottom [lindex $ring_y 0]
channel_blockage [expr {$check_x + $sram_width}] $ring_bottom $notch_core_x $ring_top
channel_blockage $hold_x0 [expr {$hold_y0 + $sram_height}] [expr {$hold_x1 + $sram_width}] $hold_y1
channel_blockage [expr {$hold_x0 + $sram_width}] $hold_y0 $hold_x1 [expr {$hold_y1 + $sram_height}]

# The ring channel and the strip under the rings are where the ring logic
# meets the SRAM pins. Filled by repair, they overflowed global routing, so
# global placement keeps out of them too. A density limit in place of these
# would also bar the taps there.
set gap_x0 [expr {$fast_x + $sram_width}]
channel_blockage $gap_x0 $ring_bottom $check_x $ring_top
channel_blockage $fast_x [expr {$ring_bottom - $::env(MOUTH_DEPTH)}] [expr {$check_x + $sram_width}] $ring_bottom

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
set channels [llength [get_ports fast_valid*]]

# Port registers may be left out of a fence, so that they stay beside their
# pins.
proc port_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [$net getSigType] eq "SIGNAL"} {
      return 1
    }
  }
  return 0
}

proc instance_region {name pattern free_ports x0 y0 x1 y1} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && !($free_ports && [port_cell $inst])} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no instance matches $pattern"
  }
  puts [format "region: %-8s %6d instances in %.2f %.2f %.2f %.2f" $name $count $x0 $y0 $x1 $y1]
}

# The clock and reset controller is held in a square below the notch's
# horizontal edge, next to the inner corner, where the clocks and resets
# enter.
set region_size $::env(CLKRST_REGION_SIZE)
instance_region clkrst $::env(CLKRST_INSTANCES) 0 $notch_core_x [expr {$notch_core_y - $region_size}] \
  [expr {$notch_core_x + $region_size}] $notch_core_y

# Fabric region
#
# The logic that forms a clk_fab cycle's decision is held in one region: the
# fabric area between the checker column and the hold block, and the strip
# of the corridor under the checker column. The hold SRAMs' write ports face
# it, and the ring columns' read ports face the ring channel, whose foot
# opens onto the strip. Left free, the ring stage and the hold pointers were
# placed up to 2.1 mm from the compare stage (signoff-07). The compare
# stage's trace registers drive the verdict pins and are left free.
set band_top  [expr {$margin_y + $::env(CHECK_BAND_HEIGHT)}]
set mouth_low [expr {$ring_bottom - $::env(MOUTH_DEPTH)}]
set fabric_x1 [expr {$hold_x0 - $::env(MACRO_CHANNEL)}]
set fabric_boxes [list \
  [list $gap_x0 $band_top $fabric_x1 $mouth_low] \
  [list [expr {$check_x + $sram_width}] $mouth_low $fabric_x1 [expr {$notch_core_y - $::env(CLKRST_REGION_SIZE)}]]]

set fabric_region [odb::dbRegion_create $block fabric]
foreach box $fabric_boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $fabric_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "region: fabric   box %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}
set fabric_group [odb::dbGroup_create $fabric_region fabric]

set fabric_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $::env(FABRIC_INSTANCES) {
    if {[string match $pattern $name] && !([string match $::env(COMPARE_INSTANCES) $name] && [port_cell $inst])} {
      $fabric_group addInst $inst
      incr fabric_count
      break
    }
  }
}
if {$fabric_count == 0} {
  error "no instance matches $::env(FABRIC_INSTANCES)"
}

# The read sides of the crossings join the region, registers only: their
# logic is shared with the FIFO words and the write sides.
set fabric_cdc 0
foreach cell [all_registers -clock [get_clocks $::env(FABRIC_CLOCK)] -cells] {
  set name [get_full_name $cell]
  if {[string match $::env(FAST_CDC_INSTANCES) $name] || [string match $::env(CHECK_CDC_INSTANCES) $name]} {
    $fabric_group addInst [sta::sta_to_db_inst $cell]
    incr fabric_cdc
  }
}
if {$fabric_cdc == 0} {
  error "no $::env(FABRIC_CLOCK) register of the crossings matches"
}

# The checker crossings' FIFO words join them. Their write side runs on
# clk_b, with over 2 ns to spare at global routing, while from the checker
# band the read multiplexer missed clk_fab by 0.8 ns.
set check_words 0
foreach cell [expr {$::env(FABRIC_CHECK_WORDS) ? [all_registers -clock [get_clocks $::env(CHECK_CLOCK)] -cells] : {}}] {
  set name [get_full_name $cell]
  if {[string match $::env(CHECK_CDC_INSTANCES) $name] && [string match $::env(FAST_CDC_MEMORY) $name]} {
    $fabric_group addInst [sta::sta_to_db_inst $cell]
    incr check_words
  }
}
if {$::env(FABRIC_CHECK_WORDS) && $check_words == 0} {
  error "no FIFO word of the checker crossings matches"
}
puts "region: fabric   $fabric_count instances, $fabric_cdc crossing registers and $check_words checker FIFO words"

# Each fast intake is held in the stretch of the fast band beside its own
# pins, which are placed channel by channel along the west edge. Left free,
# an intake can be pushed out of the band, far from its pins. The fence stops
# short of the ring column, which leaves a routing strip beside the SRAMs.
set pin_span [expr {($die_height - 2 * $::env(PIN_CORNER_SPACE)) / double($channels)}]
set fast_groups {}
for {set channel 0} {$channel < $channels} {incr channel} {
  set low  [expr {max($margin_y, $::env(PIN_CORNER_SPACE) + $channel * $pin_span)}]
  set high [expr {min($core_ury, $::env(PIN_CORNER_SPACE) + ($channel + 1) * $pin_span)}]
  set low  [expr {$margin_y + [snap_down [expr {$low - $margin_y}] $row_height]}]
  set high [expr {$margin_y + [snap_down [expr {$high - $margin_y}] $row_height]}]
  set region [odb::dbRegion_create $block fast$channel]
  odb::dbBox_create $region [expr {round(($margin_x + $::env(FAST_FENCE_EDGE)) * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($fast_x - $::env(FAST_FENCE_GAP)) * $dbu)}] [expr {round($high * $dbu)}]
  lappend fast_groups [odb::dbGroup_create $region fast$channel]
  puts [format "region: fast%-4d %.2f %.2f %.2f %.2f" $channel [expr {$margin_x + $::env(FAST_FENCE_EDGE)}] $low [expr {$fast_x - $::env(FAST_FENCE_GAP)}] $high]
}
# The crossings stay out of the fences. With their entry registers inside,
# every entry bit left the band on its own wire to the read multiplexer, and
# the band's edge overflowed.
set fast_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(FAST_INTAKE_INSTANCES) $name] && [regexp {g_channel\\?\[([0-9]+)\\?\]} $name -> channel]} {
    [lindex $fast_groups $channel] addInst $inst
    incr fast_count
  }
}
if {$fast_count == 0} {
  error "no instance matches $::env(FAST_INTAKE_INSTANCES)"
}

# The crossings' own clk_a registers, other than the FIFO words, are read by
# the intake. Left free, the synchronizers sat by the clk_fab logic in the
# lower leg, and their outputs ran 2 mm back to the band (slews of 6 ns at
# placement). They join their channel's fence.
set cdc_count 0
foreach cell [all_registers -clock [get_clocks $::env(FAST_CLOCK)] -cells] {
  set name [get_full_name $cell]
  if {![string match $::env(FAST_CDC_INSTANCES) $name] || [string match $::env(FAST_CDC_MEMORY) $name]} {
    continue
  }
  if {[regexp {g_channel\\?\[([0-9]+)\\?\]} $name -> channel]} {
    [lindex $fast_groups $channel] addInst [sta::sta_to_db_inst $cell]
    incr cdc_count
  }
}
if {$cdc_count == 0} {
  error "no clk_a register of the crossings matches $::env(FAST_CDC_INSTANCES)"
}
puts "region: $fast_count fast intake instances and $cdc_count crossing registers in $channels stretches of the band"
