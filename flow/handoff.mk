# Hand-off of both levels to chip integration, under build/handoff

FLOW_DIR ?= flow
ifeq ($(origin top_view_libs),undefined)
include $(FLOW_DIR)/top.mk
endif

HANDOFF_DIR      ?= $(BUILD_DIR)/handoff
RESOLVED_SDC_DIR ?= $(BUILD_DIR)/resolved_sdc
HANDOFF_LEVELS    = ssd_engine ssd_top
HANDOFF_CORNERS   = slow typical fast
HANDOFF_MODES     = func shift
HANDOFF_THREADS  ?= $(TOP_THREADS)

include $(TOOLS_DIR)/handoff.mk

.PHONY: handoff

# resolved constraints
# The project's constraint files source a helper of the sign-off machine and set port budgets
# against the mean clock arrival, so a chip team cannot read them as they are. Each mode is read
# once on the final database and extraction at the slow corner and written out with every budget
# tied to a register clock pin. The engines' Liberty is handed over at every corner, so the top's
# constraints give them the cells' derate, as sign-off does.
HANDOFF_SDC_VARS_ssd_top = ENGINE_VIEWS=corners
HANDOFF_SDC_FILES = $(FLOW_DIR)/handoff_sdc.tcl $(TOOLS_DIR)/handoff.mk
HANDOFF_SDC_ssd_engine_func  = $(ENGINE_SDC)
HANDOFF_SDC_ssd_engine_shift = $(FLOW_DIR)/constraints/ssd_engine.shift.sdc
HANDOFF_SDC_ssd_top_func     = $(TOP_SDC)
HANDOFF_SDC_ssd_top_shift    = $(TOP_SHIFT_SDC)
$(foreach level,ssd_engine ssd_top,$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(RESOLVED_SDC_DIR)/$(level)_$(mode).sdc: $(HANDOFF_SDC_$(level)_$(mode)))))
ENGINE_RESOLVED_SDC = $(foreach mode,$(HANDOFF_MODES),$(RESOLVED_SDC_DIR)/ssd_engine_$(mode).sdc)
TOP_RESOLVED_SDC    = $(foreach mode,$(HANDOFF_MODES),$(RESOLVED_SDC_DIR)/ssd_top_$(mode).sdc)

# Without a clock tree the constraints fall back to budgets from the ideal clock edge and say
# nothing, so every clock of the written file must have a port delay with a reference pin.
define check_resolved
	@grep -q '^create_clock ' $(1) || { echo "handoff: $(1) defines no clock"; exit 1; }
	@for clock in $$(sed -n 's/^create_clock -name \([^ ]*\) .*/\1/p' $(1)); do \
	  grep -q -e "-clock \[get_clocks {$$clock}\] .*-reference_pin" $(1) \
	    || { echo "handoff: $(1): no port budget on $$clock is tied to its clock arrival"; exit 1; }; \
	done
endef

$(ENGINE_RESOLVED_SDC): $(RESOLVED_SDC_DIR)/ssd_engine_%.sdc: $(ENGINE_FINAL) $(HANDOFF_SDC_FILES) | kit
	$(call run_handoff_sdc,ssd_engine,$*,$(ENGINE_RESULTS),$(VIEW_LIBS_slow))
	$(call check_resolved,$@)
$(TOP_RESOLVED_SDC): $(RESOLVED_SDC_DIR)/ssd_top_%.sdc: \
  $(TOP_FINAL) $(ENGINE_VIEW_FILES) $(HANDOFF_SDC_FILES) | kit
	$(call run_handoff_sdc,ssd_top,$*,$(TOP_RESULTS),$(call top_view_libs,slow))
	$(call check_resolved,$@)

# files of each level, as source=name under the set: $(1) level, $(2) build folder, $(3) results
# folder, $(4) views folder
# ASAP7 has one set of extraction rules, so the flow's single extraction goes out under every
# corner's name.
handoff_files = $(3)/6_final.odb=$(1)/$(1).odb $(2)/final.gds=$(1)/$(1).gds $(2)/final.v=$(1)/$(1).v \
  $(4)/$(1).lef=$(1)/$(1).lef $(4)/$(1)_insertion.txt=$(1)/$(1)_insertion.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(1)_$(corner).lib=$(1)/$(1)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/6_final.spef=$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(RESOLVED_SDC_DIR)/$(1)_$(mode).sdc=$(1)/$(1)_$(mode).sdc)

# The sign-off figures are those that make signoff recorded in the build, or else the committed ones.
HANDOFF_FILES = $(call handoff_files,ssd_engine,$(ENGINE_BUILD),$(ENGINE_RESULTS),$(ENGINE_VIEWS_OUT)) \
  $(call handoff_files,ssd_top,$(TOP_BUILD),$(TOP_RESULTS),$(TOP_VIEWS_OUT)) \
  $(FLOW_DIR)/kit/setup_platform.sh=setup_platform.sh runs/runs.csv=runs.csv \
  $(or $(if $(wildcard $(RECORDED_CSV)),$(RECORDED_CSV)=signoff.csv),$(if $(wildcard runs/signoff.csv),runs/signoff.csv=signoff.csv))
HANDOFF_SCANNED = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level).,v lef gds))

# collection
# Every source is checked before anything is copied, so a missing file leaves no partial set.
# The manifest is written last, and only for a set free of the withdrawn shape, so a folder
# without one is no hand-off.
define collect_handoff
	@missing=0; \
	for entry in $(HANDOFF_FILES); do \
	  source=$${entry%%=*}; \
	  test -s $$source || { echo "handoff: $$source is missing or empty"; missing=1; }; \
	done; exit $$missing
	rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) manifest.txt setup_platform.sh runs.csv signoff.csv)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	@for entry in $(HANDOFF_FILES); do \
	  cp $${entry%%=*} $(HANDOFF_DIR)/$${entry#*=} || exit 1; \
	done
	$(FLOW_DIR)/check_withdrawn.sh $(HANDOFF_SCANNED)
	@commit=$$(git rev-parse HEAD) && changes=$$(git --no-optional-locks status --porcelain) || exit 1; \
	cd $(HANDOFF_DIR) && { \
	  echo "# Queanbeyan-SSD hand-off$(if $(GRADE), of speed grade $(GRADE)), commit $$commit$${changes:+-dirty}"; \
	  echo "# The slow, typical and fast SPEF of a level are one and the same extraction, because"; \
	  echo "# ASAP7 has a single set of extraction rules."; \
	  printf '# %-38s %12s  %s\n' file bytes sha256; \
	  for entry in $(HANDOFF_FILES); do \
	    name=$${entry#*=}; \
	    test -s $$name || { echo "handoff: $$name is empty after the copy" >&2; exit 1; }; \
	    printf '%-40s %12d  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1); \
	  done; } > manifest.new && mv manifest.new manifest.txt || { rm -f manifest.new; exit 1; }
	cat $(HANDOFF_DIR)/manifest.txt
endef

handoff: $(ENGINE_FINAL) $(ENGINE_VIEW_FILES) $(TOP_FINAL) $(TOP_VIEW_FILES) $(ENGINE_RESOLVED_SDC) \
  $(TOP_RESOLVED_SDC)
	$(collect_handoff)
