# Tool command line of the hand-off constraints, run on laypnr. Included by flow/handoff.mk, which
# holds the targets.

# resolved constraints of one level and mode, in a laypnr session of its own:
# $(1) level, $(2) mode, $(3) folder of the final database and extraction, $(4) libraries
define run_handoff_sdc
	mkdir -p $(RESOLVED_SDC_DIR)
	$(HANDOFF_SDC_VARS_$(1)) HANDOFF_LIBS="$(4)" HANDOFF_ODB=$(abspath $(3)/6_final.odb) \
	HANDOFF_SPEF=$(abspath $(3)/6_final.spef) HANDOFF_SDC=$(abspath $(HANDOFF_SDC_$(1)_$(2))) \
	HANDOFF_OUT=$(abspath $@) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(FLOW_DIR)/handoff_sdc.tcl \
	  > $(RESOLVED_SDC_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(RESOLVED_SDC_DIR)/$(1)_$(2).log; exit 1; }
endef
