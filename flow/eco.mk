# ECO 1 of release 1.2: the statistics counters cleared by a write, made on the release-1.1
# top's routed database (Queanbeyan-SSD interface specification, section Counter clears against
# counted events).
#
# The release-1.1 RTL, testbench, model and layout scripts stay as they are, so that the make
# targets of the top still rebuild the release-1.1 databases. The change is kept as patches in
# eco/eco1/, which are applied here to a copy of the sources in the build:
#   rtl.patch     the RTL change
#   bench.patch   the testbench, the reference model and its case generator
#   reset.patch   the four-state reset run, with the power-up order of the resets of release 1.2
# The patched copy is $(ECO1_SRC), with the cases generated anew by the patched model, and
# eco/eco1/design.json names its files for the sign-off command and the equivalence check.

ECO1_BUILD   = $(BUILD_DIR)/eco1
ECO1_SRC     = $(ECO1_BUILD)/src
ECO1_KEYS    = $(ECO1_BUILD)/keys
ECO1_PATCHES = $(wildcard eco/eco1/*.patch)
ECO1_CASE_JOBS ?= 4
ECO1_INPUTS := $(RTL_FILES) $(wildcard rtl/models/*.v) $(wildcard tb/*) $(wildcard model/*.py) \
  $(wildcard tests/cases/*.rst) $(wildcard tests/reset/*) $(ECO1_PATCHES)

.PHONY: eco1-src eco1-synth

$(ECO1_KEYS)/src.key: FORCE
	$(call content_key,$(ECO1_INPUTS),)
# The stamp is written last, so an interrupted copy is made again.
$(ECO1_SRC)/.done: $(ECO1_KEYS)/src.key
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests/cases
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/reset $(ECO1_SRC)/tests/
	cp tests/cases/README.rst $(ECO1_SRC)/tests/cases/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --jobs $(ECO1_CASE_JOBS) > $(abspath $(ECO1_BUILD))/gen_cases.log 2>&1 \
	  || { tail -20 $(abspath $(ECO1_BUILD))/gen_cases.log; exit 1; }
	touch $@
eco1-src: $(ECO1_SRC)/.done

# synthesis of the patched RTL, with the settings of the release's synthesis
# Its netlist is the ECO's reference: the layout takes the changed registers' cones from it,
# and the sign-off configuration names it as the synthesized netlist.
ECO1_SYNTH      = $(ECO1_BUILD)/synth
ECO1_NETLIST    = $(ECO1_SYNTH)/ssd_top.v
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

$(ECO1_KEYS)/synth.key: $(ECO1_SRC)/.done FORCE | kit
	$(call content_key,$(ECO1_RTL_FILES) $(TOP_SDC) $(SYNTH_LIBS_ssd_top) $(SYNTH_LEFS_ssd_top) $(TOP_TOOL_FILES), \
	  $(TOP_THREADS) '$(SYNTH_DONT_USE)' $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) \
	  $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT))
$(ECO1_NETLIST): RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_NETLIST): $(ECO1_KEYS)/synth.key
	$(call run_top_synthesis,$(ECO1_SYNTH))
	$(FLOW_DIR)/cell_mix.sh $(ECO1_NETLIST) | tee $(ECO1_SYNTH)/cell_mix.txt
	cp $(ECO1_NETLIST) $(ECO1_BUILD)/synth.v
eco1-synth: $(ECO1_NETLIST)

include $(TOOLS_DIR)/eco.mk

# ECO stage on the release-1.1 top's routed database
# The start is the top's routed database as the release's make rebuilds it. The patch step
# (ssd_top/eco_patch.tcl) runs as the hook of the first round of the routed-database ECO
# (eco_hold.tcl): the changed registers' cones are copied in and the dead gates swept, the new
# cells are legalised among the start's cells, which stay locked, and only the nets that gained
# or lost a pin are routed again. The rounds then repair slew, setup and hold on the routed
# wires in both modes, with the margins of the top's own ECO, and fill goes back in. The final
# step, GDS and views follow as for the top. The changed registers are the seven counters and
# the read data register, which now returns a counter's value on a write to it.
ECO1_REGISTERS = u_ctl_regs.u_rpt_drops*.count* u_ctl_regs.u_stale_reports.count* \
  u_ctl_regs.u_alert_drops.count* u_ctl_regs.u_alert_count.count* u_ctl_regs.core_rdata*
ECO1_REROUTE_MARGIN_UM = 2
ECO1_ISOLATE_UM        = 10
ECO1_ISOLATE_CELL      = BUFx2_ASAP7_75t
ECO1_RESULTS = $(ECO1_BUILD)/results/asap7/ssd_top/base
ECO1_CONES   = $(ECO1_BUILD)/cones.tcl
ECO1_FINAL   = $(addprefix $(ECO1_BUILD)/final.,def v gds)

.PHONY: eco1-cones eco1-layout eco1-final

# The database's nets that the patched netlist's cones can read are found by simulation first
# (ssd_top/eco_match.py), so that only logic that the database lacks is copied.
ECO1_MATCHES = $(ECO1_BUILD)/matches.txt
# The patch's new terms are a write to one of the counters' addresses, which random values of the
# control port's copies almost never make, so every combination of those copies, the write flag,
# the synchronized request and the acknowledge is tried as well.
ECO1_FOCUS = u_ctl_bridge.access_address* u_ctl_bridge.access_write* u_ctl_regs.core_ack* \
  u_ctl_regs.u_request_sync.*
$(ECO1_KEYS)/cones.key: $(ECO1_NETLIST) $(TOP_RESULTS)/5_route.odb FORCE
	$(call content_key,$(ECO1_NETLIST) $(TOP_RESULTS)/5_route.odb.v $(FLOW_DIR)/ssd_top/eco_match.py \
	  $(FLOW_DIR)/ssd_top/eco_cones.tcl $(ECO1_TOOL_FILES),$(ECO1_REGISTERS) $(ECO1_FOCUS))
$(ECO1_CONES): $(ECO1_KEYS)/cones.key | kit
	$(PYTHON) $(FLOW_DIR)/ssd_top/eco_match.py --patched $(ECO1_NETLIST) --database $(TOP_RESULTS)/5_route.odb.v \
	  --registers $(foreach pattern,$(ECO1_REGISTERS),'$(pattern)') $(foreach lib,$(SYNTH_LIBS_ssd_top),--lib $(lib)) \
	  --focus $(foreach pattern,$(ECO1_FOCUS),'$(pattern)') --out $(ECO1_MATCHES) --renames $(ECO1_BUILD)/renames.txt
	$(call run_eco_cones,$(ECO1_NETLIST),$@,$(ECO1_MATCHES))
	tail -1 $@.log
eco1-cones: $(ECO1_CONES)

$(ECO1_KEYS)/eco.key: $(ECO1_CONES) $(TOP_RESULTS)/5_route.odb FORCE
	$(call content_key,$(TOP_RESULTS)/5_route.odb $(ECO1_CONES) $(FLOW_DIR)/ssd_top/eco_patch.tcl \
	  $(FLOW_DIR)/ssd_top/eco_placed.tcl \
	  $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/constraints/ssd_top.shift.sdc $(TOP_FINAL_FILES) $(ECO1_TOOL_FILES), \
	  $(TOP_ECO_HOLD_MARGIN_PS) $(TOP_ECO_SETUP_MARGIN_PS) $(TOP_ECO_ROUNDS) $(ECO_SLEW_MARGIN_PCT) \
	  $(ECO1_REROUTE_MARGIN_UM) $(ECO1_ISOLATE_UM) $(ECO1_ISOLATE_CELL))

# The flow's folders of the top come along, since its later steps read what earlier ones left
# there (merged libraries, the layer map of the GDS step). The router's violation count after the
# release's full route is the most that the ECO may leave.
$(ECO1_RESULTS)/5_route.odb: $(ECO1_KEYS)/eco.key
	rm -rf $(ECO1_BUILD)/results $(ECO1_BUILD)/objects $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	mkdir -p $(ECO1_RESULTS) $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	cp -r $(TOP_BUILD)/objects $(ECO1_BUILD)/objects
	cp $(TOP_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_0_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_0_start.sdc
	{ echo 'set ::clock_tree_built 1'; cat $(FLOW_DIR)/constraints/ssd_top.shift.sdc; } > $(ECO1_RESULTS)/eco_shift.sdc
	test -s $(TOP_BUILD)/eco.base
	$(call run_eco1_layout,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_func \
	  ECO_INPUT=5_0_start ECO_INPUT_SDC=5_0_start ECO_OUTPUT=5_4_eco_func \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) \
	  ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_ROUTE_BASE=$$(cat $(TOP_BUILD)/eco.base) \
	  ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) ECO_HOOK=$(abspath $(FLOW_DIR)/ssd_top/eco_patch.tcl) \
	  ECO_CONES=$(abspath $(ECO1_CONES)) ECO_REMOVED=$(abspath $(ECO1_BUILD))/removed.txt \
	  ECO_PLACED=$(abspath $(ECO1_BUILD))/placed.txt \
	  ECO_REROUTE_MARGIN_UM=$(ECO1_REROUTE_MARGIN_UM) ECO_ISOLATE_UM=$(ECO1_ISOLATE_UM) \
	  ECO_ISOLATE_CELL=$(ECO1_ISOLATE_CELL) \
	  ECO_REPORT=$(abspath $(ECO1_BUILD))/eco_func.rpt) > $(ECO1_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(ECO1_BUILD)/eco.log; exit 1; }
	test -s $(ECO1_RESULTS)/5_4_eco_func.odb || { tail -30 $(ECO1_BUILD)/eco.log; exit 1; }
	$(call run_eco1_layout,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_shift \
	  ECO_INPUT=5_4_eco_func ECO_INPUT_SDC=eco_shift ECO_OUTPUT=5_4_eco_shift \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) \
	  ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_ROUTE_BASE=$$(cat $(TOP_BUILD)/eco.base) \
	  ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) \
	  ECO_REPORT=$(abspath $(ECO1_BUILD))/eco_shift.rpt) >> $(ECO1_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(ECO1_BUILD)/eco.log; exit 1; }
	test -s $(ECO1_RESULTS)/5_4_eco_shift.odb || { tail -30 $(ECO1_BUILD)/eco.log; exit 1; }
	$(call run_eco_placed,$(ECO1_RESULTS)/5_4_eco_shift.odb,$(ECO1_BUILD)/placed.txt,$(ECO1_RESULTS)/5_route.odb) \
	  >> $(ECO1_BUILD)/eco.log 2>&1 || { tail -30 $(ECO1_BUILD)/eco.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(call run_eco1_layout,5_route.odb.def 5_route.odb.v) >> $(ECO1_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(ECO1_BUILD)/eco.log; exit 1; }
	{ echo "func"; cat $(ECO1_BUILD)/eco_func.rpt; echo "shift"; cat $(ECO1_BUILD)/eco_shift.rpt; } > $(ECO1_BUILD)/eco.rpt
	cat $(ECO1_BUILD)/eco.rpt
eco1-layout: $(ECO1_RESULTS)/5_route.odb

# final database, DEF, netlist and GDS, as for the top
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	$(call run_eco1_layout,do-finish do-gds) > $(ECO1_BUILD)/final.log 2>&1 \
	  || { tail -30 $(ECO1_BUILD)/final.log; exit 1; }
$(ECO1_FINAL) &: $(ECO1_RESULTS)/6_final.gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_BUILD)/final.def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_BUILD)/final.v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds
	$(FLOW_DIR)/check_withdrawn.sh $(ECO1_BUILD)/final.gds
eco1-final: $(ECO1_FINAL)

# the configuration's list of removed cells against the ECO's, and its bad input: one name
# dropped from the list
eco1-frozen-list: $(ECO1_RESULTS)/5_route.odb
	$(PYTHON) scripts/eco_frozen.py --removed $(ECO1_BUILD)/removed.txt --config signoff/ssd_top_eco1.toml --check
eco1-frozen-list-bad: $(ECO1_RESULTS)/5_route.odb
	@mkdir -p $(BUILD_DIR)/checks
	sed -e '0,/^  "[^"]*",$$/{/^  "[^"]*",$$/d}' signoff/ssd_top_eco1.toml > $(BUILD_DIR)/checks/eco1_frozen_bad.toml
	@if $(PYTHON) scripts/eco_frozen.py --removed $(ECO1_BUILD)/removed.txt \
	  --config $(BUILD_DIR)/checks/eco1_frozen_bad.toml --check; then \
	  echo "eco1-frozen-list-bad: the dropped name was NOT caught"; exit 1; \
	else echo "eco1-frozen-list-bad: the dropped name was caught"; fi

# continuous integration: the ECO on the top that CI builds, through the final files, and the
# layout checks of the sign-off command on it, the frozen check included. As for the top, the
# drop is left to the whole run.
.PHONY: eco1-frozen-list eco1-frozen-list-bad ci-eco1-layout ci-eco1-layout-signoff
ci-eco1-layout: $(ECO1_FINAL)

ci-eco1-layout-signoff: $(ECO1_FINAL)
	$(MAKE) --no-print-directory eco1-frozen-list eco1-frozen-list-bad
	signoff run signoff/ssd_top_eco1.toml --only placement,macros,grid,routing,slack,frozen -j $(THREADS) \
	  --out $(BUILD_DIR)/signoff/ssd_top_eco1.layout

# the project's own checks on the ECO's layout, as on the release's: flat timing of the die (on
# the sign-off command's extraction of the ECO, whose runs are named ssd_top-eco1), scan
# shift of the top and of the whole die, the four-state reset run on the patched RTL, floorplan
# and scan targets, and the Vt mix (the withdrawn-shape check reads the ECO's files with the
# rest of the build)
ECO1_OWN_CHECKS = eco1-flat-timing eco1-scan-shift-top eco1-scan-shift-die eco1-reset-x \
  eco1-check-floorplan eco1-vt-mix
.PHONY: $(ECO1_OWN_CHECKS) eco1-own-checks

eco1-flat-timing: $(ECO1_FINAL)
	$(MAKE) --no-print-directory -j 4 flat-timing FLAT_TOP_BUILD=$(ECO1_BUILD) FLAT_DIR=$(BUILD_DIR)/flat-eco1 \
	  'FLAT_SPEF_CANDIDATES_top=$(wildcard $(call flat_spef_runs,ssd_top-eco1 ssd_top_eco1.layout)) \
	  $(ECO1_RESULTS)/6_final.spef'

eco1-scan-shift-top: $(ECO1_FINAL)
	$(MAKE) --no-print-directory scan-shift-top DFT_TOP_CANDIDATES=$(ECO1_BUILD)/final.v DFT_DIR=$(BUILD_DIR)/dft-eco1

eco1-scan-shift-die: $(ECO1_FINAL)
	$(MAKE) --no-print-directory scan-shift-die DFT_TOP_CANDIDATES=$(ECO1_BUILD)/final.v DFT_DIR=$(BUILD_DIR)/dft-eco1

eco1-reset-x: $(ECO1_SRC)/.done
	$(MAKE) --no-print-directory reset-x DFT_DIR=$(BUILD_DIR)/dft-eco1 \
	  'DFT_RTL=$(addprefix $(ECO1_SRC)/,$(shell grep '^rtl/' tb/files.f))' \
	  DFT_RESET_BENCH=$(ECO1_SRC)/tests/reset/reset_x_tb.sv

eco1-check-floorplan: $(ECO1_FINAL)
	$(MAKE) --no-print-directory check-floorplan-top 'FLOORPLAN_SOURCE_top=--results $(ECO1_RESULTS)' \
	  CHECKS_DIR=$(BUILD_DIR)/checks-eco1

eco1-vt-mix: $(ECO1_FINAL)
	$(FLOW_DIR)/cell_mix.sh $(ECO1_BUILD)/final.v

eco1-own-checks:
	@status=0; \
	for target in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "eco1: $$target failed"; status=1; }; \
	done; exit $$status

# hand-off set of release 1.2: the engine's files as for release 1.1 and the top's from the ECO's
# database, with the top's views written from it as for the top. The ECO's final files are taken
# as built, so that the top's own keys are not read for the ECO's folder.
.PHONY: eco1-views handoff-eco1
eco1-views: $(ECO1_FINAL)
	$(MAKE) --no-print-directory -o $(ECO1_RESULTS)/6_final.gds top-views TOP_BUILD=$(ECO1_BUILD)

handoff-eco1: eco1-views
	$(MAKE) --no-print-directory -o $(ECO1_RESULTS)/6_final.gds -o $(ECO1_BUILD)/final.def \
	  -o $(ECO1_BUILD)/final.v -o $(ECO1_BUILD)/final.gds handoff TOP_BUILD=$(ECO1_BUILD)

# the patched testbench's counter runs in both simulators, on the RTL (CI runs these; the twelve
# runs go through the sign-off command)
.PHONY: eco1-sim-counters
eco1-sim-counters: $(ECO1_SRC)/.done
	$(MAKE) --no-print-directory -o $(ECO1_SRC)/.done eco1-sim-all 'ECO1_SIM_RUNS=counter_clear counter_stop clear_resets'
