# Release 1.2 is a metal-only ECO on the routed databases of release 1.1, which the rules of
# flow/flow.mk still build unchanged. Each level's ECO runs in a work folder of its own, from a
# copy of that level's final database, and ends with the flow's own final report and GDS.
ECO_LEVELS = dmc_channel cahow_dmc

# the partition's ECO is the gate patch of the owner's fit fix, from ten spare gates
dmc_channel_ECO_SETTINGS = ECO_SPARE_GATES=10

# the top's ECO cuts the dead scan-input buffer chains, each from its live net
cahow_dmc_ECO_SETTINGS = ECO_DEAD_CHAINS=40

# the partition whose views and GDS the top's ECO layout takes: the partition's ECO layout
ECO_PARTITION_DIR ?= build/pnr/dmc_channel_eco
ECO_PARTITION_VIEWS = $(patsubst build/pnr/dmc_channel/%,$(ECO_PARTITION_DIR)/%,$(PARTITION_VIEWS))

# a top's ECO is redone when its partition's views change
cahow_dmc_ECO_INPUTS = $(ECO_PARTITION_VIEWS)

eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/route.mk \
  WORK_HOME=$(CURDIR)/build/pnr/$(1)_eco \
  PROJECT_DIR=$(CURDIR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$($(1)_NETLIST) \
  PARTITION_DIR=$(CURDIR)/$(ECO_PARTITION_DIR) \
  NUM_CORES=$(PNR_THREADS) $($(1)_ECO_SETTINGS)

define eco_rules
$(1)_ECO_RESULTS = build/pnr/$(1)_eco/results/asap7/$(1)/base

build/pnr/$(1)_eco/stamps/eco: $$($(1)_RESULTS)/6_final.odb eco/$(1).tcl eco/common.tcl eco/eco.mk $$($(1)_ECO_INPUTS) FORCE
	$$(stamp)

$$($(1)_ECO_RESULTS)/eco_start.odb: $$($(1)_RESULTS)/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/eco_start.sdc
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/5_route.sdc

$$($(1)_ECO_RESULTS)/6_1_fill.odb: build/pnr/$(1)_eco/stamps/eco $$($(1)_ECO_RESULTS)/eco_start.odb
	$$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $$($(1)_ECO_RESULTS)/eco_start.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc

$$($(1)_ECO_RESULTS)/6_final.odb: $$($(1)_ECO_RESULTS)/6_1_fill.odb
	$$(call eco_orfs,$(1)) do-6_final.sdc do-6_report

build/pnr/$(1)_eco/final.def: $$($(1)_ECO_RESULTS)/6_final.odb
	cp $$($(1)_ECO_RESULTS)/6_final.def $$@

build/pnr/$(1)_eco/final.gds: $$($(1)_ECO_RESULTS)/6_final.odb
	$$(call eco_orfs,$(1)) do-gds
	cp $$($(1)_ECO_RESULTS)/6_final.gds $$@

build/pnr/$(1)_eco/routed.png: build/pnr/$(1)_eco/final.def
	QT_QPA_PLATFORM=offscreen $$(call eco_orfs,$(1)) run OPENROAD_EXE=$$(shell command -v openroad) \
	  PICTURE_STAGE=final RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_routed

.PHONY: eco-$(1)
eco-$(1): build/pnr/$(1)_eco/final.def build/pnr/$(1)_eco/final.gds build/pnr/$(1)_eco/routed.png
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# the partition's views from its ECO layout, one session a corner, as flow/flow.mk writes them for
# the partition of release 1.1; the pins and the abstract do not change, so the LEF must equal that
# of release 1.1 byte for byte
build/pnr/dmc_channel_eco/stamps/views: $(dmc_channel_ECO_RESULTS)/6_final.odb flow/abstract.tcl FORCE
	$(stamp)

ifeq ($(ECO_PARTITION_DIR),build/pnr/dmc_channel_eco)
$(ECO_PARTITION_VIEWS) &: build/pnr/dmc_channel_eco/stamps/views build/pnr/dmc_channel/dmc_channel.lef
	for corner in slow fast typical; do \
	  $(call eco_orfs,dmc_channel) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	cmp build/pnr/dmc_channel/dmc_channel.lef $(ECO_PARTITION_DIR)/dmc_channel.lef
endif

.PHONY: views-dmc_channel_eco
views-dmc_channel_eco: $(ECO_PARTITION_VIEWS)

# the west ports' wires on the top's ECO layout
.PHONY: west-entry-eco
west-entry-eco: $(cahow_dmc_ECO_RESULTS)/6_final.odb
	$(call eco_orfs,cahow_dmc) run WEST_ENTRY_STAGE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/west_entry.tcl RUN_LOG_NAME_STEM=west_entry_6_final

# the project's own checks on the ECO layouts, each in a folder of its own
ECO_CHECKS_DIR = build/checks-eco
ECO_CHECK_SETTINGS = \
  CHECK_TOP_RESULTS=$(cahow_dmc_ECO_RESULTS) \
  CHECK_PARTITION_RESULTS=$(dmc_channel_ECO_RESULTS) \
  SCAN_LAYOUT_dmc_channel=$(dmc_channel_ECO_RESULTS)/6_final.odb \
  SCAN_NETLIST_dmc_channel=$(dmc_channel_ECO_RESULTS)/6_final.v \
  NETSIM_CHANNEL_NETLIST=$(dmc_channel_ECO_RESULTS)/6_final.v \
  CHECK_DESIGN=$(FIT_DIR)/cahow_dmc.json \
  CHECK_SIGNOFF_CONFIG=signoff/cahow_dmc_eco.toml \
  CHECKS_TIMING_DIR=$(ECO_CHECKS_DIR)/timing \
  SCAN_CHECK_DIR=$(ECO_CHECKS_DIR)/scan \
  SCAN_LAYOUT_cahow_dmc=$(cahow_dmc_ECO_RESULTS)/6_final.odb \
  SCAN_NETLIST_cahow_dmc=$(cahow_dmc_ECO_RESULTS)/6_final.v \
  HANDOFF_CHAINS_DIR=$(ECO_CHECKS_DIR)/chains \
  NETSIM_OUT=$(ECO_CHECKS_DIR)/netsim \
  NETSIM_TOP_NETLIST=$(cahow_dmc_ECO_RESULTS)/6_final.v \
  HANDOFF_BIST_DIR=$(ECO_CHECKS_DIR)/bist

.PHONY: checks-eco
checks-eco:
	$(MAKE) checks $(ECO_CHECK_SETTINGS)

# the south-west corner of the top before and after its ECO, with the rerouted nets highlighted
ECO_PICTURE_AREA = 0 0 100 60
ECO_PICTURE_NETS = scan_in* scan_in_buffered_* net12397 net12912
ECO_PICTURE_TIES = net6603

.PHONY: eco-pictures
eco-pictures: build/pnr/cahow_dmc_eco/final.def
	@mkdir -p build/pnr/cahow_dmc_eco/pictures
	for layout in cahow_dmc cahow_dmc_eco; do \
	  QT_QPA_PLATFORM=offscreen $(call eco_orfs,cahow_dmc) run OPENROAD_EXE=$$(command -v openroad) \
	    PICTURE_DEF=$(CURDIR)/build/pnr/$$layout/final.def PICTURE_AREA='$(ECO_PICTURE_AREA)' \
	    PICTURE_NETS='$(ECO_PICTURE_NETS)' PICTURE_TIES='$(ECO_PICTURE_TIES)' PICTURE_FILE=$(CURDIR)/build/pnr/cahow_dmc_eco/pictures/$$layout.png \
	    RUN_SCRIPT=$(CURDIR)/eco/picture.tcl RUN_LOG_NAME_STEM=picture_$$layout || exit 1; \
	done

# The owner's fit fix at gate level. The patched RTL is a copy of rtl/ with eco/dmc_channel_fit.patch,
# its synthesis gives the stages that guide the proof, and the partition's ECO netlist must prove
# equal to it. The same proof must fail on the routed partition of release 1.1, which lacks the fix.
FIT_DIR = build/eco-fit
FIT_RTL = $(FIT_DIR)/rtl/dmc_pkg.sv $(filter-out $(FIT_DIR)/rtl/dmc_pkg.sv,$(patsubst rtl/%,$(FIT_DIR)/rtl/%,$(SYNTH_RTL)))
FIT_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(FIT_DIR)/syn SYNTH_RTL='$(FIT_RTL)'

$(FIT_DIR)/rtl.sha256: FORCE
	$(call content_stamp,sha256sum $(SYNTH_RTL) eco/dmc_channel_fit.patch)

$(FIT_DIR)/rtl/dmc_scheduler.sv: $(FIT_DIR)/rtl.sha256
	rm -rf $(FIT_DIR)/rtl && cp -r rtl $(FIT_DIR)/rtl
	patch -s -d $(FIT_DIR) -p1 < eco/dmc_channel_fit.patch

.PHONY: synth-fit eq-eco-dmc_channel eq-eco-selftest fit-proof fit-proof-selftest

# The testbench of the ECO configurations is tb/ with the checks that answer the patched RTL's
# mutant survivors, a patch in eco/ applied to a copy.
$(FIT_DIR)/tb.sha256: FORCE
	$(call content_stamp,sha256sum tb/* eco/dmc_bench.patch)

$(FIT_DIR)/tb/dmc_test.sv: $(FIT_DIR)/tb.sha256
	rm -rf $(FIT_DIR)/tb && cp -r tb $(FIT_DIR)/tb
	patch -s -d $(FIT_DIR) -p1 < eco/dmc_bench.patch

# the levels' design files for sign-off, with their sources and bench taken from the patched copies
$(FIT_DIR)/%.json: designs/%.json $(FIT_DIR)/rtl/dmc_scheduler.sv $(FIT_DIR)/tb/dmc_test.sv
	sed -e 's|"rtl/|"$(FIT_DIR)/rtl/|' -e 's|"tb/|"$(FIT_DIR)/tb/|' $< > $@
	grep -q '"$(FIT_DIR)/rtl/dmc_scheduler.sv"' $@
	grep -q '"$(FIT_DIR)/tb/dmc_test.sv"' $@

synth-fit: $(FIT_DIR)/rtl/dmc_scheduler.sv $(FIT_DIR)/dmc_channel.json $(FIT_DIR)/cahow_dmc.json
	$(FIT_MAKE) $(FIT_DIR)/syn/dmc_channel/synth.v

eq-eco-dmc_channel: $(dmc_channel_ECO_RESULTS)/6_final.odb synth-fit
	$(FIT_MAKE) fit-proof FIT_NETLIST=$(dmc_channel_ECO_RESULTS)/6_final.v FIT_PROOF=$(FIT_DIR)/eq

eq-eco-selftest: $(dmc_channel_RESULTS)/6_final.odb synth-fit
	$(FIT_MAKE) fit-proof-selftest FIT_NETLIST=$(dmc_channel_RESULTS)/6_final.v FIT_PROOF=$(FIT_DIR)/eq-selftest

fit-proof:
	$(call eq_prove,$(FIT_PROOF),$(FIT_NETLIST),dmc_channel)
	test "$$(cat $(FIT_PROOF)/exit)" = 0 || { tail -5 $(FIT_PROOF)/eqcheck.log; exit 1; }
	grep -h 'Verdict' $(FIT_PROOF)/eqcheck.log | tee $(FIT_PROOF)/verdict.txt

# only exit 1 passes, since no answer or a refused job says nothing about the proof
fit-proof-selftest:
	$(call eq_prove,$(FIT_PROOF),$(FIT_NETLIST),dmc_channel)
	grep -h 'Verdict' $(FIT_PROOF)/eqcheck.log
	test "$$(cat $(FIT_PROOF)/exit)" = 1

# the worst setup and hold slack through each gate of the partition's patch, at SS and FF
.PHONY: eco-paths-dmc_channel
eco-paths-dmc_channel: $(dmc_channel_ECO_RESULTS)/6_final.odb
	$(call eco_orfs,dmc_channel) run RUN_SCRIPT=$(CURDIR)/eco/fit_paths.tcl RUN_LOG_NAME_STEM=eco_paths
	cat build/pnr/dmc_channel_eco/reports/asap7/dmc_channel/base/eco_paths.txt

# the east side of the partition's ECO layout, with the nets that the patch drives highlighted
FIT_PICTURE_AREA = 55 15 90.6 100
FIT_PICTURE_NETS = eco_*

.PHONY: eco-picture-dmc_channel
eco-picture-dmc_channel: build/pnr/dmc_channel_eco/final.def
	@mkdir -p build/pnr/dmc_channel_eco/pictures
	QT_QPA_PLATFORM=offscreen $(call eco_orfs,dmc_channel) run OPENROAD_EXE=$$(command -v openroad) \
	  PICTURE_DEF=$(CURDIR)/build/pnr/dmc_channel_eco/final.def PICTURE_AREA='$(FIT_PICTURE_AREA)' \
	  PICTURE_NETS='$(FIT_PICTURE_NETS)' PICTURE_TIES='' PICTURE_WIDTH=500 \
	  PICTURE_FILE=$(CURDIR)/build/pnr/dmc_channel_eco/pictures/dmc_channel_fit.png \
	  RUN_SCRIPT=$(CURDIR)/eco/picture.tcl RUN_LOG_NAME_STEM=picture_fit

# the partition's timing views from its ECO layout against those of release 1.1, corner by corner
.PHONY: views-compare-dmc_channel views-compare-selftest
views-compare-dmc_channel: $(ECO_PARTITION_VIEWS) $(PARTITION_VIEWS)
	for corner in slow fast typical; do \
	  echo "$$corner:"; python3 eco/views_compare.py build/pnr/dmc_channel/dmc_channel_$$corner.lib \
	    $(ECO_PARTITION_DIR)/dmc_channel_$$corner.lib || exit 1; \
	done

# a view with one pin renamed cannot be compared, and the comparison must say so and fail
views-compare-selftest: $(PARTITION_VIEWS)
	@mkdir -p build/eco-fit/views-selftest
	sed '0,/pin("cpl_event\[22\]")/s//pin("cpl_event_renamed")/' build/pnr/dmc_channel/dmc_channel_slow.lib \
	  > build/eco-fit/views-selftest/renamed.lib
	grep -q 'pin("cpl_event_renamed")' build/eco-fit/views-selftest/renamed.lib
	! python3 eco/views_compare.py build/pnr/dmc_channel/dmc_channel_slow.lib build/eco-fit/views-selftest/renamed.lib
