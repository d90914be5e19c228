# Floorplan and scan checks of each level on its latest placed DEF, and their self-test
# Included by the project's Makefile after flow/flow.mk; reports go to build/checks.

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_DIR     ?= flow
BUILD_DIR    ?= build
PLATFORM_DIR ?= /tmp/queanbeyan-ssd-kit/asap7
PYTHON       ?= python3

CHECKS_DIR     = $(BUILD_DIR)/checks
FLOORPLAN_TOOL = $(FLOW_DIR)/check_floorplan.py
FLOORPLAN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Each level reads the latest placed stage whose DEF the flow has written; FLOORPLAN_SOURCE_engine
# or FLOORPLAN_SOURCE_top = "--def FILE" points a level at another DEF.
FLOORPLAN_RESULTS_engine  = $(BUILD_DIR)/ssd_engine/results/asap7/ssd_engine/base
FLOORPLAN_SOURCE_engine  ?= --results $(FLOORPLAN_RESULTS_engine)
FLOORPLAN_SETTINGS_engine = $(FLOW_DIR)/ssd_engine/config.mk
FLOORPLAN_LEFS_engine     = $(FLOORPLAN_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

FLOORPLAN_RESULTS_top  = $(BUILD_DIR)/ssd_top/results/asap7/ssd_top/base
FLOORPLAN_SOURCE_top  ?= --results $(FLOORPLAN_RESULTS_top)
FLOORPLAN_SETTINGS_top = $(FLOW_DIR)/ssd_top/config.mk
FLOORPLAN_LEFS_top     = $(FLOORPLAN_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BUILD_DIR)/ssd_engine/views/ssd_engine.lef

.PHONY: check-floorplan-engine check-floorplan-top check-floorplan-selftest

# one level: $(1) engine or top
define check_floorplan
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) $(FLOORPLAN_TOOL) --level $(1) $(FLOORPLAN_SOURCE_$(1)) \
	  --settings $(FLOORPLAN_SETTINGS_$(1)) --lef $(FLOORPLAN_LEFS_$(1)) > $(CHECKS_DIR)/floorplan_$(1).txt; \
	  status=$$?; cat $(CHECKS_DIR)/floorplan_$(1).txt; exit $$status
endef

check-floorplan-engine:
	$(call check_floorplan,engine)

check-floorplan-top:
	$(call check_floorplan,top)

# Every fault planted in a copy of a level's latest DEF or settings must fail its own item. A level
# without a placed DEF fails here as well, because its faults cannot be shown to be caught.
define floorplan_selftest
	@mkdir -p $(CHECKS_DIR)/planted_$(1)
	@caught=0; missed=0; \
	for fault in $$($(PYTHON) $(FLOORPLAN_TOOL) --level $(1) --settings $(FLOORPLAN_SETTINGS_$(1)) --def /dev/null --list-plants); do \
	  item=$$($(PYTHON) $(FLOORPLAN_TOOL) --level $(1) $(FLOORPLAN_SOURCE_$(1)) \
	    --settings $(FLOORPLAN_SETTINGS_$(1)) --plant $$fault --out $(CHECKS_DIR)/planted_$(1)) \
	    || { echo "$(1) $$fault: not planted: $$item"; missed=$$((missed + 1)); continue; }; \
	  $(PYTHON) $(FLOORPLAN_TOOL) --level $(1) --def $(CHECKS_DIR)/planted_$(1)/$$fault.def \
	    --settings $(CHECKS_DIR)/planted_$(1)/$$fault.mk --lef $(FLOORPLAN_LEFS_$(1)) \
	    > $(CHECKS_DIR)/planted_$(1)/$$fault.txt; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  $$item " $(CHECKS_DIR)/planted_$(1)/$$fault.txt; then \
	    echo "$(1) $$fault: caught, $$(grep "^FAIL  $$item " $(CHECKS_DIR)/planted_$(1)/$$fault.txt | cut -c7-)"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "$(1) $$fault: NOT caught by '$$item' (exit $$status)"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "floorplan self-test $(1): $$caught caught, $$missed missed"; [ $$missed -eq 0 ] && [ $$caught -gt 0 ]
endef

check-floorplan-selftest:
	@status=0; \
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) floorplan-selftest-engine || status=1; \
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) floorplan-selftest-top || status=1; \
	exit $$status

.PHONY: floorplan-selftest-engine floorplan-selftest-top
floorplan-selftest-engine:
	$(call floorplan_selftest,engine)

floorplan-selftest-top:
	$(call floorplan_selftest,top)
