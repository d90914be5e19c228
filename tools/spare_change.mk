# Tool command lines of the spare-change trial (flow/spare_change.mk, which includes this file):
# the layout flow on laypnr in a work folder of the trial's own, and the proofs of the changed
# netlist with eqcheck, by the levels' proof in tools/equiv.mk.

# one or more of the layout flow's targets in a work folder of the caller's: $(1) level,
# $(2) work folder, $(3) the flow's targets
define run_layout_in
	mkdir -p $(2)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(2)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) $(PNR_VARS) \
	  FLOW_ROOT=$(abspath .) \
	  $(3)
endef

# The changed engine against the RTL with the change, with the hints of that RTL's synthesis;
# and the unchanged engine against the same RTL, which must be found unequal (exit 1).
EQUIV_TOP_change2     = ssd_engine
EQUIV_RESULTS_change2 = $(call change2_results,stage)
EQUIV_SYNTH_change2   = $(CHANGE2_DIR)/synth
EQUIV_RTL_change2     = $(CHANGE2_DIR)/design.json
EQUIV_LIBS_change2    = $(EQUIV_LIBS_ssd_engine)
EQUIV_CLOCKS_change2  = $(EQUIV_CLOCKS_ssd_engine)
EQUIV_BOXES_change2   =
EQUIV_RULES_change2   =

EQUIV_TOP_change2-unchanged     = ssd_engine
EQUIV_RESULTS_change2-unchanged = $(call change2_results,unchanged)
EQUIV_SYNTH_change2-unchanged   = $(EQUIV_SYNTH_change2)
EQUIV_RTL_change2-unchanged     = $(EQUIV_RTL_change2)
EQUIV_LIBS_change2-unchanged    = $(EQUIV_LIBS_change2)
EQUIV_CLOCKS_change2-unchanged  = $(EQUIV_CLOCKS_change2)
EQUIV_BOXES_change2-unchanged   =
EQUIV_RULES_change2-unchanged   =

.PHONY: equiv-change2 equiv-change2-bad change2-equiv-folders
change2-equiv-folders:
	@mkdir -p $(EQUIV_DIR)/change2 $(EQUIV_DIR)/change2-unchanged

equiv-change2: | kit change2-equiv-folders
	$(file >$(EQUIV_DIR)/change2/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/change2/job.yaml,$(call equiv_job,change2))
	$(call equiv_run,change2)

equiv-change2-unchanged: | kit change2-equiv-folders
	$(file >$(EQUIV_DIR)/change2-unchanged/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/change2-unchanged/job.yaml,$(call equiv_job,change2-unchanged))
	$(call equiv_run,change2-unchanged)

equiv-change2-bad: | kit change2-equiv-folders
	@rm -f $(EQUIV_DIR)/change2-unchanged/run.log
	@$(MAKE) --no-print-directory equiv-change2-unchanged -o kit > $(EQUIV_DIR)/change2-unchanged.log 2>&1; \
	tail -2 $(EQUIV_DIR)/change2-unchanged.log; \
	if grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/change2-unchanged/run.log; then \
	  echo "equiv-change2-bad: the unchanged engine was found unequal to the RTL with the change"; \
	else echo "equiv-change2-bad: the unchanged engine was NOT found unequal (see $(EQUIV_DIR)/change2-unchanged.log)"; \
	  exit 1; fi
