# Tool command lines of the flow: synthesis (gatesyn) and the layout flow run on laypnr.
# Included by flow/flow.mk, which holds the targets.

GATESYN ?= /usr/local/bin/gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

SYNTH_SCRIPT := $(TOOLS_DIR)/synth_engine.tcl
TOOL_FILES   := $(TOOLS_DIR)/flow.mk $(SYNTH_SCRIPT)

# synthesis of a level: $(1) level, $(2) output folder
define run_synthesis
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(1) SYNTH_DIR=$(abspath $(2)) \
	SYNTH_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_LEFS="$(SYNTH_LEFS_$(1))" \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC="$(SYNTH_SDC_$(1))" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(abspath $(2))/run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
	  || { tail -40 $(2)/synth.log; exit 1; }
endef

# settings that only laypnr reads
PNR_VARS ?=

# one or more stages of the layout flow: $(1) level, $(2) the flow's do- targets
define run_layout
	mkdir -p $(BUILD_DIR)/$(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(BUILD_DIR)/$(1)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) $(PNR_VARS) \
	  FLOW_ROOT=$(abspath .) \
	  $(2)
endef

# worst paths of a saved stage: $(1) level, $(2) stage, $(3) report file
define report_paths
	RESULTS_DIR=$(abspath $(BUILD_DIR)/$(1)/results/asap7/$(1)/base) STAGE=$(2) \
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER_LIBS="$(SYNTH_LIBS_$(1))" \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(FLOW_DIR)/$(1)/report_paths.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef

# one corner of the engine's hand-off views, in a laypnr session of its own:
# $(1) corner (slow, typical or fast), $(2) 1 to write the LEF too
define run_views
	VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_LEF=$(2) \
	VIEW_ODB=$(abspath $(ENGINE_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(ENGINE_RESULTS)/6_final.spef) \
	VIEW_SDC=$(abspath $(ENGINE_VIEWS_OUT)/ssd_engine_views.sdc) VIEW_DIR=$(abspath $(ENGINE_VIEWS_OUT)) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(FLOW_DIR)/ssd_engine/views.tcl \
	  > $(ENGINE_VIEWS_OUT)/$(1).log 2>&1 || { tail -20 $(ENGINE_VIEWS_OUT)/$(1).log; exit 1; }
endef
