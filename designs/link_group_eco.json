{
  "top": "link_group",
  "files": [
    "build/eco/src/rtl/lsync_pkg.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/group_regs.sv",
    "build/eco/src/rtl/link_rx.sv",
    "build/eco/src/rtl/comma_align.sv",
    "build/eco/src/rtl/dec_8b10b.sv",
    "build/eco/src/rtl/frame_check.sv",
    "build/eco/src/rtl/gearbox.sv",
    "build/eco/src/rtl/elastic_buf.sv",
    "build/eco/src/rtl/link_lane.sv",
    "build/eco/src/rtl/link_group.sv"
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
      "build/eco/src/rtl/clock_gate.sv",
      "build/eco/src/rtl/reset_ctrl.sv",
      "build/eco/src/rtl/bx_counter.sv",
      "build/eco/src/rtl/release_ctrl.sv",
      "build/eco/src/rtl/link_mask.sv",
      "build/eco/src/rtl/error_lane.sv",
      "build/eco/src/rtl/error_acct.sv",
      "build/eco/src/rtl/top_regs.sv",
      "build/eco/src/rtl/out_stage.sv",
      "build/eco/src/rtl/lsync_top.sv",
      "build/eco/src/tb/lsync_tb_pkg.sv",
      "build/eco/src/tb/lsync_tb.sv"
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
