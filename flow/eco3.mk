# ECO 3: the core side's read data loaded at the first access of a request only (Queanbeyan-SSD
# interface specification, sections Control port and Core reset). A core reset drops the core's
# acknowledge while the request is still raised, and the core does the access again as it leaves
# reset. The read data was loaded at that access too, so it could change at the cfg_clk edge at
# which the control side captures it, qualified by the acknowledge from before the reset. With
# ECO 3 a register of the core side, served, marks the access done until the request is seen
# low, survives the core reset, and holds the read data through the repeated access.
#
# The change is kept as patches in eco/eco3/, applied here to a copy of ECO 2's patched copy:
#   rtl.patch     the core side's read data load (ssd_ctl_regs)
#   bench.patch   the testbench's check that the read data holds still for a core period before
#                 the edge that captures it (compiled with READ_DATA_CROSSING, since it reads RTL
#                 paths), either of two values for a transfer cut by a core reset, and the
#                 generator's run rdata_resets (reads cut by a core reset in each core cycle from
#                 the access to past the capture)
# The copy is $(ECO3_SRC), in the release's build, with ECO 2's cases and rdata_resets made by
# the patched generator; eco/eco3/design.json names its files for the sign-off command and the
# proofs.
#
# The layout change is made on a grade's routed top with ECO 2, with GRADE set (make grade-eco3
# GRADE=NAME):
#   GRADE=revb     in metal and vias only, on the top's spare cells (flow/ssd_top/eco3_spares.tcl)
#   GRADE=1500mhz  with new cells legalised among the start's, which stay where they are, as the
#                  hook of the routed-database ECO (flow/ssd_top/eco3_cells.tcl in
#                  flow/eco_hold.tcl)
# Both take ECO 2's routed database as its own make rebuilds it, and give the final database,
# DEF, netlist, GDS and views in $(BUILD_DIR)/eco3 (build/GRADE/eco3), which the grade's
# configuration signoff/ssd_top_GRADE_eco3.toml reads.

ECO3_SRC_BUILD = $(RELEASE_BUILD_DIR)/eco3
ECO3_SRC       = $(ECO3_SRC_BUILD)/src
ECO3_PATCHES   = $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL_FILES = $(addprefix $(ECO3_SRC)/,$(shell grep '^rtl/' tb/files.f))
ECO3_ECO2_SRC  = $(RELEASE_BUILD_DIR)/eco2/src
ECO3_CASE      = rdata_resets
# ECO 3's generator also makes clear_resets again, whose clear done again after a core reset may
# now return what its first landing cleared
ECO3_CASES     = clear_resets $(ECO3_CASE)
# the runs on the RTL with ECO 3: the new one, the case made again, and ECO 2's
ECO3_SIM_RUNS  = $(ECO3_CASE) clear_resets ack_resets
# the failure that the run on the core side before ECO 3 must show
ECO3_UNMENDED_MESSAGE = core_rdata changed
ECO3_THREADS   = 4

.PHONY: eco3-src eco3-sim eco3-sim-unmended

ifeq ($(strip $(GRADE)),)
# The copy: ECO 2's patched copy with its cases, the patches on it, and the new run's case made by
# the patched generator. The stamp is written last, so an interrupted copy is made again.
$(ECO3_SRC_BUILD)/keys/src.key: $(ECO3_ECO2_SRC)/.done FORCE
	$(call content_key,$(ECO3_ECO2_SRC)/.done $(ECO1_INPUTS) $(ECO2_PATCHES) $(ECO3_PATCHES),)
$(ECO3_SRC)/.done: $(ECO3_SRC_BUILD)/keys/src.key
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests
	cp -r $(ECO3_ECO2_SRC)/rtl $(ECO3_ECO2_SRC)/tb $(ECO3_ECO2_SRC)/model $(ECO3_SRC)/
	cp -r $(ECO3_ECO2_SRC)/tests/reset $(ECO3_ECO2_SRC)/tests/cases $(ECO3_SRC)/tests/
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO3_SRC) && $(PYTHON) model/gen_cases.py $(ECO3_CASES) > $(abspath $(ECO3_SRC_BUILD))/gen_cases.log 2>&1 \
	  || { tail -20 $(abspath $(ECO3_SRC_BUILD))/gen_cases.log; exit 1; }
	touch $@
eco3-src: $(ECO3_SRC)/.done

# The new run at a grade's period: ECO 2's cases at that period and the new run made at it by the
# patched generator.
.PRECIOUS: $(ECO3_SRC)/tests/cases-%/.done $(ECO3_ECO2_SRC)/tests/cases-%/.done \
  $(RELEASE_BUILD_DIR)/eco1/src/tests/cases-%/.done
$(ECO3_SRC)/tests/cases-%/.done: $(ECO3_SRC)/.done $(ECO3_ECO2_SRC)/tests/cases-%/.done
	rm -rf $(@D) && cp -r $(ECO3_ECO2_SRC)/tests/cases-$* $(@D) && rm -f $(@D)/.done
	cd $(ECO3_SRC) && $(PYTHON) model/gen_cases.py --core-period-ps $(call grade_period,$*) --out tests/cases-$* \
	  $(ECO3_CASES) > $(abspath $(ECO3_SRC_BUILD))/gen_cases-$*.log 2>&1 \
	  || { tail -20 $(abspath $(ECO3_SRC_BUILD))/gen_cases-$*.log; exit 1; }
	touch $@
eco3-cases-%: $(ECO3_SRC)/tests/cases-%/.done
	@echo "eco3-cases-$*: ECO 3's cases at $(call grade_period,$*) ps in $(<D)"

# The new run in both simulators on the RTL with ECO 3, at the release's period or at a grade's
# (ECO3_SIM_GRADE); and in Verilator on the same testbench and case with the control side as it
# was before ECO 3, which must fail on the read data's change at a capturing edge (the run's bad
# input).
ECO3_SIM_GRADE  ?=
ECO3_SIM_PERIOD  = $(if $(ECO3_SIM_GRADE),$(call grade_period_ns,$(ECO3_SIM_GRADE)),$(SIM_PERIOD))
ECO3_SIM_CASES   = tests/cases$(if $(ECO3_SIM_GRADE),-$(ECO3_SIM_GRADE))
ECO3_SIM_DIR     = $(ECO3_SRC_BUILD)/sim$(if $(ECO3_SIM_GRADE),-$(ECO3_SIM_GRADE))
ECO3_SIM_PREREQ  = $(ECO3_SRC)/.done $(if $(ECO3_SIM_GRADE),$(ECO3_SRC)/tests/cases-$(ECO3_SIM_GRADE)/.done)
# each period has its own copies, since CI runs the two periods side by side
ECO3_UNMENDED    = $(ECO3_SRC_BUILD)/unmended$(if $(ECO3_SIM_GRADE),-$(ECO3_SIM_GRADE))
# (the two targets are in tools/eco3.mk, with the simulators' command lines)

# The mutant of ECO 3's register that the sign-off command's draw leaves alive, since its bench
# runs without the crossing check: served never set ('served || core_ack' stuck at 0). The new
# run, with the check, must fail on it.
ECO3_MUTANT = $(ECO3_SRC_BUILD)/mutant-served$(if $(ECO3_SIM_GRADE),-$(ECO3_SIM_GRADE))
.PHONY: eco3-sim-mutant
eco3-sim-mutant: $(ECO3_SIM_PREREQ)
	rm -rf $(ECO3_MUTANT) && mkdir -p $(ECO3_MUTANT)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/tests $(ECO3_MUTANT)/
	sed -i 's/served <= request_seen \&\& (served || core_ack);/served <= request_seen \&\& 1'"'"'b0;/' \
	  $(ECO3_MUTANT)/rtl/ssd_ctl_regs.v
	! cmp -s $(ECO3_SRC)/rtl/ssd_ctl_regs.v $(ECO3_MUTANT)/rtl/ssd_ctl_regs.v
	$(call eco3_sim_verilator,$(ECO3_MUTANT),$(ECO3_CASE),$(ECO3_MUTANT)/sim,$(ECO3_SIM_PERIOD),$(ECO3_SIM_CASES))
	@log=$(ECO3_MUTANT)/sim/verilator_$(ECO3_CASE).log; grep -m 3 ERROR $$log; \
	if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH FAIL' && grep -q '$(ECO3_UNMENDED_MESSAGE)' $$log; then \
	  echo "eco3-sim-mutant: the run failed on served never set, on the read data's crossing"; \
	else echo "eco3-sim-mutant: the run did NOT fail on served never set"; exit 1; fi

# The two mutants of the control side that the sign-off command's draws have left alive since
# ECO 2, each with a check of tests/bridge/bench.patch that must fail on it:
#   take stuck at 1 as the load condition of access_address, which then follows ctl_addr at
#   every cfg_clk edge; the design's bench changes a request's fields only as it raises the next
#   request, when the control side takes them anyway. With the patch the master changes them as
#   soon as it has seen ctl_ack, and the bench checks that the copies hold while busy.
#   cfg_rst_n stuck at 1 in ctl_ack's own reset, so that ctl_ack falls one edge late in a
#   control reset; the patch checks that ctl_ack is 0 while the control side is in reset.
# ECO 3's runs and cfg_reset with the patch must pass on the RTL with ECO 3, rdata_resets must
# fail on the first mutant and cfg_reset on the second.
ECO3_BRIDGE          = $(ECO3_SRC_BUILD)/bridge$(if $(ECO3_SIM_GRADE),-$(ECO3_SIM_GRADE))
ECO3_BRIDGE_RUNS     = $(ECO3_SIM_RUNS) cfg_reset
ECO3_BRIDGE_MUTANTS  = copies:$(ECO3_CASE) ack:cfg_reset
ECO3_BRIDGE_MESSAGE_copies = the control side's copies moved
ECO3_BRIDGE_MESSAGE_ack    = with the control side in reset
.PHONY: eco3-sim-bridge
eco3-sim-bridge: $(ECO3_SIM_PREREQ) tests/bridge/bench.patch
	rm -rf $(ECO3_BRIDGE) && mkdir -p $(ECO3_BRIDGE)/checked
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/tests $(ECO3_BRIDGE)/checked/
	patch -d $(ECO3_BRIDGE)/checked -p1 --no-backup-if-mismatch < tests/bridge/bench.patch
	cp -r $(ECO3_BRIDGE)/checked $(ECO3_BRIDGE)/copies
	sed -i -e 's/^      access_address <= ctl_addr;$$//' \
	  -e 's/^  \/\/ read data, captured as the acknowledge rises$$/  always @(posedge cfg_clk) access_address <= ctl_addr;\n\n&/' \
	  $(ECO3_BRIDGE)/copies/rtl/ssd_ctl_bridge.v
	test $$(grep -c 'access_address <= ctl_addr;' $(ECO3_BRIDGE)/copies/rtl/ssd_ctl_bridge.v) = 1
	grep -q '^  always @(posedge cfg_clk) access_address <= ctl_addr;$$' $(ECO3_BRIDGE)/copies/rtl/ssd_ctl_bridge.v
	cp -r $(ECO3_BRIDGE)/checked $(ECO3_BRIDGE)/ack
	sed -i 's/^      ctl_ack <= 1'"'"'b0;$$/      ctl_ack <= busy \&\& (ack_seen || (ctl_ack \&\& request));/' \
	  $(ECO3_BRIDGE)/ack/rtl/ssd_ctl_bridge.v
	test $$(grep -c 'ctl_ack <= busy && (ack_seen || (ctl_ack && request));' $(ECO3_BRIDGE)/ack/rtl/ssd_ctl_bridge.v) = 2
	$(call eco3_sim_verilator,$(ECO3_BRIDGE)/checked,$(ECO3_BRIDGE_RUNS),$(ECO3_BRIDGE)/checked/sim,$(ECO3_SIM_PERIOD),$(ECO3_SIM_CASES))
	$(call eco3_sim_verilator,$(ECO3_BRIDGE)/copies,$(ECO3_CASE),$(ECO3_BRIDGE)/copies/sim,$(ECO3_SIM_PERIOD),$(ECO3_SIM_CASES))
	$(call eco3_sim_verilator,$(ECO3_BRIDGE)/ack,cfg_reset,$(ECO3_BRIDGE)/ack/sim,$(ECO3_SIM_PERIOD),$(ECO3_SIM_CASES))
	@status=0; for run in $(ECO3_BRIDGE_RUNS); do log=$(ECO3_BRIDGE)/checked/sim/verilator_$$run.log; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "eco3-sim-bridge $$run: PASS"; \
	  else grep -m 20 -E 'ERROR|FAIL|Error' $$log; echo "eco3-sim-bridge $$run: FAIL"; status=1; fi; \
	done; \
	for m in $(ECO3_BRIDGE_MUTANTS); do mutant=$${m%%:*}; run=$${m#*:}; \
	  log=$(ECO3_BRIDGE)/$$mutant/sim/verilator_$$run.log; \
	  case $$mutant in copies) message="$(ECO3_BRIDGE_MESSAGE_copies)";; ack) message="$(ECO3_BRIDGE_MESSAGE_ack)";; esac; \
	  grep -m 3 ERROR $$log; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH FAIL' && grep -q "$$message" $$log; then \
	    echo "eco3-sim-bridge: $$run failed on the mutant $$mutant, as it must"; \
	  else echo "eco3-sim-bridge: $$run did NOT fail on the mutant $$mutant"; status=1; fi; \
	done; exit $$status

else
# In a grade's make the copy and its cases are the release's, made by the release's own make.
$(ECO3_SRC)/.done: FORCE
	$(MAKE) --no-print-directory eco3-src $(GRADE_RELEASE_CALL)
$(ECO3_SRC)/tests/cases-$(GRADE)/.done: FORCE
	$(MAKE) --no-print-directory $(ECO3_SRC)/tests/cases-$(GRADE)/.done $(GRADE_RELEASE_CALL)

# synthesis of the RTL with ECO 3, with the grade's settings: the configuration's synthesized
# netlist and the proofs' hints
ECO3_DIR     = $(BUILD_DIR)/eco3
ECO3_KEYS    = $(ECO3_DIR)/keys
ECO3_SYNTH   = $(ECO3_DIR)/synth
ECO3_NETLIST = $(ECO3_SYNTH)/ssd_top.v
ECO3_RESULTS = $(ECO3_DIR)/results/asap7/ssd_top/base
ECO3_FINAL   = $(addprefix $(ECO3_DIR)/final.,def v gds)

$(ECO3_KEYS)/synth.key: $(ECO3_SRC)/.done FORCE | kit
	$(call content_key,$(ECO3_RTL_FILES) $(TOP_SDC) $(SYNTH_LIBS_ssd_top) $(SYNTH_LEFS_ssd_top) $(TOP_TOOL_FILES), \
	  $(TOP_THREADS) '$(SYNTH_DONT_USE)' $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) \
	  $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT))
$(ECO3_NETLIST): RTL_FILES := $(ECO3_RTL_FILES)
$(ECO3_NETLIST): $(ECO3_KEYS)/synth.key
	$(call run_top_synthesis,$(ECO3_SYNTH))
	$(FLOW_DIR)/cell_mix.sh $(ECO3_NETLIST) | tee $(ECO3_SYNTH)/cell_mix.txt
	cp $(ECO3_NETLIST) $(ECO3_DIR)/synth.v

# The change on the routed database: the flow's folders of the top come along, since its later
# steps read what earlier ones left there. The router's violation count after the top's full
# route is the most that the change may leave.
ECO3_MODE_revb    = spares
ECO3_MODE_1500mhz = cells
ECO3_MODE         = $(ECO3_MODE_$(GRADE))
ECO3_CHANGE_FILES = $(FLOW_DIR)/ssd_top/eco3_nets.tcl \
  $(if $(filter spares,$(ECO3_MODE)),$(FLOW_DIR)/ssd_top/eco3_spares.tcl,$(FLOW_DIR)/ssd_top/eco3_cells.tcl \
  $(FLOW_DIR)/eco_hold.tcl $(TOP_SHIFT_SDC))
# The routed-database ECO around the new cells repairs only what goes below zero.
ECO3_MARGIN_PS = 0

$(ECO3_KEYS)/change.key: $(ECO2_RESULTS)/5_route.odb FORCE
	@test -n "$(ECO3_MODE)" || { echo "eco3: no layout change for GRADE=$(GRADE)"; exit 1; }
	$(call content_key,$(ECO2_RESULTS)/5_route.odb $(ECO2_RESULTS)/5_route.sdc $(ECO3_CHANGE_FILES) $(TOP_FINAL_FILES) \
	  $(ECO3_TOOL_FILES),$(ECO3_MODE) $(ECO3_MARGIN_PS) $(ECO3_THREADS))

$(ECO3_RESULTS)/5_route.odb: $(ECO3_KEYS)/change.key
	rm -rf $(ECO3_DIR)/results $(ECO3_DIR)/objects $(ECO3_DIR)/logs $(ECO3_DIR)/reports
	mkdir -p $(ECO3_RESULTS) $(ECO3_DIR)/logs $(ECO3_DIR)/reports
	cp -r $(ECO2_DIR)/objects $(ECO3_DIR)/objects
	cp $(ECO2_RESULTS)/5_route.odb $(ECO3_RESULTS)/5_0_start.odb
	cp $(ECO2_RESULTS)/5_route.sdc $(ECO3_RESULTS)/5_0_start.sdc
	test -s $(TOP_BUILD)/eco.base || { echo "eco3: no router count in $(TOP_BUILD)/eco.base"; exit 1; }
ifeq ($(ECO3_MODE),spares)
	$(call run_eco3_layout,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/ssd_top/eco3_spares.tcl) RUN_LOG_NAME_STEM=5_4_eco3 \
	  CHANGE_INPUT=5_0_start CHANGE_INPUT_SDC=5_0_start CHANGE_OUTPUT=5_route \
	  CHANGE_REPORT=$(abspath $(ECO3_DIR))/eco3.rpt CHANGE_RENAMES=$(abspath $(ECO3_DIR))/renames.txt \
	  CHANGE_ROUTE_BASE=$$(cat $(TOP_BUILD)/eco.base)) \
	  > $(ECO3_DIR)/eco3.log 2>&1 || { tail -30 $(ECO3_DIR)/eco3.log; exit 1; }
else
	{ echo 'set ::clock_tree_built 1'; cat $(TOP_SHIFT_SDC); } > $(ECO3_RESULTS)/eco_shift.sdc
	$(call run_eco3_layout,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco3_func \
	  ECO_INPUT=5_0_start ECO_INPUT_SDC=5_0_start ECO_OUTPUT=5_4_eco3_func \
	  ECO_HOLD_MARGIN_PS=$(ECO3_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO3_MARGIN_PS) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
	  ECO_ROUTE_BASE=$$(cat $(TOP_BUILD)/eco.base) ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) \
	  ECO_HOOK=$(abspath $(FLOW_DIR)/ssd_top/eco3_cells.tcl) CHANGE_REPORT=$(abspath $(ECO3_DIR))/eco3.rpt \
	  CHANGE_RENAMES=$(abspath $(ECO3_DIR))/renames.txt \
	  ECO_REPORT=$(abspath $(ECO3_DIR))/eco_func.rpt) > $(ECO3_DIR)/eco3.log 2>&1 \
	  || { tail -30 $(ECO3_DIR)/eco3.log; exit 1; }
	test -s $(ECO3_RESULTS)/5_4_eco3_func.odb || { tail -30 $(ECO3_DIR)/eco3.log; exit 1; }
	$(call run_eco3_layout,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco3_shift \
	  ECO_INPUT=5_4_eco3_func ECO_INPUT_SDC=eco_shift ECO_OUTPUT=5_route \
	  ECO_HOLD_MARGIN_PS=$(ECO3_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO3_MARGIN_PS) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
	  ECO_ROUTE_BASE=$$(cat $(TOP_BUILD)/eco.base) ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) \
	  ECO_REPORT=$(abspath $(ECO3_DIR))/eco_shift.rpt) >> $(ECO3_DIR)/eco3.log 2>&1 \
	  || { tail -30 $(ECO3_DIR)/eco3.log; exit 1; }
endif
	test -s $(ECO3_RESULTS)/5_route.odb || { tail -30 $(ECO3_DIR)/eco3.log; exit 1; }
	cp $(ECO2_RESULTS)/5_route.sdc $(ECO3_RESULTS)/5_route.sdc
	$(call run_eco3_layout,5_route.odb.def 5_route.odb.v) >> $(ECO3_DIR)/eco3.log 2>&1 \
	  || { tail -30 $(ECO3_DIR)/eco3.log; exit 1; }
	grep -E '^(took|new|moved|select|served|kept|taken|router|metal|before|after|changed|touched|PASS|FAIL)' $(ECO3_DIR)/eco3.rpt

# final database, DEF, netlist and GDS, as for the top
$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/5_route.odb
	$(call run_eco3_layout,do-finish do-gds) > $(ECO3_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO3_DIR)/final.log; exit 1; }
$(ECO3_FINAL) &: $(ECO3_RESULTS)/6_final.gds
	cp $(ECO3_RESULTS)/6_final.def $(ECO3_DIR)/final.def
	cp $(ECO3_RESULTS)/6_final.v $(ECO3_DIR)/final.v
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3_DIR)/final.gds
	$(FLOW_DIR)/check_withdrawn.sh $(ECO3_DIR)/final.gds

.PHONY: grade-eco3 grade-eco3-synth grade-eco3-views grade-eco3-equiv grade-eco3-layout-signoff \
  grade-eco3-own-checks grade-eco3-handoff
grade-eco3-synth: $(ECO3_NETLIST)
grade-eco3: $(ECO3_FINAL) $(ECO3_NETLIST)

# hand-off views of the changed top, as for the top
grade-eco3-views: $(ECO3_FINAL)
	$(MAKE) --no-print-directory -o $(ECO3_RESULTS)/6_final.gds top-views TOP_BUILD=$(ECO3_DIR) GRADE=$(GRADE)

# the changed netlist proved equal to the RTL with ECO 3, and the start proved unequal to it
grade-eco3-equiv: $(ECO3_FINAL) $(ECO3_NETLIST)
	$(MAKE) --no-print-directory equiv-eco3 equiv-eco3-bad GRADE=$(GRADE) -o kit

# continuous integration: the sign-off command's layout checks on the changed top, the frozen
# check included; as for the top, the drop is left to the whole run
ECO3_CONFIG = signoff/ssd_top_$(GRADE)_eco3.toml
grade-eco3-layout-signoff: $(ECO3_FINAL) $(ECO3_NETLIST)
	signoff run $(ECO3_CONFIG) --only placement,macros,grid,routing,slack,frozen -j $(THREADS) \
	  --out $(RELEASE_BUILD_DIR)/signoff/ssd_top_$(GRADE)_eco3.layout

# The project's own checks on the changed top, as on the grade's: flat timing of the die on the
# sign-off command's extraction of the changed top (its run is ssd_top-GRADE-eco3), scan shift
# of the top and of the whole die, the four-state reset run on the RTL with ECO 3, floorplan and
# scan targets, Vt mix and feed points (the withdrawn-shape check reads the final GDS as it is
# written).
ECO3_OWN_CHECKS = flat-timing scan-shift-top scan-shift-die reset-x check-floorplan vt-mix feed-points
grade-eco3-own-checks:
	@status=0; \
	for target in $(ECO3_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory grade-eco3-check-$$target GRADE=$(GRADE) -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	    -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done -o $(ECO3_SRC)/.done \
	    || { echo "grade $(GRADE) eco3: $$target failed"; status=1; }; \
	done; exit $$status

.PHONY: $(addprefix grade-eco3-check-,$(ECO3_OWN_CHECKS))
grade-eco3-check-flat-timing: $(ECO3_FINAL)
	$(MAKE) --no-print-directory -j 4 flat-timing FLAT_TOP_BUILD=$(ECO3_DIR) FLAT_DIR=$(BUILD_DIR)/flat-eco3 \
	  'FLAT_SPEF_CANDIDATES_engine=$(wildcard $(GRADE_SIGNOFF_DIR)/ssd_engine-$(GRADE)/parasitics/SS.spef \
	  $(call flat_spef_runs,ssd_engine.layout)) $(ENGINE_RESULTS)/6_final.spef' \
	  'FLAT_SPEF_CANDIDATES_top=$(wildcard $(GRADE_SIGNOFF_DIR)/ssd_top-$(GRADE)-eco3/parasitics/SS.spef \
	  $(GRADE_SIGNOFF_DIR)/ssd_top_$(GRADE)_eco3.layout/parasitics/SS.spef) $(ECO3_RESULTS)/6_final.spef'

grade-eco3-check-scan-shift-top: $(ECO3_FINAL)
	$(MAKE) --no-print-directory scan-shift-top DFT_DIR=$(BUILD_DIR)/dft-eco3 DFT_ENGINE_NETLIST=$(ENGINE_BUILD)/final.v \
	  DFT_TOP_CANDIDATES=$(ECO3_DIR)/final.v
grade-eco3-check-scan-shift-die: $(ECO3_FINAL)
	$(MAKE) --no-print-directory scan-shift-die DFT_DIR=$(BUILD_DIR)/dft-eco3 DFT_ENGINE_NETLIST=$(ENGINE_BUILD)/final.v \
	  DFT_TOP_CANDIDATES=$(ECO3_DIR)/final.v

grade-eco3-check-reset-x: $(ECO3_SRC)/.done
	$(MAKE) --no-print-directory reset-x DFT_DIR=$(BUILD_DIR)/dft-eco3 \
	  'DFT_RTL=$(ECO3_RTL_FILES)' DFT_RESET_BENCH=$(ECO3_SRC)/tests/reset/reset_x_tb.sv \
	  DFT_RESET_ARGS=+core_half_ns=$(shell awk 'BEGIN { print $(GRADE_PERIOD_PS) / 2000 }')

# ECO 3's register is off the scan chains: a spare flop on revision B, which the check passes by
# its name, and a plain flop on the grade, which it is given by name
ECO3_OFF_CHAIN_1500mhz = u_ctl_regs.served$$_DFF_P_
grade-eco3-check-check-floorplan: $(ECO3_FINAL)
	@mkdir -p $(BUILD_DIR)/checks-eco3
	$(PYTHON) $(FLOORPLAN_TOOL) --level top --results $(ECO3_RESULTS) \
	  $(if $(ECO3_OFF_CHAIN_$(GRADE)),--off-chain '$(ECO3_OFF_CHAIN_$(GRADE))') \
	  --settings $(FLOORPLAN_SETTINGS_top) --lef $(FLOORPLAN_LEFS_top) > $(BUILD_DIR)/checks-eco3/floorplan_top.txt; \
	  status=$$?; cat $(BUILD_DIR)/checks-eco3/floorplan_top.txt; exit $$status

grade-eco3-check-vt-mix: $(ECO3_FINAL)
	$(FLOW_DIR)/cell_mix.sh $(ECO3_DIR)/final.v

grade-eco3-check-feed-points:
	$(PYTHON) scripts/feed_points.py --check --config $(ECO3_CONFIG)

# hand-off set of the grade with the changed top: the engine's files as for the grade and the top's
# from the ECO's database. The ECO's final files are taken as built, so that the top's own keys
# are not read for the ECO's folder.
grade-eco3-handoff: grade-eco3-views
	$(MAKE) --no-print-directory -o $(ECO3_RESULTS)/6_final.gds -o $(ECO3_DIR)/final.def \
	  -o $(ECO3_DIR)/final.v -o $(ECO3_DIR)/final.gds handoff TOP_BUILD=$(ECO3_DIR) GRADE=$(GRADE) \
	  HANDOFF_DIR=$(BUILD_DIR)/handoff-eco3 -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	  -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done
endif

# Targets from the release's make that run a grade's ECO 3 targets in the grade's own make
grade-%-eco3:
	$(MAKE) --no-print-directory grade-eco3 GRADE=$* -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	  -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done

include $(TOOLS_DIR)/eco3.mk
