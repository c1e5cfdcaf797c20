include = "signoff/lsync_top.limits.toml"
design = "designs/lsync_top.json"

[files]
synth = "build/synth/lsync_top/synth.v"
def = "build/flow/lsync_top/results/asap7/lsync_top/base/6_final.def"
gds = "build/flow/lsync_top/results/asap7/lsync_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsync_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsync_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "link_group"
lef = "build/flow/link_group/views/link_group.lef"
gds = "build/flow/link_group/results/asap7/link_group/base/6_final.gds"
lib = { slow = "build/flow/link_group/views/link_group_ss.lib", typical = "build/flow/link_group/views/link_group_tt.lib", fast = "build/flow/link_group/views/link_group_ff.lib" }

# the functional budgets hold in shift mode too, where they are easily met at 10 ns
[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 0.245]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "orb_*"
modes = ["shift"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0, 50]

# scan ports take half the period of their chain's clock
[[timing.port]]
name = "scan_in"
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out"
modes = ["func", "shift"]
output_pct = [0, 50]

# feed points for the chip's bump array: each rail's M9 straps stand 40 um apart (VSS from
# x = 8.54 um, VDD 20 um east of it), and the points on them 40 um apart, staggered by 20 um
# between the rails
[power]
sources.VDD = [
  ["M9", 28.54, 12.864], ["M9", 28.54, 52.864], ["M9", 28.54, 92.864], ["M9", 28.54, 132.864],
  ["M9", 28.54, 172.864], ["M9", 28.54, 212.864], ["M9", 28.54, 252.864], ["M9", 28.54, 292.864],
  ["M9", 28.54, 332.864], ["M9", 28.54, 372.864], ["M9", 28.54, 412.864], ["M9", 28.54, 452.864],
  ["M9", 28.54, 492.864], ["M9", 68.54, 12.864], ["M9", 68.54, 52.864], ["M9", 68.54, 92.864],
  ["M9", 68.54, 132.864], ["M9", 68.54, 172.864], ["M9", 68.54, 212.864], ["M9", 68.54, 252.864],
  ["M9", 68.54, 292.864], ["M9", 68.54, 332.864], ["M9", 68.54, 372.864], ["M9", 68.54, 412.864],
  ["M9", 68.54, 452.864], ["M9", 68.54, 492.864], ["M9", 108.54, 12.864], ["M9", 108.54, 52.864],
  ["M9", 108.54, 92.864], ["M9", 108.54, 132.864], ["M9", 108.54, 172.864], ["M9", 108.54, 212.864],
  ["M9", 108.54, 252.864], ["M9", 108.54, 292.864], ["M9", 108.54, 332.864], ["M9", 108.54, 372.864],
  ["M9", 108.54, 412.864], ["M9", 108.54, 452.864], ["M9", 108.54, 492.864], ["M9", 148.54, 12.864],
  ["M9", 148.54, 52.864], ["M9", 148.54, 92.864], ["M9", 148.54, 132.864], ["M9", 148.54, 172.864],
  ["M9", 148.54, 212.864], ["M9", 148.54, 252.864], ["M9", 148.54, 292.864], ["M9", 148.54, 332.864],
  ["M9", 148.54, 372.864], ["M9", 148.54, 412.864], ["M9", 148.54, 452.864], ["M9", 148.54, 492.864],
  ["M9", 188.54, 12.864], ["M9", 188.54, 52.864], ["M9", 188.54, 92.864], ["M9", 188.54, 132.864],
  ["M9", 188.54, 172.864], ["M9", 188.54, 212.864], ["M9", 188.54, 252.864], ["M9", 188.54, 292.864],
  ["M9", 188.54, 332.864], ["M9", 188.54, 372.864], ["M9", 188.54, 412.864], ["M9", 188.54, 452.864],
  ["M9", 188.54, 492.864], ["M9", 228.54, 12.864], ["M9", 228.54, 52.864], ["M9", 228.54, 92.864],
  ["M9", 228.54, 132.864], ["M9", 228.54, 172.864], ["M9", 228.54, 212.864], ["M9", 228.54, 252.864],
  ["M9", 228.54, 292.864], ["M9", 228.54, 332.864], ["M9", 228.54, 372.864], ["M9", 228.54, 412.864],
  ["M9", 228.54, 452.864], ["M9", 228.54, 492.864], ["M9", 268.54, 12.864], ["M9", 268.54, 52.864],
  ["M9", 268.54, 92.864], ["M9", 268.54, 132.864], ["M9", 268.54, 172.864], ["M9", 268.54, 212.864],
  ["M9", 268.54, 252.864], ["M9", 268.54, 292.864], ["M9", 268.54, 332.864], ["M9", 268.54, 372.864],
  ["M9", 268.54, 412.864], ["M9", 268.54, 452.864], ["M9", 268.54, 492.864],
]
sources.VSS = [
  ["M9", 8.54, 32.864], ["M9", 8.54, 72.864], ["M9", 8.54, 112.864], ["M9", 8.54, 152.864],
  ["M9", 8.54, 192.864], ["M9", 8.54, 232.864], ["M9", 8.54, 272.864], ["M9", 8.54, 312.864],
  ["M9", 8.54, 352.864], ["M9", 8.54, 392.864], ["M9", 8.54, 432.864], ["M9", 8.54, 472.864],
  ["M9", 48.54, 32.864], ["M9", 48.54, 72.864], ["M9", 48.54, 112.864], ["M9", 48.54, 152.864],
  ["M9", 48.54, 192.864], ["M9", 48.54, 232.864], ["M9", 48.54, 272.864], ["M9", 48.54, 312.864],
  ["M9", 48.54, 352.864], ["M9", 48.54, 392.864], ["M9", 48.54, 432.864], ["M9", 48.54, 472.864],
  ["M9", 88.54, 32.864], ["M9", 88.54, 72.864], ["M9", 88.54, 112.864], ["M9", 88.54, 152.864],
  ["M9", 88.54, 192.864], ["M9", 88.54, 232.864], ["M9", 88.54, 272.864], ["M9", 88.54, 312.864],
  ["M9", 88.54, 352.864], ["M9", 88.54, 392.864], ["M9", 88.54, 432.864], ["M9", 88.54, 472.864],
  ["M9", 128.54, 32.864], ["M9", 128.54, 72.864], ["M9", 128.54, 112.864], ["M9", 128.54, 152.864],
  ["M9", 128.54, 192.864], ["M9", 128.54, 232.864], ["M9", 128.54, 272.864], ["M9", 128.54, 312.864],
  ["M9", 128.54, 352.864], ["M9", 128.54, 392.864], ["M9", 128.54, 432.864], ["M9", 128.54, 472.864],
  ["M9", 168.54, 32.864], ["M9", 168.54, 72.864], ["M9", 168.54, 112.864], ["M9", 168.54, 152.864],
  ["M9", 168.54, 192.864], ["M9", 168.54, 232.864], ["M9", 168.54, 272.864], ["M9", 168.54, 312.864],
  ["M9", 168.54, 352.864], ["M9", 168.54, 392.864], ["M9", 168.54, 432.864], ["M9", 168.54, 472.864],
  ["M9", 208.54, 32.864], ["M9", 208.54, 72.864], ["M9", 208.54, 112.864], ["M9", 208.54, 152.864],
  ["M9", 208.54, 192.864], ["M9", 208.54, 232.864], ["M9", 208.54, 272.864], ["M9", 208.54, 312.864],
  ["M9", 208.54, 352.864], ["M9", 208.54, 392.864], ["M9", 208.54, 432.864], ["M9", 208.54, 472.864],
  ["M9", 248.54, 32.864], ["M9", 248.54, 72.864], ["M9", 248.54, 112.864], ["M9", 248.54, 152.864],
  ["M9", 248.54, 192.864], ["M9", 248.54, 232.864], ["M9", 248.54, 272.864], ["M9", 248.54, 312.864],
  ["M9", 248.54, 352.864], ["M9", 248.54, 392.864], ["M9", 248.54, 432.864], ["M9", 248.54, 472.864],
]

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin, which reaches only its two-stage synchronizer in the reset controller"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pin, which reaches only its two-stage synchronizer in the reset controller"

# the top's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q"]
reason = "the ring node's request for a register write or fetch, brought into the core clock by two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_address_q", "u_ring_node.held_data_q", "u_ring_node.request_write_q"]
reason = "held address, data and command, which change only while the request is idle and are taken on the synchronized request's rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_q"]
reason = "the core side's acknowledge, brought back into the ring clock by two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_busy"]
reason = "core reset pending or active, brought into the ring clock by two stages so that the node refuses transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.fetch_value_q"]
reason = "the fetched register value, loaded before the acknowledge rises and held until the next request"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["g_group[*].u_group.scan_in"]
reason = "scan data: the functional mode holds scan_en at 0, so no scan flip-flop selects its scan input, and its setup is timed in the shift mode alone; equivalence with scan_en at 0 and the scan inputs free proves that they reach no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the RTL ties the scan outputs low"

# hand-off views, rebuilt by make handoff
[[rebuilt]]
committed = "views/lsync_top/lsync_top.lef"
built = "build/handoff/lsync_top/lsync_top.lef"

[[rebuilt]]
committed = "views/lsync_top/lsync_top_ss.lib"
built = "build/handoff/lsync_top/lsync_top_ss.lib"

[[rebuilt]]
committed = "views/lsync_top/lsync_top_tt.lib"
built = "build/handoff/lsync_top/lsync_top_tt.lib"

[[rebuilt]]
committed = "views/lsync_top/lsync_top_ff.lib"
built = "build/handoff/lsync_top/lsync_top_ff.lib"

[[rebuilt]]
committed = "views/lsync_top/lsync_top_func.sdc"
built = "build/handoff/lsync_top/lsync_top_func.sdc"

[[rebuilt]]
committed = "views/lsync_top/lsync_top_shift.sdc"
built = "build/handoff/lsync_top/lsync_top_shift.sdc"
