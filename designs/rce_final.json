{
  "top": "rce",
  "files": [
    "build/final/rtl/rce_pkg.sv",
    "build/final/rtl/rce_clock_gate.sv",
    "build/final/rtl/rce_reset_sync.sv",
    "build/final/rtl/rce_sram_256x64.sv",
    "build/final/rtl/rce_port.sv",
    "build/final/rtl/rce_status_capture.sv",
    "build/final/rtl/rce_config.sv",
    "build/final/rtl/rce_intake.sv",
    "build/final/rtl/rce_route_table.sv",
    "build/final/rtl/rce_local_table.sv",
    "build/final/rtl/rce_random_exit.sv",
    "build/final/rtl/rce_status_gather.sv",
    "build/final/rtl/rce_vc_assign.sv",
    "build/final/rtl/rce_select.sv",
    "build/final/rtl/rce_pipe.sv",
    "build/final/rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9596, "target_ns": 0.9596}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rce_tb",
    "files": ["build/final/tb/rce_model.sv", "build/final/tb/rce_tb_pkg.sv", "build/final/tb/rce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=status_age +seed=3",
      "+test=config +seed=4",
      "+test=reset +seed=5",
      "+test=routing +seed=6",
      "+test=random +seed=8",
      "+test=local_hop +seed=10",
      "+test=mix +seed=11",
      "+test=ordered +seed=12",
      "+test=ordered_detour +seed=13",
      "+test=ordered_recover +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/final/tb/rce_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rce_func.sdc"]},
  "goal": {"figure": "bench_routes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
