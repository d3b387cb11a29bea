# ============================================================================
# Makefile
# Synthesis, floorplan and placement of the RMU
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD  ?= build
PYTHON ?= python3

# ----------------------------------------------------------------------------
# Tool commands and settings
# ----------------------------------------------------------------------------
-include tools/tools.mk
ifeq ($(wildcard tools/tools.mk),)
-include build/pd/tools.mk
endif
-include tools/sim.mk
-include model/model.mk

include flow/config.mk

export NUM_CORES = $(THREADS)

RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES    := $(wildcard constraints/*.sdc)
LEF_FILES     = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: ci synth floorplan place early check-floorplan check-floorplan-selftest \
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
PLACE_INPUTS = $(BUILD)/floorplan/$(DESIGN_NAME).odb flow/place.tcl flow/scan_stitch.tcl flow/config.mk \
               $(SLOW_LIB_FILES) $(SDC_FILE) $(SDC_FILES)

place: $(BUILD)/place/$(DESIGN_NAME).odb

$(BUILD)/place/inputs.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR))

$(BUILD)/place/$(DESIGN_NAME).odb: $(BUILD)/place/inputs.sha
	RESULTS_DIR=$(BUILD)/place ODB_FILE=$(BUILD)/floorplan/$(DESIGN_NAME).odb \
	  $(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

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

picture: $(BUILD)/place/$(DESIGN_NAME).png

$(BUILD)/place/$(DESIGN_NAME).png: $(BUILD)/place/$(DESIGN_NAME).odb scripts/picture.tcl
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/picture.tcl 2>&1 | tee $(BUILD)/place/picture.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Function checks first, since they need no layout, then the flow through
# placement, the early sign-off on the placed DEF and the floorplan rules.
ci:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff_function
	$(MAKE) place
	$(MAKE) early check-floorplan check-floorplan-selftest utilization
