export DESIGN_NAME = lsync_top
export DESIGN_NICKNAME = lsync_top
export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/lsync_top.sdc

# the partition enters as its abstract and its timing views
export PARTITION = link_group
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/link_group/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/link_group.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/link_group_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/link_group_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/link_group_ff.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/link_group.gds
export GDS_ALLOW_EMPTY = fakeram_256x64

# floorplan: the outline of the RTL freeze, with the partitions stacked
# north to south; the floorplan check holds the east strip to the 50% it
# was derived at
export OUTLINE = 273.792 518.400
export STRIP_UTIL_TARGET = 50
export PARTITION_WEST = 4
export PARTITION_EDGE = 4
export PARTITION_CHANNEL = 8
export DIE_MARGIN = 0.54
export PRE_TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
# the pin script places the partitions first, since the link pins line up with theirs
export MACRO_PLACEMENT_TCL =
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl

# the link inputs get the top's own buffers in the west margin's rows, the
# scan input of the first partition one in the strip below its north pin,
# and the output registers a clock stage more than the balanced tree
export PORT_BUFFER_ROWS = west north
export CLOCK_LATE_REGISTERS = u_out_stage.out_*
export CLOCK_LATE_DELAY_BUFFER = BUFx12f_ASAP7_75t_SL
# a buffer, about 10 ps at SS, ahead of each partition's core_clk pin: two
# (R104) took the block's skew from 140.4 to 121.6 ps at SS but the output
# registers' flat hold at FF to 3.2 ps, since the block's mean moved later
export CLOCK_PARTITION_DELAY = BUFx12f_ASAP7_75t_SL
# half of that buffer's delay: R147's top put one pin 16.4 ps ahead of the
# latest, and a pin within 8 ps is nearer level without another buffer
export CLOCK_PARTITION_BALANCE = 8

# hold repair: sign-off already counts 8 ps of hold uncertainty, and at
# 10 ps of margin the repair put some 5,000 buffers on scan paths that
# met hold; the flow's figure stays within about 2 ps of sign-off's
export HOLD_SLACK_MARGIN = 4
export ROUTED_HOLD_MARGIN = 4

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# scan: chains 0 to 3 pass through the partitions, chain 3 then takes the
# top's ring registers, chains 4 and 5 the top's core registers
export SCAN_PARTITION_CHAINS = 0 1 2 3
export SCAN_CHAINS = core_clk 4 5 ring_clk 3
export SCAN_ASYNC_PORTS = core_rst_n ring_rst_n

# placement
export PLACE_DENSITY = 0.60
# the output stage finds the east pins unaided, and a band would crowd the strip
export PORT_REGISTER_SIDES =

# spare reach: the top's registers gain more load between the clock tree
# and the routed wires than the partition's, and at the partition's margins
# of 8 and 2 ps five of them ended over the limit (R87); both keep the 2 ps
# of a change's routed wire
export SPARE_SIZE_MARGIN = 14
export SPARE_BUFFER_MARGIN = 8

# clock nets without wide rules: at 1.5's 145 clock gates the router left
# 13% of the trunk wire below M6 (R96), on nets that the rule's double
# tracks kept off the upper layers
export CTS_ARGS += -apply_ndr none
