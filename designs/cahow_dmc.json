{
  "top": "cahow_dmc",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/cahow_dmc.sv",
    "rtl/dmc_alarms.sv",
    "rtl/dmc_apb.sv",
    "rtl/dmc_backfill_select.sv",
    "rtl/dmc_bank_tracker.sv",
    "rtl/dmc_channel.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_command_gen.sv",
    "rtl/dmc_control.sv",
    "rtl/dmc_dfi_control.sv",
    "rtl/dmc_heads.sv",
    "rtl/dmc_ingress.sv",
    "rtl/dmc_intake.sv",
    "rtl/dmc_mbist_collar.sv",
    "rtl/dmc_mbist_ctrl.sv",
    "rtl/dmc_owner_arbiter.sv",
    "rtl/dmc_queue_ram.sv",
    "rtl/dmc_rank_tracker.sv",
    "rtl/dmc_read_stage.sv",
    "rtl/dmc_reclaim_stage.sv",
    "rtl/dmc_refresh.sv",
    "rtl/dmc_registers.sv",
    "rtl/dmc_scheduler.sv",
    "rtl/dmc_secded_decode.sv",
    "rtl/dmc_secded_encode.sv",
    "rtl/dmc_slot_ram.sv",
    "rtl/dmc_slot_sequencer.sv",
    "rtl/dmc_slot_table.sv",
    "rtl/dmc_slot_timer.sv",
    "rtl/dmc_steering.sv",
    "rtl/dmc_sync.sv",
    "rtl/dmc_sync_reset.sv",
    "rtl/dmc_tap.sv",
    "rtl/dmc_track_ram.sv",
    "rtl/dmc_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cahow_dmc_tb",
    "files": [
      "macros/dmc_macro_fault_pkg.sv",
      "macros/fakeregfile_64x64.sv",
      "macros/fakeregfile_128x64.sv",
      "macros/fakeram7_256x32.sv",
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_bench_if.sv",
      "tb/dmc_apb_master.sv",
      "tb/dmc_tap_driver.sv",
      "tb/dmc_test.sv",
      "tb/dmc_client_link.sv",
      "tb/dmc_dfi_phy.sv",
      "tb/dmc_dram_model.sv",
      "tb/dmc_reference_model.sv",
      "tb/dmc_slot_monitor.sv",
      "tb/dmc_latency_monitor.sv",
      "tb/cahow_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,commit_status",
      "+test=reclaim,selection",
      "+test=tracker,grant_rate",
      "+test=core_reset,run_control",
      "+test=apb_reset",
      "+test=refresh,timing_limits",
      "+test=ecc,link_errors",
      "+test=mbist",
      "+test=credits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmc_reference_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "dmc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cahow_dmc/config.mk",
    "sdc": [
      "constraints/cahow_dmc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
