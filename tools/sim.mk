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
                mismatch autoclose wrap backpressure axi_errors reset_pipeline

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

$(SIM_BINARY): $(SIM_SOURCES)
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

.PHONY: poppy-all
poppy-all: $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/logs
	@for test in $(SIM_TESTS); do \
	  $(POPPY) sim -f $(SIM_DIR)/poppy.f --top rmu_tb --seed $(SIM_SEED) \
	    --cache $(SIM_DIR)/poppy-cache +test=$$test $(SIM_PERIOD) > $(SIM_DIR)/logs/poppy-$$test.log 2>&1; \
	  echo "$$test: $$(grep -E '^BENCH' $(SIM_DIR)/logs/poppy-$$test.log | tail -n 1)"; \
	done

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
