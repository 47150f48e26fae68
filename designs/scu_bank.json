{
  "top": "scu_bank",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram_64x64.sv",
    "rtl/scu_bank_entry.sv",
    "rtl/scu_bank_entries.sv",
    "rtl/scu_bank_slots.sv",
    "rtl/scu_bank_victims.sv",
    "rtl/scu_bank_data.sv",
    "rtl/scu_bank_read.sv",
    "rtl/scu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scu_tb",
    "files": [
      "rtl/scu_sync.sv",
      "rtl/scu_reset.sv",
      "rtl/scu_intake.sv",
      "rtl/scu_grouper.sv",
      "rtl/scu_placement.sv",
      "rtl/scu_drain_arbiter.sv",
      "rtl/scu_drain_fifo.sv",
      "rtl/scu_drain_link.sv",
      "rtl/scu_drain.sv",
      "rtl/scu_flush.sv",
      "rtl/scu_csr_cfg.sv",
      "rtl/scu_csr_core.sv",
      "rtl/scu_passthrough.sv",
      "rtl/scu.sv",
      "tb/scu_ref_pkg.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 1,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/scu_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu_bank/config.mk",
    "sdc": [
      "constraints/scu_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_warp",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
