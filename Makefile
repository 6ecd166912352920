SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all test bench bench-dmc_channel bench-cahow_dmc bench-race-selftest early signoff checks checks-selftest clean

all: route-dmc_channel route-cahow_dmc

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tools/checks_scan.mk
include tools/checks_netsim.mk
include tools/checks_timing.mk
include flow/handoff.mk
include tools/fit_bench.mk
include doc/doc.mk

# checks that run on every landing, side by side
test:
	$(MAKE) -j5 bench-race-selftest bench place-dmc_channel eq-dmc_channel eq-cahow_dmc eq-placed-dmc_channel early fit-bench

# the testbench with coverage and mutants at both levels; mutants take most of each run
bench: bench-dmc_channel bench-cahow_dmc

# The sign-off command can fail to start a mutant's bench script that it has just written (Text file
# busy, a race between its own threads). A run whose only failures are such errors is run once more
# in a folder of its own, and says so; any other failure, or the same error again, fails the target.
BENCH_CHECKS = lock,design,bench,coverage,mutants

bench-dmc_channel bench-cahow_dmc: bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff/ci-$* || \
	{ tools/bench_start_race.py build/signoff/ci-$*/report.json && \
	  signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff/ci-$*-again; }

# the repeat rule on reports: only the start error is repeated
bench-race-selftest:
	tools/bench_start_race.py tests/cases/ci/report_bench_busy.json
	! tools/bench_start_race.py tests/cases/ci/report_mutants_short.json
	! tools/bench_start_race.py tests/cases/ci/report_busy_and_coverage.json
	! tools/bench_start_race.py tests/cases/ci/report_busy_passed.json
	! tools/bench_start_race.py tests/cases/ci/missing_report.json

early: place-dmc_channel synth-cahow_dmc
	constraints/sram_derates.py --check constraints/*/*.sdc checks/timing/flat.tcl
	! constraints/sram_derates.py --check tests/cases/constraints/typical_sram_derates.sdc > /dev/null
	signoff run signoff/dmc_channel.toml --early build/pnr/dmc_channel/placed.def --out build/signoff/early-dmc_channel
	signoff run signoff/cahow_dmc.toml --early build/syn/cahow_dmc/synth.v --out build/signoff/early-cahow_dmc

# Every level from a clean build to GDS, then the sign-off command on each layout and the project's
# own checks. Each level's synthesized netlist is first proved equal to its RTL, the unit bench of
# command selection runs, and the top's floorplan check runs on the placement that its layout was
# built from. The partition's sign-off run goes beside the top's layout, and the own checks beside
# the top's run. A failing step does not stop the others, and any failure fails the target. The
# layout flow's own make runs with one job, since its stage goals must not run side by side.
SIGNOFF_STATUS = build/signoff/status
SIGNOFF_STEPS = $(addprefix eq-,$(PNR_LEVELS)) fit-bench dmc_channel route floorplan-cahow_dmc west-entry checks cahow_dmc

# --record after a change that moves the main figures, whose file runs/signoff.csv is then committed
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	for level in $(PNR_LEVELS); do \
	  $(MAKE) eq-$$level > $(SIGNOFF_STATUS)/eq-$$level.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/eq-$$level; \
	  cat $(SYNTH_DIR)/$$level/eq/verdict.txt 2> /dev/null || tail -5 $(SIGNOFF_STATUS)/eq-$$level.log; \
	done
	$(MAKE) fit-bench > $(SIGNOFF_STATUS)/fit-bench.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/fit-bench
	-grep '^fit bench on' $(SIGNOFF_STATUS)/fit-bench.log || tail -5 $(SIGNOFF_STATUS)/fit-bench.log
	$(MAKE) route-dmc_channel
	{ signoff run signoff/dmc_channel.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_STATUS)/dmc_channel.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/dmc_channel; } & \
	{ $(MAKE) route-cahow_dmc; echo $$? > $(SIGNOFF_STATUS)/route; \
	  $(MAKE) build/pnr/cahow_dmc/floorplan.passed > $(SIGNOFF_STATUS)/floorplan-cahow_dmc.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/floorplan-cahow_dmc; \
	  $(MAKE) west-entry WEST_ENTRY_STAGE=6_final > $(SIGNOFF_STATUS)/west-entry.log 2>&1; \
	  grep -q '^detoured west ports: 0 of' $(SIGNOFF_STATUS)/west-entry.log; echo $$? > $(SIGNOFF_STATUS)/west-entry; }; \
	wait
	-grep -E '^(FAIL|OPEN)  |^floorplan check' $(SIGNOFF_STATUS)/floorplan-cahow_dmc.log || tail -5 $(SIGNOFF_STATUS)/floorplan-cahow_dmc.log
	-grep '^detoured west ports' $(SIGNOFF_STATUS)/west-entry.log || tail -5 $(SIGNOFF_STATUS)/west-entry.log
	-tail -n 1 $(SIGNOFF_STATUS)/dmc_channel.log
	{ $(MAKE) -k checks > $(SIGNOFF_STATUS)/checks.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/checks; } & \
	signoff run signoff/cahow_dmc.toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/cahow_dmc; wait
	-tail -n 3 $(SIGNOFF_STATUS)/checks.log
	failed=0; \
	for status in $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_STEPS)); do \
	  test "$$(cat $$status 2> /dev/null)" = 0 || { echo "failed: $$status"; failed=1; }; \
	done; \
	exit $$failed

# the project's own checks on the routed levels, and each of them on its bad inputs
checks: checks-scan checks-netsim checks-timing

checks-selftest: checks-scan-selftest checks-netsim-selftest checks-timing-selftest eq-placed-selftest

clean:
	rm -rf build/*
