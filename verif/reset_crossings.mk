# ============================================================================
# reset_crossings.mk
# Reset-domain crossing check of the RTL
# ============================================================================

PYTHON ?= python3
BUILD  ?= build

# RDC_ROOT may name another checkout, whose design.json and RTL are read.
RDC_ROOT        ?= .
RDC_BUILD       ?= $(BUILD)/rdc
RDC_SYNC        ?= rmu_sync rmu_reset_sync
RDC_SRAM_VIEW   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RDC_CELL_VIEW   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
RESET_CROSSINGS  = $(PYTHON) scripts/reset_crossings.py

.PHONY: reset-crossings reset-crossings-selftest

# ----------------------------------------------------------------------------
# Check of the design
# ----------------------------------------------------------------------------
reset-crossings:
	@mkdir -p $(RDC_BUILD)
	@rm -f $(RDC_BUILD)/reset_crossings.rpt
	@$(RESET_CROSSINGS) --design $(RDC_ROOT)/design.json --sync-modules $(RDC_SYNC) \
	  --blackbox $(RDC_SRAM_VIEW) $(RDC_CELL_VIEW) --work $(RDC_BUILD)/work \
	  --out $(RDC_BUILD)/reset_crossings.rpt > $(RDC_BUILD)/reset_crossings.log 2>&1; \
	status=$$?; \
	cat $(RDC_BUILD)/reset_crossings.log; \
	if [ -s $(RDC_BUILD)/reset_crossings.rpt ]; then \
	  tail -n 3 $(RDC_BUILD)/reset_crossings.rpt; echo "report: $(RDC_BUILD)/reset_crossings.rpt"; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each case names its top after its file and gives the exit status and the
# report lines that it must produce. The absent file must be refused.
RDC_CASES = $(sort $(wildcard tests/cases/rdc_*.sv))

reset-crossings-selftest:
	@mkdir -p $(RDC_BUILD)/selftest
	@status=0; \
	for case in $(RDC_CASES) tests/cases/rdc_absent.sv; do \
	  name=$$(basename $$case .sv); log=$(RDC_BUILD)/selftest/$$name.log; out=$(RDC_BUILD)/selftest/$$name.rpt; \
	  rm -f $$out; \
	  $(RESET_CROSSINGS) --files $$case --top $$name --reset rst_a_n rst_b_n \
	    --sync-modules rdc_sync rdc_reset_sync --work $(RDC_BUILD)/selftest/$$name \
	    --out $$out > $$log 2>&1; code=$$?; \
	  if [ -f $$case ]; then \
	    want=$$(sed -n 's#^// expect exit: ##p' $$case); patterns=$$(sed -n 's#^// expect line: ##p' $$case); \
	  else \
	    want=2; patterns="ERROR: cannot read $$case"; \
	  fi; \
	  ok=$$([ "$$code" = "$$want" ] && echo 1); \
	  while IFS= read -r pattern; do \
	    grep -qE -- "$$pattern" $$log $$out 2>/dev/null || ok=; \
	  done <<< "$$patterns"; \
	  if [ "$$ok" = 1 ]; then echo "as expected  $$case (exit $$code)"; \
	  else echo "NOT AS EXPECTED  $$case (exit $$code, expected $$want, see $$log)"; status=1; fi; \
	done; \
	exit $$status
