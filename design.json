{
  "top": "rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_sram_256x64.sv",
    "rtl/rce_port.sv",
    "rtl/rce_status_capture.sv",
    "rtl/rce_config.sv",
    "rtl/rce_intake.sv",
    "rtl/rce_route_table.sv",
    "rtl/rce_local_table.sv",
    "rtl/rce_random_exit.sv",
    "rtl/rce_status_gather.sv",
    "rtl/rce_vc_assign.sv",
    "rtl/rce_select.sv",
    "rtl/rce_pipe.sv",
    "rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9596,
      "target_ns": 0.9596
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rce_tb",
    "files": [
      "tb/rce_model.sv",
      "tb/rce_tb_pkg.sv",
      "tb/rce_tb.sv"
    ],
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
      "+test=tables +seed=7 +verilator+rand+reset+1",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=local_hop +seed=10",
      "+test=mix +seed=11",
      "+test=mix +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rce_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_routes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
