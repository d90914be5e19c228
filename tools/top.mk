# Tool command lines of the top's flow: synthesis (gatesyn), and the engine's early views and the
# layout flow, both run on laypnr. Included by flow/top.mk, which holds the targets.

TOP_SYNTH_SCRIPT := $(TOOLS_DIR)/synth_top.tcl
TOP_TOOL_FILES   := $(TOOLS_DIR)/flow.mk $(TOOLS_DIR)/top.mk $(TOP_SYNTH_SCRIPT)

# synthesis of the top: $(1) output folder
define run_top_synthesis
	mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=ssd_top SYNTH_DIR=$(abspath $(1)) \
	SYNTH_PARTITION=ssd_engine SYNTH_LIBS="$(SYNTH_LIBS_ssd_top)" SYNTH_LEFS="$(SYNTH_LEFS_ssd_top)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC="$(TOP_SDC)" ENGINE_VIEWS=corners \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(TOP_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(abspath $(1))/run.json $(TOP_SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
endef

# One corner of the engine's early views, by the layout flow's abstract step in a session of its
# own: $(1) corner name, $(2) the platform's corner. The session works on the snapshot of the
# engine's database in $(EARLY_VIEWS_DIR)/source, so the engine's own build is only read.
# CORNERS is emptied because the engine's settings load both corners, and the session must
# hold one.
define run_engine_view
	rm -rf $(EARLY_VIEWS_DIR)/$(1) && mkdir -p $(EARLY_VIEWS_DIR)/$(1)/$(EARLY_VIEW_RESULTS)
	cp $(EARLY_VIEWS_DIR)/source/$(EARLY_VIEW_STAGE).odb $(EARLY_VIEWS_DIR)/source/$(EARLY_VIEW_STAGE).sdc \
	  $(EARLY_VIEWS_DIR)/$(1)/$(EARLY_VIEW_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/ssd_engine/config.mk) \
	  WORK_HOME=$(abspath $(EARLY_VIEWS_DIR)/$(1)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(2) CORNERS= ABSTRACT_SOURCE=$(EARLY_VIEW_STAGE) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) FLOW_ROOT=$(abspath .) \
	  do-generate_abstract > $(EARLY_VIEWS_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(EARLY_VIEWS_DIR)/$(1).log; exit 1; }
	cp $(EARLY_VIEWS_DIR)/$(1)/$(EARLY_VIEW_RESULTS)/ssd_engine_typ.lib $(EARLY_VIEWS_DIR)/ssd_engine_$(1).lib
endef

# one or more stages of the top's layout flow: $(1) the flow's do- targets
define run_top_layout
	mkdir -p $(TOP_BUILD)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/ssd_top/config.mk) \
	  WORK_HOME=$(abspath $(TOP_BUILD)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS_DIR=$(abspath $(ENGINE_VIEWS_DIR)) ENGINE_VIEWS=corners \
	  ENGINE_GDS=$(abspath $(ENGINE_GDS)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) $(PNR_VARS) \
	  FLOW_ROOT=$(abspath .) \
	  $(1)
endef

# outline and utilization of a saved stage: $(1) database, $(2) report file
define report_utilization
	printf 'read_db %s\nsource %s\n' $(abspath $(1)) $(abspath $(FLOW_DIR)/ssd_top/utilization.tcl) > $(2).tcl
	$(LAYPNR) -exit -no_init -no_splash -threads $(TOP_THREADS) $(2).tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	grep -v -e '^read' -e 'generated-by' $(2)
endef
