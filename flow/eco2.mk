# ECO 2: the control port's acknowledge held through a core reset (Queanbeyan-SSD interface
# specification, sections Control port and Core reset). A core reset drops the core side's
# acknowledge, and the core does a pending access again as it leaves reset, so the acknowledge
# could fall and rise within one transfer; ctl_ack followed it, and the master took the second
# rise as the acknowledge of its next request, which was then never done. With ECO 2, ctl_ack is
# held from its rise while the request level is 1, and falls with busy.
#
# The change is kept as patches in eco/eco2/, applied here to a copy of ECO 1's patched copy:
#   rtl.patch     the control side's acknowledge (ssd_ctl_bridge)
#   bench.patch   the testbench's check that ctl_ack is 0 while no request is raised, room for
#                 more reset edges in a run, and the generator's run ack_resets (a core reset in
#                 each phase of a transfer, each followed at once by the next request)
# The copy is $(ECO2_SRC), in the release's build, with ECO 1's cases and ack_resets made by the
# patched generator; eco/eco2/design.json names its files for the sign-off command and the
# proofs.
#
# The layout change is made on a grade's routed top, with GRADE set (make grade-eco2 GRADE=NAME):
#   GRADE=revb     in metal and vias only, on the top's spare cells (flow/ssd_top/eco2_spares.tcl)
#   GRADE=1500mhz  with new cells legalised among the start's, which stay where they are, as the
#                  hook of the routed-database ECO (flow/ssd_top/eco2_cells.tcl in
#                  flow/eco_hold.tcl), since the grade has no spare cells
# Both take the top's routed database as its own make rebuilds it, and give the final database,
# DEF, netlist, GDS and views in $(BUILD_DIR)/eco2 (build/GRADE/eco2), which the grade's
# configuration signoff/ssd_top_GRADE_eco2.toml reads.

ECO2_SRC_BUILD = $(RELEASE_BUILD_DIR)/eco2
ECO2_SRC       = $(ECO2_SRC_BUILD)/src
ECO2_PATCHES   = $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(shell grep '^rtl/' tb/files.f))
ECO2_ECO1_SRC  = $(RELEASE_BUILD_DIR)/eco1/src
ECO2_CASE      = ack_resets
ECO2_THREADS   = 4

.PHONY: eco2-src eco2-sim eco2-sim-unmended

ifeq ($(strip $(GRADE)),)
# The copy: ECO 1's patched copy with its cases, the patches on it, and the new run's case made by
# the patched generator. The stamp is written last, so an interrupted copy is made again.
$(ECO2_SRC_BUILD)/keys/src.key: $(ECO2_ECO1_SRC)/.done FORCE
	$(call content_key,$(ECO2_ECO1_SRC)/.done $(ECO1_INPUTS) $(ECO2_PATCHES),)
$(ECO2_SRC)/.done: $(ECO2_SRC_BUILD)/keys/src.key
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	cp -r $(ECO2_ECO1_SRC)/rtl $(ECO2_ECO1_SRC)/tb $(ECO2_ECO1_SRC)/model $(ECO2_SRC)/
	cp -r $(ECO2_ECO1_SRC)/tests/reset $(ECO2_ECO1_SRC)/tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO2_SRC) && $(PYTHON) model/gen_cases.py $(ECO2_CASE) > $(abspath $(ECO2_SRC_BUILD))/gen_cases.log 2>&1 \
	  || { tail -20 $(abspath $(ECO2_SRC_BUILD))/gen_cases.log; exit 1; }
	touch $@
eco2-src: $(ECO2_SRC)/.done

# The new run at a grade's period: ECO 1's cases at that period (flow/grade.mk) and the new run
# made at it by the patched generator.
.PRECIOUS: $(ECO2_SRC)/tests/cases-%/.done
$(ECO2_SRC)/tests/cases-%/.done: $(ECO2_SRC)/.done $(ECO2_ECO1_SRC)/tests/cases-%/.done
	rm -rf $(@D) && cp -r $(ECO2_ECO1_SRC)/tests/cases-$* $(@D) && rm -f $(@D)/.done
	cd $(ECO2_SRC) && $(PYTHON) model/gen_cases.py --core-period-ps $(call grade_period,$*) --out tests/cases-$* \
	  $(ECO2_CASE) > $(abspath $(ECO2_SRC_BUILD))/gen_cases-$*.log 2>&1 \
	  || { tail -20 $(abspath $(ECO2_SRC_BUILD))/gen_cases-$*.log; exit 1; }
	touch $@
eco2-cases-%: $(ECO2_SRC)/tests/cases-%/.done
	@echo "eco2-cases-$*: ECO 2's cases at $(call grade_period,$*) ps in $(<D)"

# The new run in both simulators on the RTL with ECO 2, at the release's period or at a grade's
# (ECO2_SIM_GRADE); and in Verilator on the same testbench and case with the control side as it
# was before ECO 2, which must fail on what it read back and on ctl_ack with no request (the
# run's bad input).
ECO2_SIM_GRADE  ?=
ECO2_SIM_PERIOD  = $(if $(ECO2_SIM_GRADE),$(call grade_period_ns,$(ECO2_SIM_GRADE)),$(SIM_PERIOD))
ECO2_SIM_CASES   = tests/cases$(if $(ECO2_SIM_GRADE),-$(ECO2_SIM_GRADE))
ECO2_SIM_DIR     = $(ECO2_SRC_BUILD)/sim$(if $(ECO2_SIM_GRADE),-$(ECO2_SIM_GRADE))
ECO2_SIM_PREREQ  = $(ECO2_SRC)/.done $(if $(ECO2_SIM_GRADE),$(ECO2_SRC)/tests/cases-$(ECO2_SIM_GRADE)/.done)
ECO2_UNMENDED    = $(ECO2_SRC_BUILD)/unmended
# (the two targets are in tools/eco2.mk, with the simulators' command lines)

else
# In a grade's make the copy and its cases are the release's, made by the release's own make.
$(ECO2_SRC)/.done: FORCE
	$(MAKE) --no-print-directory eco2-src $(GRADE_RELEASE_CALL)
$(ECO2_SRC)/tests/cases-$(GRADE)/.done: FORCE
	$(MAKE) --no-print-directory $(ECO2_SRC)/tests/cases-$(GRADE)/.done $(GRADE_RELEASE_CALL)

# synthesis of the RTL with ECO 2, with the grade's settings: the configuration's synthesized
# netlist and the proofs' hints
ECO2_DIR     = $(BUILD_DIR)/eco2
ECO2_KEYS    = $(ECO2_DIR)/keys
ECO2_SYNTH   = $(ECO2_DIR)/synth
ECO2_NETLIST = $(ECO2_SYNTH)/ssd_top.v
ECO2_RESULTS = $(ECO2_DIR)/results/asap7/ssd_top/base
ECO2_FINAL   = $(addprefix $(ECO2_DIR)/final.,def v gds)

$(ECO2_KEYS)/synth.key: $(ECO2_SRC)/.done FORCE | kit
	$(call content_key,$(ECO2_RTL_FILES) $(TOP_SDC) $(SYNTH_LIBS_ssd_top) $(SYNTH_LEFS_ssd_top) $(TOP_TOOL_FILES), \
	  $(TOP_THREADS) '$(SYNTH_DONT_USE)' $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) \
	  $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT))
$(ECO2_NETLIST): RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_NETLIST): $(ECO2_KEYS)/synth.key
	$(call run_top_synthesis,$(ECO2_SYNTH))
	$(FLOW_DIR)/cell_mix.sh $(ECO2_NETLIST) | tee $(ECO2_SYNTH)/cell_mix.txt
	cp $(ECO2_NETLIST) $(ECO2_DIR)/synth.v

# The change on the routed database: the flow's folders of the top come along, since its later
# steps read what earlier ones left there. The router's violation count after the top's full
# route is the most that the change may leave.
ECO2_MODE_revb    = spares
ECO2_MODE_1500mhz = cells
ECO2_MODE         = $(ECO2_MODE_$(GRADE))
ECO2_CHANGE_FILES = $(FLOW_DIR)/ssd_top/eco2_nets.tcl \
  $(if $(filter spares,$(ECO2_MODE)),$(FLOW_DIR)/ssd_top/eco2_spares.tcl,$(FLOW_DIR)/ssd_top/eco2_cells.tcl \
  $(FLOW_DIR)/eco_hold.tcl $(TOP_SHIFT_SDC))
# The routed-database ECO around the new cells repairs only what goes below zero.
ECO2_MARGIN_PS = 0

$(ECO2_KEYS)/change.key: $(TOP_RESULTS)/5_route.odb FORCE
	@test -n "$(ECO2_MODE)" || { echo "eco2: no layout change for GRADE=$(GRADE)"; exit 1; }
	$(call content_key,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(ECO2_CHANGE_FILES) $(TOP_FINAL_FILES) \
	  $(ECO2_TOOL_FILES),$(ECO2_MODE) $(ECO2_MARGIN_PS) $(ECO2_THREADS))

$(ECO2_RESULTS)/5_route.odb: $(ECO2_KEYS)/change.key
	rm -rf $(ECO2_DIR)/results $(ECO2_DIR)/objects $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	mkdir -p $(ECO2_RESULTS) $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	cp -r $(TOP_BUILD)/objects $(ECO2_DIR)/objects
	cp $(TOP_RESULTS)/5_route.odb $(ECO2_RESULTS)/5_0_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_0_start.sdc
	test -s $(TOP_BUILD)/eco.base || { echo "eco2: no router count in $(TOP_BUILD)/eco.base"; exit 1; }
ifeq ($(ECO2_MODE),spares)
	$(call run_eco2_layout,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/ssd_top/eco2_spares.tcl) RUN_LOG_NAME_STEM=5_4_eco2 \
	  CHANGE_INPUT=5_0_start CHANGE_INPUT_SDC=5_0_start CHANGE_OUTPUT=5_route \
	  CHANGE_REPORT=$(abspath $(ECO2_DIR))/eco2.rpt CHANGE_ROUTE_BASE=$$(cat $(TOP_BUILD)/eco.base)) \
	  > $(ECO2_DIR)/eco2.log 2>&1 || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
else
	{ echo 'set ::clock_tree_built 1'; cat $(TOP_SHIFT_SDC); } > $(ECO2_RESULTS)/eco_shift.sdc
	$(call run_eco2_layout,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco2_func \
	  ECO_INPUT=5_0_start ECO_INPUT_SDC=5_0_start ECO_OUTPUT=5_4_eco2_func \
	  ECO_HOLD_MARGIN_PS=$(ECO2_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO2_MARGIN_PS) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
	  ECO_ROUTE_BASE=$$(cat $(TOP_BUILD)/eco.base) ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) \
	  ECO_HOOK=$(abspath $(FLOW_DIR)/ssd_top/eco2_cells.tcl) CHANGE_REPORT=$(abspath $(ECO2_DIR))/eco2.rpt \
	  ECO_REPORT=$(abspath $(ECO2_DIR))/eco_func.rpt) > $(ECO2_DIR)/eco2.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
	test -s $(ECO2_RESULTS)/5_4_eco2_func.odb || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
	$(call run_eco2_layout,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco2_shift \
	  ECO_INPUT=5_4_eco2_func ECO_INPUT_SDC=eco_shift ECO_OUTPUT=5_route \
	  ECO_HOLD_MARGIN_PS=$(ECO2_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO2_MARGIN_PS) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
	  ECO_ROUTE_BASE=$$(cat $(TOP_BUILD)/eco.base) ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) \
	  ECO_REPORT=$(abspath $(ECO2_DIR))/eco_shift.rpt) >> $(ECO2_DIR)/eco2.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
endif
	test -s $(ECO2_RESULTS)/5_route.odb || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	$(call run_eco2_layout,5_route.odb.def 5_route.odb.v) >> $(ECO2_DIR)/eco2.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
	grep -E '^(took|new|moved|router|metal|before|after|changed|touched|PASS|FAIL)' $(ECO2_DIR)/eco2.rpt

# final database, DEF, netlist and GDS, as for the top
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	$(call run_eco2_layout,do-finish do-gds) > $(ECO2_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/final.log; exit 1; }
$(ECO2_FINAL) &: $(ECO2_RESULTS)/6_final.gds
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_DIR)/final.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_DIR)/final.v
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_DIR)/final.gds
	$(FLOW_DIR)/check_withdrawn.sh $(ECO2_DIR)/final.gds

.PHONY: grade-eco2 grade-eco2-synth grade-eco2-views grade-eco2-equiv grade-eco2-layout-signoff \
  grade-eco2-own-checks grade-eco2-handoff
grade-eco2-synth: $(ECO2_NETLIST)
grade-eco2: $(ECO2_FINAL) $(ECO2_NETLIST)

# hand-off views of the changed top, as for the top
grade-eco2-views: $(ECO2_FINAL)
	$(MAKE) --no-print-directory -o $(ECO2_RESULTS)/6_final.gds top-views TOP_BUILD=$(ECO2_DIR) GRADE=$(GRADE)

# the changed netlist proved equal to the RTL with ECO 2, and the start proved unequal to it
grade-eco2-equiv: $(ECO2_FINAL) $(ECO2_NETLIST)
	$(MAKE) --no-print-directory equiv-eco2 equiv-eco2-bad GRADE=$(GRADE) -o kit

# continuous integration: the sign-off command's layout checks on the changed top, the frozen
# check included; as for the top, the drop is left to the whole run
ECO2_CONFIG = signoff/ssd_top_$(GRADE)_eco2.toml
grade-eco2-layout-signoff: $(ECO2_FINAL) $(ECO2_NETLIST)
	signoff run $(ECO2_CONFIG) --only placement,macros,grid,routing,slack,frozen -j $(THREADS) \
	  --out $(RELEASE_BUILD_DIR)/signoff/ssd_top_$(GRADE)_eco2.layout

# The project's own checks on the changed top, as on the grade's: flat timing of the die on the
# sign-off command's extraction of the changed top (its run is ssd_top-GRADE-eco2), scan shift
# of the top and of the whole die, the four-state reset run on the RTL with ECO 2, floorplan and
# scan targets, Vt mix and feed points (the withdrawn-shape check reads the final GDS as it is
# written).
ECO2_OWN_CHECKS = flat-timing scan-shift-top scan-shift-die reset-x check-floorplan vt-mix feed-points
grade-eco2-own-checks:
	@status=0; \
	for target in $(ECO2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory grade-eco2-check-$$target GRADE=$(GRADE) -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	    -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done -o $(ECO2_SRC)/.done \
	    || { echo "grade $(GRADE) eco2: $$target failed"; status=1; }; \
	done; exit $$status

.PHONY: $(addprefix grade-eco2-check-,$(ECO2_OWN_CHECKS))
grade-eco2-check-flat-timing: $(ECO2_FINAL)
	$(MAKE) --no-print-directory -j 4 flat-timing FLAT_TOP_BUILD=$(ECO2_DIR) FLAT_DIR=$(BUILD_DIR)/flat-eco2 \
	  'FLAT_SPEF_CANDIDATES_engine=$(wildcard $(GRADE_SIGNOFF_DIR)/ssd_engine-$(GRADE)/parasitics/SS.spef \
	  $(call flat_spef_runs,ssd_engine.layout)) $(ENGINE_RESULTS)/6_final.spef' \
	  'FLAT_SPEF_CANDIDATES_top=$(wildcard $(GRADE_SIGNOFF_DIR)/ssd_top-$(GRADE)-eco2/parasitics/SS.spef \
	  $(GRADE_SIGNOFF_DIR)/ssd_top_$(GRADE)_eco2.layout/parasitics/SS.spef) $(ECO2_RESULTS)/6_final.spef'

grade-eco2-check-scan-shift-top: $(ECO2_FINAL)
	$(MAKE) --no-print-directory scan-shift-top DFT_DIR=$(BUILD_DIR)/dft-eco2 DFT_ENGINE_NETLIST=$(ENGINE_BUILD)/final.v \
	  DFT_TOP_CANDIDATES=$(ECO2_DIR)/final.v
grade-eco2-check-scan-shift-die: $(ECO2_FINAL)
	$(MAKE) --no-print-directory scan-shift-die DFT_DIR=$(BUILD_DIR)/dft-eco2 DFT_ENGINE_NETLIST=$(ENGINE_BUILD)/final.v \
	  DFT_TOP_CANDIDATES=$(ECO2_DIR)/final.v

grade-eco2-check-reset-x: $(ECO2_SRC)/.done
	$(MAKE) --no-print-directory reset-x DFT_DIR=$(BUILD_DIR)/dft-eco2 \
	  'DFT_RTL=$(ECO2_RTL_FILES)' DFT_RESET_BENCH=$(ECO2_SRC)/tests/reset/reset_x_tb.sv \
	  DFT_RESET_ARGS=+core_half_ns=$(shell awk 'BEGIN { print $(GRADE_PERIOD_PS) / 2000 }')

grade-eco2-check-check-floorplan: $(ECO2_FINAL)
	$(MAKE) --no-print-directory check-floorplan-top 'FLOORPLAN_SOURCE_top=--results $(ECO2_RESULTS)' \
	  CHECKS_DIR=$(BUILD_DIR)/checks-eco2

grade-eco2-check-vt-mix: $(ECO2_FINAL)
	$(FLOW_DIR)/cell_mix.sh $(ECO2_DIR)/final.v

grade-eco2-check-feed-points:
	$(PYTHON) scripts/feed_points.py --check --config $(ECO2_CONFIG)

# hand-off set of the grade with the changed top: the engine's files as for the grade and the top's
# from the ECO's database. The ECO's final files are taken as built, so that the top's own keys
# are not read for the ECO's folder.
grade-eco2-handoff: grade-eco2-views
	$(MAKE) --no-print-directory -o $(ECO2_RESULTS)/6_final.gds -o $(ECO2_DIR)/final.def \
	  -o $(ECO2_DIR)/final.v -o $(ECO2_DIR)/final.gds handoff TOP_BUILD=$(ECO2_DIR) GRADE=$(GRADE) \
	  HANDOFF_DIR=$(BUILD_DIR)/handoff-eco2 -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	  -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done
endif

# Targets from the release's make that run a grade's ECO 2 targets in the grade's own make
grade-%-eco2:
	$(MAKE) --no-print-directory grade-eco2 GRADE=$* -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	  -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done

include $(TOOLS_DIR)/eco2.mk
