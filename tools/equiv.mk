# Equivalence of each level's latest netlist with its RTL: eqcheck, with the reference from gatesyn
# Included by the project's Makefile after flow/flow.mk, whose library lists it uses.

EQCHECK ?= /usr/local/bin/eqcheck
GATESYN ?= /usr/local/bin/gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

# The machine is shared, so every run takes four threads on a fixed set of cores.
EQUIV_THREADS := 4
EQUIV_CPUS    ?= 11-14
EQUIV_WALL_S  ?= 1500
EQUIV_PIN      = taskset -c $(EQUIV_CPUS)
EQUIV_DIR      = $(BUILD_DIR)/equiv

# levels
EQUIV_RESULTS_ssd_engine = $(BUILD_DIR)/ssd_engine/results/asap7/ssd_engine/base
EQUIV_SYNTH_ssd_engine   = $(BUILD_DIR)/ssd_engine/synth
EQUIV_RTL_ssd_engine     = designs/ssd_engine.json
EQUIV_LIBS_ssd_engine    = $(SS_LIBS) $(LIB_NLDM)/fakeregfile_64x64.lib
EQUIV_CLOCKS_ssd_engine  = core_clk
EQUIV_BOXES_ssd_engine   =
EQUIV_RULES_ssd_engine   =

EQUIV_RESULTS_ssd_top = $(BUILD_DIR)/ssd_top/results/asap7/ssd_top/base
EQUIV_SYNTH_ssd_top   = $(BUILD_DIR)/ssd_top/synth
EQUIV_RTL_ssd_top     = design.json
EQUIV_LIBS_ssd_top    = $(SS_LIBS) $(LIB_NLDM)/fakeram_256x128.lib $(LIB_NLDM)/fakeram7_256x32.lib
EQUIV_CLOCKS_ssd_top  = core_clk cfg_clk
# The engine is proved at its own level, so the top holds it as a box compared at its pins.
EQUIV_BOXES_ssd_top   = ssd_engine
# With two clocks the pulse guard is off: glitches and crossings are left to sign-off's crossings check.
EQUIV_RULES_ssd_top   = control_rule: off

# ECO 1 of the top: its final netlist against the patched RTL
EQUIV_TOP_eco1     = ssd_top
EQUIV_RESULTS_eco1 = $(BUILD_DIR)/eco1/results/asap7/ssd_top/base
EQUIV_SYNTH_eco1   = $(BUILD_DIR)/eco1/synth
EQUIV_RTL_eco1     = eco/eco1/design.json
EQUIV_LIBS_eco1    = $(EQUIV_LIBS_ssd_top)
EQUIV_CLOCKS_eco1  = $(EQUIV_CLOCKS_ssd_top)
EQUIV_BOXES_eco1   = $(EQUIV_BOXES_ssd_top)
EQUIV_RULES_eco1   = $(EQUIV_RULES_ssd_top)
# The ECO keeps the start's names; the proof pairs the changed registers and their clock gates by
# the patched netlist's names, from the ECO's list.
EQUIV_RENAMES_eco1 = $(BUILD_DIR)/eco1/renames.txt

# a level's top module: its own name unless set
equiv_top = $(or $(EQUIV_TOP_$(1)),$(1))

EQUIV_SCAN_PORTS = scan_out
EQUIV_STAGES     = 6_final 5_route 4_cts 3_place

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = [$(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))]

# Netlist copy for the proof: tap cells (no pins) and the scan outputs go. The scan outputs stay
# as wires, so the chains still load the flops they leave. The layout flattens kept modules with
# '/' in the names, which become '.' as in synthesis, so that registers pair by name.
define equiv_strip_perl
BEGIN { ($$top, $$port) = (shift, shift) }
s/^[ \t]*TAPCELL_\S+\s+\S+\s*\(\);\n//mg;
s{(^module\s+\Q$$top\E\s*\()(.*?)(\);)}{
  my ($$head, $$ports, $$tail) = ($$1, $$2, $$3);
  my @kept = grep { $$_ ne $$port } map { s/^\s+|\s+$$//gr } split /,/, $$ports;
  $$head . join(",\n    ", @kept) . $$tail
}mse or die "no module $$top\n";
s/^(\s*)output(\s+\[\d+:\d+\])?\s+\Q$$port\E;/$$1wire$$2 $$port;/m or die "no output $$port\n";
s{(\\\S+)}{$$1 =~ tr|/|.|r}ge;
endef

# job file: $(1) level
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(call equiv_top,$(1))'
verilog_design2_top: '$(call equiv_top,$(1))'
liberty_files: $(call equiv_list,$(EQUIV_LIBS_$(1)))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call equiv_list,$(EQUIV_CLOCKS_$(1)))
$(EQUIV_RULES_$(1))
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

# Latest netlist of a level into WORK/in/net_full.v: the last layout stage written out from its
# database, else the synthesized netlist. $(1) level, $(2) work folder
define equiv_netlist
	rm -rf $(2)/in && mkdir -p $(2)/in
	@source=""; \
	for stage in $(EQUIV_STAGES); do \
	  if [ -s $(EQUIV_RESULTS_$(1))/$$stage.odb ]; then source=$$stage; break; fi; \
	done; \
	if [ -n "$$source" ]; then \
	  cp $(EQUIV_RESULTS_$(1))/$$source.odb $(2)/in/design.odb || exit 1; \
	  printf 'read_db %s\nwrite_verilog %s\n' $(2)/in/design.odb $(2)/in/net_full.v > $(2)/write_netlist.tcl; \
	  $(EQUIV_PIN) $(LAYPNR) -threads $(EQUIV_THREADS) -no_splash -exit $(2)/write_netlist.tcl \
	    > $(2)/write_netlist.log 2>&1 || { tail -20 $(2)/write_netlist.log; exit 1; }; \
	  sha256sum $(2)/in/design.odb | cut -c1-16 > $(2)/source.sha; \
	  rm -f $(2)/in/design.odb; \
	elif [ -s $(EQUIV_SYNTH_$(1))/$(call equiv_top,$(1)).v ]; then \
	  source=synthesis; \
	  cp $(EQUIV_SYNTH_$(1))/$(call equiv_top,$(1)).v $(2)/in/net_full.v || exit 1; \
	  sha256sum $(2)/in/net_full.v | cut -c1-16 > $(2)/source.sha; \
	else \
	  echo "equiv $(1): no layout database and no synthesized netlist"; exit 1; \
	fi; \
	test -s $(2)/in/net_full.v || { echo "equiv $(1): no netlist written from $$source"; exit 1; }; \
	echo "$$source $$(cat $(2)/source.sha)" > $(2)/source.txt; \
	echo "equiv $(1): netlist of $$source"
	test -d $(EQUIV_SYNTH_$(1))/stages || { echo "equiv $(1): no synthesis stages for the hints"; exit 1; }
	cp -r $(EQUIV_SYNTH_$(1))/stages $(2)/in/stages
endef

# Reference, netlist copy, job and proof: $(1) level. eqcheck refuses paths through a link, and
# build/ is one, so everything runs in the real folder with its inputs one folder below.
equiv_work = $(realpath $(EQUIV_DIR)/$(1))

define equiv_run
	test -n "$(equiv_work)" -a -d "$(equiv_work)"
	$(call equiv_netlist,$(1),$(equiv_work))
	perl -0p $(equiv_work)/strip.pl $(call equiv_top,$(1)) $(EQUIV_SCAN_PORTS) $(equiv_work)/in/net_full.v > $(equiv_work)/in/net.v
	$(if $(EQUIV_RENAMES_$(1)),$(PYTHON) scripts/eco_rename.py $(EQUIV_RENAMES_$(1)) $(equiv_work)/in/net.v)
	$(if $(EQUIV_EDIT_$(1)),$(PYTHON) $(EQUIV_EDIT_$(1)))
	rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV_RTL_$(1))) \
	  && test -n "$$rtl" \
	  && $(EQUIV_PIN) $(GATESYN) ref --top $(call equiv_top,$(1)) $(foreach lib,$(EQUIV_LIBS_$(1)),--lib $(lib)) \
	    $(foreach box,$(EQUIV_BOXES_$(1)),--blackbox $(box)) --remove-port $(EQUIV_SCAN_PORTS) \
	    --threads $(EQUIV_THREADS) --findings $(equiv_work)/in/ref.findings -o $(equiv_work)/in/ref.v $$rtl \
	    > $(equiv_work)/ref.log 2>&1 || { tail -20 $(equiv_work)/ref.log; exit 1; }
	@# The stages name the boxes without defining them, and a stage that fails to read is no hint.
	for stage in $(equiv_work)/in/stages/*.v; do cat $(equiv_work)/in/ref.v.boxes >> $$stage; done
	@if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(equiv_work)/in/ref.findings; then \
	  echo "equiv $(1): the reference has findings that golden_x: free must cover (above)"; fi
	cd $(equiv_work) && $(EQUIV_PIN) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict:' $(equiv_work)/run.log || tail -5 $(equiv_work)/run.log; \
	  echo "equiv $(1): $$(cat $(equiv_work)/source.txt), eqcheck exit $$status"; exit $$status
endef

.PHONY: equiv-engine equiv-top equiv-eco1 equiv-selftest equiv-folders

# Folders exist before a recipe is expanded, so that realpath and file can use them.
equiv-folders:
	@mkdir -p $(EQUIV_DIR)/ssd_engine $(EQUIV_DIR)/ssd_top $(EQUIV_DIR)/eco1 $(EQUIV_DIR)/planted

equiv-engine: | kit equiv-folders
	$(file >$(EQUIV_DIR)/ssd_engine/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/ssd_engine/job.yaml,$(call equiv_job,ssd_engine))
	$(call equiv_run,ssd_engine)

equiv-top: | kit equiv-folders
	$(file >$(EQUIV_DIR)/ssd_top/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/ssd_top/job.yaml,$(call equiv_job,ssd_top))
	$(call equiv_run,ssd_top)

equiv-eco1: | kit equiv-folders
	$(file >$(EQUIV_DIR)/eco1/strip.pl,$(equiv_strip_perl))
	$(file >$(EQUIV_DIR)/eco1/job.yaml,$(call equiv_job,eco1))
	$(call equiv_run,eco1)

# The proof must fail on a planted fault: the engine's netlist with the cell that drives vrd_over
# turned from a buffer into an inverter, or back. An XOR2 turned XNOR2 inside the engine ended as
# no answer (exit 2) after 12 minutes, which fails the proof but shows no counterexample, so the
# self-test plants a fault at a port and requires exit 1.
EQUIV_PLANTED = $(EQUIV_DIR)/planted
equiv_planted = $(realpath $(EQUIV_PLANTED))
define equiv_plant_perl
s{^(\s*)(BUF|INV)x\w+?_ASAP7_75t_(\w+)(\s+\S+\s+\([^;]*?\.Y\(vrd_over\)[^;]*;)}{
  $$1 . ($$2 eq "BUF" ? "INV" : "BUF") . "x2_ASAP7_75t_$$3$$4"
}mse or die "no buffer or inverter drives vrd_over\n";
endef

equiv-selftest: equiv-engine | equiv-folders
	test -n "$(equiv_planted)" -a -d "$(equiv_planted)"
	rm -rf $(EQUIV_PLANTED)/in $(EQUIV_PLANTED)/run.log && mkdir -p $(EQUIV_PLANTED)/in
	$(file >$(EQUIV_PLANTED)/plant.pl,$(equiv_plant_perl))
	cp $(EQUIV_DIR)/ssd_engine/job.yaml $(equiv_planted)/
	cp -r $(EQUIV_DIR)/ssd_engine/in/ref.v $(EQUIV_DIR)/ssd_engine/in/ref.v.boxes $(EQUIV_DIR)/ssd_engine/in/stages \
	  $(equiv_planted)/in/
	perl -0p $(equiv_planted)/plant.pl $(EQUIV_DIR)/ssd_engine/in/net.v > $(equiv_planted)/in/net.v
	cd $(equiv_planted) && $(EQUIV_PIN) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict:' run.log || tail -5 run.log; \
	  if [ $$status -eq 1 ]; then echo "equiv-selftest: the planted fault was found"; \
	  else echo "equiv-selftest: eqcheck exit $$status on the planted fault, not 1"; exit 1; fi
