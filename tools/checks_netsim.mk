NETSIM_THREADS ?= 4
NETSIM_TIME_LIMIT ?= 1800
NETSIM_BUILD := build/netsim
NETSIM_OUT ?= build/checks/netsim
NETSIM_TOP_NETLIST ?= build/pnr/cahow_dmc/results/asap7/cahow_dmc/base/6_final.v
NETSIM_CHANNEL_NETLIST ?= build/pnr/dmc_channel/results/asap7/dmc_channel/base/6_final.v

NETSIM_MACROS := macros/fakeram7_256x32.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv
NETSIM_BENCH := rtl/dmc_pkg.sv macros/dmc_macro_fault_pkg.sv tb/dmc_tb_pkg.sv tb/dmc_bench_if.sv \
  tb/dmc_apb_master.sv tb/dmc_tap_driver.sv checks/netsim/dmc_top_harness.sv
NETSIM_RTL := $(filter-out rtl/dmc_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(NETSIM_MACROS)
NETSIM_BAD_RTL := $(filter-out rtl/dmc_alarms.sv,$(NETSIM_RTL)) tests/cases/netsim/dmc_alarms.sv

# the kit models its cells in the RVT flavour only, so the LVT and SLVT cells get copies with the
# suffix changed, as their function is the same
# empty.v holds the tap, filler and decap cells
NETSIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_CELLS := $(sort $(wildcard $(NETSIM_CELL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(NETSIM_CELL_DIR)/empty.v)
NETSIM_CELLS := $(NETSIM_KIT_CELLS) \
  $(foreach vt,L SL,$(patsubst $(NETSIM_CELL_DIR)/%.v,$(NETSIM_BUILD)/cells/%_$(vt).v,$(NETSIM_KIT_CELLS)))

NETSIM_ON_RTL := $(NETSIM_RTL) $(addprefix -v ,$(NETSIM_KIT_CELLS))
NETSIM_ON_BAD_RTL := $(NETSIM_BAD_RTL) $(addprefix -v ,$(NETSIM_KIT_CELLS))
NETSIM_NETLISTS := $(NETSIM_TOP_NETLIST) $(NETSIM_CHANNEL_NETLIST)
NETSIM_ON_NETLISTS := +define+NETSIM_NETLIST $(NETSIM_NETLISTS) $(NETSIM_MACROS) $(addprefix -v ,$(NETSIM_CELLS))

$(NETSIM_BUILD)/cells/%_L.v: $(NETSIM_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(NETSIM_BUILD)/cells/%_SL.v: $(NETSIM_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# one simulation: bench $(1), inputs that must exist $(2), design files and options $(3)
# a missing input or a simulator that stops leaves a log without a result line, which the verdict fails
define netsim_run
	@mkdir -p $(@D)
	@rm -f $@
	@for file in $(2); do test -f $$file || echo "missing input $$file" >> $@; done
	@if [ ! -f $@ ]; then \
	  for file in $(2); do stat -c 'input %n %y' $$file; done > $@; \
	  timeout $(NETSIM_TIME_LIMIT) poppy sim --timescale 1ns/1ps --threads $(NETSIM_THREADS) \
	    --build-threads $(NETSIM_THREADS) -nospecify --top $(1) \
	    $(NETSIM_BENCH) checks/netsim/$(1).sv $(3) >> $@ 2>&1; \
	  echo "simulator exit $$?" >> $@; \
	fi
	@grep -E '^(netsim/|missing input|simulator exit)' $@ | sed 's|^|$(@F): |'
endef

NETSIM_LOGS := mbist_clean mbist_planted mbist_queue_pin mbist_tracker_pin reset_x_rtl reset_x_routed
NETSIM_SELFTEST_LOGS := selftest_reset_x_rtl selftest_reset_x_routed selftest_mbist_clean selftest_mbist_planted

.PHONY: checks-netsim checks-netsim-selftest $(addprefix $(NETSIM_OUT)/,$(addsuffix .log,$(NETSIM_LOGS) $(NETSIM_SELFTEST_LOGS)))
.NOTPARALLEL: checks-netsim checks-netsim-selftest

$(NETSIM_OUT)/mbist_clean.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +mode=clean)

$(NETSIM_OUT)/mbist_planted.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +mode=planted +plant)

$(NETSIM_OUT)/mbist_queue_pin.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +define+NETSIM_QUEUE_PIN +mode=queue_pin)

$(NETSIM_OUT)/mbist_tracker_pin.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +define+NETSIM_TRACKER_PIN +mode=tracker_pin)

$(NETSIM_OUT)/reset_x_rtl.log:
	$(call netsim_run,dmc_reset_x_bench,,$(NETSIM_ON_RTL) +check_scan_out +key=netsim/reset_x/rtl)

$(NETSIM_OUT)/reset_x_routed.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_reset_x_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +key=netsim/reset_x/routed)

# bad inputs: a clean run with the stuck-at cell, a planted run without it, a module without its reset,
# and the netlists without a core reset
$(NETSIM_OUT)/selftest_mbist_clean.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +mode=clean +plant)

$(NETSIM_OUT)/selftest_mbist_planted.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +mode=planted)

$(NETSIM_OUT)/selftest_reset_x_rtl.log:
	$(call netsim_run,dmc_reset_x_bench,tests/cases/netsim/dmc_alarms.sv,$(NETSIM_ON_BAD_RTL) +check_scan_out +key=netsim/reset_x/rtl)

$(NETSIM_OUT)/selftest_reset_x_routed.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_reset_x_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +withhold_core_reset +key=netsim/reset_x/routed)

checks-netsim: $(addprefix $(NETSIM_OUT)/,$(addsuffix .log,$(NETSIM_LOGS)))
	tclsh checks/netsim/verdict.tcl signoff/pending \
	  netsim/mbist/clean $(NETSIM_OUT)/mbist_clean.log \
	  netsim/mbist/planted $(NETSIM_OUT)/mbist_planted.log \
	  netsim/mbist/queue_pin $(NETSIM_OUT)/mbist_queue_pin.log \
	  netsim/mbist/tracker_pin $(NETSIM_OUT)/mbist_tracker_pin.log \
	  netsim/reset_x/rtl $(NETSIM_OUT)/reset_x_rtl.log \
	  netsim/reset_x/routed $(NETSIM_OUT)/reset_x_routed.log \
	  > $(NETSIM_OUT)/verdict.txt; status=$$?; cat $(NETSIM_OUT)/verdict.txt; exit $$status

checks-netsim-selftest: $(addprefix $(NETSIM_OUT)/,$(addsuffix .log,$(NETSIM_SELFTEST_LOGS)))
	tclsh checks/netsim/verdict.tcl -selftest signoff/pending \
	  netsim/selftest/mbist_clean netsim/mbist/clean $(NETSIM_OUT)/selftest_mbist_clean.log \
	  netsim/selftest/mbist_planted netsim/mbist/planted $(NETSIM_OUT)/selftest_mbist_planted.log \
	  netsim/selftest/reset_x_rtl netsim/reset_x/rtl $(NETSIM_OUT)/selftest_reset_x_rtl.log \
	  netsim/selftest/reset_x_routed netsim/reset_x/routed $(NETSIM_OUT)/selftest_reset_x_routed.log \
	  > $(NETSIM_OUT)/selftest.txt; status=$$?; cat $(NETSIM_OUT)/selftest.txt; exit $$status
