rtl/dmc_pkg.sv
tb/dmc_tb_pkg.sv
rtl/dmc_clock_gate.sv
rtl/dmc_slot_sequencer.sv
rtl/dmc_bank_tracker.sv
rtl/dmc_rank_tracker.sv
rtl/dmc_reclaim_stage.sv
rtl/dmc_backfill_select.sv
rtl/dmc_command_gen.sv
rtl/dmc_refresh.sv
rtl/dmc_dfi_control.sv
rtl/dmc_scheduler.sv
tb/dmc_dram_model.sv
tb/dmc_scheduler_fit_tb.sv
