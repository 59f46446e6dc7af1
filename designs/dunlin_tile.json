{
  "top": "dunlin_tile",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/ufd_vertex_array.sv",
    "rtl/ufd_parent_table.sv",
    "rtl/ufd_merge_arbiter.sv",
    "rtl/ufd_boundary_list.sv",
    "rtl/ufd_peeler.sv",
    "rtl/ufd_link_port.sv",
    "rtl/dunlin_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dunlin_ufd_tb",
    "files": [
      "rtl/ufd_sync.sv",
      "rtl/ufd_clock_gate.sv",
      "rtl/ufd_iso_clamp.sv",
      "rtl/ufd_ingress.sv",
      "rtl/ufd_window_ctrl.sv",
      "rtl/ufd_xbar.sv",
      "rtl/ufd_collector.sv",
      "rtl/ufd_apb_regs.sv",
      "rtl/ufd_tile_boundary.sv",
      "rtl/dunlin_ufd.sv",
      "tb/dunlin_ufd_tb_pkg.sv",
      "tb/dunlin_ufd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=sustained",
      "+test=peak_workload",
      "+test=directed",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=power_cycle",
      "+test=backpressure",
      "+test=protocol",
      "+test=apb_conflicts",
      "+test=edge_slots",
      "+test=random_weights"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ufd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/tile.mk", "sdc": ["constraints/dunlin_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
