SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

CHECKS_TIMING_DIR ?= build/checks/timing
CHECKS_JOBS ?= 4

CHECK_TOP_RESULTS ?= build/pnr/cahow_dmc/results/asap7/cahow_dmc/base
CHECK_PARTITION_RESULTS ?= build/pnr/dmc_channel/results/asap7/dmc_channel/base
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_PARTITION_NETLIST ?= $(CHECK_PARTITION_RESULTS)/6_final.v
CHECK_PARTITION_SPEF ?= $(CHECK_PARTITION_RESULTS)/6_final.spef
CHECK_PARTITION_DEF ?= $(CHECK_PARTITION_RESULTS)/6_final.def

CHECK_MODES := func shift capture mbist
CHECK_WINDOWS := workload mbist
CHECK_FLAT_LOGS := $(foreach mode,$(CHECK_MODES),$(foreach corner,slow fast,$(CHECKS_TIMING_DIR)/flat-$(mode)-$(corner).log))
CHECK_POWER_LOGS := $(foreach window,$(CHECK_WINDOWS),$(CHECKS_TIMING_DIR)/power-$(window).log)
CHECK_LOGS := $(CHECK_FLAT_LOGS) $(CHECKS_TIMING_DIR)/util.log $(CHECKS_TIMING_DIR)/slvt.log $(CHECK_POWER_LOGS) \
  $(CHECKS_TIMING_DIR)/power-heavier.log

check_inputs = PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) TOP_SPEF=$(abspath $(CHECK_TOP_SPEF)) \
  PARTITION_NETLIST=$(abspath $(CHECK_PARTITION_NETLIST)) PARTITION_SPEF=$(abspath $(CHECK_PARTITION_SPEF)) \
  PARTITION_DEF=$(abspath $(CHECK_PARTITION_DEF))

# A session's log always ends with its exit status, so a session that fails or cannot start is seen
# in the summary rather than stopping the other sessions.
check_session = { $(check_inputs) $(1) laypnr -threads 1 -exit $(2); echo "exit status $$?"; } > $@.new 2>&1; mv $@.new $@

.PHONY: checks-timing checks-timing-logs checks-timing-selftest checks-timing-force

checks-timing-force:

# flat timing and core skew, one mode and corner a session
$(CHECKS_TIMING_DIR)/flat-%.log: checks-timing-force
	@mkdir -p $(@D)
	@echo "flat timing $*"
	@$(call check_session,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  LIB_COPY_DIR=$(abspath $(CHECKS_TIMING_DIR))/lib/$* $(CHECK_EXTRA),checks/timing/flat.tcl)

$(CHECKS_TIMING_DIR)/util.log: checks-timing-force
	@mkdir -p $(@D)
	@echo "partition utilisation"
	@$(call check_session,,checks/timing/utilisation.tcl)

$(CHECKS_TIMING_DIR)/slvt.log: checks-timing-force
	@mkdir -p $(@D)
	@echo "slvt share"
	@$(call check_session,,checks/timing/vt_share.tcl)

# power: the bench on the RTL gives each window's activity, which is priced on the netlists
CHECK_POWER_DIR := $(CHECKS_TIMING_DIR)/power
CHECK_DESIGN ?= designs/cahow_dmc.json
CHECK_POWER_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(CHECK_DESIGN)")); \
  print(" ".join(d["files"] + d["bench"]["files"]))') checks/power/clock_gate_model.sv checks/power/power_window.sv

$(CHECK_POWER_DIR)/obj/power_window: $(CHECK_POWER_SOURCES) tools/checks_timing.mk
	@mkdir -p $(@D)
	@echo "building the power bench"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --trace \
	  --top-module power_window -j $(CHECKS_JOBS) --Mdir $(@D) -o power_window $(CHECK_POWER_SOURCES) \
	  > $(CHECK_POWER_DIR)/build.log 2>&1 || { tail -20 $(CHECK_POWER_DIR)/build.log; exit 1; }

# The window's start and end come from the bench's own log, and the dump is removed once counted.
# CHECK_POWER_DUMP with CHECK_POWER_WINDOW (start and end in ps) prices a given dump instead.
CHECK_POWER_DUMP ?=
CHECK_POWER_WINDOW ?=
CHECK_SIGNOFF_CONFIG ?= signoff/cahow_dmc.toml

check_window = $$(sed -n 's/^WINDOW $(1) $(2) at \([0-9]*\) ps$$/\1/p' $(CHECK_POWER_DIR)/$(1).sim.log)

ifeq ($(CHECK_POWER_DUMP),)
check_activity = $(CHECK_POWER_DIR)/obj/power_window +test=$(1) +window=$(1) +dump=$(CHECK_POWER_DIR)/$(1).vcd \
    > $(CHECK_POWER_DIR)/$(1).sim.log 2>&1 \
  && grep -q '^BENCH PASS' $(CHECK_POWER_DIR)/$(1).sim.log \
  && tclsh checks/power/activity.tcl $(CHECK_POWER_DIR)/$(1).vcd $(CHECK_POWER_DIR)/$(1).tsv dut \
    $(call check_window,$(1),opens) $(call check_window,$(1),closes) \
  && rm -f $(CHECK_POWER_DIR)/$(1).vcd
else
check_activity = tclsh checks/power/activity.tcl $(CHECK_POWER_DUMP) $(CHECK_POWER_DIR)/$(1).tsv dut $(CHECK_POWER_WINDOW)
endif

$(CHECKS_TIMING_DIR)/power-%.log: checks-timing-force
	@mkdir -p $(@D) $(CHECK_POWER_DIR)
	@echo "power of the $* window"
	@{ $(call check_activity,$*) \
	  && $(check_inputs) WINDOW=$* ACTIVITY=$(abspath $(CHECK_POWER_DIR))/$*.tsv \
	    SIGNOFF_CONFIG=$(abspath $(CHECK_SIGNOFF_CONFIG)) \
	    laypnr -threads 1 -exit checks/power/power.tcl; \
	  echo "exit status $$?"; } > $@.new 2>&1; mv $@.new $@

$(CHECKS_TIMING_DIR)/power-heavier.log: $(CHECK_POWER_LOGS)
	@mkdir -p $(@D)
	@echo "heavier sign-off load"
	@{ PROJECT_DIR=$(CURDIR) tclsh checks/power/heavier.tcl $(CHECK_SIGNOFF_CONFIG) $(CHECK_POWER_LOGS); \
	  echo "exit status $$?"; } > $@.new 2>&1; mv $@.new $@

checks-timing-logs: $(CHECK_LOGS)

# every key line, then each session that did not end cleanly
checks-timing:
	@rm -f $(CHECK_LOGS)
	-@$(MAKE) --no-print-directory -f tools/checks_timing.mk $(CHECK_POWER_DIR)/obj/power_window
	@$(MAKE) --no-print-directory -f tools/checks_timing.mk -j $(CHECKS_JOBS) checks-timing-logs
	@status=0; \
	for log in $(CHECK_LOGS); do \
	  if [ ! -f $$log ]; then echo "$$log: no log"; status=1; continue; fi; \
	  grep -E '^([a-z]+/\S+ \S+ \S+ (PASS|FAIL)|flat \w+ \w+: |clk at |\w+: cells |workload .* mbist )' $$log; \
	  tail -1 $$log | grep -qx 'exit status 0' || { echo "$$log: $$(tail -1 $$log)"; status=1; }; \
	done; \
	exit $$status

# Each check runs on an input made to fail it. The named key must fail with a measured figure and
# its session must exit 1.
CHECK_SELFTEST_DIR := $(CHECKS_TIMING_DIR)/selftest
check_case = $(MAKE) --no-print-directory -f tools/checks_timing.mk CHECKS_TIMING_DIR=$(CHECK_SELFTEST_DIR)/$(1) \
  $(CHECK_SELFTEST_DIR)/$(1)/$(2).log $(3) > /dev/null
check_expect = grep -qE '^$(2) (-?[0-9.]+|workload|mbist) \S+ FAIL' $(CHECK_SELFTEST_DIR)/$(1)/$(3).log \
  && tail -1 $(CHECK_SELFTEST_DIR)/$(1)/$(3).log | grep -qx 'exit status 1' \
  && echo "selftest $(2): fails on $(4)" \
  || { echo "selftest $(2): did not fail on $(4), see $(CHECK_SELFTEST_DIR)/$(1)/$(3).log"; status=1; }

checks-timing-selftest:
	@rm -rf $(CHECK_SELFTEST_DIR)
	@$(call check_case,short,flat-func-slow,CHECK_EXTRA=EXTRA_SDC=$(CURDIR)/tests/cases/flat_short_clock.sdc) & \
	$(call check_case,hold,flat-func-fast,CHECK_EXTRA=EXTRA_SDC=$(CURDIR)/tests/cases/flat_hold_margin.sdc) & \
	$(call check_case,skew,flat-func-slow,CHECK_EXTRA=EXTRA_SDC=$(CURDIR)/tests/cases/flat_late_partition_clock.sdc) & \
	$(call check_case,cut,flat-func-slow,CHECK_EXTRA=EXTRA_SDC=$(CURDIR)/tests/cases/flat_cut_partition_clock.sdc) & \
	wait
	@$(call check_case,bare,flat-func-slow,CHECK_PARTITION_SPEF=tests/cases/flat_bare_partition.spef) & \
	$(call check_case,power,power-workload,CHECK_POWER_DUMP=tests/cases/power_foreign.vcd CHECK_POWER_WINDOW="0 10000") & \
	wait
	@$(call check_case,util,util,CHECK_PARTITION_DEF=tests/cases/util_crowded.def)
	@$(call check_case,slvt,slvt,CHECK_TOP_NETLIST=tests/cases/slvt_crowded_top.v \
	  CHECK_PARTITION_NETLIST=tests/cases/slvt_crowded_partition.v)
	@$(call check_case,heavier,power-heavier,CHECK_POWER_LOGS=tests/cases/power_figures.log \
	  CHECK_SIGNOFF_CONFIG=tests/cases/power_signoff_mbist.toml)
	@status=0; \
	$(call check_expect,short,flat/func/setup,flat-func-slow,tests/cases/flat_short_clock.sdc); \
	$(call check_expect,hold,flat/func/hold,flat-func-fast,tests/cases/flat_hold_margin.sdc); \
	$(call check_expect,skew,skew/clk/slow,flat-func-slow,tests/cases/flat_late_partition_clock.sdc); \
	$(call check_expect,cut,flat/func/unconstrained,flat-func-slow,tests/cases/flat_cut_partition_clock.sdc); \
	$(call check_expect,bare,flat/func/parasitics,flat-func-slow,tests/cases/flat_bare_partition.spef); \
	$(call check_expect,util,util/dmc_channel,util,tests/cases/util_crowded.def); \
	$(call check_expect,slvt,slvt/dmc_channel,slvt,tests/cases/slvt_crowded_partition.v); \
	$(call check_expect,power,power/workload/registers,power-workload,tests/cases/power_foreign.vcd); \
	$(call check_expect,heavier,power/heavier,power-heavier,tests/cases/power_signoff_mbist.toml); \
	exit $$status
