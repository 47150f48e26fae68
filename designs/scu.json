{
  "top": "scu",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_sram_64x64.sv",
    "rtl/scu_bank_entry.sv",
    "rtl/scu_bank_entries.sv",
    "rtl/scu_bank_slots.sv",
    "rtl/scu_bank_victims.sv",
    "rtl/scu_bank_data.sv",
    "rtl/scu_bank_read.sv",
    "rtl/scu_bank.sv",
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
    "rtl/scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "scu_tb",
    "files": [
      "tb/scu_ref_pkg.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=zero_enable +seed=1",
      "+test=registers +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=flush +seed=1",
      "+test=flush +seed=2",
      "+test=near_lines +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/scu_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    },
    {
      "name": "scu_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu/config.mk",
    "sdc": [
      "constraints/scu_func.sdc"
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
