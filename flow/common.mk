export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# libraries: LVT first, so that taps, fill and repair buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_DISTANCE = 25
export TAP_REACH = 30
export SCAN_EN_PORT = scan_en

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_registers.tcl
export PORT_REGISTER_DENSITY = 0.5
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
export SPARE_GROUP = INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 \
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 \
  XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_STEP = 2.5
export SPARE_REACH = 25
export SPARE_SLEW_LIMIT = 60
export SPARE_SLEW_MARGIN = 0
# the reach aims keep the 2 ps of a change's routed wire too
export SPARE_SIZE_MARGIN = 10
export SPARE_FREE_CELL = SDFHx1_ASAP7_75t_R
# 2 ps for what a change's routed wire adds over the model (the 1.4 trial:
# 59.0 ps by the model, 60.9 ps routed) and 1 ps for the extraction
export SPARE_FINISH_MARGIN = 3
export SPARE_FINISH_HOLD = 10
export SPARE_BUFFER_MARGIN = 4
export SPARE_REACH_BUFFER = BUFx4_ASAP7_75t_R
export SPARE_REACH_MIN = 14
export SPARE_TIES = group
export SPARE_GROUP_HALF_WIDTH = 5
export SPARE_DRIFT = 1.5
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_place.tcl
export SCAN_ENABLE_BUFFERS = BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 28 6 4
export SCAN_ENABLE_ROOT = BUFx16f_ASAP7_75t_R
export SCAN_ENABLE_LEAF_SPAN = 40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1
export OR_SEED = 1

include $(FLOW_DIR)/route.mk
