# Checks of every landing, from the sources to the placed design

# Coverage and mutants run on every landing.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_THREADS ?= 8
CI_DIR = $(USEQ_ROOT)/build/ci
CI_TIMES = $(CI_DIR)/times.txt
CI_FAILED = $(CI_DIR)/failed.txt
CI_SIGNOFF_OUT ?= build/signoff-ci
CI_EARLY_OUT ?= build/signoff-early
CI_MAKE = $(MAKE) --no-print-directory -C $(USEQ_ROOT) \
          SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS)
SIGNOFF_RUN = cd $(USEQ_ROOT) && signoff run signoff/useq.toml -j $(CI_THREADS)

# Runs one step into $(CI_DIR)/NAME.log, shows the lines that match its pattern, and notes its time.
# Every step runs, so that one failure does not hide the results of the others.
define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ]; then outcome=passed; grep -E '$(3)' $(CI_DIR)/$(1).log || true; \
	else outcome=failed; tail -40 $(CI_DIR)/$(1).log; fi; \
	echo "$(1) $$seconds s $$outcome" >> $(CI_TIMES); \
	echo "ci: $(1) $$outcome in $$seconds s (log $(CI_DIR)/$(1).log)"; \
	[ $$status -eq 0 ] || echo $(1) >> $(CI_FAILED)
endef

.PHONY: ci

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_TIMES) $(CI_FAILED)
	$(call ci_step,signoff,$(SIGNOFF_RUN) --only $(CI_SIGNOFF_CHECKS) --out $(CI_SIGNOFF_OUT),^(PASS|FAIL|N/A|SIGNOFF) )
	$(call ci_step,place,$(CI_MAKE) place,GPL-1019|^Design area)
	$(call ci_step,flow_checks,$(CI_MAKE) flow-check floorplan-check,passed|FAIL)
	$(call ci_step,equiv,$(CI_MAKE) equiv,Verdict|passed)
	$(call ci_step,signoff_early,$(SIGNOFF_RUN) --early $(FLOW_OUT)/3_3_place_gp.def --out $(CI_EARLY_OUT),^(PASS|FAIL|N/A|SIGNOFF) )
	$(call ci_step,vt_share,cd $(USEQ_ROOT) && python3 scripts/vt_share.py $(FLOW_OUT)/3_3_place_gp.def,.)
	@failed=$$(cat $(CI_FAILED) 2>/dev/null | wc -l); \
	echo "ci: $$((6 - failed)) passed, $$failed failed $$(cat $(CI_FAILED) 2>/dev/null | tr '\n' ' ')"; \
	[ $$failed -eq 0 ]
