{
  "top": "rce",
  "files": [
    "build/eco1/rtl/rce_pkg.sv",
    "build/eco1/rtl/rce_clock_gate.sv",
    "build/eco1/rtl/rce_reset_sync.sv",
    "build/eco1/rtl/rce_sram_256x64.sv",
    "build/eco1/rtl/rce_port.sv",
    "build/eco1/rtl/rce_status_capture.sv",
    "build/eco1/rtl/rce_config.sv",
    "build/eco1/rtl/rce_intake.sv",
    "build/eco1/rtl/rce_route_table.sv",
    "build/eco1/rtl/rce_local_table.sv",
    "build/eco1/rtl/rce_random_exit.sv",
    "build/eco1/rtl/rce_status_gather.sv",
    "build/eco1/rtl/rce_vc_assign.sv",
    "build/eco1/rtl/rce_select.sv",
    "build/eco1/rtl/rce_pipe.sv",
    "build/eco1/rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9596, "target_ns": 0.9596}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rce_tb",
    "files": ["build/eco1/tb/rce_model.sv", "build/eco1/tb/rce_tb_pkg.sv", "build/eco1/tb/rce_tb.sv"],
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
      "+test=local_hop +seed=10",
      "+test=mix +seed=11",
      "+test=ordered +seed=12",
      "+test=ordered_detour +seed=13",
      "+test=ordered_recover +seed=14",
      "+test=no_route +seed=15"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/tb/rce_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rce_func.sdc"]},
  "goal": {"figure": "bench_routes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
