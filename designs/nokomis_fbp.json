{
  "top": "nokomis_fbp",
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
    "rtl/partition/window_bank.sv",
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
    "rtl/top/stream_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nokomis_fbp_tb",
    "files": [
      "tb/nokomis_fbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbp_model.py",
  "macros": [
    "bp_partition",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nokomis_fbp/config.mk",
    "sdc": [
      "constraints/nokomis_fbp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
