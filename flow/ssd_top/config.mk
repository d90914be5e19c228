# Layout settings of the top (ssd_top), read by the OpenROAD flow scripts

export PLATFORM         = asap7
export DESIGN_NAME      = ssd_top
export DESIGN_NICKNAME  = ssd_top
export TOP_FLOW_DIR     = $(FLOW_ROOT)/flow/ssd_top
export ENGINE_FLOW_DIR  = $(FLOW_ROOT)/flow/ssd_engine

# The netlist comes from our own synthesis and is copied into the results folder.
export SDC_FILE         = $(RESULTS_DIR)/1_2_yosys.sdc
export VERILOG_FILES    = $(RESULTS_DIR)/1_2_yosys.v

# libraries
# The engine's views are written per corner from its latest database (ENGINE_VIEWS_DIR, set by
# the make call); the layout runs at the slow corner.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(ENGINE_VIEWS_DIR)/ssd_engine.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(ENGINE_VIEWS_DIR)/ssd_engine_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Timing and repair at both corners, each with the engine's view of that corner; the watch
# macros have one Liberty view, read at each.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS_DIR)/ssd_engine_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS_DIR)/ssd_engine_fast.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The engines' layout comes from their own final GDS; the watch macros have none.
export ADDITIONAL_GDS   = $(ENGINE_GDS)
export GDS_ALLOW_EMPTY  = fake.*

# Same bars as the engine: only DFFHQNx* registers, swapped one for one onto SDFHx* for scan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
  ICG*DC_ASAP7*

# floorplan
# Outline as derived in the run record of the top outline: a core of 1061 rows of 0.27 um and
# 6814 sites of 0.054 um with a 1.08 um margin to the die edge, 370.116 x 288.63 um (1.28:1).
export DIE_AREA         = 0 0 370.116 288.63
export CORE_AREA        = 1.08 1.08 369.036 287.55

# Engine column: west port column, channels and pin margins, all in um. The east strip takes the
# rest of the core width.
export TOP_WEST_COLUMN_UM  = 5.29
export TOP_CHANNEL_UM      = 5.4
export TOP_SOUTH_MARGIN_UM = 1.62
export TOP_NORTH_MARGIN_UM = 1.62
export TOP_EAST_MARGIN_UM  = 2.7
export TOP_WATCH_GAP_UM    = 10.8
export TOP_WATCH_STACK_GAP_UM = 1.08
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export TOP_MACRO_HALO_UM   = $(MACRO_ROWS_HALO_X)
export TOP_ENGINE_REGEXP   = ^u_engine(\d)$$
export TOP_WATCH_REGEXP    = ^u_watch_table\.g_bank\\?\[(\d)\\?\]\.u_(word|state)\.u_ram$$

export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl
# The M7 mesh and the engine column are shared with the engine, whose supply pins sit at the
# M7 crossings; the check after the grid fails the floorplan if one does not.
include $(FLOW_ROOT)/flow/mesh.mk
export POST_PDN_TCL         = $(TOP_FLOW_DIR)/engine_supply_check.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export TOP_PIN_LAYER_H      = $(IO_PLACER_H)
export TOP_PIN_LAYER_V      = $(IO_PLACER_V)

# placement
# Partial blockages keep the strip's logic out of the pin margins and the port column during
# global placement. Regions hold the report queues, the alert queue and the control port in
# their places, each sized for its cells. Setup is repaired once after
# detailed placement, so that the placed database reflects the floorplan's real wires.
export PLACE_DENSITY          = 0.80
export TOP_MARGIN_DENSITY_PCT = 10
export TOP_COLUMN_DENSITY_PCT = 25
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export TOP_REGION_DENSITY     = 0.7
export TOP_QUEUE_DENSITY      = 0.85
export TOP_QUEUE_WIDTH_UM     = 9.72
export TOP_CONTROL_DEPTH_UM   = 6.48
export TOP_ALERT_HEIGHT_UM    = 40
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_CHAINS        = 8
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW_DIR)/place_release.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/place_repair.tcl

# clock tree
# The tree builder grows one tree from the pin at mid-height on the east edge, estimated on M5
# and built of large buffers. It reads the engines' insertion delay from their views, so their
# clock pins come that much ahead of the top's registers. The watch macros' gates are taken off
# the clock until the tree is built and then tapped early (watch_clocks.tcl).
export PRE_CTS_TCL           = $(TOP_FLOW_DIR)/clock_prepare.tcl
export TOP_CLOCK_LAYER       = M5
export CTS_ARGS              = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -max_skew 25
export TOP_GATE_CELL         = ICGx4_ASAP7_75t_L
export TOP_WATCH_CLOCK_LEAD_PS      = 50
export TOP_WATCH_CLOCK_TOLERANCE_PS = 8
export TOP_WATCH_GATE_CELL   = ICGx5_ASAP7_75t_L
export TOP_WATCH_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export TOP_WATCH_DELAY_CELL  = BUFx2_ASAP7_75t_L

# The flow's own repair after the tree would time the ports against the plain clock; ours reads
# the constraints again first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(TOP_FLOW_DIR)/cts.tcl
export TOP_SDC_FILE          = $(RESULTS_DIR)/1_2_yosys.sdc

# Hold is repaired at both corners with a small margin. Routing took up to 14 ps of a 10 ps
# margin (top-route-02), so it is 15.
export HOLD_SLACK_MARGIN     = 15

# routing
# Signals stay on M2 to M7, which crosses the engines; M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl

# final report
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/final_layers.tcl
