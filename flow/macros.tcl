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
# Each ring is one column of three SRAMs with the compare gap between them.
# The checker column is mirrored, so that the read ports of both columns,
# whose addresses enter at one short edge, face the gap.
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
# gap, whose west mouth faces the crossings. Read data leave at the outer long
# edges, next to their registers, toward the release strip on the east.
set crossing_width [expr {$hold_x0 - $check_x - $sram_width}]
if {$crossing_width < 2 * $::env(MACRO_CHANNEL)} {
  error [format "crossing area between checker ring and hold block is %.2f um" $crossing_width]
}

place_sram [lindex $hold_rams 0] $hold_x0 $hold_y0 MX
place_sram [lindex $hold_rams 1] $hold_x1 $hold_y0 MX
place_sram [lindex $hold_rams 2] $hold_x0 $hold_y1 R0
place_sram [lindex $hold_rams 3] $hold_x1 $hold_y1 R0

puts [format "bands: fast %.2f um, corridor under the rings %.2f um, compare gap %.2f um, crossing area %.2f um, release strip %.2f um" \
  [expr {$fast_x - $margin_x}] [expr {[lindex $ring_y 0] - $margin_y}] [expr {$check_x - $fast_x - $sram_width}] \
  $crossing_width [expr {$core_urx - $hold_x1 - $sram_width}]]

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

# The compare gap above the compare region and the strip under the rings
# are where the ring logic meets the SRAM pins. Filled by repair, they
# overflowed global routing, so global placement keeps out of them too. A
# density limit in place of these would also bar the taps there.
set gap_x0 [expr {$fast_x + $sram_width}]
channel_blockage $gap_x0 [expr {$ring_bottom + $::env(COMPARE_REGION_HEIGHT)}] $check_x $ring_top
channel_blockage $fast_x [expr {$ring_bottom - $::env(MOUTH_DEPTH)}] [expr {$check_x + $sram_width}] $ring_bottom

# Mouths of the ring channels on the compare gap
# The channels between the ring SRAMs open into the compare region, whose
# cells crowded their west mouths on the checker side, where detailed routing
# did not close (route-53). Global placement keeps out of a margin round each
# mouth on both sides of the gap.
set mouth $::env(RING_MOUTH_MARGIN)
foreach below [lrange $ring_y 0 end-1] above [lrange $ring_y 1 end] {
  set y0 [expr {$below + $sram_height - $mouth}]
  set y1 [expr {$above + $mouth}]
  channel_blockage $gap_x0 $y0 [expr {$gap_x0 + $mouth}] $y1
  channel_blockage [expr {$check_x - $mouth}] $y0 $check_x $y1
}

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

# The compare stage stays in the foot of the gap between the two rings,
# which its outputs would otherwise pull toward the east edge. Its trace
# registers drive the verdict pins there and are left free. The rest of the
# gap is left to the ring logic.
if {$::env(COMPARE_REGION_HEIGHT) > 0} {
  instance_region compare $::env(COMPARE_INSTANCES) 1 [expr {$fast_x + $sram_width}] $ring_bottom \
    $check_x [expr {$ring_bottom + $::env(COMPARE_REGION_HEIGHT)}]
}

# The crossings' clk_fab control registers (head valid, read pointers and
# the synchronizers into clk_fab) join the compare region, whose state reads
# them. Left free on route-58, the checker heads sat by the hold block, 1.0 to
# 1.4 mm from the compare registers, and clk_fab missed by 4.6 ns at global
# routing. The head entries stay free: with them in the region, the checker
# words' read data crowded round the foot of the checker column to 2,311% of
# its tracks (route-60).
if {$::env(COMPARE_REGION_HEIGHT) > 0 && $::env(CROSSING_HEADS_IN_COMPARE)} {
  set compare_group [$block findGroup compare]
  set head_count 0
  foreach cell [all_registers -clock [get_clocks clk_fab] -cells] {
    set name [get_full_name $cell]
    if {[string match $::env(CROSSING_INSTANCES) $name] && ![string match $::env(CROSSING_HEAD_ENTRY) $name]} {
      $compare_group addInst [sta::sta_to_db_inst $cell]
      incr head_count
    }
  }
  if {$head_count == 0} {
    error "no clk_fab register of the crossings matches $::env(CROSSING_INSTANCES)"
  }
  puts "region: $head_count clk_fab control registers of the crossings in the compare region"
}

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
