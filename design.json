{
  "top": "mu_sched",
  "files": [
    "rtl/mu_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/budget.sv",
    "rtl/cand_list.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/desc_out.sv",
    "rtl/host_cdc.sv",
    "rtl/mu_sched.sv",
    "rtl/packer.sv",
    "rtl/port_buffer.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_plain.sv",
    "rtl/ru_plan.sv",
    "rtl/scan_eng.sv",
    "rtl/score_mem.sv",
    "rtl/sorter.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sta_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/upd_arb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {"top": "mu_sched_tb", "files": ["model/mu_sched_model.sv", "tb/mu_sched_tb_pkg.sv", "tb/mu_sched_tb.sv"], "inc": [], "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=ofdma_full", "+test=mu_mimo", "+test=config_race", "+test=budget,scores", "+test=fairness,share_balance,share_weights", "+test=scan_lists,scan_contention", "+test=reset_core,reset_ahb", "+test=reset_core,reset_ahb +ahb_period_ns=1.0", "+test=reset_core,reset_ahb +ahb_period_ns=10", "+test=backpressure", "+test=registers"]},
  "spec": "doc/spec.rst",
  "model": "model/mu_sched_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mu_sched.func.sdc"
    ]
  },
  "goal": {
    "figure": "round_cycles_over_depth",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
