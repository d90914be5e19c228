# Hand-off of both levels to chip integration, under build/handoff

FLOW_DIR ?= flow
ifeq ($(origin top_view_libs),undefined)
include $(FLOW_DIR)/top.mk
endif

HANDOFF_DIR    = $(BUILD_DIR)/handoff
HANDOFF_LEVELS = ssd_engine ssd_top

# files of each level, as source=name
handoff_views = $(2)/$(1).lef=$(1).lef \
  $(foreach corner,slow typical fast,$(2)/$(1)_$(corner).lib=$(1)_$(corner).lib)
HANDOFF_FILES_ssd_engine = $(ENGINE_BUILD)/final.gds=ssd_engine.gds \
  $(call handoff_views,ssd_engine,$(ENGINE_VIEWS_OUT)) \
  $(ENGINE_BUILD)/final.v=ssd_engine.v \
  $(ENGINE_RESULTS)/6_final.spef=ssd_engine.spef \
  $(ENGINE_RESULTS)/6_final.sdc=ssd_engine.sdc
HANDOFF_FILES_ssd_top = $(TOP_BUILD)/final.gds=ssd_top.gds \
  $(call handoff_views,ssd_top,$(TOP_VIEWS_OUT)) \
  $(TOP_BUILD)/final.v=ssd_top.v \
  $(TOP_RESULTS)/6_final.spef=ssd_top.spef \
  $(TOP_RESULTS)/6_final.sdc=ssd_top.sdc

.PHONY: handoff

# collection of one level: $(1) level
# Every source is checked before anything is copied, so a missing file leaves no partial set.
define collect_level
	@missing=0; \
	for entry in $(HANDOFF_FILES_$(1)); do \
	  source=$${entry%%=*}; \
	  test -s $$source || { echo "handoff: $(1): $$source is missing or empty"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	@for entry in $(HANDOFF_FILES_$(1)); do \
	  cp $${entry%%=*} $(HANDOFF_DIR)/$(1)/$${entry#*=} || exit 1; \
	done
	@cd $(HANDOFF_DIR)/$(1) && { \
	  printf '# %s hand-off\n# %-20s %12s  %s\n' $(1) file bytes sha256; \
	  for entry in $(HANDOFF_FILES_$(1)); do \
	    name=$${entry#*=}; test -s $$name || { echo "handoff: $(1): $$name is empty after the copy" >&2; exit 1; }; \
	    printf '%-22s %12d  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1); \
	  done; } > manifest.new && mv manifest.new manifest.txt || { rm -f manifest.new; exit 1; }
	cat $(HANDOFF_DIR)/$(1)/manifest.txt
endef

$(HANDOFF_DIR)/ssd_engine/manifest.txt: $(ENGINE_FINAL) $(ENGINE_VIEW_FILES) $(FLOW_DIR)/handoff.mk
	$(call collect_level,ssd_engine)
$(HANDOFF_DIR)/ssd_top/manifest.txt: $(TOP_FINAL) $(TOP_VIEW_FILES) $(FLOW_DIR)/handoff.mk
	$(call collect_level,ssd_top)

# withdrawn shape, on the files as handed over
HANDOFF_SCANNED = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level).,v lef gds))
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)
	$(FLOW_DIR)/check_withdrawn.sh $(HANDOFF_SCANNED)
