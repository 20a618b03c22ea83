{
  "top": "awsb",
  "files": [
    "rtl/awsb_sync.sv",
    "rtl/awsb_reset_sync.sv",
    "rtl/awsb_clock_gate.sv",
    "rtl/awsb_late_select.sv",
    "rtl/awsb_sram_256x128.sv",
    "rtl/awsb_sram_256x32.sv",
    "rtl/awsb_rf_64x64.sv",
    "rtl/awsb_rf_128x64.sv",
    "rtl/awsb_crc_line.sv",
    "rtl/awsb_crc_run.sv",
    "rtl/awsb_ingress.sv",
    "rtl/awsb_alloc.sv",
    "rtl/awsb_banks.sv",
    "rtl/awsb_ptr_table.sv",
    "rtl/awsb_conflict.sv",
    "rtl/awsb_commit.sv",
    "rtl/awsb_log_stage.sv",
    "rtl/awsb_drain.sv",
    "rtl/awsb_read.sv",
    "rtl/awsb_replay.sv",
    "rtl/awsb_regs.sv",
    "rtl/awsb_reg_cdc.sv",
    "rtl/awsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "awsb_tb",
    "files": [
      "tb/macros/awsb_fault_pkg.sv",
      "tb/macros/awsb_model_pkg.sv",
      "tb/awsb_tb_pkg.sv",
      "tb/awsb_tb_host.sv",
      "tb/awsb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=reads",
      "+test=naks",
      "+test=replay",
      "+test=faults",
      "+test=resets",
      "+test=regs",
      "+test=counterexamples",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/awsb_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_payload_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
