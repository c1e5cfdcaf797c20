include = "signoff/link_group.limits.toml"
design = "designs/link_group.json"

[files]
synth = "build/synth/link_group/synth.v"
def = "build/flow/link_group/results/asap7/link_group/base/6_final.def"
gds = "build/flow/link_group/results/asap7/link_group/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_group_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# port budgets of the partition, derived in the constraints from the floorplan
[[timing.port]]
name = "lnk_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "core_reset"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "core_busy"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "bx_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rel_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "msk_link"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rd_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "err_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "sts_lock"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_reset"
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_pct = [0, 50]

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

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clock crossings, all inside the partition's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_node.request_q"]
reason = "the ring node's request for a register write or fetch, brought into the core clock by two stages"

[[crossing]]
scheme = "qualified"
from = ["u_node.held_address_q", "u_node.held_data_q", "u_node.request_write_q"]
reason = "held address, data and command, which change only while the request is idle and are taken on the synchronized request's rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.acknowledge_q"]
reason = "the core side's acknowledge, brought back into the ring clock by two stages"

[[crossing]]
scheme = "synchroniser"
from = ["core_busy_q"]
reason = "core reset pending or active, brought into the ring clock by two stages so that the node refuses transfers"

[[crossing]]
scheme = "qualified"
from = ["u_node.fetch_value_q"]
reason = "the fetched register value, loaded before the acknowledge rises and held until the next request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the RTL ties the scan outputs low"

# hand-off views, rebuilt by make handoff
[[rebuilt]]
committed = "views/link_group/link_group.lef"
built = "build/handoff/link_group/link_group.lef"

[[rebuilt]]
committed = "views/link_group/link_group_ss.lib"
built = "build/handoff/link_group/link_group_ss.lib"

[[rebuilt]]
committed = "views/link_group/link_group_tt.lib"
built = "build/handoff/link_group/link_group_tt.lib"

[[rebuilt]]
committed = "views/link_group/link_group_ff.lib"
built = "build/handoff/link_group/link_group_ff.lib"

[[rebuilt]]
committed = "views/link_group/link_group_func.sdc"
built = "build/handoff/link_group/link_group_func.sdc"

[[rebuilt]]
committed = "views/link_group/link_group_shift.sdc"
built = "build/handoff/link_group/link_group_shift.sdc"
