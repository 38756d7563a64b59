{
  "top": "rdc_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "sens_ref_clk",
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
      "port": "sens_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdc_tb",
    "files": [
      "tb/rdc_tb_sensor_pkg.sv",
      "tb/rdc_tb_pkg.sv",
      "tb/rdc_tb_ref_pkg.sv",
      "tb/rdc_tb_memory.sv",
      "tb/rdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": {
      "test=workload": "+test=workload",
      "test=collisions": "+test=collisions +seed=2",
      "test=credits": "+test=credits +seed=3",
      "test=full": "+test=full +seed=4",
      "test=ecc": "+test=ecc +seed=5",
      "test=regs,then=sensor": "+test=regs +then=sensor +seed=6",
      "test=resets,then=reset_cross": "+test=resets +then=reset_cross +seed=8",
      "test=reset_random": "+test=reset_random +seed=10 +verilator+rand+reset+2",
      "test=random,seed=11": "+test=random +seed=11",
      "test=random,seed=12": "+test=random +seed=12",
      "test=throttle,then=merge": "+test=throttle +then=merge +seed=13",
      "test=lookup_stream": "+test=lookup_stream +seed=14"
    }
  },
  "spec": "doc/spec.rst",
  "model": "tb/rdc_tb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "pm_sensor",
    "rdc_bank",
    "rdc_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdc_top/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/rdc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
