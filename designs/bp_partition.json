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
  "bench": {
    "top": "nokomis_fbp_tb",
    "files": [
      "rtl/top/apb_bridge.sv",
      "rtl/top/apb_core_half.sv",
      "rtl/top/apb_slave_half.sv",
      "rtl/top/bp_sequencer.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/fir_filter.sv",
      "rtl/top/footprint_broadcast.sv",
      "rtl/top/geometry_table.sv",
      "rtl/top/nokomis_fbp.sv",
      "rtl/top/pixel_stations.sv",
      "rtl/top/stream_ingest.sv",
      "rtl/top/stream_output.sv",
      "tb/nokomis_fbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_nw",
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=errors",
      "+test=registers",
      "+test=busy",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=pix_reset",
      "+test=bridge"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20
  },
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
