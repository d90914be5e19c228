# Revision B of the 1.4 GHz product: release 1.2 laid out anew with spare cells at both levels,
# so that a later fix can be made in metal only (Queanbeyan-SSD design plan, section Spare
# cells). Same function (release 1.2's: the release-1.1 RTL with ECO 1's patch), core_clk at
# 714 ps, the same constraints, outline, pins, floorplan and memories. Read by flow/flow.mk when
# GRADE=revb; every build product goes under $(BUILD_DIR), which is then build/revb. The
# release's settings stand wherever this file sets nothing.

GRADE_PERIOD_PS = 714

# constraints: the release's own files, since the period is the release's

# Both levels are synthesized from the patched copy of the RTL that the release's build makes
# (make eco1-src), and not from rtl/. ECO 1 patches only the top's modules, so the engine's
# sources there are the release's, byte for byte.
GRADE_TOP_SRC    = $(RELEASE_BUILD_DIR)/eco1/src
RTL_FILES       := $(addprefix $(GRADE_TOP_SRC)/,$(sort $(wildcard rtl/*.v)))
ENGINE_RTL_FILES = $(addprefix $(GRADE_TOP_SRC)/rtl/,ssd_engine.v ssd_intake.v ssd_bucket_hash.v \
  ssd_element_hash.v ssd_row.v ssd_rf_64x64.v ssd_clock_gate.v ssd_hll_estimator.v ssd_delay.v ssd_gather.v)
TOP_SYNTH_PREREQ    = $(GRADE_TOP_SRC)/.done
ENGINE_SYNTH_PREREQ = $(GRADE_TOP_SRC)/.done
$(GRADE_TOP_SRC)/.done: FORCE
	$(MAKE) --no-print-directory eco1-src $(GRADE_RELEASE_CALL)

# A call of the release's own make: no grade, the release's folder, and none of the grade's
# layout settings.
GRADE_RELEASE_CALL = GRADE= BUILD_DIR=$(RELEASE_BUILD_DIR) PNR_VARS=

# Pins: release 1.2's outline, pins and pin order, from its final DEFs (the engine's, and the
# top's, which ECO 1 left as they were).
GRADE_ENGINE_PINS = $(RELEASE_BUILD_DIR)/ssd_engine/final.def
GRADE_TOP_PINS    = $(RELEASE_BUILD_DIR)/ssd_top/final.def
ENGINE_FLOORPLAN_INPUTS = $(GRADE_ENGINE_PINS) $(FLOW_DIR)/pins_from_def.tcl $(SPARE_FILES)
TOP_FLOORPLAN_INPUTS    = $(GRADE_TOP_PINS) $(FLOW_DIR)/pins_from_def.tcl $(SPARE_FILES)
$(GRADE_ENGINE_PINS): FORCE
	$(MAKE) --no-print-directory engine-final $(GRADE_RELEASE_CALL)
$(GRADE_TOP_PINS): FORCE
	$(MAKE) --no-print-directory top-final $(GRADE_RELEASE_CALL)

# Spare cells: placed and fixed at the end of the floorplan, after the power grid, by
# flow/spares.tcl, which then runs the level's own step after the grid (the supply pins of the
# engine, the engines' supply check of the top).
SPARE_FILES = $(FLOW_DIR)/spares.tcl
PNR_VARS = ENGINE_PINS_FROM_DEF=$(abspath $(GRADE_ENGINE_PINS)) TOP_PINS_FROM_DEF=$(abspath $(GRADE_TOP_PINS)) \
  POST_PDN_TCL=$(abspath $(FLOW_DIR)/spares.tcl) \
  SPARE_ENGINE_POST_PDN_TCL=$(abspath $(FLOW_DIR)/ssd_engine/supply_pins.tcl) \
  SPARE_TOP_POST_PDN_TCL=$(abspath $(FLOW_DIR)/ssd_top/engine_supply_check.tcl)

# sign-off configurations, and the layout checks of CI
ENGINE_CONFIG = signoff/ssd_engine_revb.toml
TOP_CONFIG    = signoff/ssd_top_revb.toml
EARLY_INPUT_ssd_engine_revb = $(ENGINE_RESULTS)/3_place.odb.def
EARLY_INPUT_ssd_top_revb    = $(TOP_RESULTS)/3_place.odb.def
