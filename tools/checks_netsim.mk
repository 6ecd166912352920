NETSIM_THREADS ?= 4
NETSIM_JOBS ?= 4
NETSIM_JOB_THREADS ?= 2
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
NETSIM_BAD_TAP := $(filter-out rtl/dmc_tap.sv,$(NETSIM_RTL)) tests/cases/netsim/dmc_tap.sv

# the kit models its cells in the RVT flavour only, so the LVT and SLVT cells get copies with the
# suffix changed, as their function is the same
# empty.v holds the tap, filler and decap cells
NETSIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_CELLS := $(sort $(wildcard $(NETSIM_CELL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(NETSIM_CELL_DIR)/empty.v)
NETSIM_CELLS := $(NETSIM_KIT_CELLS) \
  $(foreach vt,L SL,$(patsubst $(NETSIM_CELL_DIR)/%.v,$(NETSIM_BUILD)/cells/%_$(vt).v,$(NETSIM_KIT_CELLS)))

# a top routed before tdo_en was added lacks the port, so the benches connect it only where it is found
NETSIM_TDO_EN_RTL = $(if $(shell grep -Es 'output\s+logic\s+tdo_en\b' rtl/cahow_dmc.sv),+define+NETSIM_TDO_EN)
NETSIM_TDO_EN_ROUTED = $(if $(shell grep -Es '^\s*output tdo_en;' $(NETSIM_TOP_NETLIST)),+define+NETSIM_TDO_EN)

NETSIM_ON_RTL = $(NETSIM_TDO_EN_RTL) $(NETSIM_RTL) $(addprefix -v ,$(NETSIM_KIT_CELLS))
NETSIM_ON_BAD_RTL = $(NETSIM_TDO_EN_RTL) $(NETSIM_BAD_RTL) $(addprefix -v ,$(NETSIM_KIT_CELLS))
NETSIM_ON_BAD_TAP = $(NETSIM_TDO_EN_RTL) $(NETSIM_BAD_TAP) $(addprefix -v ,$(NETSIM_KIT_CELLS))
NETSIM_NETLISTS := $(NETSIM_TOP_NETLIST) $(NETSIM_CHANNEL_NETLIST)
NETSIM_ON_NETLISTS = +define+NETSIM_NETLIST $(NETSIM_TDO_EN_ROUTED) $(NETSIM_NETLISTS) $(NETSIM_MACROS) \
  $(addprefix -v ,$(NETSIM_CELLS))

# BIST access sequence, replayed by every MBIST run
HANDOFF_BIST_DIR ?= build/handoff/bist
HANDOFF_BIST := $(HANDOFF_BIST_DIR)/cahow_dmc_mbist.seq

# the netlists are not prerequisites, because the flow would remake them, and the script checks them
.PHONY: handoff-bist $(HANDOFF_BIST)
handoff-bist: $(HANDOFF_BIST)

$(HANDOFF_BIST):
	@mkdir -p $(@D)
	tclsh flow/handoff/bist.tcl $@.new $(NETSIM_TOP_NETLIST) $(NETSIM_CHANNEL_NETLIST)
	mv $@.new $@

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

# one run per SRAM with one of its write data pins held, named as the bench names the SRAM
NETSIM_FLAG_SRAMS := $(foreach c,0 1 2 3,$(foreach k,0 1 2 3,ch$(c)_queue$(k))) slot tracker0 tracker1

NETSIM_LOGS := mbist_clean mbist_planted mbist_queue_pin mbist_tracker_pin $(addprefix mbist_flag_,$(NETSIM_FLAG_SRAMS)) \
  mbist_rtl reset_x_rtl reset_x_routed
NETSIM_SELFTEST_LOGS := selftest_reset_x_rtl selftest_reset_x_routed selftest_mbist_clean selftest_mbist_planted \
  selftest_mbist_flag selftest_mbist_sequence selftest_mbist_tdo_en
NETSIM_LOG_FILES := $(addprefix $(NETSIM_OUT)/,$(addsuffix .log,$(NETSIM_LOGS)))
NETSIM_SELFTEST_LOG_FILES := $(addprefix $(NETSIM_OUT)/,$(addsuffix .log,$(NETSIM_SELFTEST_LOGS)))

.PHONY: checks-netsim checks-netsim-selftest $(NETSIM_LOG_FILES) $(NETSIM_SELFTEST_LOG_FILES)
.NOTPARALLEL: checks-netsim checks-netsim-selftest

NETSIM_SEQUENCE := +sequence=$(HANDOFF_BIST)
NETSIM_MBIST_INPUTS := $(NETSIM_NETLISTS) $(HANDOFF_BIST)

$(NETSIM_OUT)/mbist_clean.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_MBIST_INPUTS),$(NETSIM_ON_NETLISTS) $(NETSIM_SEQUENCE) +mode=clean)

$(NETSIM_OUT)/mbist_planted.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_MBIST_INPUTS),$(NETSIM_ON_NETLISTS) $(NETSIM_SEQUENCE) +mode=planted +plant)

$(NETSIM_OUT)/mbist_queue_pin.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_MBIST_INPUTS),$(NETSIM_ON_NETLISTS) $(NETSIM_SEQUENCE) \
	  +define+NETSIM_QUEUE_PIN +mode=queue_pin)

$(NETSIM_OUT)/mbist_tracker_pin.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_MBIST_INPUTS),$(NETSIM_ON_NETLISTS) $(NETSIM_SEQUENCE) \
	  +define+NETSIM_TRACKER_PIN +mode=tracker_pin)

define netsim_flag_rule
$$(NETSIM_OUT)/mbist_flag_$(1).log: $$(NETSIM_CELLS)
	$$(call netsim_run,dmc_mbist_bench,$$(NETSIM_MBIST_INPUTS),$$(NETSIM_ON_NETLISTS) $$(NETSIM_SEQUENCE) +mode=flag +fault=$(1))
endef
$(foreach sram,$(NETSIM_FLAG_SRAMS),$(eval $(call netsim_flag_rule,$(sram))))

# the RTL run shows that the sequence and the tdo_en check pass on the design as written
$(NETSIM_OUT)/mbist_rtl.log:
	$(call netsim_run,dmc_mbist_bench,$(HANDOFF_BIST),$(NETSIM_ON_RTL) $(NETSIM_SEQUENCE) +mode=clean +key=netsim/mbist/rtl)

$(NETSIM_OUT)/reset_x_rtl.log:
	$(call netsim_run,dmc_reset_x_bench,,$(NETSIM_ON_RTL) +check_scan_out +key=netsim/reset_x/rtl)

$(NETSIM_OUT)/reset_x_routed.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_reset_x_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +key=netsim/reset_x/routed)

# bad inputs: a clean run with the stuck-at cell, a planted run without it, a flag run that expects
# the flag of the next SRAM, a sequence that reads the status too early, a TAP whose tdo_en stays
# high in Exit1, a module without its reset, and the netlists without a core reset
$(NETSIM_OUT)/selftest_mbist_clean.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_MBIST_INPUTS),$(NETSIM_ON_NETLISTS) $(NETSIM_SEQUENCE) +mode=clean +plant)

$(NETSIM_OUT)/selftest_mbist_planted.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_MBIST_INPUTS),$(NETSIM_ON_NETLISTS) $(NETSIM_SEQUENCE) +mode=planted)

$(NETSIM_OUT)/selftest_mbist_flag.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_MBIST_INPUTS),$(NETSIM_ON_NETLISTS) $(NETSIM_SEQUENCE) \
	  +mode=flag +fault=ch1_queue2 +expect=ch1_queue3)

$(NETSIM_OUT)/selftest_mbist_sequence.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_mbist_bench,$(NETSIM_NETLISTS) tests/cases/netsim/mbist_early_read.seq,$(NETSIM_ON_NETLISTS) \
	  +sequence=tests/cases/netsim/mbist_early_read.seq +mode=clean)

$(NETSIM_OUT)/selftest_mbist_tdo_en.log:
	$(call netsim_run,dmc_mbist_bench,$(HANDOFF_BIST) tests/cases/netsim/dmc_tap.sv,$(NETSIM_ON_BAD_TAP) $(NETSIM_SEQUENCE) \
	  +mode=clean +key=netsim/mbist/rtl)

$(NETSIM_OUT)/selftest_reset_x_rtl.log:
	$(call netsim_run,dmc_reset_x_bench,tests/cases/netsim/dmc_alarms.sv,$(NETSIM_ON_BAD_RTL) +check_scan_out +key=netsim/reset_x/rtl)

$(NETSIM_OUT)/selftest_reset_x_routed.log: $(NETSIM_CELLS)
	$(call netsim_run,dmc_reset_x_bench,$(NETSIM_NETLISTS),$(NETSIM_ON_NETLISTS) +withhold_core_reset +key=netsim/reset_x/routed)

# The runs are independent, so they go in parallel, each on fewer threads. The verdict reads the
# logs, so a run that could not start fails there.
checks-netsim: $(NETSIM_CELLS) $(HANDOFF_BIST)
	-$(MAKE) --no-print-directory -j $(NETSIM_JOBS) NETSIM_THREADS=$(NETSIM_JOB_THREADS) $(NETSIM_LOG_FILES)
	tclsh checks/netsim/verdict.tcl signoff/pending \
	  netsim/mbist/clean $(NETSIM_OUT)/mbist_clean.log \
	  netsim/mbist/planted $(NETSIM_OUT)/mbist_planted.log \
	  netsim/mbist/queue_pin $(NETSIM_OUT)/mbist_queue_pin.log \
	  netsim/mbist/tracker_pin $(NETSIM_OUT)/mbist_tracker_pin.log \
	  $(foreach sram,$(NETSIM_FLAG_SRAMS),netsim/mbist/flag_$(sram) $(NETSIM_OUT)/mbist_flag_$(sram).log) \
	  netsim/mbist/rtl $(NETSIM_OUT)/mbist_rtl.log \
	  netsim/reset_x/rtl $(NETSIM_OUT)/reset_x_rtl.log \
	  netsim/reset_x/routed $(NETSIM_OUT)/reset_x_routed.log \
	  > $(NETSIM_OUT)/verdict.txt; status=$$?; cat $(NETSIM_OUT)/verdict.txt; exit $$status

checks-netsim-selftest: $(NETSIM_CELLS) $(HANDOFF_BIST)
	-$(MAKE) --no-print-directory -j $(NETSIM_JOBS) NETSIM_THREADS=$(NETSIM_JOB_THREADS) $(NETSIM_SELFTEST_LOG_FILES)
	tclsh checks/netsim/verdict.tcl -selftest signoff/pending \
	  netsim/selftest/mbist_clean netsim/mbist/clean $(NETSIM_OUT)/selftest_mbist_clean.log \
	  netsim/selftest/mbist_planted netsim/mbist/planted $(NETSIM_OUT)/selftest_mbist_planted.log \
	  netsim/selftest/mbist_flag netsim/mbist/flag_ch1_queue2 $(NETSIM_OUT)/selftest_mbist_flag.log \
	  netsim/selftest/mbist_sequence netsim/mbist/clean $(NETSIM_OUT)/selftest_mbist_sequence.log \
	  netsim/selftest/mbist_tdo_en netsim/mbist/rtl $(NETSIM_OUT)/selftest_mbist_tdo_en.log \
	  netsim/selftest/reset_x_rtl netsim/reset_x/rtl $(NETSIM_OUT)/selftest_reset_x_rtl.log \
	  netsim/selftest/reset_x_routed netsim/reset_x/routed $(NETSIM_OUT)/selftest_reset_x_routed.log \
	  > $(NETSIM_OUT)/selftest.txt; status=$$?; cat $(NETSIM_OUT)/selftest.txt; exit $$status
