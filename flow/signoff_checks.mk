# Flat timing of the whole die across the engine boundary, the top's drop with the engines' current
# spread over their supply crossings, and the bad-input runs of both

SIGNOFF_CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_DIR     ?= flow
BUILD_DIR    ?= build
PLATFORM_DIR ?= /tmp/queanbeyan-ssd-kit/asap7
STA          ?= sta
OPENROAD     ?= openroad

FLAT_DIR   = $(BUILD_DIR)/flat
FLAT_MODES = func shift
FLAT_RUNS  = $(foreach mode,$(FLAT_MODES),$(mode).slow $(mode).fast)

# inputs
FLAT_ENGINE_BUILD   ?= $(BUILD_DIR)/ssd_engine
FLAT_TOP_BUILD      ?= $(BUILD_DIR)/ssd_top
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_BUILD)/final.v
FLAT_ENGINE_DEF     ?= $(FLAT_ENGINE_BUILD)/final.def
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_BUILD)/final.v
FLAT_TOP_DEF        ?= $(FLAT_TOP_BUILD)/final.def

# libraries
# ASAP7's cells carry no voltage in their file names: SS is the slow corner and FF the fast one.
# The macros have typical views only and take the constraints' larger derate.
FLAT_NLDM      = $(PLATFORM_DIR)/lib/NLDM
FLAT_VT        = LVT RVT SLVT
FLAT_CORNER_slow = SS
FLAT_CORNER_fast = FF
FLAT_MACRO_LIBS  = $(addprefix $(FLAT_NLDM)/,fakeregfile_64x64.lib fakeram_256x128.lib fakeram7_256x32.lib)
flat_libs = $(foreach vt,$(FLAT_VT), \
  $(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(FLAT_MACRO_LIBS)

# the top's constraints of each mode, the grade's where one is built
FLAT_SDC_func  ?= $(TOP_SDC)
FLAT_SDC_shift ?= $(TOP_SHIFT_SDC)

# layouts for extraction
FLAT_LEFS_COMMON = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLAT_LEFS_engine = $(FLAT_LEFS_COMMON) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
FLAT_LEFS_top    = $(FLAT_LEFS_COMMON) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(FLAT_ENGINE_BUILD)/views/ssd_engine.lef
FLAT_DEF_engine  = $(FLAT_ENGINE_DEF)
FLAT_DEF_top     = $(FLAT_TOP_DEF)
FLAT_RCX_RULES  ?= $(PLATFORM_DIR)/rcx_patterns.rules

# A level's SPEF is the newest one that the flow or the sign-off command wrote after its final
# DEF. ASAP7 has one set of extraction rules, so one file serves both corners. Only the runs of
# this level's own configuration count: the sign-off folder also holds the ECO's and the speed
# grade's runs, whose layouts differ.
flat_spef_runs = $(addsuffix /parasitics/SS.spef,$(addprefix $(BUILD_DIR)/signoff/,$(1)))
FLAT_SPEF_CANDIDATES_engine = $(wildcard $(call flat_spef_runs,ssd_engine ssd_engine.layout) \
  $(FLAT_ENGINE_BUILD)/results/asap7/ssd_engine/base/6_final.spef)
FLAT_SPEF_CANDIDATES_top = $(wildcard $(call flat_spef_runs,ssd_top ssd_top.layout) \
  $(FLAT_TOP_BUILD)/results/asap7/ssd_top/base/6_final.spef)

.PHONY: flat-timing flat-timing-bad flat-timing-balance-bad flat-spef FLAT_FORCE
FLAT_FORCE:

# sequential libraries without the clock gates' when condition (see flow/flat_timing.tcl)
$(FLAT_DIR)/liberty/%.lib: $(FLAT_NLDM)/%.lib
	@mkdir -p $(@D)
	sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# parasitics: $(1) engine or top
define flat_spef
	@mkdir -p $(FLAT_DIR)
	@fresh=$$(ls -t $(FLAT_SPEF_CANDIDATES_$(1)) 2>/dev/null | head -1); \
	if [ -n "$$fresh" ] && [ "$$fresh" -nt $(FLAT_DEF_$(1)) ]; then \
	  echo "flat-spef $(1): $$fresh"; ln -sf $$(realpath $$fresh) $@; \
	else \
	  echo "flat-spef $(1): no SPEF newer than $(FLAT_DEF_$(1)), extracting"; rm -f $@; \
	  { for lef in $(FLAT_LEFS_$(1)); do echo "read_lef $$lef"; done; \
	    echo "read_def $(FLAT_DEF_$(1))"; \
	    echo "define_process_corner -ext_model_index 0 X"; \
	    echo "extract_parasitics -ext_model_file $(FLAT_RCX_RULES)"; \
	    echo "write_spef $@"; } > $(FLAT_DIR)/extract_$(1).tcl; \
	  $(OPENROAD) -no_init -no_splash -exit $(FLAT_DIR)/extract_$(1).tcl > $(FLAT_DIR)/extract_$(1).log 2>&1 \
	    && test -s $@ || { tail -20 $(FLAT_DIR)/extract_$(1).log; exit 1; }; \
	fi
endef

$(FLAT_DIR)/engine.spef: FLAT_FORCE
	$(call flat_spef,engine)
$(FLAT_DIR)/top.spef: FLAT_FORCE
	$(call flat_spef,top)
flat-spef: $(FLAT_DIR)/engine.spef $(FLAT_DIR)/top.spef

# one mode at one corner: $(1) mode, $(2) corner, $(3) report folder, $(4) extra environment
define flat_session
	@rm -rf $(3) && mkdir -p $(3)
	@FLAT_MODE=$(1) FLAT_CORNER=$(FLAT_CORNER_$(2)) FLAT_REPORTS=$(3) \
	FLAT_LIBS="$(call flat_libs,$(FLAT_CORNER_$(2)))" \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_ENGINE_SPEF=$(FLAT_DIR)/engine.spef FLAT_TOP_SPEF=$(FLAT_DIR)/top.spef \
	FLAT_SDC=$(FLAT_SDC_$(1)) $(4) \
	$(STA) -no_init -no_splash -exit $(FLOW_DIR)/flat_timing.tcl > $(3)/sta.log 2>&1; echo $$? > $(3)/status
endef

FLAT_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,$(FLAT_VT),$(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
FLAT_INPUTS   = $(FLAT_DIR)/engine.spef $(FLAT_DIR)/top.spef $(FLAT_SEQ_LIBS)

$(FLAT_DIR)/%/status: $(FLAT_INPUTS) FLAT_FORCE
	$(call flat_session,$(basename $*),$(subst .,,$(suffix $*)),$(@D))

# Every session must finish its summary, and none may show negative slack.
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/status)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  summary=$(FLAT_DIR)/$$run/summary.txt; \
	  if ! grep -q ' complete$$' $$summary 2>/dev/null; then \
	    echo "flat-timing $$run: unfinished, see $(FLAT_DIR)/$$run/sta.log"; tail -5 $(FLAT_DIR)/$$run/sta.log; status=1; continue; \
	  fi; \
	  grep -v ' complete$$' $$summary; \
	  [ "$$(cat $(FLAT_DIR)/$$run/status)" = 0 ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; exit $$status

# The same design with each engine's clock pin 60 ps late must fail the clock balance.
flat-timing-balance-bad: $(FLAT_INPUTS)
	$(call flat_session,func,slow,$(FLAT_DIR)/balance_bad,FLAT_ENGINE_CLOCK_DELAY_PS=60)
	@grep 'port flops minus top flops' $(FLAT_DIR)/balance_bad/summary.txt | head -4
	@if [ "$$(cat $(FLAT_DIR)/balance_bad/status)" != 0 ] && grep -q ' complete$$' $(FLAT_DIR)/balance_bad/summary.txt \
	  && grep -q 'port flops minus top flops.*FAIL$$' $(FLAT_DIR)/balance_bad/summary.txt; then \
	  echo "flat-timing-balance-bad: the late engine clocks were caught"; \
	else \
	  echo "flat-timing-balance-bad: the late engine clocks were NOT caught"; exit 1; \
	fi

# The same design with every clock 10% faster must fail on setup.
flat-timing-bad: $(FLAT_INPUTS)
	$(call flat_session,func,slow,$(FLAT_DIR)/bad,FLAT_PERIOD_SCALE=0.9)
	@grep ' setup ' $(FLAT_DIR)/bad/summary.txt | head -1
	@if [ "$$(cat $(FLAT_DIR)/bad/status)" != 0 ] && grep -q ' complete$$' $(FLAT_DIR)/bad/summary.txt \
	  && grep -q '^func  SS     setup .* FAIL$$' $(FLAT_DIR)/bad/summary.txt; then \
	  echo "flat-timing-bad: the shortened clock was caught"; \
	else \
	  echo "flat-timing-bad: the shortened clock was NOT caught"; exit 1; \
	fi
