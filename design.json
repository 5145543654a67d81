{
  "top": "bfs_tile",
  "files": [
    "rtl/bfs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2048x39.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/walker.sv",
    "rtl/axi_reader.sv",
    "rtl/frontier_dispatch.sv",
    "rtl/xbar.sv",
    "rtl/mbist_collar.sv",
    "rtl/bank.sv",
    "rtl/net_port.sv",
    "rtl/level_control.sv",
    "rtl/mbist.sv",
    "rtl/tile_regs.sv",
    "rtl/ring_node.sv",
    "rtl/bfs_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.66667, "target_ns": 0.66667},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bfs_tile_tb",
    "files": ["tb/bfs_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bfs_reference.sv",
  "macros": ["fakeram7_2048x39", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_visit_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
