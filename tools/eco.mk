# Tool command lines of ECO 1 (flow/eco.mk holds the targets): the cone tracer and the layout
# flow's steps, both on laypnr, the flow working in the ECO's own folder.

ECO1_TOOL_FILES := $(TOOLS_DIR)/eco.mk

# cones of the changed registers: $(1) netlist, $(2) cone file, $(3) matched nets
define run_eco_cones
	ECO_NETLIST=$(abspath $(1)) ECO_CONES=$(abspath $(2)) ECO_MATCHES=$(abspath $(3)) ECO_REGISTERS="$(ECO1_REGISTERS)" \
	ECO_LEFS="$(SYNTH_LEFS_ssd_top)" ECO_LIBS="$(SYNTH_LIBS_ssd_top)" \
	$(LAYPNR) -exit -no_init -no_splash -threads $(TOP_THREADS) $(FLOW_DIR)/ssd_top/eco_cones.tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# one or more of the layout flow's steps on the ECO's database: $(1) the flow's targets
define run_eco1_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/ssd_top/config.mk) \
	  WORK_HOME=$(abspath $(ECO1_BUILD)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS_DIR=$(abspath $(ENGINE_VIEWS_DIR)) ENGINE_VIEWS=corners \
	  ENGINE_GDS=$(abspath $(ENGINE_GDS)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) $(PNR_VARS) \
	  FLOW_ROOT=$(abspath .) \
	  $(1)
endef

# the start's cells placed again after the ECO stage: $(1) database in, $(2) list, $(3) database out
define run_eco_placed
	ECO_INPUT=$(abspath $(1)) ECO_PLACED=$(abspath $(2)) ECO_OUTPUT=$(abspath $(3)) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(TOP_THREADS) $(FLOW_DIR)/ssd_top/eco_placed.tcl
endef
