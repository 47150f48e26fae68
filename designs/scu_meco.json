{
  "top": "scu",
  "files": [
    "build/meco/src/rtl/scu_pkg.sv",
    "build/meco/src/rtl/scu_clock_gate.sv",
    "build/meco/src/rtl/scu_sync.sv",
    "build/meco/src/rtl/scu_sram_64x64.sv",
    "build/meco/src/rtl/scu_bank_entry.sv",
    "build/meco/src/rtl/scu_bank_entries.sv",
    "build/meco/src/rtl/scu_bank_slots.sv",
    "build/meco/src/rtl/scu_bank_victims.sv",
    "build/meco/src/rtl/scu_bank_data.sv",
    "build/meco/src/rtl/scu_bank_read.sv",
    "build/meco/src/rtl/scu_bank.sv",
    "build/meco/src/rtl/scu_reset.sv",
    "build/meco/src/rtl/scu_intake.sv",
    "build/meco/src/rtl/scu_grouper.sv",
    "build/meco/src/rtl/scu_placement.sv",
    "build/meco/src/rtl/scu_drain_arbiter.sv",
    "build/meco/src/rtl/scu_drain_fifo.sv",
    "build/meco/src/rtl/scu_drain_link.sv",
    "build/meco/src/rtl/scu_drain.sv",
    "build/meco/src/rtl/scu_flush.sv",
    "build/meco/src/rtl/scu_csr_cfg.sv",
    "build/meco/src/rtl/scu_csr_core.sv",
    "build/meco/src/rtl/scu_passthrough.sv",
    "build/meco/src/rtl/scu.sv"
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
      "build/meco/src/tb/scu_ref_pkg.sv",
      "build/meco/src/tb/scu_tb.sv"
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
      "+test=near_lines +seed=1",
      "+test=count_hold +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/meco/src/tb/scu_ref_pkg.sv",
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
