{
  "top": "adf_table",
  "files": [
    "rtl/adf_pkg.sv",
    "rtl/adf_clock_gate.sv",
    "rtl/adf_action_ram.sv",
    "rtl/adf_bank_collar.sv",
    "rtl/adf_rotator.sv",
    "rtl/adf_extractor.sv",
    "rtl/adf_table.sv"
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
    "top": "percheron_adf_tb",
    "files": [
      "rtl/adf_format_ram.sv",
      "rtl/adf_format_collar.sv",
      "rtl/adf_hit_stage.sv",
      "rtl/adf_config_agent.sv",
      "rtl/adf_bist_controller.sv",
      "rtl/adf_operand_register.sv",
      "rtl/percheron_adf.sv",
      "tb/models/adf_sram_fault_pkg.sv",
      "tb/adf_tb_pkg.sv",
      "tb/percheron_adf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_table0",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=flits",
      "+test=reset",
      "+test=errors",
      "+test=bist",
      "+test=bist_fault_action",
      "+test=bist_fault_format",
      "+test=bist_fault_all",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=patterns"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/adf_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adf_table/config.mk",
    "sdc": [
      "flow/sdc/adf_table.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
