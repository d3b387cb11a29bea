# ============================================================================
# clocks.sdc
# Domain clocks and their uncertainty
# ============================================================================

create_clock -name clk_fab -period $period_fab [get_ports clk_fab]
create_clock -name clk_a   -period $period_a   [get_ports clk_a]
create_clock -name clk_b   -period $period_b   [get_ports clk_b]

set_clock_uncertainty -setup $setup_margin_fab [get_clocks clk_fab]
set_clock_uncertainty -setup $setup_margin_a   [get_clocks clk_a]
set_clock_uncertainty -setup $setup_margin_b   [get_clocks clk_b]
set_clock_uncertainty -hold  $hold_margin      [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
