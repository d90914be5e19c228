# Layout settings of the engine partition (ssd_engine), read by the OpenROAD flow scripts

export PLATFORM         = asap7
export DESIGN_NAME      = ssd_engine
export DESIGN_NICKNAME  = ssd_engine
export ENGINE_FLOW_DIR  = $(FLOW_ROOT)/flow/ssd_engine

# The netlist comes from our own synthesis and is copied into the results folder.
export SDC_FILE         = $(RESULTS_DIR)/1_2_yosys.sdc
export VERILOG_FILES    = $(RESULTS_DIR)/1_2_yosys.v

# libraries
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Timing and repair at both corners; the banks have one Liberty view, read at each.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# The platform sets this list itself, so ours overrides it. DFFHQx4 and the low-edge and
# asynchronous flops have no scan twin; SDFHx* may be sized but is placed only by the scan swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
  ICG*DC_ASAP7*

# floorplan
# Outline from the first synthesis (see the engine outline run record): a core of 238 rows of
# 0.27 um and 5868 sites of 0.054 um, with a 1.08 um margin to the die edge.
export DIE_AREA         = 0 0 319.032 66.42
export CORE_AREA        = 1.08 1.08 317.952 65.34

# West intake and hashing zone and east gather and output zone; the four row slices share the rest.
export ENGINE_WEST_UM   = 30
export ENGINE_EAST_UM   = 23
export MACRO_HALO_UM    = 1.0
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)

# Bank instance names give the row, the bank index and the kind (register or key), in that order.
export ENGINE_ROWS        = 4
export ENGINE_BANK_REGEXP = ^row\\?\[(\d+)\\?\]\.u_row\.bank\\?\[(\d)\\?\]\.u_(register|key)_bank\.u_macro$$

export POST_FLOORPLAN_TCL   = $(ENGINE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(ENGINE_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(ENGINE_FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(ENGINE_FLOW_DIR)/pdn.tcl
# The supply pins are cut into pieces at the top's M7 crossings, after the grid is built.
include $(FLOW_ROOT)/flow/mesh.mk
export POST_PDN_TCL         = $(ENGINE_FLOW_DIR)/supply_pins.tcl
export ENGINE_SUPPLY_PIN_LAYER = M6
export PRE_IO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export ENGINE_PIN_LAYER_H   = $(IO_PLACER_H)
export ENGINE_PIN_LAYER_V   = $(IO_PLACER_V)

# placement
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/scan_stitch.tcl
export ENGINE_SCAN_CHAINS   = 8
export POST_RESIZE_TCL      = $(ENGINE_FLOW_DIR)/resize.tcl
export ENGINE_SCAN_EN_SLEW_MARGIN = 35
# Routing detours stretched 23 nets past the 320 ps slew limit (engine-route-03), so every
# design repair keeps 20% of the limit in hand.
export SLEW_MARGIN          = 20

# clock tree
# A trunk runs from the pin to the middle of the strip and the builder grows the legs below
# it, estimated on M5 and built of large buffers. The bank gates are tapped after the tree.
# Timing repair moves after the tree hook, which reads the constraints again.
export PRE_CTS_TCL           = $(ENGINE_FLOW_DIR)/clock_trunk.tcl
export ENGINE_CLOCK_LAYER    = M5
export ENGINE_TRUNK_CELL     = BUFx12f_ASAP7_75t_L
export ENGINE_TRUNK_STEP_UM  = 80
export CTS_ARGS              = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -max_skew 25
export ENGINE_BANK_CLOCK_LEAD_PS = 50
export ENGINE_BANK_GATE_CELL = ICGx5_ASAP7_75t_L
export ENGINE_BANK_DELAY_CELL = BUFx2_ASAP7_75t_L
export ENGINE_BANK_CLOCK_TOLERANCE_PS = 8
export ENGINE_BANK_ROOT_CELL = BUFx12f_ASAP7_75t_L
export ENGINE_BANK_ROW_CELL  = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(ENGINE_FLOW_DIR)/cts.tcl
export ENGINE_SDC_FILE       = $(RESULTS_DIR)/1_2_yosys.sdc

# Hold is repaired at the fast corner with a margin for the top's flat timing.
export HOLD_SLACK_MARGIN     = 10

# routing
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/global_route.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
