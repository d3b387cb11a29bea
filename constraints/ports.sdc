# ============================================================================
# ports.sdc
# Port drivers, loads and budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the port registers, which the
# helper finds once the tree is built.
source /opt/signoff/sdc.tcl

proc constrain_ports {clock budget inputs outputs} {
  set edge [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay  {*}$edge -max $budget $inputs
    set_input_delay  {*}$edge -min 0.0     $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0.0     $outputs
  }
}

# Fast cluster
constrain_ports clk_a $budget_fast \
  [get_ports fast_* -filter "direction == input"] \
  [get_ports fast_* -filter "direction == output"]

# Checker cluster
constrain_ports clk_b $budget_check \
  [get_ports chk_* -filter "direction == input"] \
  [get_ports chk_* -filter "direction == output"]

# AXI4 master, AHB-Lite slave and verdict trace
constrain_ports clk_fab $budget_fab \
  [get_ports {axi_* ahb_*} -filter "direction == input"] \
  [get_ports {axi_* ahb_* fab_*} -filter "direction == output"]

# Scan chains 0 to 3, 4 to 6 and 7
# Each scan port takes 40% of its chain clock's period in either mode.
set scan_share 0.40
constrain_ports clk_fab [expr {$scan_share * $period_fab}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
constrain_ports clk_a [expr {$scan_share * $period_a}] \
  [get_ports {scan_in[4] scan_in[5] scan_in[6]}] \
  [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
constrain_ports clk_b [expr {$scan_share * $period_b}] \
  [get_ports {scan_in[7]}] \
  [get_ports {scan_out[7]}]
