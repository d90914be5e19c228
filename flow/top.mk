# Flow targets of the top (ssd_top): the engine's views, synthesis and layout, under build/ssd_top.
# Stages use the content keys of flow/flow.mk, which is read here unless the caller has read it.

FLOW_DIR ?= flow
ifeq ($(origin content_key),undefined)
include $(FLOW_DIR)/flow.mk
endif

# The top runs beside other jobs, so its thread count is pinned.
TOP_THREADS := 4

TOP_BUILD   = $(BUILD_DIR)/ssd_top
TOP_KEYS    = $(TOP_BUILD)/keys
TOP_SYNTH   = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/ssd_top.v
TOP_RESULTS = $(TOP_BUILD)/results/asap7/ssd_top/base
TOP_SDC    ?= $(FLOW_DIR)/constraints/ssd_top.func.sdc
TOP_SHIFT_SDC ?= $(FLOW_DIR)/constraints/ssd_top.shift.sdc

include $(TOOLS_DIR)/top.mk
include $(TOOLS_DIR)/views.mk

.PHONY: top-early-views top-synth top-floorplan top-place top-paths top-cts top-grt top-route top-eco top-final \
        top-utilization top-views ci-top-layout ci-top-layout-signoff

# engine views
# The engine flow writes the engine's hand-off views from its final database (engine-views), and
# the top reads those once they exist. Until then the top makes early views of its own, by the
# layout flow's abstract step from the engine's latest database. Each corner is written in a
# session of its own, because a session with several corners gives the fast view the slow
# clock-to-output, and from constraints without their driving cells, which the view writer
# would otherwise count into every arc.
EARLY_VIEW_STAGE ?= $(basename $(notdir $(lastword $(wildcard \
  $(ENGINE_RESULTS)/3_place.odb $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/6_final.odb))))
EARLY_VIEWS_DIR    = $(TOP_BUILD)/engine_views
EARLY_VIEW_RESULTS = results/asap7/ssd_engine/base
EARLY_VIEW_FILES   = $(EARLY_VIEWS_DIR)/ssd_engine.lef \
  $(foreach corner,slow typical fast,$(EARLY_VIEWS_DIR)/ssd_engine_$(corner).lib)

ifneq ($(wildcard $(ENGINE_VIEWS_OUT)/ssd_engine.lef),)
ENGINE_VIEWS_DIR  = $(ENGINE_VIEWS_OUT)
ENGINE_VIEW_BUILD =
else
ENGINE_VIEWS_DIR  = $(EARLY_VIEWS_DIR)
ENGINE_VIEW_BUILD = $(EARLY_VIEW_FILES)
endif
ENGINE_LEF  = $(ENGINE_VIEWS_DIR)/ssd_engine.lef
ENGINE_LIBS = $(foreach corner,slow typical fast,$(ENGINE_VIEWS_DIR)/ssd_engine_$(corner).lib)

$(TOP_KEYS)/early_views.key: FORCE
	@test -n "$(EARLY_VIEW_STAGE)" || { echo "top-early-views: the engine has no placed database yet"; exit 1; }
	$(call content_key,$(ENGINE_RESULTS)/$(EARLY_VIEW_STAGE).odb $(ENGINE_RESULTS)/$(EARLY_VIEW_STAGE).sdc \
	  $(FLOW_DIR)/ssd_engine/config.mk $(TOP_TOOL_FILES),$(EARLY_VIEW_STAGE))
# The engine's build may move on meanwhile, so all corners come from one snapshot, and the
# views' source is recorded by its hash.
$(EARLY_VIEW_FILES) &: $(TOP_KEYS)/early_views.key | kit
	rm -rf $(EARLY_VIEWS_DIR)/source && mkdir -p $(EARLY_VIEWS_DIR)/source
	cp $(ENGINE_RESULTS)/$(EARLY_VIEW_STAGE).odb $(EARLY_VIEWS_DIR)/source/
	sed -e '/^set_driving_cell/d' $(ENGINE_RESULTS)/$(EARLY_VIEW_STAGE).sdc \
	  > $(EARLY_VIEWS_DIR)/source/$(EARLY_VIEW_STAGE).sdc
	cd $(EARLY_VIEWS_DIR)/source && sha256sum $(EARLY_VIEW_STAGE).odb > ../source.sha256
	$(call run_engine_view,slow,WC)
	$(call run_engine_view,typical,TC)
	$(call run_engine_view,fast,BC)
	cp $(EARLY_VIEWS_DIR)/slow/$(EARLY_VIEW_RESULTS)/ssd_engine.lef $(EARLY_VIEWS_DIR)/ssd_engine.lef
top-early-views: $(EARLY_VIEW_FILES)

# synthesis settings
WATCH_MACROS = fakeram_256x128 fakeram7_256x32
SYNTH_LIBS_ssd_top = $(SS_LIBS) $(foreach macro,$(WATCH_MACROS),$(LIB_NLDM)/$(macro).lib) \
  $(ENGINE_VIEWS_DIR)/ssd_engine_slow.lib
SYNTH_LEFS_ssd_top = $(CELL_LEFS) $(foreach macro,$(WATCH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(ENGINE_LEF)

# synthesis
# The netlist is also copied to where the sign-off configuration reads it.
top-synth: $(TOP_NETLIST)
$(TOP_KEYS)/synth.key: FORCE | kit $(ENGINE_VIEW_BUILD) $(TOP_SYNTH_PREREQ)
	$(call content_key,$(RTL_FILES) $(TOP_SDC) $(SYNTH_LIBS_ssd_top) $(SYNTH_LEFS_ssd_top) $(TOP_TOOL_FILES), \
	  $(TOP_THREADS) '$(SYNTH_DONT_USE)' $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) \
	  $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT))
$(TOP_NETLIST): $(TOP_KEYS)/synth.key
	$(call run_top_synthesis,$(TOP_SYNTH))
	$(FLOW_DIR)/cell_mix.sh $(TOP_NETLIST) | tee $(TOP_SYNTH)/cell_mix.txt
	cp $(TOP_NETLIST) $(TOP_BUILD)/synth.v

# layout stages
# As in the engine's flow, each stage's key holds the key of the stage before and the content of
# its own scripts; the engine's views count from the floorplan on. Every stage saves its
# database, and the placed and later stages also a DEF and a netlist.
TOP_DIR = $(FLOW_DIR)/ssd_top
TOP_FLOORPLAN_FILES = $(addprefix $(TOP_DIR)/,config.mk floorplan.tcl macro_place.tcl pins.tcl \
  tapcell.tcl pdn.tcl engine_supply_check.tcl) $(FLOW_DIR)/ssd_engine/scan_swap.tcl $(FLOW_DIR)/mesh.mk
TOP_PLACE_FILES = $(addprefix $(TOP_DIR)/,config.mk regions.tcl pins.tcl scan_stitch.tcl \
  place_release.tcl place_repair.tcl port_buffers.tcl)
TOP_CTS_FILES   = $(addprefix $(TOP_DIR)/,config.mk clock_prepare.tcl cts.tcl watch_clocks.tcl \
  engine_clocks.tcl clock_report.tcl)
TOP_ROUTE_FILES = $(addprefix $(TOP_DIR)/,config.mk global_route.tcl clock_report.tcl)
TOP_FINAL_FILES = $(addprefix $(TOP_DIR)/,config.mk final_layers.tcl) $(ENGINE_GDS)

$(TOP_KEYS)/floorplan.key: $(TOP_NETLIST) $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call content_key,$(TOP_NETLIST) $(TOP_SDC) $(ENGINE_LEF) $(ENGINE_LIBS) $(TOP_FLOORPLAN_FILES) $(TOP_FLOORPLAN_INPUTS) \
	  $(TOP_TOOL_FILES),$(TOP_THREADS) '$(PNR_VARS)')
$(TOP_KEYS)/place.key: $(TOP_KEYS)/floorplan.key FORCE
	$(call content_key,$(TOP_KEYS)/floorplan.key $(TOP_PLACE_FILES))
$(TOP_KEYS)/cts.key: $(TOP_KEYS)/place.key FORCE
	$(call content_key,$(TOP_KEYS)/place.key $(TOP_CTS_FILES))
$(TOP_KEYS)/route.key: $(TOP_KEYS)/cts.key FORCE
	$(call content_key,$(TOP_KEYS)/cts.key $(TOP_ROUTE_FILES))
$(TOP_KEYS)/final.key: $(TOP_KEYS)/eco.key FORCE
	$(call content_key,$(TOP_KEYS)/eco.key $(TOP_FINAL_FILES))

# $(1) stage name, $(2) the flow's steps, $(3) database to write out as DEF and netlist
define top_layout_stage
	$(call run_top_layout,$(2)) > $(TOP_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
	$(call run_top_layout,$(3).def $(3).v) >> $(TOP_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
endef

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan.key
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_layout_stage,floorplan,do-1_synth do-floorplan,2_floorplan.odb)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_KEYS)/place.key
	$(call top_layout_stage,place,do-place,3_place.odb)
top-place: $(TOP_RESULTS)/3_place.odb

# what the early sign-off run reads: the placed design
EARLY_INPUT_ssd_top = $(TOP_RESULTS)/3_place.odb.def

# worst paths at the slow corner: make top-paths STAGE=3_place
STAGE ?= 3_place
top-paths: THREADS = $(TOP_THREADS)
top-paths: $(TOP_RESULTS)/$(STAGE).odb
	$(call report_paths,ssd_top,$(STAGE),$(TOP_BUILD)/$(STAGE)_paths.rpt)
	sed -n '/^stage/,/^Startpoint/p' $(TOP_BUILD)/$(STAGE)_paths.rpt | grep -v '^Startpoint'

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_KEYS)/cts.key
	$(call top_layout_stage,cts,do-cts,4_cts.odb)
top-cts: $(TOP_RESULTS)/4_cts.odb

# Global routing is a stage of its own, so that congestion and timing can be judged before
# detailed routing.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_KEYS)/route.key
	$(call top_layout_stage,grt,do-5_1_grt,5_1_grt.odb)
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call top_layout_stage,route,do-5_2_route do-5_3_fillcell,5_3_fillcell.odb)
top-route: $(TOP_RESULTS)/5_3_fillcell.odb

# Hold ECO on the routed database (flow/eco_hold.tcl), a stage of its own: the routed wires are
# extracted and read at each corner as sign-off reads them, and hold left under the margin in
# either mode is repaired by buffers and routed again. Its report is build/ssd_top/eco.rpt.
TOP_ECO_HOLD_MARGIN_PS  = 10
TOP_ECO_SETUP_MARGIN_PS = 10
TOP_ECO_ROUNDS          = 3
# The engines' clock pins are trimmed against the top's registers that trade data with them,
# measured as the release measures them (queues) or as flat timing's balance check does (flat);
# see flow/ssd_top/engine_clocks_eco.tcl.
# The flat measure also takes the offset that an engine may keep untrimmed and the cells to try
# (TOP_ENGINE_TRIM_TARGET_PS, TOP_ENGINE_TRIM_CELLS).
TOP_ENGINE_TRIM_MEASURE   ?= queues
TOP_ENGINE_TRIM_TARGET_PS ?=
TOP_ENGINE_TRIM_CELLS     ?=
$(TOP_KEYS)/eco.key: $(TOP_KEYS)/route.key FORCE
	$(call content_key,$(TOP_KEYS)/route.key $(FLOW_DIR)/eco_hold.tcl $(TOP_SHIFT_SDC) \
	  $(TOP_DIR)/engine_clocks_eco.tcl, \
	  $(TOP_ECO_HOLD_MARGIN_PS) $(TOP_ECO_SETUP_MARGIN_PS) $(TOP_ECO_ROUNDS) $(ECO_SLEW_MARGIN_PCT) \
	  $(ECO_CLOSING_FUNC) $(TOP_ENGINE_TRIM_MEASURE) $(TOP_ENGINE_TRIM_TARGET_PS) $(TOP_ENGINE_TRIM_CELLS))
$(TOP_RESULTS)/5_route.odb: export TOP_ENGINE_TRIM_MEASURE := $(TOP_ENGINE_TRIM_MEASURE)
$(TOP_RESULTS)/5_route.odb: export TOP_ENGINE_TRIM_TARGET_PS := $(TOP_ENGINE_TRIM_TARGET_PS)
$(TOP_RESULTS)/5_route.odb: export TOP_ENGINE_TRIM_CELLS := $(TOP_ENGINE_TRIM_CELLS)
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_KEYS)/eco.key
	$(call eco_stage,$(TOP_BUILD),$(TOP_RESULTS),$(TOP_ECO_HOLD_MARGIN_PS),$(TOP_ECO_SETUP_MARGIN_PS), \
	  $(TOP_ECO_ROUNDS),run_top_layout,$(TOP_SHIFT_SDC),$(TOP_DIR)/engine_clocks_eco.tcl)
top-eco: $(TOP_RESULTS)/5_route.odb

# final database, DEF, netlist and GDS
# The GDS is merged by KLayout from the final DEF, with the engines' own GDS. The watch macros
# and the engines' banks have no layout of their own (GDS_ALLOW_EMPTY), and the merged file
# must not hold the withdrawn shape.
ENGINE_GDS = $(ENGINE_BUILD)/final.gds
TOP_FINAL  = $(addprefix $(TOP_BUILD)/final.,def v gds)
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_KEYS)/final.key
	$(call run_top_layout,do-finish do-gds) > $(TOP_BUILD)/final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/final.log; exit 1; }
$(TOP_FINAL) &: $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	$(if $(SPARE_FILES),cp $(TOP_RESULTS)/spares.csv $(TOP_BUILD)/spares.csv)
	$(FLOW_DIR)/check_withdrawn.sh $(TOP_BUILD)/final.gds

# picture of the layout, by OpenROAD's viewer without a display
TOP_IMAGE_LEFS = $(CELL_LEFS) $(ENGINE_LEF) $(foreach macro,$(WATCH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(TOP_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_DIR)/layout_image.tcl \
	  > $(TOP_BUILD)/final_image.log 2>&1 || { tail -20 $(TOP_BUILD)/final_image.log; exit 1; }
top-final: $(TOP_FINAL) $(TOP_BUILD)/final.png

# hand-off views for chip integration
# As for the engine, one session a corner, from a copy of the final constraints without the
# set_driving_cell lines. The engines are read by their own hand-off views at the same corner, so
# the top's views are refused while only early views exist.
TOP_VIEWS_OUT    = $(TOP_BUILD)/views
TOP_VIEW_FILES   = $(TOP_VIEWS_OUT)/ssd_top.lef \
  $(foreach corner,slow typical fast,$(TOP_VIEWS_OUT)/ssd_top_$(corner).lib) \
  $(TOP_VIEWS_OUT)/ssd_top_insertion.txt
TOP_VIEW_THREADS ?= $(TOP_THREADS)
top_view_libs = $(filter-out %/fakeregfile_64x64.lib,$(VIEW_LIBS_$(1))) \
  $(abspath $(ENGINE_VIEWS_OUT)/ssd_engine_$(1).lib) $(foreach macro,$(WATCH_MACROS),$(LIB_NLDM)/$(macro).lib)

$(TOP_VIEW_FILES) &: $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/views.tcl $(TOOLS_DIR)/views.mk
	@test "$(ENGINE_VIEWS_DIR)" = "$(ENGINE_VIEWS_OUT)" \
	  || { echo "top-views: the engine has no hand-off views in $(ENGINE_VIEWS_OUT)"; exit 1; }
	mkdir -p $(TOP_VIEWS_OUT)
	sed -e '/^set_driving_cell/d' $(TOP_RESULTS)/6_final.sdc > $(TOP_VIEWS_OUT)/ssd_top_views.sdc
	$(call run_top_views,slow,1)
	$(call run_top_views,typical,0)
	$(call run_top_views,fast,0)
	{ echo "# ssd_top insertion delay, clock pin to the top's own register clock pins (ps, late arrival)"; \
	  echo "# corner   clock         mean      min      max  registers"; \
	  cat $(foreach corner,slow typical fast,$(TOP_VIEWS_OUT)/insertion_$(corner).txt); } \
	  > $(TOP_VIEWS_OUT)/ssd_top_insertion.txt
	rm -f $(foreach corner,slow typical fast,$(TOP_VIEWS_OUT)/insertion_$(corner).txt)
top-views: $(TOP_VIEW_FILES)

# continuous integration
# The flow at full size through the final files. Without the engine's hand-off views the engine
# flow builds them first, in a make of its own, so that the top reads them and not early views.
ci-top-layout:
	test -s $(ENGINE_VIEWS_OUT)/ssd_engine.lef || $(MAKE) --no-print-directory engine-views
	$(MAKE) --no-print-directory top-final

# The top's drop is left to the whole run: it counts each engine with the power of the engine's
# own whole run, and without one here it would count the engines as drawing nothing.
TOP_CONFIG ?= signoff/ssd_top.toml
ci-top-layout-signoff: $(TOP_FINAL)
	signoff run $(TOP_CONFIG) --only placement,macros,grid,routing,slack -j $(THREADS) \
	  --out $(BUILD_DIR)/signoff/ssd_top.layout

# outline and the top's own utilization: make top-utilization STAGE=2_floorplan
top-utilization: $(TOP_RESULTS)/$(STAGE).odb
	$(call report_utilization,$(TOP_RESULTS)/$(STAGE).odb,$(TOP_BUILD)/$(STAGE)_utilization.txt)
