# ============================================================================
# reset_release.tcl
# Reset release time of each clock domain
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set cell_lib_dir [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd]

set top          [setting TOP           rmu]
set corner       [setting CORNER        ss_100C_1v60]
set netlist      [setting NETLIST       build/final/$top.v]
set spef         [setting SPEF          build/final/$top.spef]
set sdc          [setting SDC           constraints/rmu_func.sdc]
set report       [setting REPORT        build/resetrelease/${top}_$corner.rpt]
set period_limit [setting PERIOD_LIMIT  ""]
set reset_names  [setting RESET_PINS    "RESET_B SET_B"]
set libs         [setting LIBS [list \
                    $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib \
                    build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib]]

# Last stage of every reset synchronizer, by the domain whose registers it
# releases. The domain's own synchronizer comes first, then the one on the
# ungated clock and those that carry another domain's reset into it.
set synchronizers [setting RESET_SYNCS {
  clk_fab=u_clkrst.g_domain[0].u_reset_sync.stage2*
  clk_fab=u_clkrst.g_domain[0].u_root_reset_sync.stage2*
  clk_a=u_clkrst.g_domain[1].u_reset_sync.stage2*
  clk_a=u_clkrst.g_domain[1].u_root_reset_sync.stage2*
  clk_a=u_clkrst.u_fab_in_a_sync.stage2*
  clk_b=u_clkrst.g_domain[2].u_reset_sync.stage2*
  clk_b=u_clkrst.g_domain[2].u_root_reset_sync.stage2*
  clk_b=u_clkrst.u_fab_in_b_sync.stage2*
}]

# ----------------------------------------------------------------------------
# Report and exit
# ----------------------------------------------------------------------------
set lines [list "Reset release of $top at $corner" ""]

proc say {text} {
  puts $text
  lappend ::lines $text
}

proc write_report {} {
  file mkdir [file dirname $::report]
  set stream [open $::report w]
  puts $stream [join $::lines \n]
  close $stream
  puts "Report written to $::report"
}

# Errors in the inputs exit with 2, a release over its period with 1.
proc stop {text} {
  say "ERROR: $text"
  if {[catch write_report message]} { puts "ERROR: $message" }
  exit 2
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [list netlist $netlist spef $spef sdc $sdc]
foreach lib $libs { lappend inputs liberty $lib }
foreach {kind path} $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read the $kind file $path"
  }
  say [format "%-8s %s" $kind $path]
}
say ""

foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { stop "read_liberty $lib: $message" }
}
if {[catch {read_verilog $netlist} message]} { stop "read_verilog $netlist: $message" }
if {[catch {link_design $top} message]} { stop "link_design $top: $message" }
if {abs([sta::time_sta_ui 1e-9] - 1.0) > 1e-6} { stop "the time unit of the Liberty files is not 1 ns" }

set ::clock_tree_built 1
if {[catch {source $sdc} message]} { stop "source $sdc: $message" }

# ----------------------------------------------------------------------------
# Asynchronous pins of each cell
# ----------------------------------------------------------------------------
# A pin with a recovery or removal check, or one that clears or presets the
# register, is an asynchronous reset or set pin. Its release is the edge
# that the recovery check times, or else the edge opposite to the one that
# asserts it.
proc async_pins {cell} {
  set name [get_name $cell]
  if {[info exists ::async($name)]} { return $::async($name) }
  set release {}
  set cleared {}
  set removal {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    foreach arc [$arc_set timing_arcs] {
      if {$role eq "recovery"} {
        dict set release [[$arc_set to] name] [$arc to_edge_name]
      } elseif {$role eq "removal"} {
        lappend removal [[$arc_set to] name]
      } elseif {$role eq "Reg Set/Clr"} {
        dict set cleared [[$arc_set from] name] [expr {[$arc from_edge_name] eq "fall" ? "rise" : "fall"}]
      }
    }
  }
  foreach pin [lsort -unique [concat $removal [dict keys $cleared]]] {
    if {[dict exists $release $pin]} continue
    if {![dict exists $cleared $pin]} {
      stop "$name/$pin has a removal check but no recovery check, so its release edge is unknown"
    }
    dict set release $pin [dict get $cleared $pin]
  }
  set ::async($name) $release
  return $release
}

# Every asynchronous pin of the design, with the clocks of its register.
# Linking turns a cell without Liberty into a black box, whose reset pins
# would drop out unseen, so such a cell stops the check. Tap and other
# physical cells have no connection and are left alone.
set boxes {}
set design_pins [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set cell [get_property $instance liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $instance]]} {
      lappend boxes "[get_full_name $instance] ([get_property $instance ref_name])"
    }
    continue
  }
  set release [async_pins $cell]
  if {![dict size $release]} continue
  set clock_pins [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
  set clocks [lsort -unique [lmap clock [get_property $clock_pins clocks] { get_name $clock }]]
  dict for {name edge} $release {
    set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == $name"]
    if {[llength $pin] != 1 || [get_nets -quiet -of_objects $pin] eq ""} continue
    dict set design_pins [get_full_name $pin] [list $edge $clocks]
  }
}
if {[llength $boxes]} {
  stop "[llength $boxes] instances have no Liberty cell, first [lindex $boxes 0]"
}
say "Design      [dict size $design_pins] connected asynchronous reset and set pins"

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
set domains {}
set stages {}
foreach entry $synchronizers {
  if {![regexp {^([^=]+)=(.+)$} $entry -> domain pattern]} {
    stop "RESET_SYNCS entry $entry is not domain=pattern"
  }
  set clock [get_clocks -quiet $domain]
  if {[llength $clock] != 1} { stop "the SDC defines no clock $domain" }
  if {![get_property $clock is_propagated]} { stop "$domain is an ideal clock, so its latency is not timed" }
  if {$domain ni $domains} { lappend domains $domain }

  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} { stop "no cell matches the $domain synchronizer $pattern" }
  foreach cell $cells {
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} { stop "$name matches $pattern but is not a register with one clock pin" }
    set pin_clocks [lmap item [get_property $clock_pin clocks] { get_name $item }]
    if {$pin_clocks ne $domain} { stop "$name is clocked by [join $pin_clocks ,], not by $domain" }
    set launch_edges {}
    foreach arc_set [[get_property $cell liberty_cell] timing_arc_sets] {
      if {[$arc_set role] ne "Reg Clk to Q"} continue
      foreach arc [$arc_set timing_arcs] { lappend launch_edges [$arc from_edge_name] }
    }
    if {[lsort -unique $launch_edges] ne "rise"} { stop "$name does not launch on the rising clock edge alone" }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    lappend stages [list $domain $name $clock_pin $outputs]
  }
}

foreach domain $domains {
  dict set period $domain [get_property [get_clocks $domain] period]
}

# ----------------------------------------------------------------------------
# Reset pins in each fan-out
# ----------------------------------------------------------------------------
# The fan-out runs through combinational cells and stops at registers. The
# tree is what lies both in the fan-out of the stage and in the fan-in of the
# reset pins it reaches, which leaves out logic that only reads the reset.
set tree_pins [dict create]
set reached [dict create]
set rows {}
foreach stage $stages {
  lassign $stage domain name clock_pin outputs
  set resets {}
  set others 0
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    set full [get_full_name $pin]
    if {[dict exists $design_pins $full]} {
      lappend resets $pin
      dict lappend reached $full $name
    } elseif {![get_property $pin is_port] && [get_property $pin lib_pin_name] in $reset_names} {
      stop "$full is named as a reset pin but its cell has no recovery check or clear arc"
    } else {
      incr others
    }
  }
  if {![llength $resets]} { stop "the $domain synchronizer $name reaches no asynchronous reset pin" }

  set upstream [dict create]
  foreach pin [get_fanin -to $resets -flat] { dict set upstream [get_full_name $pin] 1 }
  set tree [lmap pin $outputs { get_full_name $pin }]
  foreach pin [get_fanout -from $outputs -flat] {
    set full [get_full_name $pin]
    if {[dict exists $upstream $full]} { lappend tree $full }
  }
  foreach full $tree { dict set tree_pins $full $name }
  lappend rows [list $domain $name $clock_pin $resets $others]
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Every reset pin of a listed domain must be released by one of its
# synchronizers. Pins released from the reset ports alone are the stages of
# the synchronizers themselves and are listed, not judged.
set unreached {}
set from_ports {}
dict for {full entry} $design_pins {
  lassign $entry edge clocks
  if {[dict exists $reached $full]} continue
  set listed 0
  foreach clock $clocks { if {$clock in $domains} { set listed 1 } }
  if {!$listed} continue
  set registers 0
  foreach start [get_fanin -to [get_pins $full] -flat -startpoints_only] {
    if {![get_property $start is_port]} { incr registers }
  }
  if {$registers} {
    lappend unreached $full
  } else {
    lappend from_ports $full
  }
}
say "Coverage    [dict size $reached] pins released by the synchronizers, [llength $from_ports] straight from reset ports"
foreach full $from_ports { say "  from a port $full" }
if {[llength $unreached]} {
  foreach full [lrange $unreached 0 19] { say "  not released by a listed synchronizer $full" }
  stop "[llength $unreached] reset pins of [join $domains {, }] are released by no listed synchronizer"
}

# The nets of the trees, for checks that strip them
file mkdir [file dirname $report]
set tree_nets [dict create]
dict for {full name} $tree_pins {
  set net [get_nets -quiet -of_objects [get_pins $full]]
  if {$net ne ""} { dict set tree_nets [get_full_name $net] 1 }
}
set stream [open [file rootname $report]_nets.txt w]
puts $stream [join [lsort [dict keys $tree_nets]] \n]
close $stream
say "Trees       [dict size $tree_pins] pins on [dict size $tree_nets] nets"
say ""

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[catch {read_spef $spef} message]} { stop "read_spef $spef: $message" }

# OpenSTA lists each driver without full parasitics one space in, and the
# loads of a partly annotated driver one step further.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} [string trim $line] -> count]} {
    incr counted $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  } elseif {![regexp {^(  \S.*)?$} $line]} {
    stop "unparsed line of report_parasitic_annotation: $line"
  }
}
if {$counted != [dict size $unannotated]} {
  stop "report_parasitic_annotation counts $counted drivers and lists [dict size $unannotated]"
}

# ----------------------------------------------------------------------------
# Release paths
# ----------------------------------------------------------------------------
# One path from the synchronizer's clock pin to each reset pin, on its
# release edge. The arrival is late and derated, counted from the clock's
# ideal edge at the port, so it holds the clock latency to the synchronizer.
# The domains are asynchronous, so that they share no period is expected.
suppress_msg 1010

set arrivals [dict create]
set clock_path_pins [dict create]
set stage_rows {}
foreach row $rows {
  lassign $row domain name clock_pin resets others
  set by_edge [dict create]
  foreach pin $resets { dict lappend by_edge [lindex [dict get $design_pins [get_full_name $pin]] 0] $pin }

  # A path end lives only until the next timing query, so each is read out
  # before anything else is asked.
  set clock_latency [get_property $clock_pin arrival_max_rise]
  set timed [dict create]
  set latest -1e30
  dict for {edge pins} $by_edge {
    set ends [find_timing_paths -from $clock_pin -${edge}_to $pins -path_delay max \
                -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach end $ends {
      set full [get_full_name [$end pin]]
      if {[$end is_path_delay]} { stop "a path delay exception covers $full, so its arrival leaves out latency" }
      set arrival [expr {[ns [$end data_arrival_time]] - $clock_latency}]
      set capture [get_name [$end target_clk]]
      dict set timed $full 1
      if {![dict exists $arrivals $domain $full] || $arrival > [lindex [dict get $arrivals $domain $full] 0]} {
        dict set arrivals $domain $full [list $arrival $capture $name]
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $full
      }
      if {![dict exists $clock_path_pins $name]} {
        set path_pins [lmap pin [[$end path] pins] { get_full_name $pin }]
        set index [lsearch -exact $path_pins [get_full_name $clock_pin]]
        dict set clock_path_pins $name [lrange $path_pins $index end]
      }
    }
  }
  set untimed {}
  foreach pin $resets {
    if {![dict exists $timed [get_full_name $pin]]} { lappend untimed [get_full_name $pin] }
  }
  if {[llength $untimed]} {
    stop "[llength $untimed] reset pins of $name have no timed release path, first [lindex $untimed 0]"
  }
  lappend stage_rows [list $domain $name [llength $resets] $others $clock_latency $latest $latest_pin]
}

# ----------------------------------------------------------------------------
# Annotation of the trees and clock paths
# ----------------------------------------------------------------------------
# A net without parasitics gives a short arrival, so every driver on a tree
# or on the clock path to a synchronizer must be annotated.
set bare_tree {}
dict for {full name} $tree_pins {
  if {[dict exists $unannotated $full]} { lappend bare_tree $full }
}
set bare_clock {}
dict for {name path_pins} $clock_path_pins {
  foreach full $path_pins {
    if {[dict exists $unannotated $full] && $full ni $bare_clock} { lappend bare_clock $full }
  }
}
say "Parasitics  [dict size $unannotated] loaded drivers of the design not fully annotated,\
     [llength $bare_tree] on the reset trees, [llength $bare_clock] on clock paths to the synchronizers"
if {[llength $bare_tree] || [llength $bare_clock]} {
  foreach full [lrange [concat $bare_tree $bare_clock] 0 19] { say "  not annotated $full" }
  stop "[llength $bare_tree] nets of the reset trees and [llength $bare_clock] of the clock paths lack parasitics from $spef"
}
say ""

# ----------------------------------------------------------------------------
# Synchronizer table
# ----------------------------------------------------------------------------
set row "%-8s %6s %7s %9s %9s %9s  %s"
say [format $row domain pins data clock_ns tree_ns at_pin_ns synchronizer]
foreach stage_row $stage_rows {
  lassign $stage_row domain name pins others clock_latency latest latest_pin
  say [format $row $domain $pins $others [format %.3f $clock_latency] [format %.3f $latest] \
         [format %.3f [expr {$latest + $clock_latency}]] $name]
}
say ""

# Pin list
set stream [open [file rootname $report]_pins.txt w]
puts $stream [format "%-8s %-8s %10s  %-60s %s" domain capture arrival_ns pin synchronizer]
dict for {domain pins} $arrivals {
  foreach full [lsort [dict keys $pins]] {
    lassign [dict get $pins $full] arrival capture name
    puts $stream [format "%-8s %-8s %10.4f  %-60s %s" $domain $capture $arrival $full $name]
  }
}
close $stream

# ----------------------------------------------------------------------------
# Domain table
# ----------------------------------------------------------------------------
# A bare value applies to every domain, and name=value to one.
proc limit_of {spec domain default} {
  set common $default
  set own ""
  foreach word $spec {
    if {[regexp {^([^=]+)=(.*)$} $word -> name value]} {
      if {$name eq $domain} { set own $value }
    } else {
      set common $word
    }
  }
  set found [expr {$own ne "" ? $own : $common}]
  if {![string is double -strict $found] || $found <= 0} {
    stop "no positive period limit for $domain in \"$spec\""
  }
  return $found
}

set results {}
set row "%-8s %6s %6s %9s %9s %9s  %-6s %s"
say [format $row domain pins over latest_ns limit_ns margin_ns result pin]
foreach domain $domains {
  set limit [limit_of $period_limit $domain [dict get $period $domain]]
  set pins [dict size [dict get $arrivals $domain]]
  set latest -1e30
  set foreign {}
  set over 0
  dict for {full entry} [dict get $arrivals $domain] {
    lassign $entry arrival capture
    if {$arrival >= $limit} { incr over }
    if {$capture ne $domain} { lappend foreign "$full ($capture)" }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $full
    }
  }
  set margin [expr {$limit - $latest}]
  set verdict [expr {$margin > 0 && ![llength $foreign] ? "PASS" : "FAIL"}]
  say [format $row $domain $pins $over [format %.3f $latest] [format %.3f $limit] [format %.3f $margin] $verdict $latest_pin]
  if {$margin > 0} {
    lappend results [format "PASS: %s release arrives at %.3f ns, %.3f ns inside its limit of %.3f ns, %d pins, latest %s" \
                       $domain $latest $margin $limit $pins $latest_pin]
  } else {
    lappend results [format "FAIL: %s release arrives at %.3f ns, %.3f ns past its limit of %.3f ns, %d of %d pins late, latest %s" \
                       $domain $latest [expr {-$margin}] $limit $over $pins $latest_pin]
  }
  if {[llength $foreign]} {
    lappend results "FAIL: $domain release reaches [llength $foreign] pins captured by another clock, first [lindex $foreign 0]"
  }
}
say ""
say "Arrival is the late, derated arrival of the release edge at the pin, counted"
say "from the launching edge at the synchronizer's clock pin (tree_ns), since"
say "launch and capture share the domain's tree. clock_ns is the clock latency to"
say "the synchronizer and at_pin_ns their sum, and data counts the other endpoints"
say "that the stage reaches. The limit is the domain's period unless PERIOD_LIMIT"
say "sets it. Recovery at the pins is timed by sign-off."
say ""

foreach result $results { say $result }
write_report
if {[llength [lsearch -all $results FAIL:*]]} { exit 1 }
exit 0
