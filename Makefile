SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all test bench bench-dmc_channel bench-cahow_dmc early signoff checks checks-selftest clean

all: route-dmc_channel route-cahow_dmc

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tools/checks_scan.mk
include tools/checks_netsim.mk
include tools/checks_timing.mk

# checks that run on every landing, side by side
test:
	$(MAKE) -j5 bench place-dmc_channel eq-dmc_channel early

# the testbench with coverage and mutants at both levels; mutants take most of each run
bench: bench-dmc_channel bench-cahow_dmc

bench-dmc_channel bench-cahow_dmc: bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-$*

early: place-dmc_channel synth-cahow_dmc
	signoff run signoff/dmc_channel.toml --early build/pnr/dmc_channel/placed.def --out build/signoff/early-dmc_channel
	signoff run signoff/cahow_dmc.toml --early build/syn/cahow_dmc/synth.v --out build/signoff/early-cahow_dmc

# every level from a clean build to GDS, partition first, then the project's own checks; a failing
# step does not stop the later ones, and any failure fails the target
signoff: route-dmc_channel route-cahow_dmc
	status=0; \
	signoff run signoff/dmc_channel.toml || status=1; \
	signoff run signoff/cahow_dmc.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# the project's own checks on the routed levels, and each of them on its bad inputs
checks: checks-scan checks-netsim checks-timing

checks-selftest: checks-scan-selftest checks-netsim-selftest checks-timing-selftest

clean:
	rm -rf build/*
