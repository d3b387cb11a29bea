# ============================================================================
# layout_hooks.tcl
# Layout tool commands behind the flow's hook names
# ============================================================================

# The flow scripts use OpenROAD commands. Where a step needs a command or an
# option that only laypnr has, the script calls one of these procedures, so
# that another layout tool needs only its own copy of this file.

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven placement with the clock latency of the tree to come
proc hook_timing_placement_args {} {
  return {-timing_driven -virtual_cts}
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc hook_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# ----------------------------------------------------------------------------
# Net layers
# ----------------------------------------------------------------------------
# Routers and repairs keep these nets, and the buffers put on them, to the
# layer range given.
proc hook_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
proc hook_clock_tree_args {max_skew {max_slew ""}} {
  set options [list -max_skew $max_skew]
  if {$max_slew ne ""} {
    lappend options -max_slew $max_slew
  }
  return $options
}

proc hook_balance_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Repair on extracted wires, then routing and extraction again, each round
# kept only if it gains
proc hook_repair_routed {rounds hold_margin rules_file drc_report} {
  repair_routed_timing -rounds $rounds \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -output_drc $drc_report]
}

# Evens out the routed clock trees toward the skew and slew given, routing
# and extracting again; a round is kept clock by clock where it gains
proc hook_balance_routed_clocks {max_skew max_slew rules_file drc_report} {
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -output_drc $drc_report]
}

# Mends what the detailed router left and returns the markers that remain
proc hook_finish_route {} {
  return [finish_route]
}

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------
# A step on the routed design that may leave it worse is tried first, and
# taken back with its wiring when it does.
proc hook_begin_trial {} {
  begin_trial
}

proc hook_end_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# ----------------------------------------------------------------------------
# Final checks and GDS
# ----------------------------------------------------------------------------
# Count of open or dangling wires
proc hook_wiring_faults {} {
  return [check_wiring]
}

proc hook_write_gds {layer_map cell_gds output} {
  write_gds -tech $layer_map -cells $cell_gds $output
}
