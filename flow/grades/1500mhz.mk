# Speed grade 1500mhz of release 1.2: core_clk at 666 ps, same function, die, pins, memories and
# floorplan (Queanbeyan-SSD constraints, section Speed grades). Read by flow/flow.mk when
# GRADE=1500mhz; every build product goes under $(BUILD_DIR), which is then build/1500mhz.
# The release's settings stand wherever this file sets nothing.

GRADE_PERIOD_PS = 666

# constraints: the release's, written at the grade's period by scripts/grade_files.py
ENGINE_SDC    = $(FLOW_DIR)/constraints/ssd_engine-1500mhz.func.sdc
TOP_SDC       = $(FLOW_DIR)/constraints/ssd_top-1500mhz.func.sdc
TOP_SHIFT_SDC = $(FLOW_DIR)/constraints/ssd_top-1500mhz.shift.sdc

# The top has ECO 1's function: it is synthesized from the patched copy of the RTL that the
# release's build makes (make eco1-src), and not from rtl/.
GRADE_TOP_SRC  = $(RELEASE_BUILD_DIR)/eco1/src
RTL_FILES     := $(addprefix $(GRADE_TOP_SRC)/,$(sort $(wildcard rtl/*.v)))
TOP_SYNTH_PREREQ = $(GRADE_TOP_SRC)/.done
$(GRADE_TOP_SRC)/.done: FORCE
	$(MAKE) --no-print-directory eco1-src $(GRADE_RELEASE_CALL)

# A call of the release's own make: no grade, the release's folder, and none of the grade's
# layout settings.
GRADE_RELEASE_CALL = GRADE= BUILD_DIR=$(RELEASE_BUILD_DIR) PNR_VARS=

# Pins: the grade keeps the release's outline, pins and pin order, so every signal pin of each level
# is placed where the release's final layout has it, and the pin placer is not run.
GRADE_ENGINE_PINS = $(RELEASE_BUILD_DIR)/ssd_engine/final.def
GRADE_TOP_PINS    = $(RELEASE_BUILD_DIR)/ssd_top/final.def
ENGINE_FLOORPLAN_INPUTS = $(GRADE_ENGINE_PINS) $(FLOW_DIR)/pins_from_def.tcl
TOP_FLOORPLAN_INPUTS    = $(GRADE_TOP_PINS) $(FLOW_DIR)/pins_from_def.tcl
$(GRADE_ENGINE_PINS): FORCE
	$(MAKE) --no-print-directory engine-final $(GRADE_RELEASE_CALL)
$(GRADE_TOP_PINS): FORCE
	$(MAKE) --no-print-directory top-final $(GRADE_RELEASE_CALL)

# settings that only the layout flow reads
PNR_VARS = ENGINE_PINS_FROM_DEF=$(abspath $(GRADE_ENGINE_PINS)) TOP_PINS_FROM_DEF=$(abspath $(GRADE_TOP_PINS)) \
  $(GRADE_TOP_SETTINGS)

# top placement
# The watch table's entry path stays in the strip's south half beside the flops that it
# addresses (run top-1500-place-01: the write-back stage's entry register had moved 100 um north,
# and the global route overflowed beside the south watch macros). The source key's pipeline joins
# it there (run top-1500-route-02: at 666 ps the key registers piled up on the alert queue's
# north edge, and detailed routing left 158 violations there).
GRADE_TOP_SETTINGS = TOP_WATCH_ENTRY_REGION=1 TOP_WATCH_SOURCE_REGION=1

# sign-off configurations, and the layout checks of CI
# The drop needs the testbench's workload at the grade's period, which the locked cases cannot
# give (Queanbeyan-SSD constraints, section Speed grades), so the grade's layout check leaves it out.
ENGINE_CONFIG        = signoff/ssd_engine_1500mhz.toml
TOP_CONFIG           = signoff/ssd_top_1500mhz.toml
ENGINE_LAYOUT_CHECKS = placement,macros,grid,routing,slack
EARLY_INPUT_ssd_engine_1500mhz = $(ENGINE_RESULTS)/3_place.odb.def
EARLY_INPUT_ssd_top_1500mhz    = $(TOP_RESULTS)/3_place.odb.def

# routed-database repair
# A third pass times the functional constraints again after the shift mode's: on the grade's top
# the shift pass's repairs left a watch-table path 38 ps short at 667 ps (run top-1500-route-01).
ECO_CLOSING_FUNC = 1

# The top's ECO trims each engine's clock pin as flat timing's balance check of the die measures
# it: with the engine's late insertion against the top's mean arrivals, the ECO found engine 2
# 18.6 ps early at SS and 0.0 ps at FF and left it, and flat timing then found its port flops
# 32.3 ps before the top's flops that trade data with them (run release-1.3-666).
# An engine is trimmed only where one corner is more than 24 ps off (the check allows 30; the
# measure read engine 0 2.6 ps earlier than flat timing did), and with the cell that delays it
# least while it brings both corners within 24 ps, since the paths out of the engine lose what
# its clock gains: one BUFx2 of the release's on each of engines 1 to 3 (37 ps at SS) left the
# path from engine 3's report valid to its drop counter's clock gate 11.9 ps short.
TOP_ENGINE_TRIM_MEASURE   = flat
TOP_ENGINE_TRIM_TARGET_PS = 24
TOP_ENGINE_TRIM_CELLS     = BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
