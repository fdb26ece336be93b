{
  "top": "bp_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/accumulator_port.sv",
    "rtl/partition/bp_lane.sv",
    "rtl/partition/bp_partition.sv",
    "rtl/partition/drain_unit.sv",
    "rtl/partition/footprint_writer.sv",
    "rtl/partition/partition_control.sv",
    "rtl/partition/plane_setup.sv",
    "rtl/partition/projection_window.sv",
    "rtl/partition/window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/fbp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bp_partition/config.mk",
    "sdc": [
      "constraints/bp_partition.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
