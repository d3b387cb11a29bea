# ============================================================================
# model.mk
# Murphi protocol models, generated, compiled and run
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ----------------------------------------------------------------------------
# One run: name, source, deadlock mode, expected result, expected message
# ----------------------------------------------------------------------------

define model_run
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(3) \
	  --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@rc=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "model $(1): time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	size=`grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'`; \
	if [ -z "$$size" ]; then echo "model $(1): no state count in the log (rc $$rc)"; exit 1; fi; \
	if grep -q 'No error found\.' $(MODEL_BUILD)/$(1).log; then found=pass; \
	elif grep -Eq '[0-9]+ error\(s\) found\.' $(MODEL_BUILD)/$(1).log; then found=fail; \
	else echo "model $(1): no status line in the log (rc $$rc)"; exit 1; fi; \
	if [ $(4) = pass ] && [ $$found = pass ] && [ $$rc -eq 0 ]; then \
	  echo "model $(1): PASS, $$size"; \
	elif [ $(4) = fail ] && [ $$found = fail ] && [ $$rc -ne 0 ] \
	     && grep -qF '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAIL as expected ($(5)), $$size"; \
	else \
	  echo "model $(1): expected $(4), got $$found (rc $$rc), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Broken-rule variants
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/rmu_pipeline_rollback.m: $(MODEL_DIR)/rmu_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  BROKEN_ROLLBACK:  false;/  BROKEN_ROLLBACK:  true;/' $< > $@
	@grep -q '^  BROKEN_ROLLBACK:  true;' $@ || { echo "model: switch not set in $@"; rm -f $@; exit 1; }

$(MODEL_BUILD)/rmu_pipeline_cancel.m: $(MODEL_DIR)/rmu_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  BROKEN_CANCEL:    false;/  BROKEN_CANCEL:    true;/' $< > $@
	@grep -q '^  BROKEN_CANCEL:    true;' $@ || { echo "model: switch not set in $@"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: model
model: $(MODEL_BUILD)/rmu_pipeline_rollback.m $(MODEL_BUILD)/rmu_pipeline_cancel.m
	@mkdir -p $(MODEL_BUILD)
	$(call model_run,messages,$(MODEL_DIR)/rmu_messages.m,stuck,pass,)
	$(call model_run,pipeline,$(MODEL_DIR)/rmu_pipeline.m,off,pass,)
	$(call model_run,pipeline_rollback,$(MODEL_BUILD)/rmu_pipeline_rollback.m,off,fail,V moved after the restart values were captured)
	$(call model_run,pipeline_cancel,$(MODEL_BUILD)/rmu_pipeline_cancel.m,off,fail,mismatch of two good records)
