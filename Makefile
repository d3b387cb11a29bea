# ============================================================================
# Makefile
# Synthesis, floorplan and placement of the RMU
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD  ?= build
PYTHON ?= python3
PYTHON_EXE ?= python3

# ----------------------------------------------------------------------------
# Tool commands and settings
# ----------------------------------------------------------------------------
-include tools/tools.mk
-include tools/equiv.mk
ifeq ($(wildcard tools/tools.mk),)
-include build/pd/tools.mk
endif
-include tools/sim.mk
-include tools/gatesim.mk
-include model/model.mk
include verif/reset_crossings.mk

include flow/config.mk

export NUM_CORES = $(THREADS)

RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES    := $(wildcard constraints/*.sdc)
LEF_FILES     = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: picture-final ci signoff synth floorplan place cts grt route eco mend metal-holes-selftest final flow-gate flow-gate-selftest early check-floorplan check-floorplan-selftest \
        picture utilization FORCE
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again when the hash of its inputs and settings changes. The
# stamp is rewritten only then, so a newer date alone redoes nothing.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------
# The SRAM view asks 0.04 ns of slew on its address and mask pins, which no
# cell meets, and stops repair. A run-time copy takes the SDC's limit instead.
$(BUILD)/lib/$(SRAM_NAME).lib: $(SRAM_LIB_SOURCE) flow/config.mk
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : $(SRAM_MAX_TRANSITION) ;/' $< > $@

# The SRAM LEF has no antenna gate area on its inputs, so antenna repair would
# not see the nets into the SRAMs. The run-time copy adds it.
$(BUILD)/sram/$(SRAM_NAME).lef: scripts/sram_lef.py
	$(PYTHON) scripts/sram_lef.py $(BUILD)/sram

# Some cell pins list an li1 port without the contact under their met1 bar,
# so the router put its own contact beside it and the two merged into cuts
# that broke ct.1_b (154 on route-29). The run-time copy adds the contacts
# that the cell layouts hold.
$(CELL_LEF): $(KIT_CELL_LEF) $(KIT_CELL_GDS) scripts/cell_lef.py
	$(PYTHON_EXE) scripts/cell_lef.py --lef $(KIT_CELL_LEF) --gds $(KIT_CELL_GDS) --out $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/$(DESIGN_NAME).v

SYNTH_INPUTS = design.json $(RTL_FILES) tools/synth.tcl $(SDC_FILES)

$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH))

$(BUILD)/synth/$(DESIGN_NAME).v: $(BUILD)/synth/inputs.sha
	$(SYNTH) 2>&1 | tee $(BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
FLOORPLAN_INPUTS  = $(SYNTH_NETLIST_FILES) $(FLOORPLAN_SCRIPTS) flow/config.mk $(LEF_FILES) \
                    $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES)

floorplan: $(BUILD)/floorplan/$(DESIGN_NAME).odb

$(BUILD)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR))

$(BUILD)/floorplan/$(DESIGN_NAME).odb: $(BUILD)/floorplan/inputs.sha
	RESULTS_DIR=$(BUILD)/floorplan \
	  $(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_INPUTS = $(BUILD)/floorplan/$(DESIGN_NAME).odb flow/place.tcl flow/fences.tcl $(LAYOUT_HOOKS) flow/scan_stitch.tcl flow/sram_buffers.tcl flow/rc.tcl flow/timing_report.tcl flow/config.mk \
               $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES)

place: $(BUILD)/place/$(DESIGN_NAME).odb

$(BUILD)/place/inputs.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR))

$(BUILD)/place/$(DESIGN_NAME).odb: $(BUILD)/place/inputs.sha
	RESULTS_DIR=$(BUILD)/place ODB_FILE=$(BUILD)/floorplan/$(DESIGN_NAME).odb \
	  $(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

# ----------------------------------------------------------------------------
# Reset trees, clock trees and repair
# ----------------------------------------------------------------------------
# From the tree on, hold is repaired at every corner.
CORNER_INPUTS = flow/corners.tcl $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) $(RCX_RULES_SLOW) $(RCX_RULES_TYPICAL) $(RCX_RULES_FAST)

CTS_INPUTS = $(BUILD)/place/$(DESIGN_NAME).odb flow/cts.tcl flow/fences.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/trees.tcl flow/timing_report.tcl \
             flow/config.mk $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES) $(CORNER_INPUTS)

cts: $(BUILD)/cts/$(DESIGN_NAME).odb

$(BUILD)/cts/inputs.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR))

$(BUILD)/cts/$(DESIGN_NAME).odb: $(BUILD)/cts/inputs.sha
	RESULTS_DIR=$(BUILD)/cts ODB_FILE=$(BUILD)/place/$(DESIGN_NAME).odb \
	  $(PNR) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
GRT_INPUTS = $(BUILD)/cts/$(DESIGN_NAME).odb flow/global_route.tcl flow/fences.tcl flow/antennas.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/port_buffers.tcl \
             flow/timing_report.tcl flow/config.mk $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES) $(CORNER_INPUTS)

grt: $(BUILD)/grt/$(DESIGN_NAME).odb

$(BUILD)/grt/inputs.sha: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS),$(PNR))

$(BUILD)/grt/$(DESIGN_NAME).odb: $(BUILD)/grt/inputs.sha
	RESULTS_DIR=$(BUILD)/grt ODB_FILE=$(BUILD)/cts/$(DESIGN_NAME).odb \
	  TRUNK_NETS_FILE=$(BUILD)/cts/trunk_nets.txt \
	  $(PNR) flow/global_route.tcl 2>&1 | tee $(BUILD)/grt/grt.log

ROUTE_INPUTS = $(BUILD)/grt/$(DESIGN_NAME).odb flow/route.tcl flow/fences.tcl flow/antennas.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/timing_report.tcl \
               flow/config.mk $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES) $(CORNER_INPUTS)

route: $(BUILD)/route/$(DESIGN_NAME).odb

$(BUILD)/route/inputs.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PNR))

$(BUILD)/route/$(DESIGN_NAME).odb: $(BUILD)/route/inputs.sha
	RESULTS_DIR=$(BUILD)/route ODB_FILE=$(BUILD)/grt/$(DESIGN_NAME).odb \
	  TRUNK_NETS_FILE=$(BUILD)/cts/trunk_nets.txt \
	  $(PNR) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log

# ----------------------------------------------------------------------------
# Repair on the routed design
# ----------------------------------------------------------------------------
ECO_INPUTS = $(BUILD)/route/$(DESIGN_NAME).odb flow/eco.tcl flow/routed.tcl flow/fences.tcl flow/eco_round.tcl flow/antennas.tcl $(LAYOUT_HOOKS) flow/rc.tcl \
             flow/timing_report.tcl flow/config.mk $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES) $(CORNER_INPUTS)

eco: $(BUILD)/eco/$(DESIGN_NAME).odb

$(BUILD)/eco/inputs.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR))

$(BUILD)/eco/$(DESIGN_NAME).odb: $(BUILD)/eco/inputs.sha
	RESULTS_DIR=$(BUILD)/eco ODB_FILE=$(BUILD)/route/$(DESIGN_NAME).odb \
	  TRUNK_NETS_FILE=$(BUILD)/cts/trunk_nets.txt \
	  $(PNR) flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco.log

# ----------------------------------------------------------------------------
# Last repairs on the routed design: load limits and metal holes
# ----------------------------------------------------------------------------
MEND_INPUTS = $(BUILD)/eco/$(DESIGN_NAME).odb flow/mend.tcl flow/routed.tcl flow/fences.tcl flow/eco_round.tcl flow/antennas.tcl \
              $(LAYOUT_HOOKS) flow/rc.tcl flow/timing_report.tcl flow/config.mk scripts/metal_holes.py $(LEF_FILES) \
              $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES) $(CORNER_INPUTS)

mend: $(BUILD)/mend/$(DESIGN_NAME).odb

$(BUILD)/mend/inputs.sha: $(MEND_INPUTS) FORCE
	$(call stamp,$(MEND_INPUTS),$(PNR))

$(BUILD)/mend/$(DESIGN_NAME).odb: $(BUILD)/mend/inputs.sha
	RESULTS_DIR=$(BUILD)/mend ODB_FILE=$(BUILD)/eco/$(DESIGN_NAME).odb PYTHON_EXE=$(PYTHON_EXE) \
	  TRUNK_NETS_FILE=$(BUILD)/cts/trunk_nets.txt \
	  $(PNR) flow/mend.tcl 2>&1 | tee $(BUILD)/mend/mend.log

# The hole search must list the hole of its case with its patch, refuse a
# hole that two nets bound, and stop on a missing file.
HOLE_SEARCH = $(PYTHON_EXE) scripts/metal_holes.py --lef $(TECH_LEF) --layer met3:0.2 --layer met4:0.2

metal-holes-selftest:
	@mkdir -p $(BUILD)/selftest
	@status=0; \
	for case in tests/cases/metal_holes.def tests/cases/metal_holes_two_nets.def missing/absent.def; do \
	  name=$$(basename $$case .def); log=$(BUILD)/selftest/$$name.log; out=$(BUILD)/selftest/$$name.txt; \
	  expect=$$(sed -n 's/^# expect: //p' $$case 2>/dev/null); \
	  $(HOLE_SEARCH) --def $$case --out $$out > $$log 2>&1; code=$$?; \
	  case $$name in \
	    metal_holes) ok=$$([ $$code -eq 0 ] && [ "$$(cat $$out)" = "$$expect" ] && echo 1) ;; \
	    metal_holes_two_nets) ok=$$([ $$code -eq 1 ] && grep -q "^$$expect" $$log && echo 1) ;; \
	    *) ok=$$([ $$code -eq 2 ] && grep -q "ERROR: cannot read" $$log && echo 1) ;; \
	  esac; \
	  if [ "$$ok" = 1 ]; then echo "as expected  $$case (exit $$code)"; \
	  else echo "NOT AS EXPECTED  $$case (exit $$code, see $$log)"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Fill, checks, parasitics and GDS
# ----------------------------------------------------------------------------
# The layout's own GDS has its pin shapes on the pin datatype only, and the
# kit's DRC reads metal from the drawing datatype, so the pins are copied.
GDS_FILES = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export GDS_FILES

FINAL_INPUTS = $(BUILD)/mend/$(DESIGN_NAME).odb flow/final.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/timing_report.tcl \
               flow/config.mk scripts/gds_pins.py $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES) $(CORNER_INPUTS)

final: $(BUILD)/final/$(DESIGN_NAME).gds $(TIMING_REPORTS)

$(BUILD)/final/inputs.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(PNR))

$(BUILD)/final/$(DESIGN_NAME).gds: $(BUILD)/final/inputs.sha
	RESULTS_DIR=$(BUILD)/final ODB_FILE=$(BUILD)/mend/$(DESIGN_NAME).odb \
	  SCAN_LIST_FILE=$(BUILD)/place/$(DESIGN_NAME)_scan.txt CHECK_SDC_FILE=constraints/rmu_func.sdc \
	  $(PNR) flow/final.tcl 2>&1 | tee $(BUILD)/final/final.log
	$(PYTHON_EXE) scripts/gds_pins.py $(BUILD)/final/$(DESIGN_NAME)_stream.gds $@

# Slack of each mode at each corner, each in a timer session of its own with
# that corner's extraction, as sign-off times them
TIMING_MODES   = func shift
TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS),$(BUILD)/final/timing_$(mode)_$(corner).rpt))
TIMING_STA     = sta -no_init -no_splash -exit $(if $(THREADS),-threads $(THREADS))

timing_mode   = $(firstword $(subst _, ,$(1)))
timing_corner = $(patsubst $(call timing_mode,$(1))_%,%,$(1))
corner_libs   = $(if $(filter $(word 1,$(CORNERS)),$(1)),$(SLOW_LIB_FILES),$(if $(filter $(word 2,$(CORNERS)),$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))
corner_spef   = $(BUILD)/final/$(DESIGN_NAME)$(if $(filter $(word 1,$(CORNERS)),$(1)),,_$(1)).spef

$(BUILD)/final/timing_%.rpt: $(BUILD)/final/$(DESIGN_NAME).gds flow/corner_timing.tcl
	env TIMING_MODE=$(call timing_mode,$*) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LIBS="$(call corner_libs,$(call timing_corner,$*))" TIMING_SPEF=$(call corner_spef,$(call timing_corner,$*)) \
	  TIMING_SDC=constraints/$(DESIGN_NAME)_$(call timing_mode,$*).sdc TIMING_NETLIST=$(BUILD)/final/$(DESIGN_NAME).v \
	  TIMING_REPORT=$@.new $(TIMING_STA) flow/corner_timing.tcl > $(@:.rpt=.log) 2>&1
	mv $@.new $@

# ----------------------------------------------------------------------------
# Checks and views of the placed design
# ----------------------------------------------------------------------------
PLACED_DEF = $(BUILD)/place/$(DESIGN_NAME).def

early: $(BUILD)/place/$(DESIGN_NAME).odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out $(BUILD)/signoff_early

utilization: $(BUILD)/place/$(DESIGN_NAME).odb
	$(PYTHON) scripts/utilization.py --def $(PLACED_DEF) --lef $(LEF_FILES)

check-floorplan: $(BUILD)/place/$(DESIGN_NAME).odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk --lef $(LEF_FILES)

# Each bad case must be rejected for the reason its header states, and a
# missing file must stop the check too.
check-floorplan-selftest:
	@mkdir -p $(BUILD)/selftest
	@status=0; \
	for case in tests/cases/floorplan_bad_*.def missing/floorplan.def; do \
	  log=$(BUILD)/selftest/$$(basename $$case .def).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case 2>/dev/null); \
	  expect=$${expect:-ERROR}; \
	  if $(PYTHON) scripts/check_floorplan.py --def $$case --settings flow/config.mk \
	       --lef $(LEF_FILES) > $$log 2>&1; then \
	    echo "PASSED, NOT REJECTED  $$case"; status=1; \
	  elif ! grep -q "^$$expect" $$log; then \
	    echo "REJECTED FOR ANOTHER REASON  $$case (expected $$expect)"; status=1; \
	  else \
	    echo "rejected  $$case: $$(grep -m1 "^$$expect" $$log)"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------------
FLOW_GATE = $(PYTHON) scripts/flow_gate.py --config signoff/$(DESIGN_NAME).toml

flow-gate: $(BUILD)/final/$(DESIGN_NAME).gds $(TIMING_REPORTS)
	$(FLOW_GATE) --pending signoff/pending --checks $(BUILD)/final/checks.rpt --drc $(BUILD)/final/drc.rpt \
	  --setup $(BUILD)/final/check_setup.rpt --log $(BUILD)/final/final.log \
	  $(foreach report,$(TIMING_REPORTS),--timing $(report))

# Each case swaps one good input for a bad one, which must be rejected with
# the message given. The cases read a pending list of their own, so that
# rows for the real layout do not excuse a bad case.
GATE_CASES = tests/cases/flow_gate
GATE_GOOD  = --pending $(GATE_CASES)_pending --checks $(GATE_CASES)_checks.rpt --drc $(GATE_CASES)_drc.rpt \
             --setup $(GATE_CASES)_setup.rpt --log $(GATE_CASES)_log.txt \
             $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS),--timing $(GATE_CASES)_timing_$(mode)_$(corner).rpt))

flow-gate-selftest:
	@$(FLOW_GATE) $(GATE_GOOD) > /dev/null || { echo "good case rejected"; exit 1; }
	@status=0; \
	for case in "checks|bad_antennas.rpt|FAIL antennas" "checks|bad_missing.rpt|ERROR no unrouted count" \
	            "drc|bad_drc.rpt|FAIL router DRC markers" "drc|bad_spacing.rpt|FAIL router DRC markers: 1" \
	            "setup|bad_setup.rpt|FAIL unconstrained endpoints" \
	            "log|bad_log.txt|FAIL constraint matches nothing" "pending|bad_pending|FAIL pending row" \
	            "timing_func_ss_100C_1v60.rpt|bad_timing.rpt|FAIL setup slack" \
	            "timing_func_ff_n40C_1v95.rpt|bad_hold.rpt|FAIL hold slack" \
	            "timing_shift_ss_100C_1v60.rpt|bad_recovery.rpt|FAIL recovery slack" \
	            "timing_shift_tt_025C_1v80.rpt|bad_removal.rpt|FAIL removal slack" \
	            "timing_func_ss_100C_1v60.rpt|bad_unannotated.rpt|FAIL 12 loaded nets" \
	            "timing_func_tt_025C_1v80.rpt|bad_unparsed.rpt|ERROR .* line not understood" \
	            "timing_func_tt_025C_1v80.rpt|bad_cut.rpt|ERROR .* is cut short" \
	            "timing_shift_ff_n40C_1v95.rpt|bad_empty.rpt|ERROR .* is empty" \
	            "timing_func_ff_n40C_1v95.rpt|bad_corner.rpt|ERROR no slack report of func at ff_n40C_1v95" \
	            "timing_shift_ff_n40C_1v95.rpt|missing.rpt|ERROR cannot read"; do \
	  IFS='|' read -r good bad expect <<< "$$case"; \
	  case $$good in *.*) ;; *) good=$$(echo "$(GATE_GOOD)" | sed -n "s#.*--$$good $(GATE_CASES)_\([^ ]*\).*#\1#p");; esac; \
	  args=$$(echo "$(GATE_GOOD)" | sed "s#$(GATE_CASES)_$$good#$(GATE_CASES)_$$bad#"); \
	  log=$(BUILD)/flow_gate_selftest.log; \
	  if $(FLOW_GATE) $$args > $$log 2>&1; then \
	    echo "PASSED, NOT REJECTED  $$bad"; status=1; \
	  elif ! grep -q "^$$expect" $$log; then \
	    echo "REJECTED FOR ANOTHER REASON  $$bad (expected $$expect): $$(head -n 1 $$log)"; status=1; \
	  else \
	    echo "rejected  $$bad: $$(grep -m1 "^$$expect" $$log)"; \
	  fi; \
	done; \
	exit $$status

picture: $(BUILD)/place/$(DESIGN_NAME).png

picture-final: $(BUILD)/final/$(DESIGN_NAME).png

$(BUILD)/final/$(DESIGN_NAME).png: $(BUILD)/final/$(DESIGN_NAME).gds scripts/picture.tcl
	DEF_FILE=$(BUILD)/final/$(DESIGN_NAME).def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/picture.tcl 2>&1 | tee $(BUILD)/final/picture.log

$(BUILD)/place/$(DESIGN_NAME).png: $(BUILD)/place/$(DESIGN_NAME).odb scripts/picture.tcl
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/picture.tcl 2>&1 | tee $(BUILD)/place/picture.log

# ----------------------------------------------------------------------------
# Clock tree of the final layout
# ----------------------------------------------------------------------------
.PHONY: clock-tree clock-tree-listed clock-tree-selftest

CLOCK_TREE_CORNER  ?= ss_100C_1v60
CLOCK_TREE_TOP     ?= $(DESIGN_NAME)
CLOCK_TREE_NETLIST ?= $(BUILD)/final/$(DESIGN_NAME).v
CLOCK_TREE_SPEF    ?= $(BUILD)/final/$(DESIGN_NAME).spef
CLOCK_TREE_SDC     ?= constraints/rmu_func.sdc
CLOCK_TREE_LIBS    ?= $(SLOW_LIB_FILES)
CLOCK_TREE_DIR     ?= $(BUILD)/clocktree
CLOCK_TREE_STA     ?= sta -no_init -no_splash -exit $(if $(THREADS),-threads $(THREADS))

# Domains, limits and the nets that must be annotated are the script's own
# unless given here.
CLOCK_TREE_ENV = TOP=$(CLOCK_TREE_TOP) CORNER=$(CLOCK_TREE_CORNER) \
                 NETLIST=$(CLOCK_TREE_NETLIST) SPEF=$(CLOCK_TREE_SPEF) SDC=$(CLOCK_TREE_SDC) \
                 LIBS="$(CLOCK_TREE_LIBS)" CLOCK_DOMAINS="$(CLOCK_TREE_DOMAINS)" \
                 MAX_LATENCY="$(CLOCK_TREE_MAX_LATENCY)" MAX_SKEW="$(CLOCK_TREE_MAX_SKEW)" \
                 ANNOTATED_NETS=$(CLOCK_TREE_ANNOTATED_NETS)

clock-tree: $(BUILD)/lib/$(SRAM_NAME).lib
	@mkdir -p $(CLOCK_TREE_DIR)
	env $(CLOCK_TREE_ENV) REPORT=$(CLOCK_TREE_DIR)/$(CLOCK_TREE_TOP)_$(CLOCK_TREE_CORNER).rpt \
	  $(CLOCK_TREE_STA) scripts/clock_tree.tcl 2>&1 | tee $(CLOCK_TREE_DIR)/clock_tree.log

# Each bad input must be rejected with the message given. The inputs are the
# final layout's, with a skew limit that no tree meets, a SPEF that is not
# there and a copy of the SPEF without the nets of the tree (clknet_*). The
# skew case asks parasitics on the clock network only, so that it reaches the
# limits whatever other nets lack.
CLOCK_TREE_TEST = $(CLOCK_TREE_DIR)/selftest

# In CI a figure over its limit (exit 1) passes only while signoff/pending
# lists the miss as clock_insertion; a check that cannot run (exit 2) fails.
clock-tree-listed: $(BUILD)/lib/$(SRAM_NAME).lib
	@mkdir -p $(CLOCK_TREE_DIR)
	@status=0; \
	env $(CLOCK_TREE_ENV) REPORT=$(CLOCK_TREE_DIR)/$(CLOCK_TREE_TOP)_$(CLOCK_TREE_CORNER).rpt \
	  $(CLOCK_TREE_STA) scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/clock_tree.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|ERROR|PASS)' $(CLOCK_TREE_DIR)/clock_tree.log; \
	if [ $$status -eq 1 ] && grep -q '^clock_insertion ' signoff/pending; then \
	  echo "clock tree over its limits, listed in signoff/pending as clock_insertion"; \
	elif [ $$status -ne 0 ]; then \
	  echo "clock tree check exit $$status"; exit 1; \
	fi

clock-tree-selftest: $(BUILD)/lib/$(SRAM_NAME).lib
	@mkdir -p $(CLOCK_TREE_TEST)
	@awk '/^\*NAME_MAP/ { mapped = 1 } \
	      mapped && $$2 ~ /^clknet_/ { tree[$$1] = 1 } \
	      /^\*D_NET/ { skip = ($$2 in tree) || $$2 ~ /^clknet_/ } \
	      !skip { print } \
	      /^\*END/ { skip = 0 }' $(CLOCK_TREE_SPEF) > $(CLOCK_TREE_TEST)/no_tree.spef
	@status=0; \
	for case in "tight_skew|FAIL: [^ ]* skew|MAX_SKEW=0.001 ANNOTATED_NETS=clock" \
	            "missing_spef|ERROR: cannot read the spef file|SPEF=$(CLOCK_TREE_TEST)/missing.spef" \
	            "no_tree|ERROR: [0-9]* loaded nets ([1-9][0-9]* of the clock network) lack parasitics|SPEF=$(CLOCK_TREE_TEST)/no_tree.spef"; do \
	  IFS='|' read -r name expect override <<< "$$case"; \
	  log=$(CLOCK_TREE_TEST)/$$name.log; \
	  if env $(CLOCK_TREE_ENV) REPORT=$(CLOCK_TREE_TEST)/$$name.rpt $$override \
	       $(CLOCK_TREE_STA) scripts/clock_tree.tcl > $$log 2>&1; then \
	    echo "PASSED, NOT REJECTED  $$name"; status=1; \
	  elif ! grep -q "^$$expect" $$log; then \
	    echo "REJECTED FOR ANOTHER REASON  $$name (expected $$expect)"; status=1; \
	  else \
	    echo "rejected  $$name: $$(grep -m1 "^$$expect" $$log)"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock tree at the tree step, and clock-pin slew
# ----------------------------------------------------------------------------
.PHONY: clock-tree-cts clock-slew clock-slew-cts clock-slew-selftest

# The tree step writes its netlist and the parasitics of trial routes. The
# estimate leaves the input ports without parasitics, so only the clock
# network must be annotated.
clock-tree-cts: $(BUILD)/lib/$(SRAM_NAME).lib
	$(MAKE) clock-tree $(CTS_CLOCK_ARGS)

CLOCK_SLEW_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(BUILD)/lib/$(SRAM_NAME).lib
CLOCK_SLEW_RUN  = env LIBS="$(CLOCK_SLEW_LIBS)" SDC=$(CLOCK_TREE_SDC) \
                  sta -no_init -no_splash -exit $(if $(THREADS),-threads $(THREADS)) scripts/clock_slew.tcl

clock-slew: $(BUILD)/lib/$(SRAM_NAME).lib
	@mkdir -p $(CLOCK_TREE_DIR)
	env NETLIST=$(BUILD)/final/$(DESIGN_NAME).v SPEF=$(BUILD)/final/$(DESIGN_NAME)_typical.spef \
	  REPORT=$(CLOCK_TREE_DIR)/$(DESIGN_NAME)_slew.rpt $(CLOCK_SLEW_RUN) 2>&1 | tee $(CLOCK_TREE_DIR)/clock_slew.log

clock-slew-cts: $(BUILD)/lib/$(SRAM_NAME).lib
	@mkdir -p $(BUILD)/clocktree_cts
	env NETLIST=$(BUILD)/cts/$(DESIGN_NAME).v SPEF=$(BUILD)/cts/$(DESIGN_NAME)_trial_typical_tt_025C_1v80.spef \
	  REPORT=$(BUILD)/clocktree_cts/$(DESIGN_NAME)_slew.rpt $(CLOCK_SLEW_RUN) 2>&1 | tee $(BUILD)/clocktree_cts/clock_slew.log

# On the tree step's outputs, a limit that no tree meets and a SPEF that is
# not there must each be rejected.
clock-slew-selftest: $(BUILD)/lib/$(SRAM_NAME).lib
	@mkdir -p $(BUILD)/clocktree_cts/selftest
	@status=0; \
	for case in "tight|FAIL: [0-9]* clock pins over|MAX_SLEW=0.001" \
	            "missing_spef|ERROR: cannot read the spef file|SPEF=$(BUILD)/clocktree_cts/selftest/missing.spef"; do \
	  IFS='|' read -r name expect override <<< "$$case"; \
	  log=$(BUILD)/clocktree_cts/selftest/$$name.log; \
	  if env NETLIST=$(BUILD)/cts/$(DESIGN_NAME).v SPEF=$(BUILD)/cts/$(DESIGN_NAME)_trial_typical_tt_025C_1v80.spef \
	       REPORT=$(BUILD)/clocktree_cts/selftest/$$name.rpt $$override $(CLOCK_SLEW_RUN) > $$log 2>&1; then \
	    echo "PASSED, NOT REJECTED  $$name"; status=1; \
	  elif ! grep -q "^$$expect" $$log; then \
	    echo "REJECTED FOR ANOTHER REASON  $$name (expected $$expect)"; status=1; \
	  else \
	    echo "rejected  $$name: $$(grep -m1 "^$$expect" $$log)"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Reset release of the final layout
# ----------------------------------------------------------------------------
.PHONY: reset-release reset-release-selftest

RESET_RELEASE_CORNER  ?= ss_100C_1v60
RESET_RELEASE_TOP     ?= $(DESIGN_NAME)
RESET_RELEASE_NETLIST ?= $(BUILD)/final/$(DESIGN_NAME).v
RESET_RELEASE_SPEF    ?= $(BUILD)/final/$(DESIGN_NAME).spef
RESET_RELEASE_SDC     ?= constraints/rmu_func.sdc
RESET_RELEASE_LIBS    ?= $(SLOW_LIB_FILES)
RESET_RELEASE_DIR     ?= $(BUILD)/resetrelease
RESET_RELEASE_REPORT  ?= $(RESET_RELEASE_DIR)/$(RESET_RELEASE_TOP)_$(RESET_RELEASE_CORNER).rpt
RESET_RELEASE_STA     ?= sta -no_init -no_splash -exit $(if $(THREADS),-threads $(THREADS))

# Synchronizers and period limits are the script's own unless given here.
RESET_RELEASE_ENV = TOP=$(RESET_RELEASE_TOP) CORNER=$(RESET_RELEASE_CORNER) \
                    NETLIST=$(RESET_RELEASE_NETLIST) SPEF=$(RESET_RELEASE_SPEF) SDC=$(RESET_RELEASE_SDC) \
                    LIBS="$(RESET_RELEASE_LIBS)" RESET_SYNCS="$(RESET_RELEASE_SYNCS)" \
                    PERIOD_LIMIT="$(RESET_RELEASE_PERIOD_LIMIT)"

reset-release: $(BUILD)/lib/$(SRAM_NAME).lib
	@mkdir -p $(RESET_RELEASE_DIR)
	env $(RESET_RELEASE_ENV) REPORT=$(RESET_RELEASE_REPORT) \
	  $(RESET_RELEASE_STA) scripts/reset_release.tcl 2>&1 | tee $(RESET_RELEASE_DIR)/reset_release.log

# Each bad input must be rejected with the message and exit status given: a
# period limit that no tree meets, a SPEF that is not there, a synchronizer
# that matches no cell, a first stage that reaches no reset pin, and a copy of
# the SPEF without the nets that the first case lists as the reset trees. The trees of older layouts carry the
# names of synthesis and repair as well as reset_tree_*, so the nets are
# taken from that list and not by name.
RESET_RELEASE_TEST = $(RESET_RELEASE_DIR)/selftest

reset-release-selftest: $(BUILD)/lib/$(SRAM_NAME).lib
	@mkdir -p $(RESET_RELEASE_TEST)
	@set -f; status=0; \
	for case in "tight_period|1|FAIL: [^ ]* release arrives|PERIOD_LIMIT=0.1" \
	            "missing_spef|2|ERROR: cannot read the spef file|SPEF=$(RESET_RELEASE_TEST)/missing.spef" \
	            "no_synchronizer|2|ERROR: no cell matches|RESET_SYNCS=clk_fab=u_clkrst.no_such_stage" \
	            "no_reset_pins|2|ERROR: the clk_fab synchronizer .* reaches no asynchronous reset pin|RESET_SYNCS=clk_fab=u_clkrst.u_a_in_fab_sync.stage1?_DFF_PN0_" \
	            "no_tree|2|ERROR: [1-9][0-9]* nets of the reset trees|SPEF=$(RESET_RELEASE_TEST)/no_tree.spef"; do \
	  IFS='|' read -r name want expect override <<< "$$case"; \
	  log=$(RESET_RELEASE_TEST)/$$name.log; \
	  if [ $$name = no_tree ]; then \
	    nets=$(RESET_RELEASE_TEST)/tight_period_nets.txt; \
	    if [ ! -s $$nets ]; then echo "NO NET LIST FOR  $$name ($$nets)"; status=1; continue; fi; \
	    awk 'FNR == NR { tree[$$1] = 1; next } \
	         /^\*NAME_MAP/ { mapped = 1 } \
	         /^\*PORTS/ || /^\*D_NET/ { mapped = 0 } \
	         mapped && /^\*[0-9]/ { name = $$2; gsub(/\\/, "", name); if (name in tree) index_of[$$1] = 1 } \
	         /^\*D_NET/ { skip = ($$2 in index_of) || ($$2 in tree) } \
	         !skip { print } \
	         /^\*END/ { skip = 0 }' $$nets $(RESET_RELEASE_SPEF) > $(RESET_RELEASE_TEST)/no_tree.spef; \
	  fi; \
	  env $(RESET_RELEASE_ENV) REPORT=$(RESET_RELEASE_TEST)/$$name.rpt $$override \
	    $(RESET_RELEASE_STA) scripts/reset_release.tcl > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ]; then \
	    echo "PASSED, NOT REJECTED  $$name"; status=1; \
	  elif [ $$code -ne $$want ] || ! grep -q "^$$expect" $$log; then \
	    echo "REJECTED FOR ANOTHER REASON  $$name (exit $$code, expected $$want and $$expect)"; status=1; \
	  else \
	    echo "rejected  $$name (exit $$code): $$(grep -m1 "^$$expect" $$log)"; \
	  fi; \
	done; \
	rm -f $(RESET_RELEASE_TEST)/no_tree.spef; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-inputs handoff-selftest

# The views are made from the final stage's files as they stand. These are
# no prerequisites, so that make never starts a layout stage here; a file
# that is missing stops the target instead.
HANDOFF       = $(BUILD)/handoff
HANDOFF_WORK  = $(BUILD)/handoff_work
HANDOFF_FINAL = $(BUILD)/final
HANDOFF_RUN  ?=
HANDOFF_STA   = sta -no_init -no_splash -exit $(if $(THREADS),-threads $(THREADS))

handoff_spef = $(HANDOFF_FINAL)/$(DESIGN_NAME)$(if $(filter $(word 1,$(CORNERS)),$(1)),,_$(1)).spef
HANDOFF_FROM = $(foreach kind,odb def gds v,$(HANDOFF_FINAL)/$(DESIGN_NAME).$(kind)) \
               $(foreach corner,$(CORNERS),$(call handoff_spef,$(corner)))

HANDOFF_SPEF     = $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_MODELS   = $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_TOP_SDC  = $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN_NAME)_top_$(corner).sdc)
HANDOFF_MODE_SDC = $(foreach mode,$(TIMING_MODES),$(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_LAYOUT   = $(HANDOFF)/$(DESIGN_NAME)_physical.v $(HANDOFF)/$(DESIGN_NAME).v \
                   $(HANDOFF_WORK)/$(DESIGN_NAME)_abstract.lef $(HANDOFF_WORK)/cells.txt $(HANDOFF_WORK)/supply_straps.txt
HANDOFF_VIEWS    = $(HANDOFF)/$(DESIGN_NAME).gds $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF_LAYOUT) \
                   $(HANDOFF_SPEF) $(HANDOFF_MODE_SDC) $(HANDOFF_MODELS) $(HANDOFF_TOP_SDC)

# A step that fails names its view and the first error in its log.
define handoff_step
@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
@echo "handoff: $(notdir $@)"
@$(1) > $(2) 2>&1 || { echo "FAIL: $(notdir $@) not built: $$(grep -m1 -E '^(ERROR|Error|\[ERROR)' $(2) || tail -n 1 $(2)) (log $(2))"; exit 1; }
endef

handoff-inputs:
	@status=0; \
	for file in $(HANDOFF_FROM); do \
	  [ -r $$file ] || { echo "ERROR: missing $$file, which the final stage writes"; status=1; }; \
	done; \
	exit $$status

$(HANDOFF_WORK)/final.sha: handoff-inputs FORCE
	$(call stamp,$(HANDOFF_FROM),$(CORNERS))

# The run's name goes into the latency comments only.
$(HANDOFF_WORK)/run.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(HANDOFF_RUN)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# GDS and parasitics as the final stage wrote them
$(HANDOFF)/$(DESIGN_NAME).gds: $(HANDOFF_WORK)/final.sha
	$(call handoff_step,cp $(HANDOFF_FINAL)/$(DESIGN_NAME).gds $@,$(HANDOFF_WORK)/copy.log)

$(HANDOFF_SPEF): $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(HANDOFF_WORK)/final.sha
	$(call handoff_step,cp $(call handoff_spef,$*) $@,$(HANDOFF_WORK)/copy.log)

# Abstract, netlists and the layout's own counts
$(HANDOFF_LAYOUT) &: $(HANDOFF_WORK)/final.sha flow/handoff.tcl
	$(call handoff_step,env RESULTS_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) ODB_FILE=$(HANDOFF_FINAL)/$(DESIGN_NAME).odb \
	  $(PNR) flow/handoff.tcl,$(HANDOFF_WORK)/layout.log)

$(HANDOFF)/$(DESIGN_NAME).lef: $(HANDOFF_WORK)/$(DESIGN_NAME)_abstract.lef scripts/abstract_lef.py
	$(call handoff_step,$(PYTHON) scripts/abstract_lef.py --abstract $< --def $(HANDOFF_FINAL)/$(DESIGN_NAME).def --out $@,$(HANDOFF_WORK)/abstract.log)

# The timer reads the final stage's own netlist, which keeps the taps and
# diodes that the SPEF names and has no supply ports.
HANDOFF_TIMING_NETLIST = $(HANDOFF_FINAL)/$(DESIGN_NAME).v

# Constraints of each mode, written flat at the slow corner
$(HANDOFF_MODE_SDC): $(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(HANDOFF)/$(DESIGN_NAME)_$(word 1,$(CORNERS)).spef \
    flow/handoff_sdc.tcl $(SDC_FILES) $(BUILD)/lib/$(SRAM_NAME).lib
	$(call handoff_step,env HANDOFF_LIBS="$(SLOW_LIB_FILES)" HANDOFF_NETLIST=$(HANDOFF_TIMING_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN_NAME)_$(word 1,$(CORNERS)).spef HANDOFF_MODE_SDC=constraints/$(DESIGN_NAME)_$*.sdc \
	  HANDOFF_OUT=$@ $(HANDOFF_STA) flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

# Liberty model, clock latency and the top's constraints of each corner, in
# a timer session of its own
$(HANDOFF_MODELS): $(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF)/$(DESIGN_NAME)_func.sdc $(HANDOFF)/$(DESIGN_NAME)_%.spef \
    flow/handoff_models.tcl $(HANDOFF_WORK)/run.txt
	$(call handoff_step,env HANDOFF_CORNER=$* HANDOFF_LIBS="$(call corner_libs,$*)" \
	  HANDOFF_NETLIST=$(HANDOFF_TIMING_NETLIST) HANDOFF_SDC=$(HANDOFF)/$(DESIGN_NAME)_func.sdc \
	  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN_NAME)_$*.spef HANDOFF_LIB=$@ HANDOFF_TOP_SDC=$(HANDOFF)/$(DESIGN_NAME)_top_$*.sdc \
	  WORK_DIR=$(HANDOFF_WORK) HANDOFF_RUN="$(HANDOFF_RUN)" \
	  HANDOFF_LAYOUT="$(DESIGN_NAME).odb sha256 $$(grep ' $(HANDOFF_FINAL)/$(DESIGN_NAME).odb$$' $(HANDOFF_WORK)/final.sha | cut -c1-12)" \
	  $(HANDOFF_STA) flow/handoff_models.tcl,$(HANDOFF_WORK)/models_$*.log)

$(HANDOFF_TOP_SDC): $(HANDOFF)/$(DESIGN_NAME)_top_%.sdc: $(HANDOFF)/$(DESIGN_NAME)_%.lib ;

# ----------------------------------------------------------------------------
# Reading the views back
# ----------------------------------------------------------------------------
# Each view is read by a tool other than its writer. A check passes only on
# exit 0 with its PASS line.
handoff_read_gds      = $(PYTHON_EXE) scripts/read_gds.py --gds $(1) --lef $(2)
handoff_read_abstract = env BLOCK_LEF=$(1) BLOCK_LIBS="$(2)" DEF_FILE=$(HANDOFF_FINAL)/$(DESIGN_NAME).def \
                        STRAPS_FILE=$(HANDOFF_WORK)/supply_straps.txt TOP_NETLIST=tests/cases/handoff_top.v \
                        CELL_LIBS="$(foreach corner,$(CORNERS),$(firstword $(call corner_libs,$(corner))))" \
                        $(OPENROAD) scripts/read_abstract.tcl
handoff_read_netlist  = env NETLIST=$(1) KIND=$(2) LIBS="$(SLOW_LIB_FILES)" CELLS_FILE=$(HANDOFF_WORK)/cells.txt \
                        BLOCK_LEF=$(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF_STA) scripts/read_netlists.tcl
handoff_read_sdc      = env SDC=$(1) CLOCKS=$(2) NETLIST=$(HANDOFF)/$(DESIGN_NAME).v LEFS="$(LEF_FILES)" \
                        LIBS="$(SLOW_LIB_FILES)" DOMAINS="clk_fab clk_a clk_b" $(OPENROAD) scripts/read_sdc.tcl

HANDOFF_READ = $(HANDOFF_WORK)/read

handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_READ)
	@status=0; \
	check() { \
	  name=$$1; shift; log=$(HANDOFF_READ)/$$name.log; \
	  if "$$@" > $$log 2>&1 && grep -q '^PASS' $$log; then \
	    grep -m1 '^PASS' $$log; \
	  else \
	    echo "$$(grep -m1 -E '^(FAIL|ERROR)' $$log || echo "FAIL: $$name ended without a verdict: $$(tail -n 1 $$log)")"; status=1; \
	  fi; \
	}; \
	check gds $(call handoff_read_gds,$(HANDOFF)/$(DESIGN_NAME).gds,$(HANDOFF)/$(DESIGN_NAME).lef); \
	check abstract $(call handoff_read_abstract,$(HANDOFF)/$(DESIGN_NAME).lef,$(HANDOFF_MODELS)); \
	check netlist $(call handoff_read_netlist,$(HANDOFF)/$(DESIGN_NAME).v,plain); \
	check netlist_physical $(call handoff_read_netlist,$(HANDOFF)/$(DESIGN_NAME)_physical.v,physical); \
	$(foreach sdc,$(HANDOFF_MODE_SDC),check $(notdir $(basename $(sdc))) $(call handoff_read_sdc,$(sdc),propagated);) \
	$(foreach sdc,$(HANDOFF_TOP_SDC),check $(notdir $(basename $(sdc))) $(call handoff_read_sdc,$(sdc),ideal);) \
	exit $$status

# Each bad input must be rejected with the message given: the abstract as
# the layout tool wrote it, which blocks the notch, an abstract one micron
# too high, the slow model in place of the fast one, a final folder without
# the fast SPEF, the full netlist in place of the plain one, a mode's own
# constraints in place of the top's, and constraints naming a pin that the
# netlist lacks.
HANDOFF_TEST = $(HANDOFF_WORK)/selftest
HANDOFF_FAST = $(word 3,$(CORNERS))

handoff-selftest: handoff
	@mkdir -p $(HANDOFF_TEST)/final
	@awk '$$1 == "SIZE" { $$4 = $$4 + 1 } { print }' $(HANDOFF)/$(DESIGN_NAME).lef > $(HANDOFF_TEST)/tall.lef
	@cp $(HANDOFF)/$(DESIGN_NAME)_$(word 1,$(CORNERS)).lib $(HANDOFF_TEST)/$(DESIGN_NAME)_$(HANDOFF_FAST).lib
	@rm -f $(HANDOFF_TEST)/final/*
	@for file in $(filter-out $(call handoff_spef,$(HANDOFF_FAST)),$(HANDOFF_FROM)); do ln -s $(abspath $$file) $(HANDOFF_TEST)/final/; done
	@status=0; \
	reject() { \
	  name=$$1; expect=$$2; shift 2; log=$(HANDOFF_TEST)/$$name.log; \
	  if "$$@" > $$log 2>&1; then \
	    echo "PASSED, NOT REJECTED  $$name"; status=1; \
	  elif ! grep -q "^$$expect" $$log; then \
	    echo "REJECTED FOR ANOTHER REASON  $$name (expected $$expect): $$(head -n 1 $$log)"; status=1; \
	  else \
	    echo "rejected  $$name: $$(grep -m1 "^$$expect" $$log)"; \
	  fi; \
	}; \
	reject notch_blocked "FAIL: a blockage on .* reaches into the notch" \
	  $(call handoff_read_abstract,$(HANDOFF_WORK)/$(DESIGN_NAME)_abstract.lef,$(HANDOFF_MODELS)); \
	reject tall_abstract "FAIL: LEF size" \
	  $(call handoff_read_gds,$(HANDOFF)/$(DESIGN_NAME).gds,$(HANDOFF_TEST)/tall.lef); \
	reject slow_as_fast "FAIL: $(DESIGN_NAME)_$(HANDOFF_FAST).lib is characterized at" \
	  $(call handoff_read_abstract,$(HANDOFF)/$(DESIGN_NAME).lef,$(filter-out %_$(HANDOFF_FAST).lib,$(HANDOFF_MODELS)) $(HANDOFF_TEST)/$(DESIGN_NAME)_$(HANDOFF_FAST).lib); \
	reject missing_spef "ERROR: missing .*_$(HANDOFF_FAST).spef" \
	  $(MAKE) --no-print-directory handoff-inputs HANDOFF_FINAL=$(HANDOFF_TEST)/final; \
	reject physical_as_plain "FAIL: $(DESIGN_NAME)_physical.v: linking says" \
	  $(call handoff_read_netlist,$(HANDOFF)/$(DESIGN_NAME)_physical.v,plain); \
	reject mode_as_top "FAIL: $(DESIGN_NAME)_func.sdc: clk_fab is propagated, not ideal" \
	  $(call handoff_read_sdc,$(HANDOFF)/$(DESIGN_NAME)_func.sdc,ideal); \
	reject unmatched_pin "FAIL: handoff_bad_unmatched.sdc: .*pin 'u_compare.no_such_register/D' not found" \
	  $(call handoff_read_sdc,tests/cases/handoff_bad_unmatched.sdc,propagated); \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Function checks first, since they need no layout, with the bench at the
# other channel counts, then the flow through the tree step, the early
# sign-off on the placed DEF, the floorplan checks, and the netlist and clock
# checks of the tree step's netlist. Routing (about 45 minutes at eight
# threads) is left to make final and make signoff, so that CI stays near half
# an hour; the layout gate's self-test still runs here.
CTS_NETLIST    = $(BUILD)/cts/$(DESIGN_NAME).v
CTS_CLOCK_ARGS = CLOCK_TREE_NETLIST=$(CTS_NETLIST) \
                 CLOCK_TREE_SPEF=$(BUILD)/cts/$(DESIGN_NAME)_trial_$(CLOCK_TREE_CORNER).spef \
                 CLOCK_TREE_DIR=$(BUILD)/clocktree_cts CLOCK_TREE_ANNOTATED_NETS=clock

ci:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff_function
	$(MAKE) sim-channels sim-channels-selftest unit-release unit-stop unit-clear
	$(MAKE) reset-crossings reset-crossings-selftest
	$(MAKE) cts
	$(MAKE) early check-floorplan check-floorplan-selftest utilization
	$(MAKE) flow-gate-selftest metal-holes-selftest
	$(MAKE) gatesim-selftest scan-sim xcheck NETLIST=$(CTS_NETLIST) SCAN_LIST=$(BUILD)/place/$(DESIGN_NAME)_scan.txt
	$(MAKE) equiv equiv-selftest NETLIST=$(CTS_NETLIST)
	$(MAKE) clock-tree-listed clock-tree-selftest $(CTS_CLOCK_ARGS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole level from the sources to GDS, the sign-off run and the
# project's own checks of the final layout.
# A failing check of the project's own does not stop the others or the
# sign-off run, so that every figure is written; the target fails at the end.
# The run's figures go to runs/signoff.csv, which its record check compares
# with the next run's.
OWN_CHECKS = check-floorplan utilization flow-gate clock-tree clock-slew reset-release scan-sim xcheck

signoff:
	$(MAKE) final
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check NETLIST=$(BUILD)/final/$(DESIGN_NAME).v || { echo "own check $$check failed"; status=1; }; \
	done; \
	signoff run signoff/$(DESIGN_NAME).toml --record || status=1; \
	exit $$status
