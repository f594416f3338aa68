{
  "top": "hje",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/west_port.sv",
    "rtl/hash_lane.sv",
    "rtl/dispatch.sv",
    "rtl/bank_request_fifo.sv",
    "rtl/bank_return_skid.sv",
    "rtl/bank.sv",
    "rtl/partition_buffer.sv",
    "rtl/compactor.sv",
    "rtl/east_port.sv",
    "rtl/reg_port.sv",
    "rtl/regs.sv",
    "rtl/mode_control.sv",
    "rtl/hje.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hje_tb",
    "files": [
      "tb/hje_tb_if.sv",
      "tb/hje_model_pkg.sv",
      "tb/hje_bench_pkg.sv",
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partition +seed=3",
      "+test=overflow +seed=4",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_both +seed=7",
      "+test=registers",
      "+test=mode_change +seed=8",
      "+test=misrouted +seed=9",
      "+test=flush_queue +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hje_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_tuples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}