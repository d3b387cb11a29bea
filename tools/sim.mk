# ============================================================================
# sim.mk
# Testbench runs in Verilator and Poppy
# ============================================================================

SIM_DIR      ?= build/tb
SIM_JOBS     ?= 2
PYTHON       ?= python3
VERILATOR    ?= verilator
POPPY        ?= poppy
SIM_SEED     ?= 1
RANDOM_SEEDS ?= 1 2 3

SIM_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH    := tb/rmu_tb.sv
SIM_MACROS   := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_DEFINES  := -DFUNCTIONAL -DUNIT_DELAY=
SIM_SOURCES  := $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH)
SIM_PERIOD   := +period_ns=10

SIM_TESTS    := workload reset_fab reset_a reset_b reset_min clock_stop \
                mismatch autoclose wrap backpressure axi_errors reset_pipeline \
                stop_order_a stop_order_fab restart_point

# ============================================================================
# Vectors
# ============================================================================

.PHONY: vectors
vectors:
	$(PYTHON) model/rmu_model.py --write tests/cases

# ============================================================================
# Verilator, built and run as sign-off does
# ============================================================================

SIM_BINARY := $(SIM_DIR)/verilator/Vrmu_tb

# Verilator makes only the last level of --Mdir, so the folder is made first
$(SIM_BINARY): $(SIM_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  $(SIM_DEFINES) --top-module rmu_tb -j $(SIM_JOBS) --threads 1 \
	  --Mdir $(SIM_DIR)/verilator -o Vrmu_tb $(SIM_SOURCES)

.PHONY: sim-build
sim-build: $(SIM_BINARY)

# make sim-run TEST=workload
.PHONY: sim-run
sim-run: $(SIM_BINARY)
	$(SIM_BINARY) +test=$(TEST) $(SIM_PERIOD) | tee $(SIM_DIR)/$(TEST).log

.PHONY: sim
sim: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/logs
	@for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) +test=$$test $(SIM_PERIOD) > $(SIM_DIR)/logs/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf "%-16s %6.2f s  %s\n" $$test $$(echo "$$end - $$start" | bc) "$$(grep -E '^BENCH|Aborting' $(SIM_DIR)/logs/$$test.log | tail -n 1)"; \
	done

# Random initial state of every variable in the design and the bench
SIM_RANDOM_BINARY := $(SIM_DIR)/verilator-random/Vrmu_tb

$(SIM_RANDOM_BINARY): $(SIM_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique \
	  $(SIM_DEFINES) --top-module rmu_tb -j $(SIM_JOBS) --threads 1 \
	  --Mdir $(SIM_DIR)/verilator-random -o Vrmu_tb $(SIM_SOURCES)

.PHONY: sim-random
sim-random: $(SIM_RANDOM_BINARY)
	@mkdir -p $(SIM_DIR)/logs
	@for seed in $(RANDOM_SEEDS); do \
	  $(SIM_RANDOM_BINARY) +test=reset_min $(SIM_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(SIM_DIR)/logs/reset_min-random-$$seed.log 2>&1; \
	  echo "reset_min seed $$seed: $$(grep -E '^BENCH|Aborting' $(SIM_DIR)/logs/reset_min-random-$$seed.log | tail -n 1)"; \
	done

# ============================================================================
# Poppy, four states, and from a random two-state start of the design
# ============================================================================

$(SIM_DIR)/poppy.f: design.json
	@mkdir -p $(SIM_DIR)
	@printf "%s\n" $(SIM_DEFINES) $(SIM_SOURCES) > $@

# make poppy TEST=reset_min
.PHONY: poppy
poppy: $(SIM_DIR)/poppy.f
	$(POPPY) sim -f $(SIM_DIR)/poppy.f --top rmu_tb --seed $(SIM_SEED) \
	  --cache $(SIM_DIR)/poppy-cache +test=$(TEST) $(SIM_PERIOD) | tee $(SIM_DIR)/poppy-$(TEST).log

# A failed assertion in the RTL exits 1 after BENCH PASS, so the exit code
# is judged as well
.PHONY: poppy-all
poppy-all: $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/logs
	@status=0; \
	for test in $(SIM_TESTS); do \
	  rc=0; \
	  $(POPPY) sim -f $(SIM_DIR)/poppy.f --top rmu_tb --seed $(SIM_SEED) \
	    --cache $(SIM_DIR)/poppy-cache +test=$$test $(SIM_PERIOD) > $(SIM_DIR)/logs/poppy-$$test.log 2>&1 || rc=$$?; \
	  result=$$(grep -E '^BENCH' $(SIM_DIR)/logs/poppy-$$test.log | tail -n 1); \
	  echo "$$test: $${result:-no bench result}, exit $$rc"; \
	  if [ $$rc -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then \
	    status=1; grep -E '^ERROR' $(SIM_DIR)/logs/poppy-$$test.log | head -n 3 | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$status

.PHONY: poppy-random
poppy-random: $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/logs
	@for seed in $(RANDOM_SEEDS); do \
	  $(POPPY) sim -f $(SIM_DIR)/poppy.f --top rmu_tb --seed $$seed \
	    --two-state=random:$$seed --two-state-module rmu \
	    --cache $(SIM_DIR)/poppy-cache +test=reset_min $(SIM_PERIOD) \
	    > $(SIM_DIR)/logs/poppy-reset_min-random-$$seed.log 2>&1; \
	  echo "reset_min random start $$seed: $$(grep -E '^BENCH' $(SIM_DIR)/logs/poppy-reset_min-random-$$seed.log | tail -n 1)"; \
	done

# ============================================================================
# Poppy at other channel counts, each with the model's vectors for its N and P
# ============================================================================

SIM_CHANNELS           ?= 2 4 5
SIM_CHANNEL_TESTS      ?= $(SIM_TESTS)
SIM_CHANNEL_DIR        ?= $(SIM_DIR)/channels
SIM_CHANNEL_MODEL_ARGS ?=

# Listed misses, as N:run. A listed run that passes fails the target, so that
# the list is kept short. None is listed.
SIM_CHANNEL_MISSES     ?=

# A run passes on exit 0 with BENCH PASS as its last bench line
.PHONY: sim-channels
sim-channels: $(SIM_DIR)/poppy.f
	@status=0; \
	for channels in $(SIM_CHANNELS); do \
	  dir=$(SIM_CHANNEL_DIR)/n$$channels; \
	  mkdir -p $$dir/cases; \
	  if ! $(PYTHON) model/rmu_model.py --channels $$channels $(SIM_CHANNEL_MODEL_ARGS) \
	         --write $$dir/cases > $$dir/model.log 2>&1; then \
	    echo "N $$channels: no vectors, see $$dir/model.log"; status=1; continue; \
	  fi; \
	  for test in $(SIM_CHANNEL_TESTS); do \
	    rc=0; \
	    $(POPPY) sim -f $(SIM_DIR)/poppy.f -DRMU_CHANNELS=$$channels --top rmu_tb --seed $(SIM_SEED) \
	      --cache $(SIM_DIR)/poppy-cache +test=$$test +vectors=$$dir/cases $(SIM_PERIOD) \
	      > $$dir/$$test.log 2>&1 || rc=$$?; \
	    result=$$(grep -E '^BENCH' $$dir/$$test.log | tail -n 1); \
	    if [ $$rc -eq 0 ] && [ "$$result" = "BENCH PASS" ]; then verdict=pass; else verdict=fail; fi; \
	    case " $(SIM_CHANNEL_MISSES) " in \
	      *" $$channels:$$test "*) listed=1 ;; \
	      *) listed=0 ;; \
	    esac; \
	    if [ $$verdict = fail ] && [ $$listed = 1 ]; then note="listed miss"; \
	    elif [ $$verdict = fail ]; then note="FAIL"; status=1; \
	    elif [ $$listed = 1 ]; then note="FAIL, listed as a miss but passes"; status=1; \
	    else note="pass"; fi; \
	    echo "N $$channels $$test: $$note, $${result:-no bench result}, exit $$rc"; \
	    if [ $$verdict = fail ]; then grep -E '^ERROR' $$dir/$$test.log | head -n 3 | sed 's/^/  /'; fi; \
	  done; \
	done; \
	exit $$status

# Vectors written for P = 170 must stop the two-channel bench
.PHONY: sim-channels-selftest
sim-channels-selftest: $(SIM_DIR)/poppy.f
	@log=$(SIM_DIR)/channels-selftest.log; \
	if $(MAKE) --no-print-directory sim-channels SIM_CHANNELS=2 SIM_CHANNEL_TESTS=autoclose \
	     SIM_CHANNEL_DIR=$(SIM_DIR)/channels-selftest SIM_CHANNEL_MODEL_ARGS="--partition 170" \
	     > $$log 2>&1; then \
	  echo "PASSED, NOT REJECTED  vectors for P 170 at N 2"; exit 1; \
	elif ! grep -q 'written for N 2 and P 170' $(SIM_DIR)/channels-selftest/n2/autoclose.log; then \
	  echo "REJECTED FOR ANOTHER REASON  vectors for P 170 at N 2, see $$log"; exit 1; \
	else \
	  echo "rejected  vectors for P 170 at N 2: $$(grep -m1 'written for N 2' $(SIM_DIR)/channels-selftest/n2/autoclose.log)"; \
	fi

# ============================================================================
# Unit testbench of the release block, in Verilator with assertions and Poppy
# ============================================================================

# Only the release files of the design list are read, because the others
# need the cell models. UNIT_RELEASE_RTL_DIR points the run at a changed copy.
UNIT_RELEASE_RTL_DIR ?= rtl
UNIT_RELEASE_DIR     ?= $(SIM_DIR)/unit-release
UNIT_RELEASE_SEEDS   ?= 1 2 3
UNIT_RELEASE_RTL     := $(patsubst rtl/%,$(UNIT_RELEASE_RTL_DIR)/%, \
                          $(filter rtl/rmu_release_queue_checks.sv rtl/rmu_release.sv,$(SIM_RTL)))
UNIT_RELEASE_SOURCES := $(UNIT_RELEASE_RTL) verif/rmu_release_tb.sv
UNIT_RELEASE_BINARY  := $(UNIT_RELEASE_DIR)/verilator/Vrmu_release_tb

$(UNIT_RELEASE_BINARY): $(UNIT_RELEASE_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rmu_release_tb -j $(SIM_JOBS) --threads 1 \
	  --Mdir $(@D) -o Vrmu_release_tb $(UNIT_RELEASE_SOURCES)

$(UNIT_RELEASE_DIR)/poppy.f: $(UNIT_RELEASE_SOURCES)
	@mkdir -p $(@D)
	@printf "%s\n" $(UNIT_RELEASE_SOURCES) > $@

# The error limit is raised so that the bench reaches its summary line.
# Verilator then exits 0 after an error, so its log is searched as well.
.PHONY: unit-release
unit-release: $(UNIT_RELEASE_BINARY) $(UNIT_RELEASE_DIR)/poppy.f
	@status=0; \
	for seed in $(UNIT_RELEASE_SEEDS); do \
	  log=$(UNIT_RELEASE_DIR)/verilator-$$seed.log; rc=0; \
	  $(UNIT_RELEASE_BINARY) +verilator+seed+$$seed +verilator+error+limit+1000000 > $$log 2>&1 || rc=$$?; \
	  result=$$(grep -E '^BENCH' $$log | tail -n 1); \
	  echo "verilator seed $$seed: $${result:-no bench result}, exit $$rc"; \
	  if [ $$rc -ne 0 ] || [ "$$result" != "BENCH PASS" ] || grep -q '%Error' $$log; then \
	    status=1; grep -E '%Error' $$log | head -n 3 | sed 's/^/  /'; \
	  fi; \
	  log=$(UNIT_RELEASE_DIR)/poppy-$$seed.log; rc=0; \
	  $(POPPY) sim -f $(UNIT_RELEASE_DIR)/poppy.f --top rmu_release_tb --seed $$seed \
	    --cache $(UNIT_RELEASE_DIR)/poppy-cache > $$log 2>&1 || rc=$$?; \
	  result=$$(grep -E '^BENCH' $$log | tail -n 1); \
	  echo "poppy seed $$seed: $${result:-no bench result}, exit $$rc"; \
	  if [ $$rc -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then \
	    status=1; grep -E '^ERROR' $$log | head -n 3 | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Directed testbench of counter events around a clk_fab stop, in Verilator
# with assertions and Poppy
# ============================================================================

# The design list and RTL are read from UNIT_STOP_RTL_ROOT, so the run can be
# pointed at another copy of the repository. The list file is rewritten only
# when it changes, which rebuilds the bench when the root is switched.
# RMU_INTERNAL_PROBES turns on the checks that read inside the design, which
# sign-off's flat netlist leaves out. Both simulators take it from the list.
UNIT_STOP_RTL_ROOT ?= $(CURDIR)
UNIT_STOP_DIR      ?= $(SIM_DIR)/unit-stop
UNIT_STOP_DEFINES  := $(SIM_DEFINES) -DRMU_INTERNAL_PROBES
UNIT_STOP_RTL      := $(addprefix $(UNIT_STOP_RTL_ROOT)/,$(shell $(PYTHON) -c \
                        'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                        $(UNIT_STOP_RTL_ROOT)/design.json))
UNIT_STOP_SOURCES  := $(SIM_CELLS) $(SIM_MACROS) $(UNIT_STOP_RTL) verif/rmu_stop_events_tb.sv
UNIT_STOP_LIST     := $(UNIT_STOP_DIR)/sources.f
UNIT_STOP_BINARY   := $(UNIT_STOP_DIR)/verilator/Vrmu_stop_events_tb

$(UNIT_STOP_LIST): FORCE
	@mkdir -p $(@D)
	@printf "%s\n" $(UNIT_STOP_DEFINES) $(UNIT_STOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(UNIT_STOP_BINARY): $(UNIT_STOP_LIST) $(UNIT_STOP_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  -f $(UNIT_STOP_LIST) --top-module rmu_stop_events_tb -j $(SIM_JOBS) --threads 1 \
	  --Mdir $(@D) -o Vrmu_stop_events_tb

# As in unit-release, Verilator runs on past an error, so its log is searched
.PHONY: unit-stop
unit-stop: $(UNIT_STOP_BINARY) $(UNIT_STOP_LIST)
	@echo "RTL from $(UNIT_STOP_RTL_ROOT)"
	@status=0; \
	log=$(UNIT_STOP_DIR)/verilator.log; rc=0; \
	$(UNIT_STOP_BINARY) +verilator+error+limit+1000000 > $$log 2>&1 || rc=$$?; \
	result=$$(grep -E '^BENCH' $$log | tail -n 1); \
	echo "verilator: $${result:-no bench result}, exit $$rc"; \
	if [ $$rc -ne 0 ] || [ "$$result" != "BENCH PASS" ] || grep -q '%Error' $$log; then \
	  status=1; grep -E '%Error' $$log | head -n 6 | sed 's/^/  /'; \
	fi; \
	log=$(UNIT_STOP_DIR)/poppy.log; rc=0; \
	$(POPPY) sim -f $(UNIT_STOP_LIST) --top rmu_stop_events_tb --seed $(SIM_SEED) \
	  --threads 1 --build-threads $(SIM_JOBS) \
	  --cache $(UNIT_STOP_DIR)/poppy-cache > $$log 2>&1 || rc=$$?; \
	result=$$(grep -E '^BENCH' $$log | tail -n 1); \
	echo "poppy: $${result:-no bench result}, exit $$rc"; \
	if [ $$rc -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then \
	  status=1; grep -E '^ERROR' $$log | head -n 6 | sed 's/^/  /'; \
	fi; \
	exit $$status

# ============================================================================
# Directed testbench of crossing free counts across intake resets with
# clk_fab stopped, in Verilator with assertions and Poppy
# ============================================================================

# Set up as unit-stop, with the design list and RTL read from
# UNIT_CLEAR_RTL_ROOT and the internal checks on
UNIT_CLEAR_RTL_ROOT ?= $(CURDIR)
UNIT_CLEAR_DIR      ?= $(SIM_DIR)/unit-clear
UNIT_CLEAR_DEFINES  := $(SIM_DEFINES) -DRMU_INTERNAL_PROBES
UNIT_CLEAR_RTL      := $(addprefix $(UNIT_CLEAR_RTL_ROOT)/,$(shell $(PYTHON) -c \
                         'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                         $(UNIT_CLEAR_RTL_ROOT)/design.json))
UNIT_CLEAR_SOURCES  := $(SIM_CELLS) $(SIM_MACROS) $(UNIT_CLEAR_RTL) verif/rmu_clear_order_tb.sv
UNIT_CLEAR_LIST     := $(UNIT_CLEAR_DIR)/sources.f
UNIT_CLEAR_BINARY   := $(UNIT_CLEAR_DIR)/verilator/Vrmu_clear_order_tb

$(UNIT_CLEAR_LIST): FORCE
	@mkdir -p $(@D)
	@printf "%s\n" $(UNIT_CLEAR_DEFINES) $(UNIT_CLEAR_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(UNIT_CLEAR_BINARY): $(UNIT_CLEAR_LIST) $(UNIT_CLEAR_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  -f $(UNIT_CLEAR_LIST) --top-module rmu_clear_order_tb -j $(SIM_JOBS) --threads 1 \
	  --Mdir $(@D) -o Vrmu_clear_order_tb

# Verilator runs on past an error, so its log is searched as well
.PHONY: unit-clear
unit-clear: $(UNIT_CLEAR_BINARY) $(UNIT_CLEAR_LIST)
	@echo "RTL from $(UNIT_CLEAR_RTL_ROOT)"
	@status=0; \
	log=$(UNIT_CLEAR_DIR)/verilator.log; rc=0; \
	$(UNIT_CLEAR_BINARY) +verilator+error+limit+1000000 > $$log 2>&1 || rc=$$?; \
	result=$$(grep -E '^BENCH' $$log | tail -n 1); \
	echo "verilator: $${result:-no bench result}, exit $$rc"; \
	if [ $$rc -ne 0 ] || [ "$$result" != "BENCH PASS" ] || grep -q '%Error' $$log; then \
	  status=1; grep -E '%Error' $$log | head -n 6 | sed 's/^/  /'; \
	fi; \
	log=$(UNIT_CLEAR_DIR)/poppy.log; rc=0; \
	$(POPPY) sim -f $(UNIT_CLEAR_LIST) --top rmu_clear_order_tb --seed $(SIM_SEED) \
	  --threads 1 --build-threads $(SIM_JOBS) \
	  --cache $(UNIT_CLEAR_DIR)/poppy-cache > $$log 2>&1 || rc=$$?; \
	result=$$(grep -E '^BENCH' $$log | tail -n 1); \
	echo "poppy: $${result:-no bench result}, exit $$rc"; \
	if [ $$rc -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then \
	  status=1; grep -E '^ERROR' $$log | head -n 6 | sed 's/^/  /'; \
	fi; \
	exit $$status
