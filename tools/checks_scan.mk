SCAN_CHECK_DIR ?= build/checks/scan
SCAN_SELFTEST_DIR = $(SCAN_CHECK_DIR)/selftest
SCAN_LAYOUT_dmc_channel ?= build/pnr/dmc_channel/results/asap7/dmc_channel/base/6_final.odb
SCAN_LAYOUT_cahow_dmc ?= build/pnr/cahow_dmc/results/asap7/cahow_dmc/base/6_final.odb
SCAN_NETLIST_dmc_channel ?= build/pnr/dmc_channel/results/asap7/dmc_channel/base/6_final.v
SCAN_NETLIST_cahow_dmc ?= build/pnr/cahow_dmc/results/asap7/cahow_dmc/base/6_final.v
SCAN_TIMEOUT := 1800
SCAN_THREADS := 4

SCAN_CELL_SOURCES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_MACROS := macros/dmc_macro_fault_pkg.sv $(filter-out macros/dmc_macro_fault_pkg.sv,$(sort $(wildcard macros/*.sv)))
SCAN_DEFINE_dmc_channel := +define+SCAN_PARTITION
SCAN_DEFINE_cahow_dmc :=

.PHONY: checks-scan checks-scan-selftest

# Chain definitions, the partition's first, as the top's take its chains in. The layouts are not
# prerequisites, because the flow would remake them. The script fails on a missing one.
HANDOFF_CHAINS_DIR ?= build/handoff/chains
HANDOFF_CHAINS_dmc_channel := $(HANDOFF_CHAINS_DIR)/dmc_channel.chains
HANDOFF_CHAINS_cahow_dmc := $(HANDOFF_CHAINS_DIR)/cahow_dmc.chains
handoff_chains = CHAINS_LEVEL=$(1) CHAINS_LAYOUT=$(SCAN_LAYOUT_$(1)) CHAINS_OUTPUT=$@ CHAINS_PARTITION=$(2) \
  timeout $(SCAN_TIMEOUT) laypnr -exit -no_init -threads 1 flow/handoff/chains.tcl > $(@:.chains=.log) 2>&1 \
  || { tail -20 $(@:.chains=.log); rm -f $@; exit 1; }

.PHONY: handoff-chains $(HANDOFF_CHAINS_dmc_channel) $(HANDOFF_CHAINS_cahow_dmc)
handoff-chains: $(HANDOFF_CHAINS_cahow_dmc)

$(HANDOFF_CHAINS_dmc_channel):
	@mkdir -p $(@D)
	$(call handoff_chains,dmc_channel,none)

$(HANDOFF_CHAINS_cahow_dmc): $(HANDOFF_CHAINS_dmc_channel)
	@mkdir -p $(@D)
	$(call handoff_chains,cahow_dmc,$(HANDOFF_CHAINS_dmc_channel))

# The kit's models name the RVT cells only, so the LVT and SLVT cells get renamed copies, kept
# with the check's results.
$(SCAN_CHECK_DIR)/cells/models.f: $(SCAN_CELL_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)
	for model in $^; do \
	  cp $$model $(@D)/; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	ls $(@D)/*.v > $@

# chain trace: level, layout, output stem, pending list, the partition's trace
scan_trace = mkdir -p $(dir $(3)); rm -f $(3).chains $(3).shift $(3).log $(3).status; \
  SCAN_LEVEL=$(1) SCAN_LAYOUT=$(2) SCAN_TABLE=$(3).chains SCAN_SHIFT=$(3).shift SCAN_PENDING=$(4) \
  SCAN_PARTITION_TABLE=$(5) \
  timeout $(SCAN_TIMEOUT) laypnr -exit -no_init -threads 1 checks/scan/chains.tcl > $(3).log 2>&1; \
  echo $$? > $(3).status

# shift simulation: level, netlists, traced shifts, pending list, output stem, chain definitions
# The definitions become hierarchical references to their cells, so that a cell out of place shows.
scan_shift = rm -rf $(5).f $(5).log $(5).status $(5)_probes; mkdir -p $(5)_probes; \
  { cat $(SCAN_CHECK_DIR)/cells/models.f; ls $(SCAN_MACROS) $(2) checks/scan/scan_shift_tb.sv; } > $(5).f 2> $(5).log && \
  tclsh checks/scan/probes.tcl $(6) $(5)_probes/scan_probes.svh >> $(5).log 2>&1 && \
  timeout $(SCAN_TIMEOUT) poppy sim -f $(5).f --top scan_shift_tb -nospecify $(SCAN_DEFINE_$(1)) +incdir+$(5)_probes \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) +shift=$(3) +chains=$(6) +pending=$(4) >> $(5).log 2>&1; \
  echo $$? > $(5).status

# planted fault: case, layout, output stem
scan_case = SCAN_LAYOUT=$(2) SCAN_BROKEN_LAYOUT=$(3).odb SCAN_BROKEN_NETLIST=$(3).v SCAN_BROKEN_EXPECTED=$(3).expected \
  timeout $(SCAN_TIMEOUT) laypnr -exit -no_init -threads 1 tests/cases/$(1).tcl > $(3).log 2>&1 \
  || { tail -20 $(3).log; echo "$(1) could not plant its fault in $(2)"; failed=1; }

# A check passes on exit 0 with its closing line and fails on exit 1 with its count of failures.
# Anything else, a missing input or a crash among them, is shown by the log's tail and fails.
scan_ran = grep -q 'scan \(chains\|shift\) [a-z_]*: [0-9]* failed' $(1).log
scan_verdict = if [ "$$(cat $(1).status)" = 0 ] && grep -q '^scan \(chains\|shift\) [a-z_]*: passed' $(1).log; then \
    grep '^scan/\|^  ' $(1).log; echo "$(2): passed"; \
  elif [ "$$(cat $(1).status)" = 1 ] && $(call scan_ran,$(1)); then \
    grep '^scan/\|^  ' $(1).log; echo "$(2): failed"; failed=1; \
  else \
    tail -20 $(1).log; echo "$(2): did not run to its end (exit $$(cat $(1).status))"; failed=1; \
  fi

checks-scan: $(SCAN_CHECK_DIR)/cells/models.f $(HANDOFF_CHAINS_cahow_dmc)
	@failed=0; \
	$(call scan_trace,dmc_channel,$(SCAN_LAYOUT_dmc_channel),$(SCAN_CHECK_DIR)/dmc_channel,signoff/pending,none); \
	$(call scan_verdict,$(SCAN_CHECK_DIR)/dmc_channel,chain check dmc_channel); \
	$(call scan_trace,cahow_dmc,$(SCAN_LAYOUT_cahow_dmc),$(SCAN_CHECK_DIR)/cahow_dmc,signoff/pending,$(SCAN_CHECK_DIR)/dmc_channel.chains); \
	$(call scan_verdict,$(SCAN_CHECK_DIR)/cahow_dmc,chain check cahow_dmc); \
	$(call scan_shift,dmc_channel,$(SCAN_NETLIST_dmc_channel),$(SCAN_CHECK_DIR)/dmc_channel.shift,signoff/pending,$(SCAN_CHECK_DIR)/dmc_channel_shift,$(HANDOFF_CHAINS_dmc_channel)); \
	$(call scan_verdict,$(SCAN_CHECK_DIR)/dmc_channel_shift,shift simulation dmc_channel); \
	$(call scan_shift,cahow_dmc,$(SCAN_NETLIST_dmc_channel) $(SCAN_NETLIST_cahow_dmc),$(SCAN_CHECK_DIR)/cahow_dmc.shift,signoff/pending,$(SCAN_CHECK_DIR)/cahow_dmc_shift,$(HANDOFF_CHAINS_cahow_dmc)); \
	$(call scan_verdict,$(SCAN_CHECK_DIR)/cahow_dmc_shift,shift simulation cahow_dmc); \
	exit $$failed

# A selftest step passes only if its check ran to its end, failed, and failed each key that the
# case names. The cases run without the pending list, so that no listed key can hide a fault.
scan_expect = keys=$$(grep '^$(3) ' $(2) | cut -d' ' -f2-); \
  if [ -z "$$keys" ]; then \
    echo "$(4): the case names no key"; failed=1; \
  elif [ "$$(cat $(1).status)" = 1 ] && $(call scan_ran,$(1)); then \
    for key in $$keys; do \
      if grep -q "^$$key .* FAIL" $(1).log; then echo "$(4): $$key fails, as planted"; \
      else echo "$(4): $$key does not fail"; failed=1; fi; \
    done; \
  else \
    tail -20 $(1).log; echo "$(4): did not fail as planted (exit $$(cat $(1).status))"; failed=1; \
  fi

# the good traces, on which the cases build, must hold complete chains
scan_good = grep -q '^scan/$(2)/chains .* PASS' $(1).log \
  || { tail -20 $(1).log; echo "$(2): the good layout has broken chains, so the cases prove nothing"; failed=1; }

# planted faults of one case at one level, through the chain check and, for a case that writes a
# netlist, the shift simulation: case, level, the level's netlists with the broken one last
scan_planted = $(call scan_case,$(1),$(SCAN_LAYOUT_$(2)),$(SCAN_SELFTEST_DIR)/$(2)_$(1)); \
  $(call scan_trace,$(2),$(SCAN_SELFTEST_DIR)/$(2)_$(1).odb,$(SCAN_SELFTEST_DIR)/$(2)_$(1)_chains,/dev/null,$(SCAN_SELFTEST_DIR)/dmc_channel.chains); \
  $(call scan_expect,$(SCAN_SELFTEST_DIR)/$(2)_$(1)_chains,$(SCAN_SELFTEST_DIR)/$(2)_$(1).expected,chains,$(1): chain check $(2)); \
  if grep -q '^shift ' $(SCAN_SELFTEST_DIR)/$(2)_$(1).expected 2> /dev/null; then \
    $(call scan_shift,$(2),$(3),$(SCAN_SELFTEST_DIR)/$(2).shift,/dev/null,$(SCAN_SELFTEST_DIR)/$(2)_$(1)_shift,$(HANDOFF_CHAINS_$(2))); \
    $(call scan_expect,$(SCAN_SELFTEST_DIR)/$(2)_$(1)_shift,$(SCAN_SELFTEST_DIR)/$(2)_$(1).expected,shift,$(1): shift simulation $(2)); \
  fi

# a bad chain definition, made from the good one, through the shift simulation on the good netlists
scan_bad_chains = tclsh tests/cases/scan/$(1).tcl $(HANDOFF_CHAINS_cahow_dmc) $(SCAN_SELFTEST_DIR)/$(1) \
  > $(SCAN_SELFTEST_DIR)/$(1).log 2>&1 || { cat $(SCAN_SELFTEST_DIR)/$(1).log; echo "$(1) could not write its definitions"; failed=1; }; \
  $(call scan_shift,cahow_dmc,$(SCAN_NETLIST_dmc_channel) $(SCAN_NETLIST_cahow_dmc),$(SCAN_SELFTEST_DIR)/cahow_dmc.shift,/dev/null,$(SCAN_SELFTEST_DIR)/$(1)_shift,$(SCAN_SELFTEST_DIR)/$(1).chains); \
  $(call scan_expect,$(SCAN_SELFTEST_DIR)/$(1)_shift,$(SCAN_SELFTEST_DIR)/$(1).expected,shift,$(1): shift simulation cahow_dmc)

checks-scan-selftest: $(SCAN_CHECK_DIR)/cells/models.f $(HANDOFF_CHAINS_cahow_dmc)
	@rm -rf $(SCAN_SELFTEST_DIR) && mkdir -p $(SCAN_SELFTEST_DIR) && failed=0; \
	$(call scan_trace,dmc_channel,$(SCAN_LAYOUT_dmc_channel),$(SCAN_SELFTEST_DIR)/dmc_channel,/dev/null,none); \
	$(call scan_good,$(SCAN_SELFTEST_DIR)/dmc_channel,dmc_channel); \
	$(call scan_trace,cahow_dmc,$(SCAN_LAYOUT_cahow_dmc),$(SCAN_SELFTEST_DIR)/cahow_dmc,/dev/null,$(SCAN_SELFTEST_DIR)/dmc_channel.chains); \
	$(call scan_good,$(SCAN_SELFTEST_DIR)/cahow_dmc,cahow_dmc); \
	$(call scan_planted,scan_break,dmc_channel,$(SCAN_SELFTEST_DIR)/dmc_channel_scan_break.v); \
	$(call scan_planted,scan_short,dmc_channel,$(SCAN_SELFTEST_DIR)/dmc_channel_scan_short.v); \
	$(call scan_planted,scan_break,cahow_dmc,$(SCAN_NETLIST_dmc_channel) $(SCAN_SELFTEST_DIR)/cahow_dmc_scan_break.v); \
	$(call scan_planted,scan_short,cahow_dmc,$(SCAN_NETLIST_dmc_channel) $(SCAN_SELFTEST_DIR)/cahow_dmc_scan_short.v); \
	$(call scan_planted,scan_top_faults,cahow_dmc,); \
	$(call scan_bad_chains,chains_swap); \
	$(call scan_bad_chains,chains_port); \
	exit $$failed
