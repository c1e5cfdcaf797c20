{
  "top": "link_group",
  "files": [
    "rtl/lsync_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_256x64.sv",
    "rtl/ring_node.sv",
    "rtl/group_regs.sv",
    "rtl/link_rx.sv",
    "rtl/comma_align.sv",
    "rtl/dec_8b10b.sv",
    "rtl/frame_check.sv",
    "rtl/gearbox.sv",
    "rtl/elastic_buf.sv",
    "rtl/link_lane.sv",
    "rtl/link_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.693,
      "target_ns": 0.693
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "lsync_tb",
    "files": [
      "rtl/reset_ctrl.sv",
      "rtl/bx_counter.sv",
      "rtl/release_ctrl.sv",
      "rtl/link_mask.sv",
      "rtl/error_lane.sv",
      "rtl/error_acct.sv",
      "rtl/top_regs.sv",
      "rtl/out_stage.sv",
      "rtl/lsync_top.sv",
      "tb/lsync_tb_pkg.sv",
      "tb/lsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/enc8b10b.hex",
      "tests/cases/frames.hex"
    ],
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=lock",
      "+test=release",
      "+test=reset_mid",
      "+test=ring",
      "+test=errors",
      "+test=reset_min",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cut_ring",
      "+test=cut_core",
      "+test=reset_exit"
    ],
    "instance": "dut.g_group[0].u_group"
  },
  "spec": "doc/interface.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_group/config.mk",
    "sdc": [
      "constraints/link_group.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
