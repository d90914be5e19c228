# Tool command line of the top's drop check with the engines' current spread over their supply
# crossings, run on laypnr. Included by flow/signoff_checks.mk, which holds the targets.

LAYPNR ?= /usr/local/bin/laypnr

# one run in a laypnr session of its own: $(1) output folder, $(2) engine power in mW,
# $(3) engine whose whole current goes to one crossing, or nothing
# The session's exit status is kept in $(1)/status for the target to judge.
define run_ir_spread
	@rm -rf $(1) && mkdir -p $(1)
	@IR_DIR=$(abspath $(1)) IR_LIBS="$(IR_LIBS)" IR_ODB=$(IR_TOP_RESULTS)/6_final.odb \
	IR_SDC=$(IR_TOP_RESULTS)/6_final.sdc IR_SPEF=$(IR_TOP_RESULTS)/6_final.spef \
	IR_CONFIG=$(IR_CONFIG) IR_ENGINE_MW=$(2) IR_SINGLE_FEED=$(3) IR_TOP_CELL_MW=$(IR_TOP_CELL_MW) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(IR_THREADS) $(IR_SCRIPT) \
	  > $(1)/session.log 2>&1; echo $$? > $(1)/status
endef
