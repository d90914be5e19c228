# Tool command lines of ECO 2 (flow/eco2.mk holds the targets): the layout flow's steps on laypnr in
# the ECO's own folder of a grade's build, the ECO's proofs with eqcheck by the levels' proof in
# tools/equiv.mk, and the ECO's testbench run in Verilator and Poppy.

ECO2_TOOL_FILES := $(TOOLS_DIR)/eco2.mk

# one or more of the layout flow's steps on the ECO's database: $(1) the flow's targets
define run_eco2_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/ssd_top/config.mk) \
	  WORK_HOME=$(abspath $(ECO2_DIR)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS_DIR=$(abspath $(ENGINE_VIEWS_DIR)) ENGINE_VIEWS=corners \
	  ENGINE_GDS=$(abspath $(ENGINE_GDS)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO2_THREADS) $(PNR_VARS) \
	  FLOW_ROOT=$(abspath .) \
	  $(1)
endef

# The changed top against the RTL with ECO 2, with the hints of that RTL's synthesis; and the
# start, the top before the change, against the same RTL, which must be found unequal (exit 1).
EQUIV_TOP_eco2     = ssd_top
EQUIV_RESULTS_eco2 = $(ECO2_RESULTS)
EQUIV_SYNTH_eco2   = $(ECO2_SYNTH)
EQUIV_RTL_eco2     = eco/eco2/design.json
EQUIV_LIBS_eco2    = $(EQUIV_LIBS_ssd_top)
EQUIV_CLOCKS_eco2  = $(EQUIV_CLOCKS_ssd_top)
EQUIV_BOXES_eco2   = $(EQUIV_BOXES_ssd_top)
EQUIV_RULES_eco2   = $(EQUIV_RULES_ssd_top)

EQUIV_TOP_eco2-start     = ssd_top
EQUIV_RESULTS_eco2-start = $(TOP_RESULTS)
EQUIV_SYNTH_eco2-start   = $(ECO2_SYNTH)
EQUIV_RTL_eco2-start     = $(EQUIV_RTL_eco2)
EQUIV_LIBS_eco2-start    = $(EQUIV_LIBS_eco2)
EQUIV_CLOCKS_eco2-start  = $(EQUIV_CLOCKS_eco2)
EQUIV_BOXES_eco2-start   = $(EQUIV_BOXES_eco2)
EQUIV_RULES_eco2-start   = $(EQUIV_RULES_eco2)

.PHONY: equiv-eco2 equiv-eco2-start equiv-eco2-bad eco2-equiv-folders
eco2-equiv-folders:
	@mkdir -p $(EQUIV_DIR)/eco2 $(EQUIV_DIR)/eco2-start

equiv-eco2: | kit eco2-equiv-folders
	$(file >$(EQUIV_DIR)/eco2/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/eco2/job.yaml,$(call equiv_job,eco2))
	$(call equiv_run,eco2)

equiv-eco2-start: | kit eco2-equiv-folders
	$(file >$(EQUIV_DIR)/eco2-start/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/eco2-start/job.yaml,$(call equiv_job,eco2-start))
	$(call equiv_run,eco2-start)

equiv-eco2-bad: | kit eco2-equiv-folders
	@rm -f $(EQUIV_DIR)/eco2-start/run.log
	@$(MAKE) --no-print-directory equiv-eco2-start -o kit > $(EQUIV_DIR)/eco2-start.log 2>&1; \
	tail -2 $(EQUIV_DIR)/eco2-start.log; \
	if grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/eco2-start/run.log; then \
	  echo "equiv-eco2-bad: the top before ECO 2 was found unequal to the RTL with ECO 2"; \
	else echo "equiv-eco2-bad: the top before ECO 2 was NOT found unequal (see $(EQUIV_DIR)/eco2-start.log)"; \
	  exit 1; fi

# The ECO's testbench on an RTL copy: $(1) the copy's folder, $(2) run, $(3) log folder, $(4) core
# period in ns, $(5) cases folder inside the copy. Each simulator's log ends in BENCH PASS or BENCH
# FAIL, which the caller reads.
define eco2_sim_verilator
	mkdir -p $(3)
	cd $(1) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) \
	  -Mdir $(abspath $(3))/verilator -j $(SIM_THREADS) -f tb/files.f > $(abspath $(3))/verilator_build.log 2>&1 \
	  || { tail -40 $(abspath $(3))/verilator_build.log; exit 1; }
	cd $(1) && $(abspath $(3))/verilator/V$(SIM_TOP) +verilator+quiet +test=$(2) +period_ns=$(4) +cases=$(5) \
	  > $(abspath $(3))/verilator_$(2).log 2>&1 || true
endef
define eco2_sim_poppy
	mkdir -p $(3)
	cd $(1) && $(POPPY) sim -f tb/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +test=$(2) +period_ns=$(4) +cases=$(5) > $(abspath $(3))/poppy_$(2).log 2>&1 || true
endef

# ECO 2's new run on the RTL with ECO 2 in both simulators, and on the control side before ECO 2
# in Verilator, which must fail (flow/eco2.mk sets the copies, period and cases)
ifeq ($(strip $(GRADE)),)
eco2-sim: $(ECO2_SIM_PREREQ)
	$(call eco2_sim_verilator,$(ECO2_SRC),$(ECO2_CASE),$(ECO2_SIM_DIR),$(ECO2_SIM_PERIOD),$(ECO2_SIM_CASES))
	$(call sim_verdict,$(ECO2_SIM_DIR)/verilator_$(ECO2_CASE).log,eco2 verilator $(ECO2_CASE))
	$(call eco2_sim_poppy,$(ECO2_SRC),$(ECO2_CASE),$(ECO2_SIM_DIR),$(ECO2_SIM_PERIOD),$(ECO2_SIM_CASES))
	$(call sim_verdict,$(ECO2_SIM_DIR)/poppy_$(ECO2_CASE).log,eco2 poppy $(ECO2_CASE))

eco2-sim-unmended: $(ECO2_SIM_PREREQ)
	rm -rf $(ECO2_UNMENDED) && mkdir -p $(ECO2_UNMENDED)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_UNMENDED)/
	cp -r $(ECO2_SRC)/tests $(ECO2_UNMENDED)/tests
	cp $(ECO2_ECO1_SRC)/rtl/ssd_ctl_bridge.v $(ECO2_UNMENDED)/rtl/ssd_ctl_bridge.v
	! cmp -s $(ECO2_SRC)/rtl/ssd_ctl_bridge.v $(ECO2_UNMENDED)/rtl/ssd_ctl_bridge.v
	$(call eco2_sim_verilator,$(ECO2_UNMENDED),$(ECO2_CASE),$(ECO2_UNMENDED)/sim,$(ECO2_SIM_PERIOD),$(ECO2_SIM_CASES))
	@log=$(ECO2_UNMENDED)/sim/verilator_$(ECO2_CASE).log; grep -m 6 ERROR $$log; \
	if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH FAIL' && grep -q 'read of 0000 returned' $$log \
	  && grep -q 'ctl_ack is 1 with no request raised' $$log; then \
	  echo "eco2-sim-unmended: the run failed on the control side before ECO 2, on its reads and on ctl_ack"; \
	else echo "eco2-sim-unmended: the run did NOT fail as it must on the control side before ECO 2"; exit 1; fi
endif
