# ============================================================================
# cts.tcl
# Reset trees, clock trunks, clock trees and repair
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] rc.tcl]
source $::env(LAYOUT_HOOKS)
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] trees.tcl]

# Estimates forecast the slow extraction. With the platform's wire values
# alone the tree read 1.1 ns early on clk_fab against the routed layout.
hook_extraction_rules $::env(RCX_RULES_SLOW)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set_placement_padding -masters $tie_master -left $::env(CELL_PAD_CONB) -right $::env(CELL_PAD_CONB)

set clock_gates [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"]
set_dont_touch $clock_gates

# Every non-inverting single-input cell counts. With bufbuf left out, three
# reset nets of clk_fab were taken for roots of their own, and their trees
# hung in series from leaves of the first, 15 ns from the synchronizer.
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------
# Each net that releases asynchronous resets is traced back through the
# buffers that synthesis and repair put on it to its own driver, the reset
# synchronizer or the gate behind it. Those buffers are removed, and the
# loads are given a tree by location, so that release reaches the whole
# domain in one cycle.
set reset_roots [dict create]
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
    }
    if {$driver ne "NULL"} {
      dict set reset_roots [$net getName] $net
    }
  }
}

set reset_trees 0
dict for {name root} $reset_roots {
  # Loads behind the buffers, which are removed
  set loads {}
  set pending [list $root]
  set removed {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        lappend pending [[$inst findITerm X] getNet]
        lappend removed $inst
      } else {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] < $::env(RESET_TREE_MIN_LOADS)} {
    continue
  }
  foreach inst $removed {
    set out_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  set points {}
  foreach iterm $loads {
    $iterm disconnect
    lappend points [iterm_point $iterm]
  }
  set clusters [tree_clusters $points [expr {$::env(RESET_TREE_SPAN) * $dbu}] $::env(RESET_TREE_FANOUT)]
  set ::tree_nets {}
  set ::tree_insts {}
  set prefix "reset_tree_$reset_trees"
  set leaves [tree_build $prefix $clusters $root [inst_centre [[driver_of $root] getInst]] \
    $::env(RESET_TREE_BUFFER) [expr {$::env(RESET_TREE_STEP) * $dbu}] SIGNAL 0]
  set depths {}
  foreach leaf $leaves {
    lappend depths [lindex $leaf 2]
  }
  hook_net_layers $::env(RESET_TREE_LAYERS) [get_nets [lmap net $::tree_nets {$net getName}]]

  # Later repairs sized these buffers down and put chains of small slew
  # buffers between them, which made the clk_a release 10.5 ns long, so the
  # tree is kept as built.
  foreach inst $::tree_insts {
    $inst setDoNotTouch 1
  }
  foreach net $::tree_nets {
    $net setDoNotTouch 1
  }
  puts [format "reset: %-60s %5d loads, %3d buffers removed, %3d taps, depth %d to %d" $name \
    [llength $loads] [llength $removed] [llength $leaves] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  incr reset_trees
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Every clock enters at the inner corner. Its ungated net (from the port) and
# its gated net (from the root gate) each get a trunk of clkbuf_16 repeaters
# on met4 and met5 under a wide rule, out to taps at the centres of sink
# clusters found by bisection. The trunk splits four ways at the centre of
# each group of clusters, and no repeater drives more than one segment.
if {$::env(CTS_DESIGNED_TRUNK)} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
  # met5 keeps its own width and spacing: at twice either, the global router
  # found no room between the supply straps and took the trunk down to met1
  # and met3.
  create_ndr -name clock_trunk -width {met4 *2 met5 *1} -spacing {met4 *2 met5 *1}
  set step [expr {$::env(CTS_TRUNK_STEP) * $dbu}]

  set domain_taps [dict create]
  set trunk_nets {}
  set trunk_insts {}
  foreach clock {clk_fab clk_a clk_b} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

    set taps {}
    foreach {kind net from} [list ungated $port_net $port_point gated $gate_net [inst_centre $gate]] {
      set points {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $gate} {
          continue
        }
        lappend points [iterm_point $iterm]
      }
      if {[llength $points] == 0} {
        continue
      }
      set clusters [tree_clusters $points [expr {$::env(CTS_TAP_SPAN) * $dbu}] $::env(CTS_TAP_SINKS)]
      set ::tree_nets {}
      set ::tree_insts {}
      set built [trunk_build "${clock}_${kind}_trunk" $clusters $net $from $::env(CTS_TRUNK_BUFFER) $step CLOCK]
      lappend taps {*}$built
      set tap_names [lmap tap $built {[lindex $tap 1] getName}]
      foreach tree_net $::tree_nets {
        if {[$tree_net getName] ni $tap_names} {
          lappend trunk_nets $tree_net
        }
      }
      lappend trunk_insts {*}$::tree_insts
      puts [format "trunk: %-7s %-7s %5d sinks, %3d taps, %3d buffers" $clock $kind [llength $points] [llength $built] [llength $::tree_insts]]
    }
    dict set domain_taps $clock $taps
  }

  # Taps' own nets are the roots of the trees below and route freely.
  set trunk_names [lmap net $trunk_nets {$net getName}]
  foreach name $trunk_names {
    assign_ndr -ndr clock_trunk -net $name
  }
  hook_net_layers $::env(CTS_TRUNK_LAYERS) [get_nets $trunk_names]
  foreach inst $trunk_insts {
    $inst setDoNotTouch 1
  }
  puts "trunk: [llength $trunk_insts] buffers, [llength $trunk_names] trunk nets"
}
legalize

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------
if {$::env(CTS_DESIGNED_TRUNK)} {
  set tap_net_names {}
  dict for {clock taps} $domain_taps {
    foreach tap $taps {
      lappend tap_net_names [[lindex $tap 1] getName]
    }
  }
  clock_tree_synthesis -clk_nets $tap_net_names \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_TRUNK_BUFFER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_LEAF_SPAN) \
    {*}[hook_clock_tree_args $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)] \
    -apply_ndr none
  legalize

  # Balance across taps
  # The builder balances each tap's tree on its own, and the trunk paths
  # differ in segments and in the root gate. Each tap is padded by its
  # measured lateness, in clkbuf_16 stages placed at the tap, over a few
  # rounds. Reading lateness on global routes took 509 s against 152 s and
  # left the same skew on trial routes, so the placement estimate is the
  # default.
  proc trial_route {} {
    if {$::env(CTS_BALANCE_ROUTED)} {
      hook_net_layers $::env(RESET_TREE_LAYERS) [get_nets reset_tree_*]
      global_route -allow_congestion
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  trial_route
  proc tap_latency {tap} {
    lassign [tree_sinks [lindex $tap 1]] pins
    set latest 0.0
    foreach iterm $pins {
      set pin [sta::db_to_sta_pin $iterm]
      set latest [expr {max($latest, [sta::pin_property $pin arrival_max_rise])}]
    }
    return $latest
  }
  set pad_delay $::env(CTS_PAD_DELAY)
  set targets [dict create]
  for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
    set pads 0
    dict for {clock taps} $domain_taps {
      set latencies [lmap tap $taps {tap_latency $tap}]
      if {$round == 0} {
        dict set targets $clock [tcl::mathfunc::max {*}$latencies]
      }
      set target [dict get $targets $clock]
      foreach tap $taps latency $latencies {
        # The first round stays short of the target, later ones round.
        set count [expr {int(($target - $latency) / $pad_delay + ($round ? 0.5 : 0.0))}]
        lassign $tap inst
        set input [$inst findITerm A]
        for {set index 0} {$index < $count} {incr index} {
          set ::tree_nets {}
          set ::tree_insts {}
          lassign [tree_buffer "[$inst getName]_pad${round}_$index" $::env(CTS_TRUNK_BUFFER) \
            {*}[inst_centre $inst] [$input getNet] CLOCK] pad pad_net
          $inst setDoNotTouch 0
          $input disconnect
          $input connect $pad_net
          $inst setDoNotTouch 1
          $pad setDoNotTouch 1
          incr pads
        }
      }
      puts [format "balance: round %d %-7s %3d taps %.3f to %.3f ns" $round $clock [llength $taps] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
    puts "balance: round $round, $pads pad buffers"
    if {$pads == 0} {
      break
    }
    legalize
    trial_route
  }
} else {
  # The upper levels, which reach no register, go on the top layers with a
  # wide rule; the tree builder balances every domain from its port.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
  clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_TRUNK_BUFFER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    {*}[hook_clock_tree_args $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)] \
    -apply_ndr half
  set trunk_names {}
  hook_balance_clock_trees $::env(CTS_MAX_SKEW)
}
legalize

# ----------------------------------------------------------------------------
# Constraints again, then repair
# ----------------------------------------------------------------------------
# Port delays follow the tree, so the constraints are read again with the
# clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew
repair_design
if {$::env(CTS_REPAIR_SETUP)} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $::env(CORNER_HOLD_MARGIN)
legalize
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
file mkdir $::env(RESULTS_DIR)
write_db  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
set trunk_file [open $::env(RESULTS_DIR)/trunk_nets.txt w]
puts $trunk_file [join $trunk_names "\n"]
close $trunk_file

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
report_clock_skew

# ----------------------------------------------------------------------------
# Trial route of the trees
# ----------------------------------------------------------------------------
# The tree is judged on global routes, at the slow corner with the max rules
# and at the typical corner with the nominal ones, since the estimate from
# placement misses the detours of the leaf nets. The saved database has no
# routes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
if {[llength $trunk_names]} {
  hook_net_layers $::env(CTS_TRUNK_LAYERS) [get_nets $trunk_names]
}
hook_net_layers $::env(RESET_TREE_LAYERS) [get_nets reset_tree_*]
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_trial.spef
hook_extraction_rules $::env(RCX_RULES_TYPICAL)
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_trial_typical.spef
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
