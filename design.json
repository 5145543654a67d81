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
    "rtl/round_robin_arbiter.sv",
    "rtl/xbar_input.sv",
    "rtl/xbar_output.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/march_sequencer.sv",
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
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bfs_tile_tb",
    "files": ["tb/bench_util.sv", "tb/bfs_reference.sv", "tb/axi_memory_model.sv", "tb/network_model.sv", "tb/ring_host.sv", "tb/port_rules.sv", "tb/bfs_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=search +seed=1 +ring_ns=1.37 +ecc_random",
      "+test=congested +seed=2 +ring_ns=1.37 +ecc_random",
      "+test=dense +seed=3 +ring_ns=1.37 +ecc_random",
      "+test=heavy +seed=4 +ring_ns=1.37 +ecc_random",
      "+test=reset_core +seed=5 +ring_ns=1.37 +ecc_random",
      "+test=reset_ring +seed=6 +ring_ns=2.93 +ecc_random",
      "+test=restart +seed=7 +ring_ns=1.37 +ecc_random",
      "+test=errors +seed=8 +ring_ns=1.37",
      "+test=mbist +seed=9 +ring_ns=1.37",
      "+test=mbist +seed=10 +ring_ns=1.37 +memory_fault=g_bank[2].u_bank.u_record +fault_bit=6",
      "+test=mbist +seed=12 +ring_ns=1.37 +memory_fault=u_bank.u_ +fault_mask=16777215"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bfs_reference.sv",
  "macros": ["fakeram7_2048x39", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_visit_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
