{
  "top": "cdu_bank",
  "files": [
    "rtl/cdu_pkg.sv",
    "rtl/cdu_clock_gate.sv",
    "rtl/cdu_sram_256x34.sv",
    "rtl/cdu_sram_256x128.sv",
    "rtl/cdu_bank_queue.sv",
    "rtl/cdu_bank_ingress.sv",
    "rtl/cdu_bank_issue.sv",
    "rtl/cdu_bank_lookup.sv",
    "rtl/cdu_bank_egress.sv",
    "rtl/cdu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cdu_tb",
    "files": [
      "rtl/cdu_sync.sv",
      "rtl/cdu_sram_256x64.sv",
      "rtl/cdu_sram_2048x39.sv",
      "rtl/cdu_port.sv",
      "rtl/cdu_crossbar.sv",
      "rtl/cdu_task_table.sv",
      "rtl/cdu_abort_walker.sv",
      "rtl/cdu_reg_port.sv",
      "rtl/cdu.sv",
      "tb/cdu_reference.sv",
      "tb/cdu_tb.sv"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=aborts",
      "+test=review",
      "+test=registers",
      "+test=sequential",
      "+test=sweeps",
      "+test=core_resets",
      "+test=reg_resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "data": [
      "tests/cases/directed.txt",
      "tests/cases/aborts.txt",
      "tests/cases/review.txt",
      "tests/cases/registers.txt",
      "tests/cases/sequential.txt",
      "tests/cases/sweeps.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdu_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdu_bank/config.tcl",
    "sdc": [
      "flow/cdu_bank/func.sdc",
      "flow/cdu_bank/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
