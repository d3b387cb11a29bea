# ============================================================================
# rmu.toml
# Sign-off configuration of the RMU block
# ============================================================================

include = "signoff/rmu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rmu.v"
def = "build/final/rmu.def"
gds = "build/final/rmu.gds"

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# The LEF is the run-time copy that scripts/sram_lef.py writes, with a gate
# area on every input pin so that antenna repair sees the SRAM inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The kit's 0.04 ns limit is the top of its characterized table and no cell meets it at the slow corner. The constraints hold these pins to the design limit of 0.5 ns instead."

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/rmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmu_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan ports take 40% of their chain clock's period in either mode, and in
# shift the functional ports keep the same share.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "The scan chains are stitched after placement. scan_en and test_mode are held low in functional use."

# ----------------------------------------------------------------------------
# Bench runs beyond the twelve of design.json, and the directed benches
# ----------------------------------------------------------------------------

# These count in the mutant and coverage checks only. The mutant check runs
# the directed benches on a flat netlist, where only their port checks apply.
# Their checks inside the design need RMU_INTERNAL_PROBES, which the unit
# targets of the simulation makefile define.
[[extra_bench]]
top = "rmu_tb"
files = ["tb/rmu_tb.sv"]
plusargs = ["+test=stop_order_a", "+test=stop_order_fab", "+test=restart_point"]

[[extra_bench]]
top = "rmu_stop_events_tb"
files = ["verif/rmu_stop_events_tb.sv"]

[[extra_bench]]
top = "rmu_clear_order_tb"
files = ["verif/rmu_clear_order_tb.sv"]

[[extra_bench]]
top = "rmu_release_order_tb"
files = ["verif/rmu_release_order_tb.sv"]

[[extra_bench]]
top = "rmu_intake_stop_tb"
files = ["verif/rmu_intake_stop_tb.sv"]

# ----------------------------------------------------------------------------
# Fixed and unread ports
# ----------------------------------------------------------------------------

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "Every released write is a single-beat INCR burst of 8 bytes."

[[allow]]
what = "constant_output"
names = ["axi_awid[3]"]
reason = "AWID carries the channel number, which needs three bits at most."

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "The slave decodes ahb_haddr[11:2] and serves word accesses only."

[[allow]]
what = "unread_input"
names = ["ahb_hsize"]
reason = "A byte or halfword access is served as an access of the word that holds it."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer, so only bit 1 of HTRANS is read."

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "No register has a writable bit above bit 15."

[[allow]]
what = "unread_input"
names = ["axi_bid[3]"]
reason = "AWID bit 3 is always 0, so the response ID's bit 3 carries nothing."

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "Bit 1 alone tells an error response (SLVERR or DECERR) from OKAY or EXOKAY."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_a_n", "rst_b_n"]
modes = ["func"]
reason = "Outside reset pins, asserted asynchronously and released through a two-flop reset synchronizer in every domain that sees them."

[[crossing]]
scheme = "other"
from = ["rst_fab_n", "rst_a_n", "rst_b_n"]
modes = ["shift"]
reason = "In shift, test_mode holds every synchronized reset inactive, so the reset pins reach only the synchronizers, whose outputs are bypassed."

[[crossing]]
scheme = "synchroniser"
from = ["stop_fab_req", "stop_a_req", "stop_b_req"]
reason = "Outside stop request pins, each synchronized by two flops on its domain's ungated clock."

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_fast_cdc.write_gray", "g_channel[*].u_fast_cdc.read_gray", "g_channel[*].u_fast_cdc.rel_gray", "g_channel[*].u_fast_cdc.verified_gray", "g_channel[*].u_check_cdc.write_gray", "g_channel[*].u_check_cdc.read_gray", "g_channel[*].u_check_cdc.verified_gray"]
reason = "Gray-coded FIFO pointers, hold release pointers and verified interval numbers, which move by at most one a cycle, each bit through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_compare.rb_req_q", "g_channel[*].u_fast_intake.rb_ack", "g_channel[*].u_check_intake.rb_ack", "g_channel[*].u_fast_cdc.clear_request", "g_channel[*].u_fast_cdc.clear_ack", "g_channel[*].u_check_cdc.clear_request", "g_channel[*].u_check_cdc.clear_ack"]
reason = "Four-phase rollback and crossing clear request and acknowledge levels, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_compare.rb_wseq_q", "u_compare.rb_interval_q", "u_compare.epoch_q"]
reason = "Rollback payload, held stable by clk_fab from before the request rises until the acknowledge is seen, and captured by the intake clock when the synchronized request rises."

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_fast_cdc.entry_memory", "g_channel[*].u_check_cdc.entry_memory"]
reason = "FIFO words, written before the write pointer moves and read only at entries that the synchronized write pointer shows as filled."
