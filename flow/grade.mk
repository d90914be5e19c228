# Targets of the speed grades, run from the release's build: each calls make again with GRADE set,
# so that the grade's flow, checks and hand-off work in $(BUILD_DIR)/GRADE (flow/flow.mk).

GRADE_NAMES ?= 1500mhz
GRADE_SIGNOFF_DIR = $(RELEASE_BUILD_DIR)/signoff

.PHONY: grade-files grade-files-bad release12-defs release12-defs-bad release13-defs release13-defs-bad

# The grades' constraints, design files and sign-off configurations are written from the release's
# by scripts/grade_files.py, and must match what it writes now.
grade-files:
	$(PYTHON) scripts/grade_files.py --check

grade-files-bad:
	@mkdir -p $(RELEASE_BUILD_DIR)/checks
	@rm -rf $(RELEASE_BUILD_DIR)/checks/grade_files && mkdir -p $(RELEASE_BUILD_DIR)/checks/grade_files
	@cp -r scripts flow designs signoff eco $(RELEASE_BUILD_DIR)/checks/grade_files/
	sed -i 's/-period 666/-period 700/' $(RELEASE_BUILD_DIR)/checks/grade_files/flow/constraints/ssd_engine-1500mhz.func.sdc
	@if $(PYTHON) $(RELEASE_BUILD_DIR)/checks/grade_files/scripts/grade_files.py --check; then \
	  echo "grade-files-bad: the edited grade file was NOT caught"; exit 1; \
	else echo "grade-files-bad: the edited grade file was caught"; fi

# The grades' cases: the release's generator at the grade's period, committed in
# tests/cases-GRADE, and ECO 1's, made from its patched copy in the release's build. The
# committed ones must match what the generator writes now.
grade_period = $(shell sed -n 's/^GRADE_PERIOD_PS *= *//p' flow/grades/$(1).mk)
grade_period_ns = $(shell awk 'BEGIN { print $(call grade_period,$(1)) / 1000 }')
GRADE_CASE_JOBS ?= $(THREADS)
GRADE_ECO1_SRC = $(RELEASE_BUILD_DIR)/eco1/src

grade-%-cases:
	$(PYTHON) model/gen_cases.py --jobs $(GRADE_CASE_JOBS) --core-period-ps $(call grade_period,$*) --out tests/cases-$*

grade-%-cases-check:
	rm -rf $(RELEASE_BUILD_DIR)/checks/cases-$* && mkdir -p $(RELEASE_BUILD_DIR)/checks/cases-$*
	$(PYTHON) model/gen_cases.py --jobs $(GRADE_CASE_JOBS) --core-period-ps $(call grade_period,$*) \
	  --out $(RELEASE_BUILD_DIR)/checks/cases-$* > $(RELEASE_BUILD_DIR)/checks/cases-$*.log 2>&1 \
	  || { tail -20 $(RELEASE_BUILD_DIR)/checks/cases-$*.log; exit 1; }
	diff -r -x README.rst tests/cases-$* $(RELEASE_BUILD_DIR)/checks/cases-$*
	@echo "grade-$*-cases-check: tests/cases-$* is what the generator writes at $(call grade_period,$*) ps"

# one committed case file changed by a character, against the cases that the check above wrote;
# only a difference counts as caught, not a missing folder
grade-%-cases-bad: grade-%-cases-check
	rm -rf $(RELEASE_BUILD_DIR)/checks/cases-$*-bad && cp -r tests/cases-$* $(RELEASE_BUILD_DIR)/checks/cases-$*-bad
	sed -i '2{s/^0/1/;t;s/^./0/}' $(RELEASE_BUILD_DIR)/checks/cases-$*-bad/workload/desc.hex
	@diff -r -q -x README.rst $(RELEASE_BUILD_DIR)/checks/cases-$*-bad $(RELEASE_BUILD_DIR)/checks/cases-$*; status=$$?; \
	if [ $$status = 1 ]; then echo "grade-$*-cases-bad: the changed case was caught"; \
	else echo "grade-$*-cases-bad: the changed case was NOT caught (diff exit $$status)"; exit 1; fi

.PRECIOUS: $(GRADE_ECO1_SRC)/tests/cases-%/.done
$(GRADE_ECO1_SRC)/tests/cases-%/.done: $(GRADE_ECO1_SRC)/.done
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(GRADE_ECO1_SRC) && $(PYTHON) model/gen_cases.py --jobs $(GRADE_CASE_JOBS) --core-period-ps $(call grade_period,$*) \
	  --out tests/cases-$* > $(abspath $(RELEASE_BUILD_DIR))/eco1/gen_cases-$*.log 2>&1 \
	  || { tail -20 $(abspath $(RELEASE_BUILD_DIR))/eco1/gen_cases-$*.log; exit 1; }
	touch $@
grade-%-cases-eco1: $(GRADE_ECO1_SRC)/tests/cases-%/.done
	@echo "grade-$*-cases-eco1: ECO 1's cases at $(call grade_period,$*) ps in $(<D)"

# ECO 1's counter runs at the grade's period, on the RTL of its patched copy
grade-%-eco1-sim: $(GRADE_ECO1_SRC)/tests/cases-%/.done
	$(MAKE) --no-print-directory -o $(GRADE_ECO1_SRC)/.done eco1-sim-counters SIM_PERIOD=$(call grade_period_ns,$*) \
	  SIM_CASES_DIR=tests/cases-$* ECO1_SIM_DIR=$(RELEASE_BUILD_DIR)/eco1/sim-$*

# The release's cases at the release's period, and ECO 1's from its patched copy, against their
# sums before the generator took a period setting (tests/case_sums.sha256). The bad-input run
# changes one character of one case.
CASE_SUMS_DIR = $(RELEASE_BUILD_DIR)/checks/case_sums
.PHONY: case-sums case-sums-bad
case-sums: $(GRADE_ECO1_SRC)/.done
	rm -rf $(CASE_SUMS_DIR) && mkdir -p $(CASE_SUMS_DIR)
	$(PYTHON) model/gen_cases.py --jobs $(GRADE_CASE_JOBS) --out $(CASE_SUMS_DIR)/cases > $(CASE_SUMS_DIR)/gen_cases.log 2>&1 \
	  || { tail -20 $(CASE_SUMS_DIR)/gen_cases.log; exit 1; }
	$(PYTHON) scripts/case_sums.py --cases $(CASE_SUMS_DIR)/cases --eco1 $(GRADE_ECO1_SRC) --check tests/case_sums.sha256

case-sums-bad: $(GRADE_ECO1_SRC)/.done
	rm -rf $(CASE_SUMS_DIR)-bad && mkdir -p $(CASE_SUMS_DIR)-bad
	cp -r tests/cases $(CASE_SUMS_DIR)-bad/cases
	sed -i '2{s/^0/1/;t;s/^./0/}' $(CASE_SUMS_DIR)-bad/cases/merge/verdict.hex
	@$(PYTHON) scripts/case_sums.py --cases $(CASE_SUMS_DIR)-bad/cases --eco1 $(GRADE_ECO1_SRC) \
	  --check tests/case_sums.sha256 > $(CASE_SUMS_DIR)-bad/check.log 2>&1; status=$$?; cat $(CASE_SUMS_DIR)-bad/check.log; \
	if [ $$status = 1 ] && grep -qx 'case_sums: changed: tests/cases/merge/verdict.hex' $(CASE_SUMS_DIR)-bad/check.log; then \
	  echo "case-sums-bad: the changed case was caught"; \
	else echo "case-sums-bad: the changed case was NOT caught (exit $$status)"; exit 1; fi

# Release 1.2's final DEFs, as its make signoff wrote them (run release-1.2), must come out the
# same whenever make rebuilds them.
RELEASE12_DEFS = runs/release-1.2.sha256
release12-defs:
	sha256sum --check --strict $(RELEASE12_DEFS)

release12-defs-bad:
	@mkdir -p $(RELEASE_BUILD_DIR)/checks
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(RELEASE12_DEFS) \
	  > $(RELEASE_BUILD_DIR)/checks/release12_bad.sha256
	@if sha256sum --check --strict $(RELEASE_BUILD_DIR)/checks/release12_bad.sha256; then \
	  echo "release12-defs-bad: the changed hash was NOT caught"; exit 1; \
	else echo "release12-defs-bad: the changed hash was caught"; fi

# The grade's final DEFs, as commit 37d06c3 built them in its make signoff (run
# release-1.3-666-02), must come out the same whenever make rebuilds them.
RELEASE13_DEFS = runs/release-1.3.sha256
release13-defs:
	sha256sum --check --strict $(RELEASE13_DEFS)

release13-defs-bad:
	@mkdir -p $(RELEASE_BUILD_DIR)/checks
	awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(RELEASE13_DEFS) \
	  > $(RELEASE_BUILD_DIR)/checks/release13_bad.sha256
	@if sha256sum --check --strict $(RELEASE_BUILD_DIR)/checks/release13_bad.sha256; then \
	  echo "release13-defs-bad: the changed hash was NOT caught"; exit 1; \
	else echo "release13-defs-bad: the changed hash was caught"; fi

# Revision B's final DEFs, as commit 3850543 built them in its make signoff (run release-1.4-02,
# whose record gives their first 16 digits), must come out the same whenever make rebuilds them;
# the top's is ECO 2's start.
RELEASE14_DEFS = runs/release-1.4.sha256
.PHONY: release14-defs release14-defs-bad
release14-defs:
	sha256sum --check --strict $(RELEASE14_DEFS)

release14-defs-bad:
	@mkdir -p $(RELEASE_BUILD_DIR)/checks
	awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(RELEASE14_DEFS) \
	  > $(RELEASE_BUILD_DIR)/checks/release14_bad.sha256
	@if sha256sum --check --strict $(RELEASE_BUILD_DIR)/checks/release14_bad.sha256; then \
	  echo "release14-defs-bad: the changed hash was NOT caught"; exit 1; \
	else echo "release14-defs-bad: the changed hash was caught"; fi

# ECO 2's final DEFs, as commit b96a277 built them in its make signoff (run release-1.5), must come
# out the same whenever make rebuilds them; they are ECO 3's starts.
RELEASE15_DEFS = runs/release-1.5.sha256
.PHONY: release15-defs release15-defs-bad
release15-defs:
	sha256sum --check --strict $(RELEASE15_DEFS)

release15-defs-bad:
	@mkdir -p $(RELEASE_BUILD_DIR)/checks
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(RELEASE15_DEFS) \
	  > $(RELEASE_BUILD_DIR)/checks/release15_bad.sha256
	@if sha256sum --check --strict $(RELEASE_BUILD_DIR)/checks/release15_bad.sha256; then \
	  echo "release15-defs-bad: the changed hash was NOT caught"; exit 1; \
	else echo "release15-defs-bad: the changed hash was caught"; fi

# layouts of a grade, engine first, since the top reads the engine's hand-off views
grade-%-layout:
	$(MAKE) --no-print-directory engine-final engine-views GRADE=$*
	$(MAKE) --no-print-directory top-final top-views GRADE=$*

# The project's own checks on a grade's layouts, as on the release's: flat timing of the die on
# the sign-off command's extraction of the grade's runs, scan shift of the engine, the top and
# the whole die, the four-state reset run on the grade's RTL (ECO 1's patched copy), floorplan
# and scan targets, Vt mix, feed points and the withdrawn shape.
GRADE_OWN_CHECKS = flat-timing scan-shift-engine scan-shift-top scan-shift-die reset-x check-floorplan-engine \
  check-floorplan-top vt-mix feed-points check-withdrawn
GRADE_OWN_CHECKS_revb = spares spares-bad
grade-%-own-checks:
	@status=0; \
	for target in $(GRADE_OWN_CHECKS) $(GRADE_OWN_CHECKS_$*); do \
	  $(MAKE) --no-print-directory grade-check-$$target GRADE=$* -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	    -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done \
	    || { echo "grade $*: $$target failed"; status=1; }; \
	done; exit $$status

# The engine's own checks of a product whose top is changed by an ECO (the top's are the ECO's):
# scan shift and floorplan of the engine, the Vt mix of both levels and, on revision B, the spare
# cells of both levels as laid out before the ECOs
GRADE_ENGINE_CHECKS = scan-shift-engine check-floorplan-engine vt-mix
.PHONY: grade-engine-checks
grade-engine-checks:
	@status=0; \
	for target in $(GRADE_ENGINE_CHECKS) $(GRADE_OWN_CHECKS_$(GRADE)); do \
	  $(MAKE) --no-print-directory grade-check-$$target GRADE=$(GRADE) -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	    -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done \
	    || { echo "grade $(GRADE): $$target failed"; status=1; }; \
	done; exit $$status

grade-%-handoff:
	$(MAKE) --no-print-directory handoff GRADE=$* -o $(RELEASE_BUILD_DIR)/ssd_engine/final.def \
	  -o $(RELEASE_BUILD_DIR)/ssd_top/final.def -o $(RELEASE_BUILD_DIR)/eco1/src/.done

# the checks themselves, in the grade's own make (GRADE set)
ifneq ($(strip $(GRADE)),)
.PHONY: $(addprefix grade-check-,$(GRADE_OWN_CHECKS))
grade-check-flat-timing:
	$(MAKE) --no-print-directory -j 4 flat-timing \
	  'FLAT_SPEF_CANDIDATES_engine=$(wildcard $(GRADE_SIGNOFF_DIR)/ssd_engine-$(GRADE)/parasitics/SS.spef \
	  $(call flat_spef_runs,ssd_engine.layout)) $(ENGINE_RESULTS)/6_final.spef' \
	  'FLAT_SPEF_CANDIDATES_top=$(wildcard $(GRADE_SIGNOFF_DIR)/ssd_top-$(GRADE)/parasitics/SS.spef \
	  $(call flat_spef_runs,ssd_top.layout)) $(TOP_RESULTS)/6_final.spef'

GRADE_DFT = DFT_DIR=$(BUILD_DIR)/dft DFT_ENGINE_NETLIST=$(ENGINE_BUILD)/final.v DFT_TOP_CANDIDATES=$(TOP_BUILD)/final.v
grade-check-scan-shift-engine:
	$(MAKE) --no-print-directory scan-shift-engine $(GRADE_DFT)
grade-check-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top $(GRADE_DFT)
grade-check-scan-shift-die:
	$(MAKE) --no-print-directory scan-shift-die $(GRADE_DFT)

grade-check-reset-x: $(GRADE_TOP_SRC)/.done
	$(MAKE) --no-print-directory reset-x DFT_DIR=$(BUILD_DIR)/dft \
	  'DFT_RTL=$(addprefix $(GRADE_TOP_SRC)/,$(shell grep '^rtl/' tb/files.f))' \
	  DFT_RESET_BENCH=$(GRADE_TOP_SRC)/tests/reset/reset_x_tb.sv \
	  DFT_RESET_ARGS=+core_half_ns=$(shell awk 'BEGIN { print $(GRADE_PERIOD_PS) / 2000 }')

grade-check-check-floorplan-engine:
	$(MAKE) --no-print-directory check-floorplan-engine
grade-check-check-floorplan-top:
	$(MAKE) --no-print-directory check-floorplan-top

grade-check-vt-mix:
	$(FLOW_DIR)/cell_mix.sh $(ENGINE_BUILD)/final.v
	$(FLOW_DIR)/cell_mix.sh $(TOP_BUILD)/final.v

grade-check-feed-points:
	$(PYTHON) scripts/feed_points.py --check --config signoff/ssd_top_$(GRADE).toml

# A sub-make takes no -o from its caller, so the patched copy is named as built again here.
grade-check-check-withdrawn:
	$(MAKE) --no-print-directory check-withdrawn -o $(RELEASE_BUILD_DIR)/eco1/src/.done

# spare cells of both levels against the plan (design plan, section Spare cells), and the check's
# bad input: the engine's final DEF without cluster c05, its cells and its tie nets
SPARE_LEFS_engine = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SPARE_LEFS_top    = $(CELL_LEFS) $(ENGINE_LEF) $(foreach macro,$(WATCH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
spare_check = $(PYTHON) scripts/spare_check.py --level ssd_$(1) --def $(2) --plan $(3) \
  $(addprefix --lef ,$(SPARE_LEFS_$(1))) --report $(4)
.PHONY: grade-check-spares grade-check-spares-bad
grade-check-spares:
	$(call spare_check,engine,$(ENGINE_BUILD)/final.def,$(ENGINE_BUILD)/spares.csv,$(ENGINE_BUILD)/spare_check.txt)
	$(call spare_check,top,$(TOP_BUILD)/final.def,$(TOP_BUILD)/spares.csv,$(TOP_BUILD)/spare_check.txt)

grade-check-spares-bad:
	@mkdir -p $(BUILD_DIR)/checks
	awk '/^(COMPONENTS|NETS) / { section = $$1 } /^END (COMPONENTS|NETS)/ { section = "" } \
	  FNR == NR { if (section != "" && /^ *- spare_c05_/) removed[section]++; next } \
	  /^(COMPONENTS|NETS) / { $$2 = $$2 - removed[$$1] } \
	  section != "" && /^ *- spare_c05_/ { skip = 1 } !skip { print } skip && /; *$$/ { skip = 0 }' \
	  $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.def > $(BUILD_DIR)/checks/spares_without_c05.def
	@$(call spare_check,engine,$(BUILD_DIR)/checks/spares_without_c05.def,$(ENGINE_BUILD)/spares.csv, \
	  $(BUILD_DIR)/checks/spares_without_c05.txt) > /dev/null; status=$$?; \
	grep 'FAIL' $(BUILD_DIR)/checks/spares_without_c05.txt | head -5; \
	if [ $$status = 1 ] && grep -q 'spare_c05_' $(BUILD_DIR)/checks/spares_without_c05.txt; then \
	  echo "spares-bad: the removed cluster was caught"; \
	else echo "spares-bad: the removed cluster was NOT caught (exit $$status)"; exit 1; fi

# worked change 2 of the spare plan, tried on revision B's routed engine
include $(FLOW_DIR)/spare_change.mk
endif
