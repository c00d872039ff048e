{
  "top": "santee_pcd",
  "files": [
    "rtl/pcd_sync.sv",
    "rtl/pcd_reset_sync.sv",
    "rtl/pcd_clock_gate.sv",
    "rtl/pcd_sram_512x32.sv",
    "rtl/pcd_sqrt_table.sv",
    "rtl/pcd_binner.sv",
    "rtl/pcd_count_plane.sv",
    "rtl/pcd_sweep.sv",
    "rtl/pcd_background.sv",
    "rtl/pcd_component_table.sv",
    "rtl/pcd_label_grower.sv",
    "rtl/pcd_label_out.sv",
    "rtl/pcd_register_ring.sv",
    "rtl/santee_pcd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.2, "target_ns": 12.2},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "santee_pcd_tb",
    "files": ["model/pcd_model_pkg.sv", "tb/santee_pcd_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=voxel",
      "+test=labels",
      "+test=background",
      "+test=config",
      "+test=backpressure",
      "+test=short_columns",
      "+test=min_column",
      "+test=overflow",
      "+test=ring",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcd_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/santee_pcd_func.sdc"]
  },
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
