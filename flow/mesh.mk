# The top's M7 mesh and the engine column, read by both levels' layout settings: the top lays its
# M7 straps and places the engines by these, and the engine cuts its supply pins into pieces
# centred where those straps cross its M6 straps (flow/ssd_engine/supply_pins.tcl). Offsets are
# counted from the top core's west edge; the grid builder takes a strap's offset to its centre.
export TOP_M7_WIDTH_UM      = 0.544
export TOP_M7_PITCH_UM      = 10.8
export TOP_M7_OFFSET_UM     = 2.7
# The engines' west edge: the west port column (TOP_WEST_COLUMN_UM) and the macro halo, rounded
# up to the 0.432 um grid on which the top places its macros.
export TOP_ENGINE_CORE_X_UM = 5.832
