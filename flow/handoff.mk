HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS = flow/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture mbist
HANDOFF_THREADS = 1
HANDOFF_KIT_CORNER_slow = SS
HANDOFF_KIT_CORNER_typical = TT
HANDOFF_KIT_CORNER_fast = FF

# the views come from the routed layout of each level
HANDOFF_LAYOUT_cahow_dmc ?= cahow_dmc
HANDOFF_LAYOUT_dmc_channel ?= dmc_channel
handoff_results = build/pnr/$(HANDOFF_LAYOUT_$(1))/results/asap7/$(1)/base
HANDOFF_PARTITION_VIEWS = $(patsubst build/pnr/dmc_channel/%,build/pnr/$(HANDOFF_LAYOUT_dmc_channel)/%,$(PARTITION_VIEWS))

# The views read the routed build as it stands. Its files are hashed here rather than named as
# prerequisites, so that the hand-off never starts the flow's own rules and never rebuilds a level.
HANDOFF_ROUTED = $(foreach level,$(PNR_LEVELS),$(addprefix $(call handoff_results,$(level))/6_final.,odb spef v)) \
  build/pnr/$(HANDOFF_LAYOUT_cahow_dmc)/final.gds $(HANDOFF_PARTITION_VIEWS)

define handoff_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new || { rm -f $@.new; echo "no routed build: make all first"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one single-threaded session of the router's shell on a level's routed results
handoff_run = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/route.mk WORK_HOME=$(CURDIR)/build/pnr/$(HANDOFF_LAYOUT_$(1)) \
  PROJECT_DIR=$(CURDIR) SYNTH_NETLIST_FILES=$(CURDIR)/$($(1)_NETLIST) \
  PARTITION_DIR=$(CURDIR)/build/pnr/$(HANDOFF_LAYOUT_dmc_channel) NUM_CORES=$(HANDOFF_THREADS) run \
  HANDOFF_SCRIPTS=$(CURDIR)/$(HANDOFF_SCRIPTS) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
  HANDOFF_WORK=$(CURDIR)/$(HANDOFF_WORK) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_SCRIPTS)/$(2).tcl \
  LOG_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs RUN_LOG_NAME_STEM=handoff_$(3)

# the top's flow reads no typical corner, so the hand-off names its libraries
handoff_typical = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(PARTITION_DIR)/dmc_channel_typical.lib'

# a check passes only where its session wrote a verdict whose first line is pass
handoff_verdict = test "$$(head -1 $(1) 2>/dev/null)" = pass

HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/cahow_dmc_$(corner).lib)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/cahow_dmc_$(mode)_$(corner).sdc))
HANDOFF_NETLISTS = $(foreach level,$(PNR_LEVELS),$(HANDOFF_DIR)/netlist/$(level).v $(HANDOFF_DIR)/netlist/$(level)_supply.v)
HANDOFF_VIEWS = $(HANDOFF_DIR)/gds/cahow_dmc.gds $(HANDOFF_DIR)/lef/cahow_dmc.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
  $(HANDOFF_NETLISTS) $(foreach level,$(PNR_LEVELS),$(HANDOFF_DIR)/spef/$(level).spef)
HANDOFF_CHECKS = $(HANDOFF_WORK)/lef.passed \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).passed) \
  $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_WORK)/sdc_$(patsubst cahow_dmc_%.sdc,%,$(notdir $(sdc))).passed)

.PHONY: handoff handoff-views handoff-check handoff-selftest

# The contents list is written from the verdicts, so that it is there, with them, even where a check fails.
handoff: handoff-views $(HANDOFF_DIR)/README.txt handoff-check
	$(MAKE) handoff-chains handoff-bist SCAN_LAYOUT_cahow_dmc=$(call handoff_results,cahow_dmc)/6_final.odb \
	  SCAN_LAYOUT_dmc_channel=$(call handoff_results,dmc_channel)/6_final.odb \
	  NETSIM_TOP_NETLIST=$(call handoff_results,cahow_dmc)/6_final.v \
	  NETSIM_CHANNEL_NETLIST=$(call handoff_results,dmc_channel)/6_final.v

handoff-views: $(HANDOFF_VIEWS)

handoff-check: $(HANDOFF_CHECKS)

# stamps
$(HANDOFF_WORK)/stamps/routed: FORCE
	$(call handoff_stamp,$(HANDOFF_ROUTED))

$(HANDOFF_WORK)/stamps/views: $(HANDOFF_WORK)/stamps/routed constraints/cahow_dmc/views.sdc \
  $(HANDOFF_SCRIPTS)/views.tcl FORCE
	$(handoff_stamp)

$(HANDOFF_WORK)/stamps/abstract: $(HANDOFF_WORK)/stamps/routed $(HANDOFF_SCRIPTS)/abstract.tcl FORCE
	$(handoff_stamp)

$(foreach mode,$(HANDOFF_MODES),$(eval \
$(HANDOFF_WORK)/stamps/sdc_$(mode): $(HANDOFF_WORK)/stamps/routed constraints/cahow_dmc/$(mode).sdc \
  $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/port_slack.tcl FORCE ; $$(handoff_stamp)))

# layout: the top's final GDS, which already holds the routed partitions
$(HANDOFF_DIR)/gds/cahow_dmc.gds: $(HANDOFF_WORK)/stamps/routed $(HANDOFF_SCRIPTS)/gds_cells.py
	@mkdir -p $(@D)
	cp build/pnr/$(HANDOFF_LAYOUT_cahow_dmc)/final.gds $@
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_cells.py $@ > $(HANDOFF_WORK)/gds_cells.txt

# abstract and netlists of the top, netlists of the partition
$(HANDOFF_DIR)/lef/cahow_dmc.lef $(HANDOFF_DIR)/netlist/cahow_dmc.v $(HANDOFF_DIR)/netlist/cahow_dmc_supply.v &: \
  $(HANDOFF_WORK)/stamps/abstract
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist $(HANDOFF_WORK)
	$(call handoff_run,cahow_dmc,abstract,abstract) HANDOFF_LEF=$(CURDIR)/$(HANDOFF_DIR)/lef/cahow_dmc.lef > /dev/null

$(HANDOFF_DIR)/netlist/dmc_channel.v $(HANDOFF_DIR)/netlist/dmc_channel_supply.v &: $(HANDOFF_WORK)/stamps/abstract
	@mkdir -p $(HANDOFF_DIR)/netlist
	$(call handoff_run,dmc_channel,abstract,abstract) > /dev/null

# Parasitics: the kit has one set of extraction rules, so each level has one SPEF for every corner.
$(HANDOFF_DIR)/spef/%.spef: $(HANDOFF_WORK)/stamps/routed
	@mkdir -p $(@D)
	cp $(call handoff_results,$*)/6_final.spef $@

# timing models, one session a corner, so that no model takes another corner's delays
$(HANDOFF_DIR)/lib/cahow_dmc_%.lib: $(HANDOFF_WORK)/stamps/views
	@mkdir -p $(@D)
	$(call handoff_run,cahow_dmc,views,views_$*) CORNERS=$* $(handoff_typical) \
	  VIEWS_SDC_FILE=$(CURDIR)/constraints/cahow_dmc/views.sdc HANDOFF_DIR=$(CURDIR)/$(@D) > /dev/null

# constraints by mode and corner, with the budgets resolved at the clock ports
define handoff_sdc_rules
$(HANDOFF_DIR)/sdc/cahow_dmc_$(1)_$(2).sdc: $(HANDOFF_WORK)/stamps/sdc_$(1)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$$(call handoff_run,cahow_dmc,sdc,sdc_$(1)_$(2)) CORNERS=$(2) $$(handoff_typical) MODE=$(1) \
	  MODE_SDC_FILE=$(CURDIR)/constraints/cahow_dmc/$(1).sdc > /dev/null

$(HANDOFF_WORK)/sdc_$(1)_$(2).verdict: $(HANDOFF_DIR)/sdc/cahow_dmc_$(1)_$(2).sdc $(HANDOFF_SCRIPTS)/sdc_check.tcl
	$$(call handoff_run,cahow_dmc,sdc_check,sdc_check_$(1)_$(2)) CORNERS=$(2) $$(handoff_typical) MODE=$(1) \
	  CHECK_SDC_FILE=$(CURDIR)/$$< CHECK_VERDICT=$(CURDIR)/$$@ > /dev/null
	@test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rules,$(mode),$(corner)))))

# checks: each writes a verdict, and passes where its first line is pass
$(HANDOFF_WORK)/%.passed: $(HANDOFF_WORK)/%.verdict
	@echo "$*: $$(head -1 $<)"
	@$(call handoff_verdict,$<)
	@touch $@

$(HANDOFF_WORK)/lef.verdict: $(HANDOFF_DIR)/lef/cahow_dmc.lef $(HANDOFF_SCRIPTS)/lef_check.tcl
	$(call handoff_run,cahow_dmc,lef_check,lef_check) CHECK_LEF_FILE=$(CURDIR)/$< CHECK_VERDICT=$(CURDIR)/$@ > /dev/null
	@test -s $@

# The model is timed in OpenSTA with the func constraints of its corner, against the slack that the
# same constraints give on the routed layout in the constraint check.
handoff_model_check = HANDOFF_SCRIPTS=$(HANDOFF_SCRIPTS) HANDOFF_WORK=$(HANDOFF_WORK) CORNER=$(1) \
  KIT_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM KIT_CORNER=$(HANDOFF_KIT_CORNER_$(1)) \
  MODEL_LIB_FILE=$(2) CHECK_SDC_FILE=$(HANDOFF_DIR)/sdc/cahow_dmc_func_$(1).sdc \
  REFERENCE_SLACK=$(HANDOFF_WORK)/func_$(1).check.slack CHECK_VERDICT=$(3) \
  sta -no_splash -exit $(HANDOFF_SCRIPTS)/model_check.tcl > $(basename $(3)).log 2>&1

$(HANDOFF_WORK)/model_%.verdict: $(HANDOFF_DIR)/lib/cahow_dmc_%.lib $(HANDOFF_WORK)/sdc_func_%.verdict \
  $(HANDOFF_SCRIPTS)/model_check.tcl $(HANDOFF_SCRIPTS)/port_slack.tcl
	-$(call handoff_model_check,$*,$<,$@)
	@test -s $@

# contents
$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS:.passed=.verdict) $(HANDOFF_SCRIPTS)/readme.tcl
	tclsh $(HANDOFF_SCRIPTS)/readme.tcl $(HANDOFF_DIR) $(HANDOFF_WORK) > $@

# Each check on its bad inputs from tests/cases/handoff, which derive a faulty copy of a good view.
# The self-test passes only where the check ran, wrote its verdict and found the fault.
HANDOFF_CASES = $(basename $(notdir $(wildcard tests/cases/handoff/*.tcl)))
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest

handoff-selftest: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_SELFTEST)/$(case).failed)

handoff_found_fault = test "$$(head -1 $(1) 2>/dev/null)" = fail || { echo "$(1): the fault was not found"; exit 1; }

$(HANDOFF_SELFTEST)/lef_%.failed: tests/cases/handoff/lef_%.tcl $(HANDOFF_WORK)/lef.verdict FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/lef_$*.verdict
	tclsh $< $(HANDOFF_DIR)/lef/cahow_dmc.lef $(@D)/lef_$*.lef
	-$(call handoff_run,cahow_dmc,lef_check,selftest_lef_$*) CHECK_LEF_FILE=$(CURDIR)/$(@D)/lef_$*.lef \
	  CHECK_VERDICT=$(CURDIR)/$(@D)/lef_$*.verdict > /dev/null
	@$(call handoff_found_fault,$(@D)/lef_$*.verdict)
	@sed -n 2,4p $(@D)/lef_$*.verdict
	@touch $@

$(HANDOFF_SELFTEST)/model_%.failed: tests/cases/handoff/model_%.tcl $(HANDOFF_WORK)/model_slow.verdict FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/model_$*.verdict
	tclsh $< $(HANDOFF_DIR)/lib/cahow_dmc_slow.lib $(@D)/model_$*.lib
	-$(call handoff_model_check,slow,$(@D)/model_$*.lib,$(@D)/model_$*.verdict)
	@$(call handoff_found_fault,$(@D)/model_$*.verdict)
	@! cmp -s $(HANDOFF_WORK)/model_slow.verdict $(@D)/model_$*.verdict || { echo "the verdict is the good model's"; exit 1; }
	@tail -n +2 $(@D)/model_$*.verdict | grep -v '^  ' | tail -4
	@touch $@

$(HANDOFF_SELFTEST)/sdc_%.failed: tests/cases/handoff/sdc_%.tcl $(HANDOFF_WORK)/sdc_func_slow.verdict FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/sdc_$*.verdict
	tclsh $< $(HANDOFF_DIR)/sdc/cahow_dmc_func_slow.sdc $(@D)/sdc_$*.sdc
	cp $(HANDOFF_WORK)/func_slow.slack $(@D)/func_slow.slack
	-$(call handoff_run,cahow_dmc,sdc_check,selftest_sdc_$*) CORNERS=slow MODE=func \
	  HANDOFF_WORK=$(CURDIR)/$(@D) CHECK_SDC_FILE=$(CURDIR)/$(@D)/sdc_$*.sdc \
	  CHECK_VERDICT=$(CURDIR)/$(@D)/sdc_$*.verdict > /dev/null
	@$(call handoff_found_fault,$(@D)/sdc_$*.verdict)
	@sed -n 2,4p $(@D)/sdc_$*.verdict
	@touch $@
