# ============================================================================
# tools.mk
# Command lines of synthesis, layout and equivalence
# ============================================================================

THREADS ?= 8
BUILD   ?= build

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Reads the sources named in design.json and writes build/synth/rmu.v.
SYNTH         = gatesyn tools/synth.tcl design.json $(BUILD)/synth $(THREADS)
SYNTH_NETLIST = $(BUILD)/synth/rmu.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Both take an OpenROAD Tcl script as their last word.
PNR      = laypnr -threads $(THREADS) -no_init -no_splash -exit

# Tool commands that the flow scripts call by hook name
export LAYOUT_HOOKS = tools/layout_hooks.tcl
OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference is the RTL as word-level cells. EQUIV takes a job file, which
# must carry its own thread count (threads: $(THREADS)).
CELL_LIB  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_REF = gatesyn ref --threads $(THREADS) --top rmu --lib $(CELL_LIB) --lib $(SRAM_LIB)
EQUIV     = eqcheck --config
