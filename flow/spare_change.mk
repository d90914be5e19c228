# Worked change 2 of the spare plan, tried on revision B's routed engine in metal and vias only
# (Queanbeyan-SSD design plan, section Spare cells, worked change 2): gb_over samples
# min >= threshold where the release samples min > threshold. Run with GRADE=revb, from the
# grade's build (build/revb), after its engine's final stage; the product is not changed.
#
#   make grade-spare-change2 GRADE=revb          the change as made (mapping stage, 4 gates at c01;
#                                                CHANGE2_MAPPING=select tries the equality of each
#                                                pair, which misses setup too)
#   make grade-spare-change2-bad GRADE=revb      the plan's first mapping, which misses setup and
#                                                must be refused by the script's timing check
#   make grade-spare-change2-synth GRADE=revb    the RTL with the change and its synthesis, which
#                                                gives the proofs' hints
#   make grade-spare-change2-equiv GRADE=revb    the changed netlist proved equal to the RTL with
#                                                the change, and the unchanged netlist proved
#                                                unequal to it (the proof's bad input)
#
# Included by flow/grade.mk when GRADE is set.

include $(TOOLS_DIR)/spare_change.mk

CHANGE2_DIR     = $(BUILD_DIR)/change2
CHANGE2_THREADS = 4
change2_results = $(CHANGE2_DIR)/$(1)/results/asap7/ssd_engine/base

# the change on a copy of the final database: $(1) mapping
define change2_layout
	test "$(GRADE)" = revb || { echo "spare change 2: run with GRADE=revb"; exit 1; }
	rm -rf $(CHANGE2_DIR)/$(1) && mkdir -p $(call change2_results,$(1))
	cp $(ENGINE_RESULTS)/6_final.odb $(call change2_results,$(1))/6_routed.odb
	cp $(ENGINE_RESULTS)/6_final.sdc $(call change2_results,$(1))/6_routed.sdc
	test -s $(ENGINE_BUILD)/eco.base || { echo "spare change 2: no router count in $(ENGINE_BUILD)/eco.base"; exit 1; }
	$(call run_layout_in,ssd_engine,$(CHANGE2_DIR)/$(1),run RUN_SCRIPT=$(abspath $(FLOW_DIR)/ssd_engine/spare_change2.tcl) \
	  RUN_LOG_NAME_STEM=change2 CHANGE_INPUT=6_routed CHANGE_INPUT_SDC=6_routed CHANGE_OUTPUT=6_final \
	  CHANGE_REPORT=$(abspath $(CHANGE2_DIR)/$(1))/change2.rpt CHANGE_ROUTE_BASE=$$(cat $(ENGINE_BUILD)/eco.base) \
	  CHANGE_MAPPING=$(1)) > $(CHANGE2_DIR)/$(1)/change2.log 2>&1
endef

.PHONY: grade-spare-change2 grade-spare-change2-bad grade-spare-change2-synth grade-spare-change2-equiv
grade-spare-change2 grade-spare-change2-bad: THREADS = $(CHANGE2_THREADS)

CHANGE2_MAPPING ?= stage
grade-spare-change2:
	$(call change2_layout,$(CHANGE2_MAPPING)) || { tail -20 $(CHANGE2_DIR)/$(CHANGE2_MAPPING)/change2.log; exit 1; }
	grep -E '^(pair|select|router|metal|before|changed|PASS|FAIL)' $(CHANGE2_DIR)/$(CHANGE2_MAPPING)/change2.rpt
	grep -q '^PASS' $(CHANGE2_DIR)/$(CHANGE2_MAPPING)/change2.rpt

grade-spare-change2-bad:
	@$(call change2_layout,plan); status=$$?; \
	grep -E '^(router|metal|before|changed|PASS|FAIL)' $(CHANGE2_DIR)/plan/change2.rpt; \
	if [ $$status != 0 ] && grep -q '^FAIL the changed layout has setup -' $(CHANGE2_DIR)/plan/change2.rpt; then \
	  echo "spare-change2-bad: the plan's first mapping was refused on its setup slack"; \
	else echo "spare-change2-bad: the plan's first mapping was NOT refused (exit $$status)"; exit 1; fi

# The RTL with the change: the engine's sources as revision B synthesizes them, with gb_over's
# two compares made >=. Its synthesis gives the proof's hints (nothing in them is believed).
CHANGE2_RTL_DIR   = $(CHANGE2_DIR)/rtl
CHANGE2_RTL_FILES = $(foreach file,$(ENGINE_RTL_FILES),$(if $(filter %/ssd_gather.v,$(file)),$(CHANGE2_RTL_DIR)/ssd_gather.v,$(file)))
CHANGE2_FROM = gb_over     <= ga_estimate_0 > threshold && ga_estimate_1 > threshold;
CHANGE2_TO   = gb_over     <= ga_estimate_0 >= threshold \&\& ga_estimate_1 >= threshold;

$(CHANGE2_DIR)/design.json: $(ENGINE_RTL_FILES)
	test "$(GRADE)" = revb || { echo "spare change 2: run with GRADE=revb"; exit 1; }
	mkdir -p $(CHANGE2_RTL_DIR)
	gather=$(filter %/ssd_gather.v,$(ENGINE_RTL_FILES)); \
	  test "$$(grep -c -F '$(CHANGE2_FROM)' $$gather)" = 1 \
	    || { echo "spare change 2: the compare of gb_over is not in $$gather once"; exit 1; }; \
	  sed 's/$(CHANGE2_FROM)/$(CHANGE2_TO)/' $$gather > $(CHANGE2_RTL_DIR)/ssd_gather.v; \
	  test "$$(diff $$gather $(CHANGE2_RTL_DIR)/ssd_gather.v | grep -c '^>')" = 1 \
	    || { echo "spare change 2: the RTL with the change differs in other than one line"; exit 1; }
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = sys.argv[3:]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' designs/ssd_engine.json $@ $(CHANGE2_RTL_FILES)

grade-spare-change2-synth: $(CHANGE2_DIR)/synth/ssd_engine.v
$(CHANGE2_DIR)/synth/ssd_engine.v: RTL_FILES = $(CHANGE2_RTL_FILES)
$(CHANGE2_DIR)/synth/ssd_engine.v: THREADS = $(CHANGE2_THREADS)
$(CHANGE2_DIR)/synth/ssd_engine.v: $(CHANGE2_DIR)/design.json
	$(call run_synthesis,ssd_engine,$(CHANGE2_DIR)/synth)

# the unchanged final netlist, for the proof's bad input
$(call change2_results,unchanged)/6_final.odb: $(ENGINE_RESULTS)/6_final.odb
	mkdir -p $(@D) && cp $< $@

grade-spare-change2-equiv: $(CHANGE2_DIR)/synth/ssd_engine.v $(call change2_results,unchanged)/6_final.odb
	test -s $(call change2_results,stage)/6_final.odb || { echo "spare change 2: run make grade-spare-change2 first"; exit 1; }
	$(MAKE) --no-print-directory equiv-change2 equiv-change2-bad GRADE=$(GRADE) -o kit
