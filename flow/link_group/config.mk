export DESIGN_NAME = link_group
export DESIGN_NICKNAME = link_group
export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/link_group.sdc
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# floorplan: the outline of the RTL freeze; the floorplan check holds the
# cells, taps and SRAMs to the 62% utilization it was derived at
export OUTLINE = 232.320 78.336
export CORE_UTIL_TARGET = 62
export DIE_MARGIN = 0.54
export SRAM_PAIR_CHANNEL = 12
export SRAM_EAST_MARGIN = 14
export SRAM_WEST_MARGIN = 4
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export SUPPLY_PIN_PIECE = 5.4

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6

# scan: chains 0 to 2 on core_clk, chain 3 on ring_clk
export SCAN_CHAINS = core_clk 0 1 2 ring_clk 3

# placement
export PLACE_DENSITY = 0.68
# the timing-driven placer's own repairs are not kept: in the partition
# they left about 5,500 inverter pairs that buffer removal cannot take out,
# and the repair after placement closes setup without them
export GPL_KEEP_OVERFLOW = 0
# setup at placement is closed by sizing; a buffering pass that ran on a
# placement whose sizing ended at +27 ps added 6,585 buffers for 8 ps
export PLACE_REPAIR_ARGS = -skip_buffering
export PORT_REGISTER_SIDES = west east

# the routed stage gives the cells of the worst path into these endpoints
# the SLVT flavour, where sign-off's extraction read less setup than the flow
export ROUTED_FAST_ENDPOINTS = g_lane[2].u_lane.u_align.window[25]$$_SDFFE_PP0P_/D

# views of the routed partition, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)

# the SRAM has an abstract only, and is left empty in the GDS
export GDS_ALLOW_EMPTY = fakeram_256x64
