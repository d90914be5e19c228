# Queanbeyan-SSD: build, test and sign-off of the engine partition and the top level
SHELL       := /bin/bash
THREADS     ?= 8
BUILD_DIR   ?= build
PYTHON      ?= python3
.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/top.mk
-include tools/sim.mk
-include tools/equiv.mk
-include flow/checks.mk
-include tools/dft.mk
-include flow/handoff.mk
-include flow/signoff_checks.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/eco2.mk
-include flow/eco3.mk

LEVELS = ssd_engine ssd_top
RECORDED_CSV = $(RELEASE_BUILD_DIR)/signoff/signoff.csv

.PHONY: help ci model-test cases signoff signoff-records signoff-release-checks signoff-eco2-checks signoff-eco3-checks signoff-bench-% signoff-own-checks vt-mix engine-vt-mix eco1-feed-points feed-points feed-points-bad picture-engine picture-die picture-die-1500mhz picture-revb-engine picture-revb-top picture-revb-eco2 picture-1500mhz-eco2 picture-revb-eco3 picture-1500mhz-eco3 signoff-function-% signoff-early-% signoff-full-%

help:
	@echo "make ci                 what CI runs (see the README)"
	@echo "make signoff            every level and ECO from a clean build to GDS, then the sign-off command"
	@echo "make model-test         unit tests of the reference model"
	@echo "make cases              regenerate the testbench cases from the model"
	@echo "make engine-route       engine layout up to a stage (synth floorplan place cts route)"
	@echo "make top-route          top layout up to a stage"

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/gen_cases.py

# sign-off command, by group
signoff-function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/$*.function

signoff-bench-%:
	signoff run signoff/$*.toml -j $(THREADS) --only bench --out $(BUILD_DIR)/signoff/$*.bench

signoff-early-%:
	signoff run signoff/$*.toml -j $(THREADS) --early $(EARLY_INPUT_$*) --out $(BUILD_DIR)/signoff/$*.early

signoff-full-%:
	signoff run signoff/$*.toml -j $(THREADS) --record

# continuous integration
ci:
	bash scripts/ci_steps.sh

# layout pictures for the documents (generated; committed with their generator); the die is that
# of release 1.2, ECO 1 on the release-1.1 top
PICTURE_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
picture-engine:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_picture.py -rd layout=$(BUILD_DIR)/ssd_engine/final.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=doc/engine_layout.png

picture-die:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/die_picture.py -rd layout=$(BUILD_DIR)/eco1/final.gds \
	  -rd out=doc/die_layout.png

# the die of the 1.5 GHz grade
picture-die-1500mhz:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/die_picture.py -rd layout=$(BUILD_DIR)/1500mhz/ssd_top/final.gds \
	  -rd out=doc/die_layout_1500mhz.png

# revision B pictures with the spare clusters marked (generated; committed with their generator)
picture-revb-engine:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spare_picture.py -rd layout=$(BUILD_DIR)/revb/ssd_engine/final.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd plan=$(BUILD_DIR)/revb/ssd_engine/spares.csv -rd out=doc/engine_layout_revb.png

picture-revb-top:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spare_picture.py -rd layout=$(BUILD_DIR)/revb/ssd_top/final.def \
	  -rd lefs="$(PICTURE_LEFS) $(abspath $(BUILD_DIR)/revb/ssd_engine/views/ssd_engine.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef" \
	  -rd plan=$(BUILD_DIR)/revb/ssd_top/spares.csv -rd out=doc/die_layout_revb.png -rd width=1600

# ECO 2 on each product's top, around the ctl_ack register (generated; committed with its generator)
ECO2_PICTURE_LEFS = $(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
ECO2_PICTURE_REGISTER = u_ctl_bridge.ctl_ack$$_DFF_P_
picture-revb-eco2:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco2_picture.py -rd layout=$(BUILD_DIR)/revb/eco2/final.def \
	  -rd lefs="$(ECO2_PICTURE_LEFS) $(abspath $(BUILD_DIR)/revb/ssd_engine/views/ssd_engine.lef)" \
	  -rd changed="spare_c11_and40 spare_c11_or20" -rd register='$(ECO2_PICTURE_REGISTER)' -rd cluster=spare_c11_ \
	  -rd nets="eco2_ack_hold eco2_ack_d" -rd out=doc/eco2_revb.png
picture-1500mhz-eco2:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco2_picture.py -rd layout=$(BUILD_DIR)/1500mhz/eco2/final.def \
	  -rd lefs="$(ECO2_PICTURE_LEFS) $(abspath $(BUILD_DIR)/1500mhz/ssd_engine/views/ssd_engine.lef)" \
	  -rd changed="eco2_ack_hold_and4 eco2_ack_d_or2" -rd register='$(ECO2_PICTURE_REGISTER)' \
	  -rd nets="eco2_ack_hold eco2_ack_d" -rd out=doc/eco2_1500mhz.png
# ECO 3 around the core_ack register, whose clock net and value the new register takes
ECO3_PICTURE_REGISTER = u_ctl_regs.core_ack$$_DFFE_PP_
ECO3_PICTURE_NETS = eco3_served eco3_served_n eco3_served_d eco3_hold eco3_access eco3_request
picture-revb-eco3:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco2_picture.py -rd layout=$(BUILD_DIR)/revb/eco3/final.def \
	  -rd lefs="$(ECO2_PICTURE_LEFS) $(abspath $(BUILD_DIR)/revb/ssd_engine/views/ssd_engine.lef)" \
	  -rd changed="$$(grep -v '^#' $(BUILD_DIR)/revb/eco3/renames.txt | cut -d' ' -f1) $$(sed -n 's/^took [0-9]* spares: //p' $(BUILD_DIR)/revb/eco3/eco3.rpt)" \
	  -rd register='$(ECO3_PICTURE_REGISTER)' -rd cluster=spare_c11_ \
	  -rd nets="$(ECO3_PICTURE_NETS)" -rd out=doc/eco3_revb.png
picture-1500mhz-eco3:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco2_picture.py -rd layout=$(BUILD_DIR)/1500mhz/eco3/final.def \
	  -rd lefs="$(ECO2_PICTURE_LEFS) $(abspath $(BUILD_DIR)/1500mhz/ssd_engine/views/ssd_engine.lef)" \
	  -rd changed="$$(sed -n 's/^new: \([^ ]*\) .*/\1/p' $(BUILD_DIR)/1500mhz/eco3/eco3.rpt)" \
	  -rd register='$(ECO3_PICTURE_REGISTER)' -rd nets="$(ECO3_PICTURE_NETS)" -rd out=doc/eco3_1500mhz.png

# Whole sign-off of release 1.6: every level rebuilt to GDS from a clean build (release 1.2's
# engine, the release-1.1 top as ECO 1's start and ECO 1 on it, both levels of the 1.5 GHz grade
# and of revision B, ECO 2 and then ECO 3 on the routed tops of both), the cases of each ECO at the
# grade's period, then the sign-off command on the two products that ECO 3 changes and on their
# engines, whose sign-off reports the tops read: revision B with ECO 3 (the 1.4 GHz product) and
# the grade with ECO 3 (the 1.5 GHz product). The configurations of earlier releases are records
# whose final DEFs must keep the hashes of the release runs that signed them off
# (release12-defs to release15-defs); make signoff-records runs their sign-off and own checks
# again on the same build. Then the project's own checks on the two products' layouts, ECO 3's
# proofs and runs, and their hand-off sets. Independent builds and runs go side by side at pinned
# thread counts, each step runs even when one before it failed, and any failure fails.
# The recorded runs append to runs/signoff.csv. That file is moved to the build and the committed
# one put back before the hand-off, so that the hand-off's manifest names a clean commit; the
# hand-off set carries the new figures, and the file is committed after the run.
SIGNOFF_GRADE = 1500mhz
SIGNOFF_REVISION = revb
SIGNOFF_THREADS_SIDE = 5
SIGNOFF_OWN_CHECKS = eco1-flat-timing scan-shift-engine eco1-scan-shift-top eco1-scan-shift-die eco1-reset-x \
  check-floorplan-engine eco1-check-floorplan engine-vt-mix eco1-vt-mix feed-points eco1-feed-points \
  eco1-frozen-list check-withdrawn release12-defs release13-defs release14-defs grade-files case-sums \
  grade-$(SIGNOFF_GRADE)-cases-check handoff-eco1
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(SIGNOFF_GRADE) -o $(BUILD_DIR)/ssd_engine/final.def \
  -o $(BUILD_DIR)/ssd_top/final.def -o $(BUILD_DIR)/eco1/src/.done
REVISION_MAKE = $(MAKE) --no-print-directory GRADE=$(SIGNOFF_REVISION) -o $(BUILD_DIR)/ssd_engine/final.def \
  -o $(BUILD_DIR)/ssd_top/final.def -o $(BUILD_DIR)/eco1/src/.done

# makes side by side: $(1), $(2) and $(3) are their command lines
side_by_side = ( $(1) & first=$$!; $(2) & second=$$!; status=0; wait $$first || status=1; wait $$second || status=1; exit $$status )
three_side_by_side = ( $(1) & first=$$!; $(2) & second=$$!; $(3) & third=$$!; status=0; wait $$first || status=1; \
  wait $$second || status=1; wait $$third || status=1; exit $$status )

signoff:
signoff:
	$(MAKE) --no-print-directory engine-final engine-views THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco1-src
	$(call three_side_by_side,$(MAKE) --no-print-directory -o kit top-final top-views THREADS=$(THREADS), \
	  $(GRADE_MAKE) -o kit engine-final engine-views THREADS=$(THREADS), \
	  $(REVISION_MAKE) -o kit engine-final engine-views THREADS=$(THREADS))
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/eco1/src/.done grade-$(SIGNOFF_GRADE)-cases-eco1 THREADS=$(THREADS)
	$(call three_side_by_side,$(MAKE) --no-print-directory -o kit -o $(BUILD_DIR)/eco1/src/.done eco1-final THREADS=$(THREADS), \
	  $(GRADE_MAKE) -o kit top-final top-views THREADS=$(THREADS), \
	  $(REVISION_MAKE) -o kit top-final top-views THREADS=$(THREADS))
	$(MAKE) --no-print-directory -o kit -o $(BUILD_DIR)/eco1/src/.done eco2-src
	$(MAKE) --no-print-directory -o kit -o $(BUILD_DIR)/eco1/src/.done -o $(BUILD_DIR)/eco2/src/.done \
	  eco2-cases-$(SIGNOFF_GRADE)
	$(call side_by_side,$(GRADE_MAKE) -o kit -o $(BUILD_DIR)/eco2/src/.done grade-eco2 grade-eco2-views THREADS=$(THREADS), \
	  $(REVISION_MAKE) -o kit -o $(BUILD_DIR)/eco2/src/.done grade-eco2 grade-eco2-views THREADS=$(THREADS))
	$(MAKE) --no-print-directory -o kit -o $(BUILD_DIR)/eco1/src/.done -o $(BUILD_DIR)/eco2/src/.done eco3-src
	$(MAKE) --no-print-directory -o kit -o $(BUILD_DIR)/eco1/src/.done -o $(BUILD_DIR)/eco2/src/.done \
	  -o $(BUILD_DIR)/eco3/src/.done -o $(BUILD_DIR)/eco2/src/tests/cases-$(SIGNOFF_GRADE)/.done eco3-cases-$(SIGNOFF_GRADE)
	$(call side_by_side,$(GRADE_MAKE) -o kit -o $(BUILD_DIR)/eco2/src/.done -o $(BUILD_DIR)/eco3/src/.done \
	  grade-eco3 grade-eco3-views THREADS=$(THREADS), \
	  $(REVISION_MAKE) -o kit -o $(BUILD_DIR)/eco2/src/.done -o $(BUILD_DIR)/eco3/src/.done \
	  grade-eco3 grade-eco3-views THREADS=$(THREADS))
	mkdir -p $(BUILD_DIR)/signoff
	cp runs/signoff.csv $(BUILD_DIR)/signoff/committed.csv
	rm -f $(RECORDED_CSV)
	status=0; \
	$(call side_by_side,$(MAKE) --no-print-directory signoff-full-ssd_engine_$(SIGNOFF_GRADE) THREADS=$(SIGNOFF_THREADS_SIDE), \
	  $(MAKE) --no-print-directory signoff-full-ssd_engine_$(SIGNOFF_REVISION) THREADS=$(SIGNOFF_THREADS_SIDE)) \
	  || { echo "signoff: an engine's run failed"; status=1; }; \
	$(call side_by_side,$(MAKE) --no-print-directory signoff-full-ssd_top_$(SIGNOFF_GRADE)_eco3 THREADS=$(SIGNOFF_THREADS_SIDE), \
	  $(MAKE) --no-print-directory signoff-full-ssd_top_$(SIGNOFF_REVISION)_eco3 THREADS=$(SIGNOFF_THREADS_SIDE)) \
	  || { echo "signoff: an ECO 3 top's run failed"; status=1; }; \
	mv runs/signoff.csv $(RECORDED_CSV) && cp $(BUILD_DIR)/signoff/committed.csv runs/signoff.csv || exit 1; \
	$(MAKE) --no-print-directory signoff-release-checks || status=1; \
	$(call three_side_by_side,$(MAKE) --no-print-directory signoff-eco3-checks, \
	  $(GRADE_MAKE) -o $(BUILD_DIR)/eco2/src/.done -o $(BUILD_DIR)/eco3/src/.done \
	    grade-eco3-own-checks grade-eco3-equiv grade-engine-checks EQUIV_CPUS=7-10, \
	  $(REVISION_MAKE) -o $(BUILD_DIR)/eco2/src/.done -o $(BUILD_DIR)/eco3/src/.done \
	    grade-eco3-own-checks grade-eco3-equiv grade-engine-checks) || status=1; \
	$(GRADE_MAKE) -o $(BUILD_DIR)/eco2/src/.done -o $(BUILD_DIR)/eco3/src/.done grade-eco3-handoff \
	  || { echo "signoff: the grade's ECO 3 hand-off failed"; status=1; }; \
	$(REVISION_MAKE) -o $(BUILD_DIR)/eco2/src/.done -o $(BUILD_DIR)/eco3/src/.done grade-eco3-handoff \
	  || { echo "signoff: revision B's ECO 3 hand-off failed"; status=1; }; \
	echo "signoff: this run's figures are in $(RECORDED_CSV); copy them to runs/signoff.csv and commit"; \
	exit $$status

# checks of the release as a whole: earlier releases' final DEFs against their hashes, the
# generated grade files, the case sums, the withdrawn shape and the grade's cases
SIGNOFF_RELEASE_CHECKS = release12-defs release13-defs release14-defs release15-defs grade-files case-sums \
  check-withdrawn grade-$(SIGNOFF_GRADE)-cases-check
signoff-release-checks:
	@status=0; \
	for target in $(SIGNOFF_RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || { echo "signoff: $$target failed"; status=1; }; \
	done; exit $$status

# The configurations of releases 1.2 to 1.5, kept as records, signed off again with their own
# checks, proofs and hand-off sets, on the build of make signoff.
signoff-records:
	status=0; \
	$(MAKE) --no-print-directory signoff-full-ssd_engine THREADS=$(SIGNOFF_THREADS_SIDE) || status=1; \
	$(call three_side_by_side,$(MAKE) --no-print-directory signoff-full-ssd_top_eco1 THREADS=$(SIGNOFF_THREADS_SIDE), \
	  $(MAKE) --no-print-directory signoff-full-ssd_top_$(SIGNOFF_GRADE) THREADS=$(SIGNOFF_THREADS_SIDE), \
	  $(MAKE) --no-print-directory signoff-full-ssd_top_$(SIGNOFF_REVISION) THREADS=$(SIGNOFF_THREADS_SIDE)) \
	  || { echo "signoff: a record top's run failed"; status=1; }; \
	$(call side_by_side,$(MAKE) --no-print-directory signoff-full-ssd_top_$(SIGNOFF_GRADE)_eco2 THREADS=$(SIGNOFF_THREADS_SIDE), \
	  $(MAKE) --no-print-directory signoff-full-ssd_top_$(SIGNOFF_REVISION)_eco2 THREADS=$(SIGNOFF_THREADS_SIDE)) \
	  || { echo "signoff: an ECO 2 top's run failed"; status=1; }; \
	$(call three_side_by_side,$(MAKE) --no-print-directory signoff-own-checks, \
	  $(MAKE) --no-print-directory grade-$(SIGNOFF_GRADE)-own-checks, \
	  $(MAKE) --no-print-directory grade-$(SIGNOFF_REVISION)-own-checks) || status=1; \
	$(call three_side_by_side,$(MAKE) --no-print-directory signoff-eco2-checks, \
	  $(GRADE_MAKE) -o $(BUILD_DIR)/eco2/src/.done grade-eco2-own-checks grade-eco2-equiv EQUIV_CPUS=7-10, \
	  $(REVISION_MAKE) -o $(BUILD_DIR)/eco2/src/.done grade-eco2-own-checks grade-eco2-equiv) || status=1; \
	exit $$status

# ECO 3's function checks of its own, on the RTL: the new run in both simulators at the release's
# period and at the grade's, each with its run on the core side before ECO 3 and on the surviving
# mutant of ECO 3's register, which must fail, and the control side's checks of copies held while
# busy and of ctl_ack in a control reset, each with its run on a surviving mutant, which must fail
SIGNOFF_ECO3_CHECKS = eco3-sim eco3-sim-unmended eco3-sim-mutant eco3-sim-bridge
signoff-eco3-checks:
	@status=0; \
	for grade in "" $(SIGNOFF_GRADE); do \
	  for target in $(SIGNOFF_ECO3_CHECKS); do \
	    $(MAKE) --no-print-directory -o $(BUILD_DIR)/eco1/src/.done -o $(BUILD_DIR)/eco2/src/.done -o $(BUILD_DIR)/eco3/src/.done \
	      -o $(BUILD_DIR)/eco1/src/tests/cases-$(SIGNOFF_GRADE)/.done -o $(BUILD_DIR)/eco2/src/tests/cases-$(SIGNOFF_GRADE)/.done \
	      -o $(BUILD_DIR)/eco3/src/tests/cases-$(SIGNOFF_GRADE)/.done \
	      $$target ECO3_SIM_GRADE=$$grade || { echo "signoff: $$target $$grade failed"; status=1; }; \
	  done; \
	done; exit $$status

# ECO 2's function checks of its own, on the RTL: the new run in both simulators at the release's
# period and at the grade's, each with its run on the control side before ECO 2, which must fail
SIGNOFF_ECO2_CHECKS = eco2-sim eco2-sim-unmended
signoff-eco2-checks:
	@status=0; \
	for grade in "" $(SIGNOFF_GRADE); do \
	  for target in $(SIGNOFF_ECO2_CHECKS); do \
	    $(MAKE) --no-print-directory -o $(BUILD_DIR)/eco1/src/.done -o $(BUILD_DIR)/eco2/src/.done \
	      -o $(BUILD_DIR)/eco1/src/tests/cases-$(SIGNOFF_GRADE)/.done -o $(BUILD_DIR)/eco2/src/tests/cases-$(SIGNOFF_GRADE)/.done \
	      $$target ECO2_SIM_GRADE=$$grade || { echo "signoff: $$target $$grade failed"; status=1; }; \
	  done; \
	done; exit $$status

# the release's own checks, each run even when one before it failed
signoff-own-checks:
	@status=0; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || { echo "signoff: $$target failed"; status=1; }; \
	done; exit $$status

# feed points of the top's drop analysis against the bump array, and the check's bad input:
# one point moved by a micron
feed-points:
	python3 scripts/feed_points.py --check
feed-points-bad:
	@mkdir -p $(BUILD_DIR)/checks
	sed -e '0,/\["M9", 17.280, 5.000\]/s//["M9", 17.280, 6.000]/' signoff/ssd_top.toml > $(BUILD_DIR)/checks/feed_points_bad.toml
	@if python3 scripts/feed_points.py --check --config $(BUILD_DIR)/checks/feed_points_bad.toml; then \
	  echo "feed-points-bad: the moved point was NOT caught"; exit 1; \
	else echo "feed-points-bad: the moved point was caught"; fi

# Vt mix of both final netlists
vt-mix:
	flow/cell_mix.sh $(BUILD_DIR)/ssd_engine/final.v
	flow/cell_mix.sh $(BUILD_DIR)/ssd_top/final.v
engine-vt-mix:
	flow/cell_mix.sh $(BUILD_DIR)/ssd_engine/final.v

# the ECO's configuration carries the same feed points
eco1-feed-points:
	python3 scripts/feed_points.py --check --config signoff/ssd_top_eco1.toml
