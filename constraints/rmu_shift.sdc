# ============================================================================
# rmu_shift.sdc
# Scan shift mode constraints of the RMU
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode figures
# ----------------------------------------------------------------------------

set period_fab        40.000
set period_a          40.000
set period_b          40.000
set setup_margin_fab   1.20
set setup_margin_a     1.20
set setup_margin_b     1.20
set hold_margin        0.05

# The functional ports are not used in shift. They keep a budget of 40% of the
# period so that every port stays timed.
set budget_fast       16.00
set budget_check      16.00
set budget_fab        16.00

source $constraints_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift holds test_mode high, which opens every root clock gate and holds the
# synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every chain flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/derates.sdc
source $constraints_dir/srams.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
