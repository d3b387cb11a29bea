# ============================================================================
# config.mk
# Layout settings of the RMU by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME         = rmu
export PLATFORM            = sky130hd
export PLATFORM_DIR        = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF            = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF               = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
KIT_CELL_GDS               = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
CELL_LEF                   = $(BUILD)/lib/sky130_fd_sc_hd_merged.lef
export SC_LEF              = $(CELL_LEF)
export SRAM_NAME           = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR                   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_SOURCE            = $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS     = $(BUILD)/sram/$(SRAM_NAME).lef
CELL_LIB_DIR               = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB_FILES      = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(BUILD)/lib/$(SRAM_NAME).lib
export DONT_USE_CELLS      = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
export SDC_FILE           ?= constraints/rmu_flow.sdc
export SYNTH_NETLIST_FILES ?= $(BUILD)/synth/$(DESIGN_NAME).v

# Extraction rules of the kit at the slow and typical corners, and its via
# resistances (ohm a cut)
RCX_DIR                    = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_SLOW      = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_TYPICAL   = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export VIA_RESISTANCE      = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Bands and channels in um. The outline is derived from these and the SRAM
# size, so every value here moves the die. The sum across the box must stay
# within the bound of 7.49 mm2 on the bounding box.
export PLACE_SITE          = unithd
export CORE_MARGIN_SITES   = 10
export CORE_MARGIN_ROWS    = 2
export FAST_BAND_WIDTH     = 480
export CHECK_BAND_HEIGHT   = 150
export COMPARE_GAP         = 240
export MACRO_CHANNEL       = 60
export NOTCH_CHANNEL       = 140
export MACRO_SPACING       = 60
export RING_SPACING        = 130
export RING_TOP_MARGIN     = 50
export CORRIDOR_HEIGHT     = 310
export CROSSING_WIDTH      = 400
# The hold strips carry the read data of the hold SRAMs to the release strip.
# At 130 um the south strip's west end asked for up to 228% of its tracks on
# the global routes (grt-16). Widened toward the notch, they leave the
# bounding box as it is.
export HOLD_MARGIN         = 170
export RELEASE_STRIP_WIDTH = 200
export CLKRST_REGION_SIZE  = 150

# SRAM top edges sit this far above a multiple of the grid, which routed.
export MACRO_TOP_GRID      = 6.9
export MACRO_TOP_OFFSET    = 0.8
export MACRO_PLACE_HALO    = 2 2

# Depth (um) of the strip under the rings kept free in global placement
export MOUTH_DEPTH         = 100
# Margin (um) round the compare-gap mouths of the channels between ring SRAMs
# kept free in global placement
export RING_MOUTH_MARGIN   = 40

export RING_FAST_MACROS    = *u_ring*fast*
export RING_CHECK_MACROS   = *u_ring*check*
export HOLD_MACROS         = *u_hold*
export CLKRST_INSTANCES    = u_clkrst*
export COMPARE_INSTANCES   = u_compare*
export COMPARE_REGION_HEIGHT = 900
export CROSSING_INSTANCES  = g_channel*u_*_cdc*
export CROSSING_HEAD_ENTRY = *rd_entry*
export CROSSING_HEADS_IN_COMPARE = 1
export FAST_INTAKE_INSTANCES = g_channel*u_fast_intake*
export FAST_CLOCK          = clk_a
export FAST_CDC_INSTANCES  = g_channel*u_fast_cdc*
export FAST_CDC_MEMORY     = *entry_memory*
export FAST_FENCE_GAP      = 80
# Strip (um) between the west core edge and the fast fences, where the pins'
# buffers and port registers stay beside their pins
export FAST_FENCE_EDGE     = 20

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2
export PIN_CORNER_SPACE    = 20
export NOTCH_PIN_PITCH     = 5

# ----------------------------------------------------------------------------
# Power grid and taps
# ----------------------------------------------------------------------------
export TAP_CELL_NAME       = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAPCELL_DISTANCE    = 14
export PDN_RAIL_WIDTH      = 0.48
export PDN_MET4_WIDTH      = 1.6
# VDD and VSS straps stand in pairs, so that every row between macros (60 um
# at the narrowest) reaches both. The drop sets no bound at this pitch.
export PDN_MET4_PITCH      = 54.28
export PDN_MET4_SPACING    = 1.6
export PDN_MET4_OFFSET     = 13.57
export PDN_MET5_WIDTH      = 1.6
export PDN_MET5_PITCH      = 27.2
export PDN_MET5_OFFSET     = 13.6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_ENABLE_PORT    = scan_en
export TIELO_CELL_AND_PORT = sky130_fd_sc_hd__conb_1 LO
export SCAN_OUT_BUFFER     = sky130_fd_sc_hd__buf_2
export PORT_BUFFER         = sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 0.55 the placer packed the logic into clusters at the SRAM corners,
# where the trial route asked up to 267% of a gcell's tracks (place-34) and
# detailed routing did not converge. At 0.45 the worst gcell asked 221%
# (place-35), and detailed routing converged (route-16).
export PLACE_DENSITY       = 0.45
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_REPAIR_TIMING = 1
export SRAM_MAX_TRANSITION = 0.5
export SRAM_READ_BUFFER    = sky130_fd_sc_hd__buf_6
export CELL_PAD_CONB       = 1
export GRT_SKIP_FANOUT     = 1000

# ----------------------------------------------------------------------------
# Reset and clock trees
# ----------------------------------------------------------------------------
# Reset loads in clusters of at most this span (um) and count, buffered every
# step (um) on the way from the synchronizer. With steps of 500 um, a branch
# point drove up to 2 mm of wire (0.43 pF) and the clk_a release missed
# recovery by 0.69 ns.
export RESET_TREE_MIN_LOADS = 32
export RESET_TREE_SPAN     = 150
export RESET_TREE_FANOUT   = 32
export RESET_TREE_STEP     = 300
export RESET_TREE_BUFFER   = sky130_fd_sc_hd__buf_12
export RESET_TREE_LAYERS   = met3-met4

# Clock trees. The tree builder runs from each port (CTS_DESIGNED_TRUNK = 0),
# with leaf clusters of at most CTS_CLUSTER_SIZE sinks. With 48 the leaves
# left 11,566 clock pins over 150 ps at the typical corner (route-12).
# CTS_MAX_SKEW bounds all skew, the builder's reserve for legalizing and
# routing included. At 0.25 ns that reserve (about 0.5 ns) took up the whole
# limit, and on route-33's placement the builder balanced the trees with
# delay stages: 16 to 25 levels and 5.7 to 6.2 ns of latency on clk_fab. At
# 0.4 ns, on the same placement, it built 9 to 18 levels with 3.5 to 4.4 ns
# (route-35); 0.6 ns and no bound gave the same trees.
export CTS_DESIGNED_TRUNK  ?= 0
export CTS_TRUNK_BUFFER    = sky130_fd_sc_hd__clkbuf_16
export CTS_TRUNK_LAYERS    = met4-met5
export CTS_BUF_LIST        = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW        = 0.4
# Slew aimed at on register clock pins: the 150 ps limit of the typical
# corner, taken at the slow corner, where the tree is built and edges are
# slowest. Without it the leaves aimed at 182 ps, and route-35 left 448
# clock pins over 150 ps at tt_025C_1v80 and 1.012 ns of skew on clk_fab.
# With it, on the same placement, route-39 left one pin over (an SRAM's),
# 0.643 ns of skew and 4.572 ns of insertion on clk_fab, and its final
# stage read clk_fab -3.233 ns against -3.688 ns.
export CTS_MAX_SLEW        = 0.15
export CTS_BUF_DISTANCE    = 1500
export CTS_CLUSTER_SIZE    = 24
# Setup repair at the tree step, on estimates from the kit's max rules, put
# 14,429 buffers into the outline and detailed routing stalled at 1,268
# violations (route-17; route-16 with 7,641 buffers routed). Setup is left to
# the repair on the routed, extracted wires, as at global routing.
export CTS_REPAIR_SETUP    = 0

# Designed trunk: taps over clusters of at most this many sinks and span
# (um), repeaters at most CTS_TRUNK_STEP (um) apart, trees below the taps
# with leaf clusters no wider than CTS_LEAF_SPAN (um), then pads of
# about CTS_PAD_DELAY (ns) each, over a few rounds, on placement estimates
# or on global routes.
export CTS_TAP_SINKS       = 300
export CTS_TAP_SPAN        = 500
export CTS_TRUNK_STEP      = 1000
export CTS_LEAF_SPAN       = 120
export CTS_PAD_DELAY       = 0.22
export CTS_PAD_ROUNDS      = 3
export CTS_BALANCE_ROUTED  = 0

# Hold is repaired at ss_100C_1v60 alone, and sign-off missed it by up to
# 0.11 ns at the typical and fast corners with a margin of 0.10.
export HOLD_SLACK_MARGIN   = 0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals may use met5 between its supply straps. Kept below it, detailed
# routing stopped at 84 markers (route-24), at the mouth of the checker
# ring's channel and under the fold trees of the fast band; with it the
# router converged to none. Antenna repair tries diodes first and long wires
# are cut, which kept met5 wires within the side-area rule.
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met5
# Setup is repaired on the global routes too. On route-58 clk_fab fell from
# -0.59 ns at the tree step to -4.63 ns there, and clk_a from -0.09 to -2.82
# ns, on long wires that repair had cut with small repeaters, and nothing
# repaired setup before the routed wires.
export ROUTE_REPAIR_SETUP  = 1
# Two rounds of repair on the routed wires ended short of their target; a
# round takes about a minute.
export ROUTED_REPAIR_ROUNDS = 6
# route-53 ended its detailed routing with 77 violations, 14 of them shorts
# at the checker column's west pins between its first two SRAMs, and its
# extraction refused the layout. Further starts with other seeds follow a
# route that has not closed.
export ROUTE_EXTRA_STARTS  = 4
# The repair round of the stage after routing destroyed and routed again
# 1,420 nets of route-28 and left 891 router violations, with setup no
# better, so it is off; the stage then mends the antennas that routing left.
export ECO_REPAIR_ROUND    = 0
# A round of slew and load repair alone, with the fences' members held at
# their size and its new buffers free of the fences, and one that evens out
# the routed clock trees (skew and slew at the slow corner), each kept only
# if it ends clean and gains. On route-61's routed layout the first added 659
# buffers, moved 201 of them out of the fences, up to 399 um, and routed
# 1,513 nets again, which left 1,852 router violations after the first call,
# so it is off.
export ECO_LIMIT_ROUND     = 0
# Clock leaf buffers that stand more than ECO_LEAF_DISTANCE um from the
# centre of their registers are put at that centre, kept only if routing ends
# clean and the clock pins gain. On route-61's routed layout the fast fences
# had no room for the 383 buffers that it moved (DPL-0036, and DPL-0038 with
# their neighbours free to move), so it is off.
export ECO_CLOCK_LEAF_ROUND = 0
export ECO_LEAF_DISTANCE   = 50
# Fence members within this many um of a moved leaf may move aside for it.
export ECO_LEAF_ROOM       = 15
export ECO_CLOCK_ROUND     = 1
export ECO_CLOCK_SKEW      = 0.5
export ECO_CLOCK_SLEW      = 0.2
# Hold repair alone after the clock round, where that round left a hold miss,
# kept only if it ends clean and gains
export ECO_HOLD_ROUND      = 1
export ECO_ANTENNA_PASSES  = 3
# Drivers over their load limit after the repair stage (six on route-40)
# are sized up by at most this many drive steps, and their nets routed
# again, kept only if routing ends clean and fewer are over.
export MEND_LOAD_STEPS     = 3
# Reset pins that miss recovery at the slow corner are driven from the net
# into their tree over repeaters of their own (two on route-40), kept only if
# routing ends clean and each gains recovery with removal met.
export MEND_RESET_ROUND    = 1
# Minimum hole area of each metal in um2, by the design rules m1.7 to m5.7
# as the sign-off DRC deck states them. The technology LEF gives the router
# the met1 and met2 values only.
export MIN_HOLE_AREAS      = met1:0.14 met2:0.14 met3:0.2 met4:0.2 met5:0.14
export ANTENNA_SPLIT_BUFFER = sky130_fd_sc_hd__buf_8
export MAX_WIRE_LENGTH     = 800
export DIODE_CELL          = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The slow corner comes first; its libraries and rules are set above.
export CORNERS             = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
export TYPICAL_LIB_FILES   = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(BUILD)/lib/$(SRAM_NAME).lib
export FAST_LIB_FILES      = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(BUILD)/lib/$(SRAM_NAME).lib
export RCX_RULES_TYPICAL   = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_FAST      = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# Hold margin at every corner. repair_timing takes one margin for all the
# corners loaded, and the fast corner binds. On route-12 the flow read the
# fast corner's hold at +0.002 ns where sign-off read -0.006 ns, and 122
# endpoints lay under 0.05 ns there against 552 under 0.15 ns. A session with
# the three corners chose other reference pins for the port budgets than a
# session with the fast corner alone, and read clk_a port paths 8 ps better.
# A margin of 0.30 ns at all three corners gave 13,804 hold buffers at the
# tree step (route-09).
export CORNER_HOLD_MARGIN  = 0.05

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
export FILL_CELLS          = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
                             sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The minimum keeps the outline from growing unnoticed. The goal of 55 is
# reported, and its miss is listed with its cause.
export UTIL_MIN            = 38
export UTIL_MAX            = 68
export UTIL_GOAL           = 55
