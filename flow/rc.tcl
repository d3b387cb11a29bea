# ============================================================================
# rc.tcl
# Wire estimates and via resistance for extraction
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction takes each cut's resistance from the technology, which the
# platform leaves unset. The kit's values are set here, as in the sign-off
# extraction. Without them, and with the platform's nominal rules, the clock
# nets had two thirds to three quarters of the resistance that sign-off reads.
foreach {via ohms} $::env(VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
