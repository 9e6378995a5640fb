{
  "top": "pemba_vsu",
  "files": [
    "rtl/vsu_pkg.sv",
    "rtl/vsu_reset_sync.sv",
    "rtl/vsu_sync.sv",
    "rtl/vsu_clock_gate.sv",
    "rtl/vsu_ring_bank.sv",
    "rtl/vsu_table_bank.sv",
    "rtl/apb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/counter_sync.sv",
    "rtl/event_counters.sv",
    "rtl/patch_queue.sv",
    "rtl/factor_decoder.sv",
    "rtl/ring_scheduler.sv",
    "rtl/edge_share_table.sv",
    "rtl/edge_unit.sv",
    "rtl/point_generator.sv",
    "rtl/stitcher.sv",
    "rtl/lane.sv",
    "rtl/ring_crossbar.sv",
    "rtl/slot_allocator.sv",
    "rtl/point_queue.sv",
    "rtl/triangle_queue.sv",
    "rtl/pemba_vsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pemba_vsu_tb",
    "files": [
      "tb/pemba_vsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=factor8",
      "+test=edge32",
      "+test=corners",
      "+test=ones",
      "+test=grid",
      "+test=wide_grid",
      "+test=small_rings",
      "+test=backpressure",
      "+test=credits",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vsu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pemba_vsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "triangles_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
