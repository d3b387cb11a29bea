# ============================================================================
# rmu_func.sdc
# Functional mode constraints of the RMU
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode figures
# ----------------------------------------------------------------------------

set period_fab        10.000
set period_a           8.333
set period_b          16.667
set setup_margin_fab   0.30
set setup_margin_a     0.25
set setup_margin_b     0.50
set hold_margin        0.05

set budget_fast        3.75
set budget_check       6.70
set budget_fab         5.00

source $constraints_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# The layout flow reads this file with both test inputs left free, so that
# the shift paths between chain neighbours get hold repair too.
if {![info exists test_inputs_free] || !$test_inputs_free} {
  # Functional use holds test_mode low, which leaves the root clock gates and
  # reset synchronizers in their normal function.
  set_case_analysis 0 [get_ports test_mode]
  # Functional use holds scan_en low, so every flop loads its functional input.
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/derates.sdc
source $constraints_dir/srams.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
