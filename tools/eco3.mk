# Tool command lines of ECO 3 (flow/eco3.mk holds the targets): the layout flow's steps on laypnr in
# the ECO's own folder of a grade's build, the ECO's proofs with eqcheck by the levels' proof in
# tools/equiv.mk, and the ECO's testbench run in Verilator and Poppy.

ECO3_TOOL_FILES := $(TOOLS_DIR)/eco3.mk

# one or more of the layout flow's steps on the ECO's database: $(1) the flow's targets
define run_eco3_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/ssd_top/config.mk) \
	  WORK_HOME=$(abspath $(ECO3_DIR)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS_DIR=$(abspath $(ENGINE_VIEWS_DIR)) ENGINE_VIEWS=corners \
	  ENGINE_GDS=$(abspath $(ENGINE_GDS)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO3_THREADS) $(PNR_VARS) \
	  FLOW_ROOT=$(abspath .) \
	  $(1)
endef

# The changed top against the RTL with ECO 3, with the hints of that RTL's synthesis; and, as the
# proof's bad input, the changed top with the new select held at 1 (the OR2's served input tied
# to 1, so the read data never loads), which must be found unequal (exit 1). The start, and the
# changed top with that input tied to 0, gave no verdict (exit 2): only a read cut by a core
# reset in mid-access shows their difference, and the proof's search does not reach one (run
# eco3-01).
EQUIV_TOP_eco3     = ssd_top
EQUIV_RESULTS_eco3 = $(ECO3_RESULTS)
EQUIV_SYNTH_eco3   = $(ECO3_SYNTH)
EQUIV_RTL_eco3     = eco/eco3/design.json
EQUIV_LIBS_eco3    = $(EQUIV_LIBS_ssd_top)
EQUIV_CLOCKS_eco3  = $(EQUIV_CLOCKS_ssd_top)
EQUIV_BOXES_eco3   = $(EQUIV_BOXES_ssd_top)
EQUIV_RULES_eco3   = $(EQUIV_RULES_ssd_top)
# the spare flop that revision B takes for the new register carries the register's name in the
# proof's copy (the change's own list; empty where the new cell has the name)
EQUIV_RENAMES_eco3 = $(ECO3_DIR)/renames.txt

EQUIV_TOP_eco3-tied     = ssd_top
EQUIV_RESULTS_eco3-tied = $(ECO3_RESULTS)
EQUIV_SYNTH_eco3-tied   = $(ECO3_SYNTH)
EQUIV_RTL_eco3-tied     = $(EQUIV_RTL_eco3)
EQUIV_LIBS_eco3-tied    = $(EQUIV_LIBS_eco3)
EQUIV_CLOCKS_eco3-tied  = $(EQUIV_CLOCKS_eco3)
EQUIV_BOXES_eco3-tied   = $(EQUIV_BOXES_eco3)
EQUIV_RULES_eco3-tied   = $(EQUIV_RULES_eco3)
EQUIV_RENAMES_eco3-tied = $(EQUIV_RENAMES_eco3)
EQUIV_EDIT_eco3-tied    = scripts/eco_tie_pin.py $(equiv_work)/in/net.v eco3_hold A eco3_served 1

.PHONY: equiv-eco3 equiv-eco3-tied equiv-eco3-bad eco3-equiv-folders
eco3-equiv-folders:
	@mkdir -p $(EQUIV_DIR)/eco3 $(EQUIV_DIR)/eco3-tied

equiv-eco3: | kit eco3-equiv-folders
	$(file >$(EQUIV_DIR)/eco3/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/eco3/job.yaml,$(call equiv_job,eco3))
	$(call equiv_run,eco3)

equiv-eco3-tied: | kit eco3-equiv-folders
	$(file >$(EQUIV_DIR)/eco3-tied/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/eco3-tied/job.yaml,$(call equiv_job,eco3-tied))
	$(call equiv_run,eco3-tied)

equiv-eco3-bad: | kit eco3-equiv-folders
	@rm -f $(EQUIV_DIR)/eco3-tied/run.log
	@$(MAKE) --no-print-directory equiv-eco3-tied -o kit > $(EQUIV_DIR)/eco3-tied.log 2>&1; \
	tail -2 $(EQUIV_DIR)/eco3-tied.log; \
	if grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/eco3-tied/run.log; then \
	  echo "equiv-eco3-bad: the changed top with its select held at 1 was found unequal to the RTL with ECO 3"; \
	else echo "equiv-eco3-bad: the changed top with its select held at 1 was NOT found unequal (see $(EQUIV_DIR)/eco3-tied.log)"; \
	  exit 1; fi

# The ECO's testbench on an RTL copy, with the read data's crossing check compiled in: $(1) the
# copy's folder, $(2) run, $(3) log folder, $(4) core period in ns, $(5) cases folder in the copy
define eco3_sim_verilator
	mkdir -p $(3)
	cd $(1) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DREAD_DATA_CROSSING \
	  --top-module $(SIM_TOP) -Mdir $(abspath $(3))/verilator -j $(SIM_THREADS) -f tb/files.f \
	  > $(abspath $(3))/verilator_build.log 2>&1 || { tail -40 $(abspath $(3))/verilator_build.log; exit 1; }
	cd $(1) && for run in $(2); do $(abspath $(3))/verilator/V$(SIM_TOP) +verilator+quiet +test=$$run +period_ns=$(4) \
	  +cases=$(5) > $(abspath $(3))/verilator_$$run.log 2>&1 || true; done
endef
define eco3_sim_poppy
	mkdir -p $(3)
	cd $(1) && for run in $(2); do $(POPPY) sim -f tb/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +define+READ_DATA_CROSSING +test=$$run +period_ns=$(4) +cases=$(5) > $(abspath $(3))/poppy_$$run.log 2>&1 || true; done
endef

# ECO 3's new run on the RTL with ECO 3 in both simulators, and on the core side before ECO 3
# in Verilator, which must fail (flow/eco3.mk sets the copies, period and cases)
ifeq ($(strip $(GRADE)),)
eco3-sim: $(ECO3_SIM_PREREQ)
	$(call eco3_sim_verilator,$(ECO3_SRC),$(ECO3_SIM_RUNS),$(ECO3_SIM_DIR),$(ECO3_SIM_PERIOD),$(ECO3_SIM_CASES))
	$(call eco3_sim_poppy,$(ECO3_SRC),$(ECO3_SIM_RUNS),$(ECO3_SIM_DIR),$(ECO3_SIM_PERIOD),$(ECO3_SIM_CASES))
	@status=0; for log in $(foreach run,$(ECO3_SIM_RUNS),$(ECO3_SIM_DIR)/verilator_$(run).log $(ECO3_SIM_DIR)/poppy_$(run).log); do \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "eco3 $$(basename $$log .log): PASS"; \
	  else grep -m 20 -E 'ERROR|FAIL|Error' $$log; echo "eco3 $$(basename $$log .log): FAIL"; status=1; fi; \
	done; exit $$status

eco3-sim-unmended: $(ECO3_SIM_PREREQ)
	rm -rf $(ECO3_UNMENDED) && mkdir -p $(ECO3_UNMENDED)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_UNMENDED)/
	cp -r $(ECO3_SRC)/tests $(ECO3_UNMENDED)/tests
	cp $(ECO3_ECO2_SRC)/rtl/ssd_ctl_regs.v $(ECO3_UNMENDED)/rtl/ssd_ctl_regs.v
	! cmp -s $(ECO3_SRC)/rtl/ssd_ctl_regs.v $(ECO3_UNMENDED)/rtl/ssd_ctl_regs.v
	$(call eco3_sim_verilator,$(ECO3_UNMENDED),$(ECO3_CASE),$(ECO3_UNMENDED)/sim,$(ECO3_SIM_PERIOD),$(ECO3_SIM_CASES))
	@log=$(ECO3_UNMENDED)/sim/verilator_$(ECO3_CASE).log; grep -m 6 ERROR $$log; \
	if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH FAIL' && grep -q '$(ECO3_UNMENDED_MESSAGE)' $$log; then \
	  echo "eco3-sim-unmended: the run failed on the core side before ECO 3, on the read data's crossing"; \
	else echo "eco3-sim-unmended: the run did NOT fail as it must on the core side before ECO 3"; exit 1; fi
endif
