# ============================================================================
# crossings.sdc
# Clock-domain crossings and asynchronous ports
# ============================================================================

set bound_a_fab [expr {min($period_a, $period_fab)}]
set bound_b_fab [expr {min($period_b, $period_fab)}]

# ----------------------------------------------------------------------------
# clk_a and clk_fab
# ----------------------------------------------------------------------------

# Gray pointers, records and held writes cross through synchronizers. The
# delay is held to the shorter period so that no bit of a pointer lags a
# whole cycle of either clock, and latency counts for neither clock.
set_max_delay $bound_a_fab -ignore_clock_latency -from [get_clocks clk_a]   -to [get_clocks clk_fab]
# The synchronizer resolves the crossing, so hold is not timed between the clocks.
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_fab]
# Release pointer, verified number and rollback request return to clk_a through
# synchronizers, held to the shorter period as above.
set_max_delay $bound_a_fab -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_a]
# The synchronizer resolves the crossing, so hold is not timed between the clocks.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_a]

# ----------------------------------------------------------------------------
# clk_b and clk_fab
# ----------------------------------------------------------------------------

# Gray pointers and checker records cross through synchronizers, held to the
# shorter period so that no pointer bit lags a whole cycle of either clock.
set_max_delay $bound_b_fab -ignore_clock_latency -from [get_clocks clk_b]   -to [get_clocks clk_fab]
# The synchronizer resolves the crossing, so hold is not timed between the clocks.
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_fab]
# Verified number and rollback request return to clk_b through synchronizers,
# held to the shorter period as above.
set_max_delay $bound_b_fab -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_b]
# The synchronizer resolves the crossing, so hold is not timed between the clocks.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_b]

# ----------------------------------------------------------------------------
# Resets and stop handshakes
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously and each stop request is synchronized on
# its domain's ungated clock. The wire from the pin to the first stages is held
# to one period of that domain, since the pins have no clock of their own.
set_max_delay $period_fab -ignore_clock_latency -from [get_ports {rst_fab_n stop_fab_req}]
# No clock launches these pins, so there is no hold relation to time.
set_false_path -hold -from [get_ports {rst_fab_n stop_fab_req}]
# Reset and stop request of clk_a, bounded as above.
set_max_delay $period_a -ignore_clock_latency -from [get_ports {rst_a_n stop_a_req}]
# No clock launches these pins, so there is no hold relation to time.
set_false_path -hold -from [get_ports {rst_a_n stop_a_req}]
# Reset and stop request of clk_b, bounded as above.
set_max_delay $period_b -ignore_clock_latency -from [get_ports {rst_b_n stop_b_req}]
# No clock launches these pins, so there is no hold relation to time.
set_false_path -hold -from [get_ports {rst_b_n stop_b_req}]

# The stop acknowledges are synchronized by the requester, so only the delay
# from each register to its pin is bounded, by one period of its own clock.
set_max_delay $period_fab -ignore_clock_latency -to [get_ports stop_fab_ack]
# Acknowledge of clk_a, bounded as above.
set_max_delay $period_a   -ignore_clock_latency -to [get_ports stop_a_ack]
# Acknowledge of clk_b, bounded as above.
set_max_delay $period_b   -ignore_clock_latency -to [get_ports stop_b_ack]
