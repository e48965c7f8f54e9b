{
  "top": "andrias_lpm",
  "files": [
    "build/n14/src/rtl/lpm_pkg.sv",
    "build/n14/src/rtl/lpm_secded_encode.sv",
    "build/n14/src/rtl/lpm_secded_decode.sv",
    "build/n14/src/rtl/lpm_ram_2048x39.sv",
    "build/n14/src/rtl/lpm_ram_128x64.sv",
    "build/n14/src/rtl/lpm_clock_gate.sv",
    "build/n14/src/rtl/lpm_sync.sv",
    "build/n14/src/rtl/lpm_reset_ctrl.sv",
    "build/n14/src/rtl/lpm_async_fifo.sv",
    "build/n14/src/rtl/lpm_error_irq.sv",
    "build/n14/src/rtl/lpm_ahb_port.sv",
    "build/n14/src/rtl/lpm_count_unit.sv",
    "build/n14/src/rtl/lpm_free_map.sv",
    "build/n14/src/rtl/lpm_level_stage.sv",
    "build/n14/src/rtl/lpm_root_stage.sv",
    "build/n14/src/rtl/lpm_lookup.sv",
    "build/n14/src/rtl/lpm_engine_command.sv",
    "build/n14/src/rtl/lpm_engine_copy.sv",
    "build/n14/src/rtl/lpm_engine_memory.sv",
    "build/n14/src/rtl/lpm_engine_rule.sv",
    "build/n14/src/rtl/lpm_update_engine.sv",
    "build/n14/src/rtl/andrias_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_andrias_lpm",
    "files": [
      "build/n14/src/tb/tb_lpm_if.sv",
      "build/n14/src/tb/tb_lpm_scoreboard.sv",
      "build/n14/src/tb/tb_lpm_bench.sv",
      "build/n14/src/tb/tb_lpm_tests.sv",
      "build/n14/src/tb/tb_lpm_irq_tests.sv",
      "build/n14/src/tb/tb_lpm_repair_tests.sv",
      "build/n14/src/tb/tb_andrias_lpm.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/n14"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=ecc",
      "+test=core_reset +also=reset_writes",
      "+test=fabric_reset",
      "+test=ahb +also=reset_edges",
      "+test=counts",
      "+test=exhaust",
      "+test=review",
      "+test=cases",
      "+test=irq",
      "+test=irq_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "derivatives/n14/config.mk",
    "sdc": [
      "constraints/andrias_lpm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
