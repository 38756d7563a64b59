{
  "top": "rdc_bank",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_sram_256x128.sv",
    "rtl/rdc_secded_*.sv",
    "rtl/rdc_bank*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rdc_tb",
    "files": [
      "rtl/rdc_rf_*.sv",
      "rtl/rdc_trk_*.sv",
      "rtl/rdc_tracker*.sv",
      "rtl/pm_sensor.sv",
      "rtl/rdc_icg.sv",
      "rtl/rdc_sync2.sv",
      "rtl/rdc_reset_ctrl.sv",
      "rtl/rdc_clock_ctrl.sv",
      "rtl/rdc_req_skid.sv",
      "rtl/rdc_dispatch.sv",
      "rtl/rdc_rsp_fifo.sv",
      "rtl/rdc_rsp_merge.sv",
      "rtl/rdc_west_port.sv",
      "rtl/rdc_east_port.sv",
      "rtl/rdc_reg_block.sv",
      "rtl/rdc_sens_if.sv",
      "rtl/rdc_top.sv",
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
    },
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rdc_tb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdc_bank/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/rdc_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
