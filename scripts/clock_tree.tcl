# ============================================================================
# clock_tree.tcl
# Clock insertion delay and skew of each domain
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
set sram_dir     [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_sram_macros]
set sram_name    sky130_sram_2kbyte_1rw1r_32x512_8
set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms sky130hd]

set top         [setting TOP            rmu]
set corner      [setting CORNER         ss_100C_1v60]
set netlist     [setting NETLIST        build/final/$top.v]
set spef        [setting SPEF           build/final/${top}_$corner.spef]
set sdc         [setting SDC            constraints/rmu_func.sdc]
set report      [setting REPORT         build/clocktree/${top}_$corner.rpt]
set domains     [setting CLOCK_DOMAINS  "clk_fab clk_a clk_b"]
set max_latency [setting MAX_LATENCY    "clk_fab=4.5 clk_a=4.0 clk_b=4.0"]
set max_skew    [setting MAX_SKEW       0.6]
set annotated   [setting ANNOTATED_NETS all]
set libs        [setting LIBS [list \
                   $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib \
                   $sram_dir/lib/${sram_name}_TT_1p8V_25C.lib]]
set lefs        [setting LEFS [list \
                   $platform_dir/lef/sky130_fd_sc_hd.tlef \
                   $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
                   $sram_dir/lef/$sram_name.lef]]

# ----------------------------------------------------------------------------
# Report and exit
# ----------------------------------------------------------------------------
set lines [list "Clock tree of $top at $corner" ""]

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

# Errors in the inputs exit with 2, limits missed with 1.
proc stop {text} {
  say "ERROR: $text"
  if {[catch write_report message]} { puts "ERROR: $message" }
  exit 2
}

proc limit_of {spec domain what} {
  set found ""
  foreach word $spec {
    if {[regexp {^([^=]+)=(.*)$} $word -> name value]} {
      if {$name eq $domain} { set found $value }
    } elseif {$found eq ""} {
      set found $word
    }
  }
  if {![string is double -strict $found] || $found < 0} {
    stop "no $what limit for $domain in \"$spec\""
  }
  return $found
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$annotated ni {all clock}} { stop "ANNOTATED_NETS must be all or clock, not $annotated" }

set openroad [expr {[info commands ::ord::get_db] ne ""}]
set inputs [list netlist $netlist spef $spef sdc $sdc]
foreach lib $libs { lappend inputs liberty $lib }
if {$openroad} {
  foreach lef $lefs { lappend inputs lef $lef }
}
foreach {kind path} $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read the $kind file $path"
  }
  say [format "%-8s %s" $kind $path]
}
say ""

# OpenROAD links the netlist against its LEF views, sta against Liberty alone.
if {$openroad} {
  foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { stop "read_lef $lef: $message" }
  }
}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { stop "read_liberty $lib: $message" }
}
if {[catch {read_verilog $netlist} message]} { stop "read_verilog $netlist: $message" }
if {[catch {link_design $top} message]} { stop "link_design $top: $message" }
if {abs([sta::time_sta_ui 1e-9] - 1.0) > 1e-6} { stop "the time unit of the Liberty files is not 1 ns" }

# Linking turns a cell without Liberty into a black box, whose clock pins
# would drop out of the sinks unseen. Tap and other physical cells have no
# connection and are left alone.
set boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set cell [get_property $instance liberty_cell]
  if {($cell eq "" || $cell eq "NULL") && [llength [get_pins -quiet -of_objects $instance]]} {
    lappend boxes "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $boxes]} {
  stop "[llength $boxes] instances have no Liberty cell, first [lindex $boxes 0]"
}

# The SDC goes ahead of the SPEF, so that its port loads are in place when
# the parasitics are reduced.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} { stop "source $sdc: $message" }
if {[catch {read_spef $spef} message]} { stop "read_spef $spef: $message" }

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A driver pin without a net, or with a net that has no load, has nothing to
# annotate and is left out. Any other driver without full parasitics fails,
# or with ANNOTATED_NETS=clock only one on the clock network. OpenSTA lists
# the loads of a partly annotated driver one step further in, and only the
# drivers are counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set sections {}
set unannotated {}
set clock_nets 0
set floating 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} [string trim $line] -> count]} {
    lappend sections [list $count 0]
  } elseif {[regexp {^ (\S.*)$} $line -> name] && [llength $sections]} {
    lset sections end 1 [expr {[lindex $sections end 1] + 1}]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} { incr floating; continue }
      set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      if {$ends < 2} { incr floating; continue }
      if {[llength [get_property $pin clocks]]} {
        append name " (clock network)"
        incr clock_nets
      }
    } elseif {$name in $clock_ports} {
      append name " (clock network)"
      incr clock_nets
    }
    lappend unannotated $name
  } elseif {![regexp {^(  \S.*)?$} $line]} {
    stop "unparsed line of report_parasitic_annotation: $line"
  }
}
if {[llength $sections] != 2} { stop "report_parasitic_annotation gave no counts of unannotated drivers" }
foreach section $sections {
  lassign $section count listed
  if {$count != $listed} { stop "report_parasitic_annotation counts $count drivers and lists $listed" }
}
say "Parasitics  [llength $unannotated] loaded drivers not fully annotated, $clock_nets of them on the clock network, $floating unconnected left out"
if {[llength $unannotated]} {
  foreach name [lrange $unannotated 0 19] { say "  not annotated $name" }
  if {$annotated eq "all" || $clock_nets} {
    stop "[llength $unannotated] loaded nets ($clock_nets of the clock network) lack parasitics from $spef"
  }
  say "  only nets outside the clock network lack parasitics, which ANNOTATED_NETS=clock lets pass"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clocks {}
foreach domain $domains {
  set clock [get_clocks -quiet $domain]
  if {[llength $clock] != 1} { stop "the SDC defines no clock $domain" }
  if {![get_property $clock is_propagated]} { stop "$domain is an ideal clock, so no tree is timed" }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { stop "$domain has [llength $sources] source pins, not one" }
  dict set clocks $domain [list $clock [lindex $sources 0]]
  dict set limits $domain [list [limit_of $max_latency $domain latency] [limit_of $max_skew $domain skew]]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# A clock gate or divider among the registers is part of the tree, so every
# instance that drives a clock is left out of the sinks.
proc drives_clock {instance} {
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { return 1 }
  }
  return 0
}

# The active edge of a clock pin is the edge of its setup and hold checks,
# taken once for each cell and pin.
proc active_edge {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set key $cell/[get_property $pin lib_pin_name]
  if {[info exists ::active($key)]} { return $::active($key) }
  with_output_to_variable arcs [list report_edges -from $pin]
  set edges {}
  set check 0
  foreach line [split $arcs \n] {
    if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} {
      set check [expr {$role in {setup hold}}]
    } elseif {$check && [regexp {^\s+([\^v]) ->} $line -> edge]} {
      if {$edge ni $edges} { lappend edges $edge }
    }
  }
  if {[llength $edges] != 1} {
    stop "$key has [llength $edges] check edges ([join $edges ,]), so its active edge is unknown"
  }
  set ::active($key) [expr {$edges eq "^" ? "r" : "f"}]
  return $::active($key)
}

# Early and late arrival of each edge of the clock at the pin, as
# {source_edge pin_transition early late}.
proc arrivals {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
            -> name edge rise_early rise_late fall_early fall_late]} continue
    if {$name ne [get_name $clock]} continue
    if {$rise_late ne "---"} { lappend found [list $edge r $rise_early $rise_late] }
    if {$fall_late ne "---"} { lappend found [list $edge f $fall_early $fall_late] }
  }
  return $found
}

set register_pins [all_registers -clock_pins]
set measured {}
set tree 0
foreach pin $register_pins {
  set instance [get_cells -of_objects $pin]
  set name [get_full_name $instance]
  if {![info exists tree_element($name)]} { set tree_element($name) [drives_clock $instance] }
  if {$tree_element($name)} { incr tree; continue }
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $pin_clocks]} { lappend unclocked [get_full_name $pin] }
  foreach domain $pin_clocks { if {$domain in $domains} { dict lappend measured $domain $pin } }
}
say "Registers   [llength $register_pins] clock pins, $tree of them on clock gates or dividers left out"
if {[info exists unclocked]} {
  foreach name [lrange $unclocked 0 19] { say "  unclocked $name" }
  stop "[llength $unclocked] register clock pins are reached by no clock"
}
say ""

# ----------------------------------------------------------------------------
# Latency of every sink
# ----------------------------------------------------------------------------
# Latency counts from the clock port and, like OpenSTA's network latency,
# includes the delay of the driving cell that the SDC sets on that port. Each
# sink takes the mean of its early and late latency, which with the SDC's even
# derates is the latency without derate. The late figure is kept to show the
# margin.
set results {}
foreach domain $domains {
  lassign [dict get $clocks $domain] clock source
  if {![dict exists $measured $domain]} {
    dict set results $domain {}
    continue
  }
  foreach entry [arrivals $source $clock] {
    lassign $entry edge transition early late
    set origin($edge) [list $early $late]
  }
  set sinks {}
  foreach pin [dict get $measured $domain] {
    set transition [active_edge $pin]
    set chosen [lsearch -all -inline -index 1 [arrivals $pin $clock] $transition]
    if {[llength $chosen] != 1} {
      stop "[get_full_name $pin] sees [llength $chosen] edges of $domain as its active edge, so its latency is not defined"
    }
    lassign [lindex $chosen 0] edge transition early late
    if {![info exists origin($edge)]} { stop "no arrival of $domain at [get_full_name $source]" }
    lassign $origin($edge) source_early source_late
    set early [expr {$early - $source_early}]
    set late  [expr {$late - $source_late}]
    set memory [get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]
    lappend sinks [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $early $late $memory]
  }
  dict set results $domain [lsort -real -index 1 $sinks]
  array unset origin
}

# Sink list
file mkdir [file dirname $report]
set stream [open [file rootname $report]_sinks.txt w]
puts $stream [format "%-10s %9s %9s %9s  %s" domain mean_ns early_ns late_ns pin]
dict for {domain sinks} $results {
  foreach sink $sinks {
    lassign $sink name mean early late
    puts $stream [format "%-10s %9.4f %9.4f %9.4f  %s" $domain $mean $early $late $name]
  }
}
close $stream

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set failures {}
set row "%-10s %7s %7s %9s %9s %9s %9s %9s  %s"
say [format $row domain sinks sram min_ns max_ns skew_ns max_limit skew_limit result]
foreach domain $domains {
  lassign [dict get $limits $domain] latency_limit skew_limit
  set sinks [dict get $results $domain]
  if {![llength $sinks]} {
    say [format $row $domain 0 0 - - - [format %.3f $latency_limit] [format %.3f $skew_limit] FAIL]
    lappend failures "FAIL: $domain has no sinks"
    continue
  }
  set memories 0
  foreach sink $sinks { incr memories [lindex $sink 4] }
  lassign [lindex $sinks 0]   first_pin first
  lassign [lindex $sinks end] last_pin last last_early last_late
  set skew [expr {$last - $first}]
  set verdict PASS
  if {$last > $latency_limit} {
    set verdict FAIL
    lappend failures [format "FAIL: %s insertion delay %.3f ns over its limit of %.3f ns, latest pin %s" \
                        $domain $last $latency_limit $last_pin]
  }
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend failures [format "FAIL: %s skew %.3f ns over its limit of %.3f ns, latest pin %s (%.3f ns), earliest pin %s (%.3f ns)" \
                        $domain $skew $skew_limit $last_pin $last $first_pin $first]
  }
  say [format $row $domain [llength $sinks] $memories [format %.3f $first] [format %.3f $last] \
         [format %.3f $skew] [format %.3f $latency_limit] [format %.3f $skew_limit] $verdict]
  dict set extremes $domain [list $first_pin $first $last_pin $last $last_late]
}
say ""

# ----------------------------------------------------------------------------
# Extremes
# ----------------------------------------------------------------------------
say "Latency is the mean of the early and late arrival, counted from the clock port."
if {[info exists extremes]} {
  dict for {domain extreme} $extremes {
    lassign $extreme first_pin first last_pin last last_late
    say [format "  %-10s earliest %.3f ns  %s" $domain $first $first_pin]
    say [format "  %-10s latest   %.3f ns  %s (late %.3f ns)" $domain $last $last_pin $last_late]
  }
}
say ""

if {[llength $failures]} {
  foreach failure $failures { say $failure }
  write_report
  exit 1
}
say "PASS: every domain within its limits"
write_report
exit 0
