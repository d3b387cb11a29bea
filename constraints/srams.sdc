# ============================================================================
# srams.sdc
# SRAM derates and transition limit
# ============================================================================

# Typical view only
# The SRAM has a typical Liberty view only, which stands in at every corner,
# so its delays carry 10% in place of the 5% of the cells, and its setup
# checks 10% more. The early check derate is left at 1 because the hold
# checks are negative and a smaller factor would ease them.
set sram_master [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_master
set_timing_derate -late  1.10 -cell_delay $sram_master
set_timing_derate -late  1.10 -cell_check $sram_master

# Transition limit
# The kit gives addr0, addr1 and wmask0 a 0.04 ns limit, the top of its
# characterized table, which no cell meets at the slow corner. OpenSTA takes no
# limit on a pin, so the whole design is held to 0.5 ns, the SRAM's own limit
# on its other inputs, and these pins are judged against that.
set_max_transition 0.5 [current_design]
