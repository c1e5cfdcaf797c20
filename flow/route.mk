# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
# a setup miss after the tree under 2% of the core period, in ps
export CTS_NARROW_MISS = 14
export LAYOUT_SDC = $(SDC_FILE)
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_LEAF_MACROS = fakeram_256x64
# the banks behind clock gates take their own leaves, and the nearest leaf
# of the free tree stood 26 to 59 um from an SRAM's clock pin (release 1.5)
export CLOCK_LEAF_REACH = 60
export CLOCK_LEAF_MACRO_BUFFER = BUFx16f_ASAP7_75t_SL
# an SRAM's clock aims this much, in ps at SS, ahead of the flip-flops' mean
# at the tree; its own buffer and wire and the routing add 10 to 25 ps
# (R101: an aim of 5 ps gave 216.3 to 241.0 ps against a mean of 229.1 ps,
# R102: 20 ps gave 202.6 to 221.8 ps against 229.4 ps, and 12 ps put one
# at 253.9 ps, hung on a buffer 55 um away)
export CLOCK_SRAM_LEAD = 20
export CLOCK_SRAM_BUFFER_ROWS = 2
# um from an SRAM's clock pin to its buffer, outside the macro, and the
# share of the way from the chosen tree buffer to that point
export CLOCK_SRAM_BUFFER_GAP = 2
export CLOCK_SRAM_BUFFER_SHARE = 0.6
export CLOCK_SRAM_SHARED_COST = 30
export CLOCK_SRAM_EARLY = 7
# ps at SS, on the placement's estimate, that an SRAM buffer's input edge may
# reach before its feed's driver takes a stronger clock buffer: release
# 1.5's aim for every clock pin, 2 ps inside the limit of 40
export CLOCK_SRAM_FEED_SLEW = 38
export CLOCK_ROW_END_KEEP = 3
export CLOCK_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# the root of each branch behind a clock gate is picked from these by the
# tree, which balances with them, since the gate's x1 output cannot drive
# the strongest buffer's input within the limit on edge rate
export CLOCK_GATE_BUFFERS = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL $(CLOCK_BUFFERS)
export CLOCK_MAX_SLEW = 30
export CLOCK_GATE_SLEW = 30
export CLOCK_BUILD_SLEW = 34
export CLOCK_MAX_SKEW = 30
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf {$(CLOCK_GATE_BUFFERS)} \
  -max_slew $(CLOCK_MAX_SLEW) -max_skew $(CLOCK_MAX_SKEW)
export HOLD_SLACK_MARGIN = 10

# setup margin of the repairs after the tree, in ps: sign-off asks for 15 ps
# at SS, and the routed repair's figure stays within about 2 ps of it
export SETUP_SLACK_MARGIN = 16
export PORT_BUFFER = BUFx4_ASAP7_75t_L

# global route: the router takes a clock gate's clock pin for a register's,
# so a net into a gate counts as a leaf and gets the signal layers, which put
# 16.5% of those nets' wire in the partition below M5; they keep to the
# trunk layers instead
export CLOCK_GATE_LAYERS = $(CLOCK_TRUNK_LAYERS)

# before the detailed route, an output of a one-drive cell
# whose edge passes SLEW_GUARD_LIMIT, in ps, drives a small buffer beside
# it, and a buffer whose input edge passes SLEW_GUARD_MOVE_LIMIT moves beside
# its driver. A sum output that the guard passed at 54 ps reached 67.8 ps at
# the routed repair's wire buffer (R106), and one under 48 ps 61.7 ps (R110);
# buffers move only past 55 ps, since at 48 ps the partition moved 144 of
# them and a clock gate's edge rose to 39.5 ps (R107)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/slew_guard.tcl
export SLEW_GUARD_LIMIT = 40
export SLEW_GUARD_MOVE_LIMIT = 55
export SLEW_GUARD_BUFFER = BUFx2_ASAP7_75t_SL

# detailed route
# the routed design is repaired once more on its extracted wires
export ROUTED_HOLD_MARGIN = 10
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export LEAKAGE_SLACK = 20
export ROUTED_FAST_ENDPOINTS =
export LEAKAGE_SLEW = 50
export ROUTED_RCX_RULES = $(RCX_RULES)

# a level's own buffers at ports that reach only a partition, placed in
# the named row columns beside the ports; registers a clock stage late
export PORT_BUFFER_ROWS =
export CLOCK_LATE_REGISTERS =
export CLOCK_LATE_DELAY_BUFFER =
export CLOCK_PARTITION_DELAY =
# ps at SS by which a partition's clock pin may come ahead of the latest
# before it takes one more delay buffer; empty leaves the pins as the tree
# built them
export CLOCK_PARTITION_BALANCE =
export CLOCK_PARTITION_PINS = core_clk
