# ============================================================================
# rc_lengths.tcl
# Routed length by layer and via count by cut layer of every net
# ============================================================================

# Reads a routed database and writes one CSV line a net, for the fit of the
# wire estimates to the extraction (scripts/rc_fit.py):
#   net,class,ndr,li1,met1,...,met5,mcon,...,via4,mcon_n,...,via4_n
# Lengths are the centre-line lengths of the drawn wire segments, in um.
# The via columns count each via as the cuts it holds in parallel (a via of
# two cuts counts 0.5, as its resistance is half a cut's); the _n columns
# count vias. The class is "clock" for a net of signal type CLOCK or one
# that reaches a clock pin of a cell or SRAM, else "signal". Nets without
# wires and supply nets are left out. Errors exit with 2.

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc stop {text} {
  puts "ERROR: rc_lengths: $text"
  exit 2
}

set odb_file [setting RC_ODB ""]
set csv_file [setting RC_LENGTHS ""]
if {$odb_file eq "" || $csv_file eq ""} { stop "RC_ODB and RC_LENGTHS must name the routed database and the CSV" }
if {![file isfile $odb_file] || ![file readable $odb_file]} { stop "cannot read the routed database $odb_file" }

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$odb_file holds no design" }
set dbu [$block getDbUnitsPerMicron]

set metals {li1 met1 met2 met3 met4 met5}
set cuts   {mcon via via2 via3 via4}
# Cut layer above each metal
array set cut_above {li1 mcon met1 via met2 via2 met3 via3 met4 via4}

# Cuts of a via, from the shapes on its cut layer
proc via_cuts {via} {
  set count 0
  set cut ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      incr count
      set cut [$layer getName]
    }
  }
  return [list $cut $count]
}

set path_op  $odb::dbWireDecoder_PATH
set junc_op  $odb::dbWireDecoder_JUNCTION
set short_op $odb::dbWireDecoder_SHORT
set vwire_op $odb::dbWireDecoder_VWIRE
set point_op $odb::dbWireDecoder_POINT
set ext_op   $odb::dbWireDecoder_POINT_EXT
set via_op   $odb::dbWireDecoder_VIA
set tvia_op  $odb::dbWireDecoder_TECH_VIA
set end_op   $odb::dbWireDecoder_END_DECODE

set stream [open $csv_file w]
set header [list net class ndr]
foreach m $metals { lappend header $m }
foreach c $cuts { lappend header $c }
foreach c $cuts { lappend header ${c}_n }
puts $stream [join $header ,]

array set via_cache {}
set written 0
set clocks 0
set skipped_ops 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set class signal
  if {$type eq "CLOCK"} {
    set class clock
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set class clock
        break
      }
    }
  }
  foreach m $metals { set len($m) 0 }
  foreach c $cuts { set eq($c) 0.0; set num($c) 0 }
  set layer ""
  set last ""
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $end_op} {
      break
    }
    if {$op == $path_op || $op == $junc_op || $op == $short_op || $op == $vwire_op} {
      set layer [[$decoder getLayer] getName]
      set last ""
      if {$op == $junc_op || $op == $short_op || $op == $vwire_op} {
        # A branch starts at a point of the path before it, which the
        # decoder does not give here; the branch's own points still count.
        incr skipped_ops
      }
    } elseif {$op == $point_op || $op == $ext_op} {
      lassign [$decoder getPoint] x y
      if {$last ne "" && [info exists len($layer)]} {
        lassign $last lx ly
        set len($layer) [expr {$len($layer) + abs($x - $lx) + abs($y - $ly)}]
      }
      set last [list $x $y]
    } elseif {$op == $via_op || $op == $tvia_op} {
      if {$op == $via_op} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      if {![info exists via_cache($via)]} {
        set via_cache($via) [list [via_cuts $via] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      lassign $via_cache($via) cut_count bottom top
      lassign $cut_count cut count
      if {$count == 0 || ![info exists eq($cut)]} {
        stop "via [$via getName] on net [$net getName] has no cut of a known layer"
      }
      set eq($cut) [expr {$eq($cut) + 1.0 / $count}]
      incr num($cut)
      # The path goes on from the via on its other metal
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  set ndr [$net getNonDefaultRule]
  set ndr_name [expr {$ndr eq "NULL" ? "" : [$ndr getName]}]
  set row [list [$net getName] $class $ndr_name]
  foreach m $metals { lappend row [format %.3f [expr {double($len($m)) / $dbu}]] }
  foreach c $cuts { lappend row [format %.3f $eq($c)] }
  foreach c $cuts { lappend row $num($c) }
  puts $stream [join $row ,]
  incr written
  if {$class eq "clock"} {
    incr clocks
  }
}
close $stream
if {$written == 0} { stop "no routed net in $odb_file" }
puts "rc_lengths: $written routed nets ($clocks clock) written to $csv_file; $skipped_ops branch starts"
