# Flow targets of the kit, the engine (ssd_engine) and the withdrawn-shape check

FLOW_DIR        ?= flow
TOOLS_DIR       ?= tools
BUILD_DIR       ?= build

# Speed grades: make TARGET GRADE=NAME builds a grade of the release in a build folder of its own,
# $(BUILD_DIR)/NAME, with the settings of flow/grades/NAME.mk. The release's own build folder
# stays $(RELEASE_BUILD_DIR).
GRADE           ?=
RELEASE_BUILD_DIR := $(BUILD_DIR)
ifneq ($(strip $(GRADE)),)
override BUILD_DIR := $(BUILD_DIR)/$(GRADE)
include $(FLOW_DIR)/grades/$(GRADE).mk
endif
PLATFORM_DIR    ?= /tmp/queanbeyan-ssd-kit/asap7
THREADS         ?= 8
SIGNOFF_SDC_DIR ?= /opt/signoff
export PLATFORM_DIR

RTL_FILES  ?= $(sort $(wildcard rtl/*.v))
# The engine is synthesized from its own modules only, so that a change in the top's RTL leaves
# the engine's key as it was. A grade may take them from elsewhere (ENGINE_SYNTH_PREREQ makes them).
ENGINE_RTL_FILES ?= $(addprefix rtl/,ssd_engine.v ssd_intake.v ssd_bucket_hash.v ssd_element_hash.v \
  ssd_row.v ssd_rf_64x64.v ssd_clock_gate.v ssd_hll_estimator.v ssd_delay.v ssd_gather.v)
ENGINE_SDC ?= $(FLOW_DIR)/constraints/ssd_engine.func.sdc

LIB_NLDM   = $(PLATFORM_DIR)/lib/NLDM
ENGINE_VT  = LVT RVT SLVT

# synthesis settings
SS_LIBS = $(foreach vt,$(ENGINE_VT), \
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SYNTH_LIBS_ssd_engine = $(SS_LIBS) $(LIB_NLDM)/fakeregfile_64x64.lib
SYNTH_LEFS_ssd_engine = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SYNTH_SDC_ssd_engine  = $(ENGINE_SDC)
SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7*
CLOCK_GATE_CELL  = ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS = 8
CLOCK_GATE_MAX_BITS = 32
SYNTH_LEAK_PRICE = 0.04
SYNTH_EFFORT     = high

ENGINE_BUILD   = $(BUILD_DIR)/ssd_engine
ENGINE_KEYS    = $(ENGINE_BUILD)/keys
ENGINE_SYNTH   = $(ENGINE_BUILD)/synth
ENGINE_NETLIST = $(ENGINE_SYNTH)/ssd_engine.v
ENGINE_RESULTS = $(ENGINE_BUILD)/results/asap7/ssd_engine/base
ENGINE_LOGS    = $(ENGINE_BUILD)/logs/asap7/ssd_engine/base

include $(TOOLS_DIR)/flow.mk

.PHONY: kit engine-synth engine-floorplan engine-place engine-paths engine-cts engine-grt engine-route engine-eco \
        engine-final engine-views ci-engine-layout ci-engine-layout-signoff check-withdrawn \
        check-withdrawn-bad FORCE
FORCE:

# A stage that fails half-way leaves no database behind to look finished.
.DELETE_ON_ERROR:

# content key: $(1) files, $(2) settings
# A stage depends on its key file, which is rewritten only when the hash of its inputs moves, so
# a stage is redone when their content changes and not when their dates do.
# Two makes side by side may compute one key at once (make signoff's own checks did), so the
# temporary files carry the shell's process number and the key is replaced in one move.
define content_key
	@mkdir -p $(@D)
	@temporary=$@.$$$$; \
	{ sha256sum $(1) && printf '%s\n' $(2); } > $$temporary.in || { rm -f $$temporary.in; exit 1; }; \
	sha256sum < $$temporary.in > $$temporary.new && rm -f $$temporary.in || exit 1; \
	if cmp -s $$temporary.new $@; then rm -f $$temporary.new; else mv $$temporary.new $@; echo "key changed: $@"; fi
endef

# kit
# The copy lives outside the build and can vanish with /tmp, so it is verified on every call.
kit:
	$(FLOW_DIR)/kit/setup_platform.sh

# synthesis
engine-synth: $(ENGINE_NETLIST)
$(ENGINE_KEYS)/synth.key: FORCE | kit $(ENGINE_SYNTH_PREREQ)
	$(call content_key,$(ENGINE_RTL_FILES) $(ENGINE_SDC) $(SYNTH_LIBS_ssd_engine) $(SYNTH_LEFS_ssd_engine) $(TOOL_FILES), \
	  $(THREADS) '$(SYNTH_DONT_USE)' $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT))
$(ENGINE_NETLIST): RTL_FILES = $(ENGINE_RTL_FILES)
$(ENGINE_NETLIST): $(ENGINE_KEYS)/synth.key
	$(call run_synthesis,ssd_engine,$(ENGINE_SYNTH))
	$(FLOW_DIR)/cell_mix.sh $(ENGINE_NETLIST) | tee $(ENGINE_SYNTH)/cell_mix.txt
	cp $(ENGINE_NETLIST) $(ENGINE_BUILD)/synth.v

# layout stages
# Each stage's key holds the key of the stage before and the content of its own scripts, so a
# change reruns the flow from the stage that reads it. Every stage saves its database, and the
# placed and later stages also a DEF and a netlist for sign-off.
ENGINE_DIR = $(FLOW_DIR)/ssd_engine
ENGINE_FLOORPLAN_FILES = $(addprefix $(ENGINE_DIR)/,config.mk floorplan.tcl scan_swap.tcl \
  macro_place.tcl pins.tcl tapcell.tcl pdn.tcl supply_pins.tcl) $(FLOW_DIR)/mesh.mk
ENGINE_PLACE_FILES = $(addprefix $(ENGINE_DIR)/,config.mk pins.tcl scan_stitch.tcl resize.tcl)
ENGINE_CTS_FILES   = $(addprefix $(ENGINE_DIR)/,config.mk clock_trunk.tcl cts.tcl bank_clocks.tcl \
  clock_report.tcl)
ENGINE_ROUTE_FILES = $(addprefix $(ENGINE_DIR)/,config.mk global_route.tcl clock_report.tcl)

$(ENGINE_KEYS)/floorplan.key: $(ENGINE_NETLIST) $(ENGINE_FLOORPLAN_INPUTS) FORCE
	$(call content_key,$(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_FLOORPLAN_FILES) $(ENGINE_FLOORPLAN_INPUTS) $(TOOLS_DIR)/flow.mk, \
	  $(THREADS) '$(PNR_VARS)')
$(ENGINE_KEYS)/place.key: $(ENGINE_KEYS)/floorplan.key FORCE
	$(call content_key,$(ENGINE_KEYS)/floorplan.key $(ENGINE_PLACE_FILES))
$(ENGINE_KEYS)/cts.key: $(ENGINE_KEYS)/place.key FORCE
	$(call content_key,$(ENGINE_KEYS)/place.key $(ENGINE_CTS_FILES))
$(ENGINE_KEYS)/route.key: $(ENGINE_KEYS)/cts.key FORCE
	$(call content_key,$(ENGINE_KEYS)/cts.key $(ENGINE_ROUTE_FILES))

# $(1) stage name, $(2) the flow's steps, $(3) database to write out as DEF and netlist
# The flow finds its databases when it starts, so the DEF and netlist take a second call.
define layout_stage
	$(call run_layout,ssd_engine,$(2)) > $(ENGINE_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(ENGINE_BUILD)/$(1).log; exit 1; }
	$(call run_layout,ssd_engine,$(3).def $(3).v) >> $(ENGINE_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(ENGINE_BUILD)/$(1).log; exit 1; }
endef

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_KEYS)/floorplan.key
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call layout_stage,floorplan,do-1_synth do-floorplan,2_floorplan.odb)
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_KEYS)/place.key
	$(call layout_stage,place,do-place,3_place.odb)
engine-place: $(ENGINE_RESULTS)/3_place.odb

# what the early sign-off run reads: the placed design
EARLY_INPUT_ssd_engine = $(ENGINE_RESULTS)/3_place.odb.def

# worst paths at the slow corner: make engine-paths STAGE=3_place
STAGE ?= 3_place
engine-paths: $(ENGINE_RESULTS)/$(STAGE).odb
	$(call report_paths,ssd_engine,$(STAGE),$(ENGINE_BUILD)/$(STAGE)_paths.rpt)
	sed -n '/^stage/,/^Startpoint/p' $(ENGINE_BUILD)/$(STAGE)_paths.rpt | grep -v '^Startpoint'

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_KEYS)/cts.key
	$(call layout_stage,cts,do-cts,4_cts.odb)
engine-cts: $(ENGINE_RESULTS)/4_cts.odb

# Global routing is a stage of its own, so that congestion and timing can be judged before
# the detailed router's long run.
$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_KEYS)/route.key
	$(call layout_stage,grt,do-5_1_grt,5_1_grt.odb)
engine-grt: $(ENGINE_RESULTS)/5_1_grt.odb

$(ENGINE_RESULTS)/5_3_fillcell.odb: $(ENGINE_RESULTS)/5_1_grt.odb
	$(call layout_stage,route,do-5_2_route do-5_3_fillcell,5_3_fillcell.odb)
engine-route: $(ENGINE_RESULTS)/5_3_fillcell.odb

# hold ECO on the routed database, in both modes (eco_stage below); report build/ssd_engine/eco.rpt
ENGINE_ECO_HOLD_MARGIN_PS  = 10
ENGINE_ECO_SETUP_MARGIN_PS = 0
ENGINE_ECO_ROUNDS          = 3
$(ENGINE_KEYS)/eco.key: $(ENGINE_KEYS)/route.key FORCE
	$(call content_key,$(ENGINE_KEYS)/route.key $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/constraints/ssd_engine.shift.sdc, \
	  $(ENGINE_ECO_HOLD_MARGIN_PS) $(ENGINE_ECO_SETUP_MARGIN_PS) $(ENGINE_ECO_ROUNDS) $(ECO_SLEW_MARGIN_PCT) \
	  $(ECO_CLOSING_FUNC))
$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_3_fillcell.odb $(ENGINE_KEYS)/eco.key
	$(call eco_stage,$(ENGINE_BUILD),$(ENGINE_RESULTS),$(ENGINE_ECO_HOLD_MARGIN_PS),$(ENGINE_ECO_SETUP_MARGIN_PS), \
	  $(ENGINE_ECO_ROUNDS),run_engine_layout,$(FLOW_DIR)/constraints/ssd_engine.shift.sdc)
engine-eco: $(ENGINE_RESULTS)/5_route.odb
run_engine_layout = $(call run_layout,ssd_engine,$(1))

# hold ECO stage on a routed database, for either level: $(1) build folder, $(2) results folder,
# $(3) hold margin (ps), $(4) setup margin (ps), $(5) most rounds, $(6) the call that runs the
# layout flow, $(7) the level's shift-mode constraints, $(8) a step of the level's own for the
# first pass, or nothing. The first pass times the functional
# constraints that the flow reads; the second the shift mode's, where scan_en is timed into
# every scan enable. The router's count of violations after the full route (its last figure in
# the route stage's log) is the most that either pass may leave.
# The ECO keeps the same share of each slew limit in hand as the engine's layout does.
ECO_SLEW_MARGIN_PCT = 20
# With ECO_CLOSING_FUNC set, a third pass times the functional constraints again after the shift
# pass, whose repairs can slow functional paths that the first pass had closed.
ECO_CLOSING_FUNC ?=
define eco_stage
	base=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(1)/route.log | tail -1); \
	test -n "$$base" || { echo "eco: no violation count in $(1)/route.log"; exit 1; }; \
	echo $$base > $(1)/eco.base
	{ echo 'set ::clock_tree_built 1'; cat $(7); } > $(2)/eco_shift.sdc
	rm -f $(2)/5_4_eco_func.odb $(2)/5_route.odb $(1)/eco_func.rpt $(1)/eco_shift.rpt
	$(call $(6),run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_func \
	  ECO_INPUT=5_3_fillcell ECO_INPUT_SDC=5_1_grt ECO_OUTPUT=5_4_eco_func ECO_HOLD_MARGIN_PS=$(strip $(3)) \
	  ECO_SETUP_MARGIN_PS=$(strip $(4)) ECO_ROUNDS=$(strip $(5)) ECO_ROUTE_BASE=$$(cat $(1)/eco.base) \
	  ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) $(if $(8),ECO_HOOK=$(abspath $(8))) \
	  ECO_REPORT=$(abspath $(1))/eco_func.rpt) > $(1)/eco.log 2>&1 || { tail -30 $(1)/eco.log; exit 1; }
	test -s $(2)/5_4_eco_func.odb || { tail -30 $(1)/eco.log; exit 1; }
	$(call $(6),run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_shift \
	  ECO_INPUT=5_4_eco_func ECO_INPUT_SDC=eco_shift ECO_OUTPUT=5_route ECO_HOLD_MARGIN_PS=$(strip $(3)) \
	  ECO_SETUP_MARGIN_PS=$(strip $(4)) ECO_ROUNDS=$(strip $(5)) ECO_ROUTE_BASE=$$(cat $(1)/eco.base) \
	  ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) ECO_REPORT=$(abspath $(1))/eco_shift.rpt) >> $(1)/eco.log 2>&1 || { tail -30 $(1)/eco.log; exit 1; }
	test -s $(2)/5_route.odb || { tail -30 $(1)/eco.log; exit 1; }
	$(if $(ECO_CLOSING_FUNC),$(call $(6),run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_close \
	  ECO_INPUT=5_route ECO_INPUT_SDC=5_1_grt ECO_OUTPUT=5_route ECO_HOLD_MARGIN_PS=$(strip $(3)) \
	  ECO_SETUP_MARGIN_PS=$(strip $(4)) ECO_ROUNDS=$(strip $(5)) ECO_ROUTE_BASE=$$(cat $(1)/eco.base) \
	  ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) ECO_REPORT=$(abspath $(1))/eco_close.rpt) >> $(1)/eco.log 2>&1 \
	  || { tail -30 $(1)/eco.log; exit 1; })
	$(call $(6),do-5_route.sdc 5_route.odb.def 5_route.odb.v) >> $(1)/eco.log 2>&1 \
	  || { tail -30 $(1)/eco.log; exit 1; }
	{ echo "func"; cat $(1)/eco_func.rpt; echo "shift"; cat $(1)/eco_shift.rpt; \
	  $(if $(ECO_CLOSING_FUNC),echo "func again"; cat $(1)/eco_close.rpt;) } > $(1)/eco.rpt
	cat $(1)/eco.rpt
endef

# final database, DEF, netlist and GDS
# The GDS is merged by KLayout from the final DEF. The banks have no layout of their own
# (GDS_ALLOW_EMPTY), and the merged file must not hold the withdrawn shape.
ENGINE_FINAL = $(addprefix $(ENGINE_BUILD)/final.,def v gds)
$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/5_route.odb $(ENGINE_KEYS)/eco.key
	$(call run_layout,ssd_engine,do-finish do-gds) > $(ENGINE_BUILD)/final.log 2>&1 \
	  || { tail -30 $(ENGINE_BUILD)/final.log; exit 1; }
$(ENGINE_FINAL) &: $(ENGINE_RESULTS)/6_final.gds
	cp $(ENGINE_RESULTS)/6_final.def $(ENGINE_BUILD)/final.def
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_BUILD)/final.v
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_BUILD)/final.gds
	$(if $(SPARE_FILES),cp $(ENGINE_RESULTS)/spares.csv $(ENGINE_BUILD)/spares.csv)
	$(FLOW_DIR)/check_withdrawn.sh $(ENGINE_BUILD)/final.gds

# picture of the layout, by OpenROAD's viewer without a display
OPENROAD ?= openroad
$(ENGINE_BUILD)/final.png: $(ENGINE_BUILD)/final.def $(ENGINE_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef" \
	IMAGE_DEF=$(ENGINE_BUILD)/final.def IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(ENGINE_DIR)/layout_image.tcl \
	  > $(ENGINE_BUILD)/final_image.log 2>&1 || { tail -20 $(ENGINE_BUILD)/final_image.log; exit 1; }
engine-final: $(ENGINE_FINAL) $(ENGINE_BUILD)/final.png

# hand-off views for the top
# One session a corner, from a copy of the final constraints without the set_driving_cell
# lines, which the view writer would count into every arc.
corner_libs = $(foreach vt,$(ENGINE_VT), \
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(LIB_NLDM)/fakeregfile_64x64.lib
VIEW_LIBS_slow    = $(call corner_libs,SS)
VIEW_LIBS_typical = $(call corner_libs,TT)
VIEW_LIBS_fast    = $(call corner_libs,FF)
ENGINE_VIEWS_OUT  = $(ENGINE_BUILD)/views
ENGINE_VIEW_FILES = $(ENGINE_VIEWS_OUT)/ssd_engine.lef \
  $(foreach corner,slow typical fast,$(ENGINE_VIEWS_OUT)/ssd_engine_$(corner).lib) \
  $(ENGINE_VIEWS_OUT)/ssd_engine_insertion.txt

$(ENGINE_VIEW_FILES) &: $(ENGINE_RESULTS)/6_final.gds $(ENGINE_DIR)/views.tcl
	mkdir -p $(ENGINE_VIEWS_OUT)
	sed -e '/^set_driving_cell/d' $(ENGINE_RESULTS)/6_final.sdc > $(ENGINE_VIEWS_OUT)/ssd_engine_views.sdc
	$(call run_views,slow,1)
	$(call run_views,typical,0)
	$(call run_views,fast,0)
	{ echo "# ssd_engine insertion delay, core_clk pin to register clock pins (ps, late arrival)"; \
	  echo "# corner      mean      min      max  registers"; \
	  cat $(foreach corner,slow typical fast,$(ENGINE_VIEWS_OUT)/insertion_$(corner).txt); } \
	  > $(ENGINE_VIEWS_OUT)/ssd_engine_insertion.txt
	rm -f $(foreach corner,slow typical fast,$(ENGINE_VIEWS_OUT)/insertion_$(corner).txt)
engine-views: $(ENGINE_VIEW_FILES)

# continuous integration
# The flow at full size through the final files, then the sign-off command's own layout and
# drop checks on the final DEF.
ci-engine-layout: engine-final

ENGINE_CONFIG        ?= signoff/ssd_engine.toml
ENGINE_LAYOUT_CHECKS ?= placement,macros,grid,routing,slack,ir
ci-engine-layout-signoff: $(ENGINE_FINAL)
	signoff run $(ENGINE_CONFIG) --only $(ENGINE_LAYOUT_CHECKS) -j $(THREADS) \
	  --out $(BUILD_DIR)/signoff/ssd_engine.layout

# withdrawn shape
# The LEF list holds every LEF that the engine's layout reads. The engine's netlist must exist;
# every other netlist, LEF list and GDS under the build is checked as far as it has been built.
$(ENGINE_BUILD)/layout.lefs: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef > $@
check-withdrawn: $(ENGINE_NETLIST) $(ENGINE_BUILD)/layout.lefs
	$(FLOW_DIR)/check_withdrawn.sh $(ENGINE_NETLIST) $(sort $(wildcard $(BUILD_DIR)/*/layout.lefs \
	  $(BUILD_DIR)/*/synth/*.v $(BUILD_DIR)/*/synth.v $(BUILD_DIR)/*/results/asap7/*/base/*.v \
	  $(BUILD_DIR)/*/*.gds $(BUILD_DIR)/*/results/asap7/*/base/*.gds))

# The check must fail on each planted input, a packed copy of the netlist included.
WITHDRAWN_CASES = tests/cases/withdrawn/bank_netlist.v tests/cases/withdrawn/macros.lefs \
  $(BUILD_DIR)/withdrawn/bank_netlist.v.gz
check-withdrawn-bad:
	@mkdir -p $(BUILD_DIR)/withdrawn
	@gzip -c tests/cases/withdrawn/bank_netlist.v > $(BUILD_DIR)/withdrawn/bank_netlist.v.gz
	@for input in $(WITHDRAWN_CASES); do \
	  if $(FLOW_DIR)/check_withdrawn.sh $$input; then \
	    echo "check-withdrawn-bad: $$input was not caught"; exit 1; \
	  fi; \
	done; echo "check-withdrawn-bad: every planted input was caught"
