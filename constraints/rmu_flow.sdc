# ============================================================================
# rmu_flow.sdc
# Layout constraints with the test inputs free
# ============================================================================

set test_inputs_free 1
source [file join [file dirname [info script]] rmu_func.sdc]
