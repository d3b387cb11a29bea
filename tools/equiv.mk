# ============================================================================
# equiv.mk
# Equivalence of a gate netlist with the RTL
# ============================================================================

PYTHON ?= python3

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The check runs in build/equiv/<stage> for build/<stage>/rmu.v.
NETLIST      ?= $(SYNTH_NETLIST)
EQUIV_NAME   ?= $(notdir $(patsubst %/,%,$(dir $(NETLIST))))
EQUIV_DIR    ?= $(BUILD)/equiv/$(EQUIV_NAME)
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_BUDGET ?= 1200

# Scan is held off. scan_out is driven low in the RTL and by the chains in a
# placed netlist, so it is taken off both sides.
EQUIV_HOLD    ?= scan_en=0
EQUIV_REMOVED ?= scan_out

EQUIV_TEST   = $(BUILD)/equiv/selftest
EQUIV_MUTANT = sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------

# $(1) netlist, $(2) working folder, $(3) budget in seconds. One shell line,
# so that the self-test can read its status. The checker refuses paths through
# a link and inputs in its working folder, so it runs in the real folder with
# its inputs in in/. The synthesis stages only guide the search, which also
# ends without them.
define equiv_run
( { test -s $(1) || { echo "equiv: no netlist $(1)"; false; }; } && \
{ hints=$$(test -s $(EQUIV_STAGES)/ladder.txt && cd $(EQUIV_STAGES) && pwd -P) || \
  echo "equiv: no synthesis stages in $(EQUIV_STAGES), so the search has no hints"; } && \
rm -rf $(2)/in $(2)/job.yaml $(2)/report.json $(2)/eqcheck.log $(2)/eqcheck.out && \
mkdir -p $(2)/in && \
{ $(EQUIV_REF) $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(2)/in/ref.findings \
    -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; false; }; } && \
$(PYTHON) tools/equiv.py netlist $(1) $(2)/in/net.v --design design.json \
  $(addprefix --remove-port ,$(EQUIV_REMOVED)) && \
$(PYTHON) tools/equiv.py job $(2)/job.yaml --design design.json \
  --reference in/ref.v --netlist in/net.v --lib $(CELL_LIB) --lib $(SRAM_LIB) \
  $(addprefix --hold ,$(EQUIV_HOLD)) --hints "$$hints" \
  --threads $(THREADS) --budget $(3) && \
( cd "$$(cd $(2) && pwd -P)" && \
  { $(EQUIV) job.yaml > eqcheck.out 2>&1; \
    $(PYTHON) $(CURDIR)/tools/equiv.py verdict report.json --exit $$? --label $(1); } ) )
endef

.PHONY: equiv equiv-selftest

equiv:
	@$(call equiv_run,$(NETLIST),$(EQUIV_DIR),$(EQUIV_BUDGET))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each bad case must fail for its own reason: one gate of the netlist swapped,
# a budget too short for an answer, and a missing netlist.
equiv-selftest:
	@mkdir -p $(EQUIV_TEST)
	@sed '0,/$(word 1,$(EQUIV_MUTANT)) /s//$(word 2,$(EQUIV_MUTANT)) /' $(NETLIST) > $(EQUIV_TEST)/mutant.v
	@test "$$(diff $(NETLIST) $(EQUIV_TEST)/mutant.v | grep -c '^>')" = 1 || \
	  { echo "equiv-selftest: no single $(word 1,$(EQUIV_MUTANT)) to swap in $(NETLIST)"; exit 1; }
	@status=0; \
	for case in mutant timeout missing; do \
	  log=$(EQUIV_TEST)/$$case.log; start=$$(date +%s); \
	  case $$case in \
	    mutant)  expect='equiv: NOT-EQUIVALENT (exit 1)'; \
	             if $(call equiv_run,$(EQUIV_TEST)/mutant.v,$(EQUIV_TEST)/mutant,$(EQUIV_BUDGET)) > $$log 2>&1; \
	             then result=passed; else result=failed; fi ;; \
	    timeout) expect='equiv: INCONCLUSIVE (exit 2)'; \
	             if $(call equiv_run,$(NETLIST),$(EQUIV_TEST)/timeout,5) > $$log 2>&1; \
	             then result=passed; else result=failed; fi ;; \
	    missing) expect='equiv: no netlist'; \
	             if $(call equiv_run,$(EQUIV_TEST)/missing.v,$(EQUIV_TEST)/missing,$(EQUIV_BUDGET)) > $$log 2>&1; \
	             then result=passed; else result=failed; fi ;; \
	  esac; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$result = passed ]; then \
	    echo "PASSED, NOT REJECTED  $$case ($$seconds s)"; status=1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "REJECTED FOR ANOTHER REASON  $$case (expected $$expect, see $$log)"; status=1; \
	  else \
	    echo "rejected  $$case ($$seconds s): $$(grep -m1 -F "$$expect" $$log)"; \
	  fi; \
	done; \
	exit $$status
