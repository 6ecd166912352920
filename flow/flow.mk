include tools/pnr.mk

PNR_THREADS ?= 8
PNR_LEVELS = dmc_channel cahow_dmc
dmc_channel_NETLIST ?= build/syn/dmc_channel/synth.v
cahow_dmc_NETLIST ?= build/syn/cahow_dmc/synth.v

# the partition's abstract, which the top reads as a hardened block
PARTITION_VIEWS = build/pnr/dmc_channel/dmc_channel.lef \
  build/pnr/dmc_channel/dmc_channel_slow.lib \
  build/pnr/dmc_channel/dmc_channel_fast.lib \
  build/pnr/dmc_channel/dmc_channel_typical.lib

dmc_channel_INPUTS = constraints/dmc_channel/flow.sdc constraints/dmc_channel/views.sdc
cahow_dmc_INPUTS = constraints/cahow_dmc/flow.sdc $(PARTITION_VIEWS)

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(or $(2),config).mk \
  WORK_HOME=$(CURDIR)/build/pnr/$(1) \
  PROJECT_DIR=$(CURDIR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$($(1)_NETLIST) \
  NUM_CORES=$(PNR_THREADS)

# Each stage has a stamp that holds the hashes of its inputs and of the stage before it. A stamp is
# rewritten only when that content changes, so a stage is redone on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
.DELETE_ON_ERROR:

define level_rules
$(1)_STAMPS = build/pnr/$(1)/stamps
$(1)_RESULTS = build/pnr/$(1)/results/asap7/$(1)/base

.PHONY: place-$(1)
place-$(1): build/pnr/$(1)/floorplan.passed build/pnr/$(1)/placement.png

$$($(1)_STAMPS)/synth: $$($(1)_NETLIST) $$($(1)_INPUTS) flow/$(1)/config.mk tools/pnr.mk FORCE
	$$(stamp)

$$($(1)_STAMPS)/floorplan: $$($(1)_STAMPS)/synth flow/scan_swap.tcl flow/$(1)/pins.tcl FORCE
	$$(stamp)

$$($(1)_STAMPS)/macro: $$($(1)_STAMPS)/floorplan flow/$(1)/macro_place.tcl $(wildcard flow/$(1)/regions.tcl) FORCE
	$$(stamp)

$$($(1)_STAMPS)/tapcell: $$($(1)_STAMPS)/macro flow/tapcell.tcl FORCE
	$$(stamp)

$$($(1)_STAMPS)/pdn: $$($(1)_STAMPS)/tapcell flow/$(1)/pdn.tcl FORCE
	$$(stamp)

$$($(1)_STAMPS)/place: $$($(1)_STAMPS)/pdn $(wildcard flow/$(1)/release_regions.tcl) flow/spares.tcl FORCE
	$$(stamp)

$$($(1)_STAMPS)/report: $$($(1)_STAMPS)/place flow/place_report.tcl FORCE
	$$(stamp)

$$($(1)_STAMPS)/picture: $$($(1)_STAMPS)/report flow/picture.tcl FORCE
	$$(stamp)

$$($(1)_STAMPS)/check: $$($(1)_STAMPS)/report flow/check_floorplan.tcl flow/scan_area.tcl signoff/pending FORCE
	$$(stamp)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/synth
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth

$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_STAMPS)/floorplan $$($(1)_RESULTS)/1_synth.odb
	$$(call orfs,$(1)) do-2_1_floorplan

$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_STAMPS)/macro $$($(1)_RESULTS)/2_1_floorplan.odb
	$$(call orfs,$(1)) do-2_2_floorplan_macro

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_STAMPS)/tapcell $$($(1)_RESULTS)/2_2_floorplan_macro.odb
	$$(call orfs,$(1)) do-2_3_floorplan_tapcell

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/pdn $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb
	$$(call orfs,$(1)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place $$($(1)_RESULTS)/2_floorplan.odb
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

build/pnr/$(1)/placed.def build/pnr/$(1)/placed.v &: $$($(1)_STAMPS)/report $$($(1)_RESULTS)/3_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report

build/pnr/$(1)/placement.png: $$($(1)_STAMPS)/picture build/pnr/$(1)/placed.def
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) run OPENROAD_EXE=$$(shell command -v openroad) \
	  PICTURE_STAGE=placed RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture

build/pnr/$(1)/floorplan.passed: $$($(1)_STAMPS)/check build/pnr/$(1)/placed.def
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	touch $$@
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call level_rules,$(level))))

# The top's floorplan check on its placement with the tracker's valid flops moved, once into the
# middle channel, where their item must fail, and once into the spine, where it must pass. The
# pending list is left out, so that an item listed as open still fails.
FLOORPLAN_SELFTEST_DIR = build/pnr/cahow_dmc/selftest

.PHONY: floorplan-selftest
floorplan-selftest: build/pnr/cahow_dmc/placed.def
	@rm -rf $(FLOORPLAN_SELFTEST_DIR) && mkdir -p $(FLOORPLAN_SELFTEST_DIR)
	@for case in valid_channel valid_spine; do \
	  tclsh tests/cases/floorplan/$$case.tcl $< $(FLOORPLAN_SELFTEST_DIR)/$$case.def || exit 1; \
	  $(call orfs,cahow_dmc) run CHECK_DEF=$(CURDIR)/$(FLOORPLAN_SELFTEST_DIR)/$$case.def CHECK_PENDING=/dev/null \
	    RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$$case \
	    > $(FLOORPLAN_SELFTEST_DIR)/$$case.log 2>&1; \
	done; \
	status=0; \
	for expected in "valid_channel FAIL" "valid_spine pass"; do \
	  set -- $$expected; \
	  line=$$(grep -E '^(pass|FAIL|OPEN)  u_tracker\.g_ram\*valid\* ' $(FLOORPLAN_SELFTEST_DIR)/$$1.log); \
	  echo "$$1: $${line:-no line for the item}"; \
	  case "$$line" in "$$2  "*) ;; *) echo "$$1: expected $$2"; status=1;; esac; \
	done; \
	exit $$status

# partition outline from the synthesized area
.PHONY: outline-dmc_channel
outline-dmc_channel: build/pnr/dmc_channel/results/asap7/dmc_channel/base/1_synth.odb
	$(call orfs,dmc_channel) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline

# layout from placement to GDS, with the settings of route.mk on top of the placement's
ROUTE_SCRIPTS = flow/pre_cts.tcl flow/post_cts.tcl
dmc_channel_ROUTE_SCRIPTS = flow/scan_stitch.tcl
cahow_dmc_ROUTE_SCRIPTS = flow/scan_stitch_top.tcl flow/cahow_dmc/pre_cts.tcl flow/port_buffers.tcl
dmc_channel_FINAL_INPUTS =
cahow_dmc_FINAL_INPUTS = flow/mesh_rc.tcl build/pnr/dmc_channel/final.gds

# The top's routed layout gets a scripted ECO as a stage of its own, between detailed routing with
# fill and the final step, so that a change to the script reruns that stage alone.
cahow_dmc_ECO = flow/eco.tcl

define route_rules
$$($(1)_STAMPS)/cts: $$($(1)_STAMPS)/place flow/$(1)/route.mk $(ROUTE_SCRIPTS) $$($(1)_ROUTE_SCRIPTS) FORCE
	$$(stamp)

$$($(1)_STAMPS)/final: $$($(1)_STAMPS)/cts flow/route_report.tcl $$($(1)_FINAL_INPUTS) FORCE
	$$(stamp)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts $$($(1)_RESULTS)/3_place.odb
	$$(call orfs,$(1),route) do-4_1_cts do-4_cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$$(call orfs,$(1),route) do-5_1_grt

ifeq ($$($(1)_ECO),)
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(1),route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
else
$$($(1)_STAMPS)/eco: $$($(1)_STAMPS)/cts $$($(1)_ECO) FORCE
	$$(stamp)

$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(1),route) do-5_2_route do-5_3_fillcell

$$($(1)_RESULTS)/5_route.odb: $$($(1)_STAMPS)/eco $$($(1)_RESULTS)/5_3_fillcell.odb
	$$(call orfs,$(1),route) run RUN_SCRIPT=$(CURDIR)/$$($(1)_ECO) RUN_LOG_NAME_STEM=5_4_eco
	cp $$($(1)_RESULTS)/5_4_eco.odb $$@
	$$(call orfs,$(1),route) do-5_route.sdc
endif

$$($(1)_RESULTS)/6_final.odb: $$($(1)_STAMPS)/final $$($(1)_RESULTS)/5_route.odb
	$$(call orfs,$(1),route) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# the DEF as written before extraction, which drops the router's patches
build/pnr/$(1)/final.def: $$($(1)_RESULTS)/6_final.odb
	cp $$($(1)_RESULTS)/6_final.def $$@

build/pnr/$(1)/final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(call orfs,$(1),route) do-gds
	cp $$($(1)_RESULTS)/6_final.gds $$@

build/pnr/$(1)/routed.png: $$($(1)_STAMPS)/picture build/pnr/$(1)/final.def
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1),route) run OPENROAD_EXE=$$(shell command -v openroad) \
	  PICTURE_STAGE=final RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_routed

.PHONY: route-$(1)
route-$(1): build/pnr/$(1)/final.def build/pnr/$(1)/final.gds build/pnr/$(1)/routed.png
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call route_rules,$(level))))

route-dmc_channel: $(PARTITION_VIEWS)

# the top's west edge: free tracks and crossing wires of each entry, and the west ports whose wires
# leave their box, at global route or, with WEST_ENTRY_STAGE=6_final, on the routed layout
WEST_ENTRY_STAGE ?= 5_1_grt

.PHONY: west-entry
west-entry: $(cahow_dmc_RESULTS)/$(WEST_ENTRY_STAGE).odb
	$(call orfs,cahow_dmc,route) run WEST_ENTRY_STAGE=$(WEST_ENTRY_STAGE) \
	  RUN_SCRIPT=$(CURDIR)/flow/west_entry.tcl RUN_LOG_NAME_STEM=west_entry_$(WEST_ENTRY_STAGE)

# partition views from the routed layout, one session a corner, so that no view takes another corner's delays
build/pnr/dmc_channel/stamps/views: build/pnr/dmc_channel/stamps/final flow/abstract.tcl FORCE
	$(stamp)

$(PARTITION_VIEWS) &: build/pnr/dmc_channel/stamps/views $(dmc_channel_RESULTS)/6_final.odb
	for corner in slow fast typical; do \
	  $(call orfs,dmc_channel,route) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

.PHONY: views-dmc_channel
views-dmc_channel: $(PARTITION_VIEWS)
