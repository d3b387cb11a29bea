# ============================================================================
# gatesim.mk
# Scan shift and four-state netlist runs in Poppy
# ============================================================================

BUILD           ?= build
POPPY           ?= poppy
NETLIST         ?= $(BUILD)/final/rmu.v
SCAN_LIST       ?= $(BUILD)/final/rmu_scan.txt
GATESIM_DIR     ?= $(BUILD)/gatesim
GATESIM_THREADS ?= 2
GATESIM_SEED    ?= 1
GATESIM_TIMEOUT ?= 3600

GATESIM_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
GATESIM_MACROS  := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATESIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
comma           := ,

.PHONY: scan-sim xcheck gatesim-selftest

# ============================================================================
# One netlist run
# ============================================================================

# $(call gatesim_run,FOLDER,NETLIST,BENCH,TOP,PLUSARGS,PASS LINE)
# The netlist starts from X, with the cells' timing checks off. A run passes
# only on exit 0 together with the bench's own pass line, so a crash, a kill
# at the time limit or a cut log fails as well.
define gatesim_run
( mkdir -p $(1); \
  if [ ! -f $(2) ]; then echo "gatesim: no netlist $(2)" | tee $(1)/sim.log; exit 1; fi; \
  printf '%s\n' $(GATESIM_DEFINES) $(GATESIM_CELLS) $(GATESIM_MACROS) $(2) $(3) > $(1)/files.f; \
  start=$$(date +%s.%N); \
  timeout $(GATESIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(4) --seed $(GATESIM_SEED) \
    -nospecify --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
    --cache $(1)/cache $(5) > $(1)/sim.log 2>&1; \
  status=$$?; \
  end=$$(date +%s.%N); \
  if [ $$status -eq 124 ]; then echo "gatesim: timed out after $(GATESIM_TIMEOUT) s" >> $(1)/sim.log; fi; \
  if [ $$status -eq 127 ]; then echo "gatesim: cannot run $(POPPY)" >> $(1)/sim.log; fi; \
  grep -E '^(chain|SCAN|XCHECK|ERROR|FATAL|gatesim)' $(1)/sim.log | head -n 40; \
  printf '%s: exit %d after %.1f s, log %s\n' $(4) $$status $$(echo "$$end - $$start" | bc) $(1)/sim.log; \
  [ $$status -eq 0 ] && grep -q '^$(6)' $(1)/sim.log )
endef

# ============================================================================
# Scan shift
# ============================================================================

# make scan-sim NETLIST=build/place/rmu.v SCAN_LIST=build/place/rmu_scan.txt
scan-sim:
	@$(call gatesim_run,$(GATESIM_DIR)/scan,$(NETLIST),tb/scan_tb.sv,rmu_scan_tb,+scan_list=$(SCAN_LIST),SCAN PASS)

# ============================================================================
# Four-state reset check
# ============================================================================

# make xcheck NETLIST=build/place/rmu.v
xcheck:
	@$(call gatesim_run,$(GATESIM_DIR)/xcheck,$(NETLIST),tb/xcheck_tb.sv,rmu_xcheck_tb,,XCHECK PASS)

# ============================================================================
# Self-test on small netlists
# ============================================================================

GATESIM_SELFTEST := $(GATESIM_DIR)/selftest
SCAN_SMALL       := tests/cases/scan_small.v
SCAN_SMALL_LIST  := tests/cases/scan_small.txt
XCHECK_SMALL     := tests/cases/xcheck_small.v

# $(call gatesim_case,NAME,NETLIST,BENCH,TOP,PLUSARGS,PASS LINE,EXPECTED MESSAGE)
# A good case expects its pass line. A bad case must fail and print the
# expected message, so that it is known to fail for its stated reason.
define gatesim_case
echo "---- $(1)"; \
if $(call gatesim_run,$(GATESIM_SELFTEST)/$(1),$(2),$(3),$(4),$(5),$(6)) > $(GATESIM_SELFTEST)/$(1).out; then \
  if [ "$(7)" = "$(6)" ]; then echo "passed  $(1)"; \
  else echo "PASSED, NOT REJECTED  $(1)"; status=1; fi; \
elif [ "$(7)" = "$(6)" ]; then \
  echo "FAILED  $(1)"; cat $(GATESIM_SELFTEST)/$(1).out; status=1; \
elif ! grep -qF "$(7)" $(GATESIM_SELFTEST)/$(1)/sim.log; then \
  echo "REJECTED FOR ANOTHER REASON  $(1) (expected $(7))"; cat $(GATESIM_SELFTEST)/$(1).out; status=1; \
else \
  echo "rejected  $(1): $$(grep -m1 -F "$(7)" $(GATESIM_SELFTEST)/$(1)/sim.log | sed 's/^ERROR: //; s/^FATAL: //')"; \
fi
endef

scan_case   = $(call gatesim_case,$(1),$(2),tb/scan_tb.sv,rmu_scan_tb,+scan_list=$(3),SCAN PASS,$(4))
xcheck_case = $(call gatesim_case,$(1),$(2),tb/xcheck_tb.sv,rmu_xcheck_tb,,XCHECK PASS,$(3))

gatesim-selftest:
	@rm -rf $(GATESIM_SELFTEST)
	@mkdir -p $(GATESIM_SELFTEST)

# Netlist defects: a skipped flop, an open link, an inverting link, crossed
# outputs and a flop of another clock
	@sed 's/\.SCD(chain2_q1)/.SCD(chain2_q0)/' $(SCAN_SMALL) > $(GATESIM_SELFTEST)/scan_skip.v
	@sed 's/\.SCD(chain3_q0)/.SCD()/' $(SCAN_SMALL) > $(GATESIM_SELFTEST)/scan_open.v
	@sed '/chain5_flop0/{s/sdfxtp_1/sdfxbp_1/;s/\.Q(/.Q_N(/}' $(SCAN_SMALL) > $(GATESIM_SELFTEST)/scan_invert.v
	@sed -e 's/\.Q(scan_out\[0\])/.Q(swap)/' -e 's/\.Q(scan_out\[1\])/.Q(scan_out[0])/' \
	  -e 's/\.Q(swap)/.Q(scan_out[1])/' $(SCAN_SMALL) > $(GATESIM_SELFTEST)/scan_crossed.v
	@sed '/chain2_flop1/s/\.CLK(clk_fab)/.CLK(clk_a)/' $(SCAN_SMALL) > $(GATESIM_SELFTEST)/scan_clock.v

# Chain list defects: wrong length, unparsed line, missing chain, wrong clock
	@sed 's/^chain 6 clk_a 2 /chain 6 clk_a 3 /' $(SCAN_SMALL_LIST) > $(GATESIM_SELFTEST)/list_length.txt
	@sed 's/^chain 7 clk_b 3 /chain 7 clk_b three /' $(SCAN_SMALL_LIST) > $(GATESIM_SELFTEST)/list_unparsed.txt
	@sed '/^chain 4 /d' $(SCAN_SMALL_LIST) > $(GATESIM_SELFTEST)/list_missing.txt
	@sed 's/^chain 0 clk_fab /chain 0 clk_a /' $(SCAN_SMALL_LIST) > $(GATESIM_SELFTEST)/list_clock.txt

# Four-state defects: an unreset output register and an undriven output
	@sed -e '/irq_flop/s/dfrtp_1/dfxtp_1/' -e '/irq_flop/s/ \.RESET_B(rst_fab_n),//' \
	  $(XCHECK_SMALL) > $(GATESIM_SELFTEST)/xcheck_unreset.v
	@sed '/assign fab_fault/d' $(XCHECK_SMALL) > $(GATESIM_SELFTEST)/xcheck_undriven.v

	@status=0; \
	$(call scan_case,scan_good,$(SCAN_SMALL),$(SCAN_SMALL_LIST),SCAN PASS); \
	$(call scan_case,scan_skip,$(GATESIM_SELFTEST)/scan_skip.v,$(SCAN_SMALL_LIST),chain 2: length mismatch$(comma) listed 3$(comma) measured 2); \
	$(call scan_case,scan_open,$(GATESIM_SELFTEST)/scan_open.v,$(SCAN_SMALL_LIST),chain 3: X on scan_out); \
	$(call scan_case,scan_invert,$(GATESIM_SELFTEST)/scan_invert.v,$(SCAN_SMALL_LIST),chain 5: not flushed); \
	$(call scan_case,scan_crossed,$(GATESIM_SELFTEST)/scan_crossed.v,$(SCAN_SMALL_LIST),chain 0: pattern mismatch); \
	$(call scan_case,scan_clock,$(GATESIM_SELFTEST)/scan_clock.v,$(SCAN_SMALL_LIST),chain 2: length mismatch$(comma) listed 3$(comma) measured 2); \
	$(call scan_case,list_length,$(SCAN_SMALL),$(GATESIM_SELFTEST)/list_length.txt,chain 6: length mismatch$(comma) listed 3$(comma) measured 2); \
	$(call scan_case,list_unparsed,$(SCAN_SMALL),$(GATESIM_SELFTEST)/list_unparsed.txt,chain list: line 8 not understood); \
	$(call scan_case,list_missing,$(SCAN_SMALL),$(GATESIM_SELFTEST)/list_missing.txt,chain list: chain 4 missing); \
	$(call scan_case,list_clock,$(SCAN_SMALL),$(GATESIM_SELFTEST)/list_clock.txt,chain list: chain 0 on clk_a); \
	$(call scan_case,list_absent,$(SCAN_SMALL),missing/rmu_scan.txt,chain list: cannot open); \
	$(call xcheck_case,xcheck_good,$(XCHECK_SMALL),XCHECK PASS); \
	$(call xcheck_case,xcheck_unreset,$(GATESIM_SELFTEST)/xcheck_unreset.v,X on ahb_irq[0]); \
	$(call xcheck_case,xcheck_undriven,$(GATESIM_SELFTEST)/xcheck_undriven.v,X on fab_fault[0]); \
	$(call xcheck_case,netlist_absent,missing/rmu.v,gatesim: no netlist); \
	exit $$status
