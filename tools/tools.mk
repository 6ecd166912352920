SYNTH_DIR := build/syn
SYNTH_RTL := rtl/dmc_pkg.sv $(filter-out rtl/dmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
  $(addprefix $(SYNTH_LIB_DIR)/,fakeregfile_64x64.lib fakeregfile_128x64.lib fakeram7_256x32.lib)

SYNTH_BLACKBOXES :=

export SYNTH_RTL SYNTH_LIBS SYNTH_BLACKBOXES
$(SYNTH_DIR)/cahow_dmc/%: export SYNTH_BLACKBOXES := dmc_channel

.PHONY: synth-dmc_channel synth-cahow_dmc eq-dmc_channel eq-cahow_dmc .content-check

synth-dmc_channel synth-cahow_dmc: synth-%: $(SYNTH_DIR)/%/synth.v
eq-dmc_channel eq-cahow_dmc: eq-%: $(SYNTH_DIR)/%/eq/verdict.txt

.PRECIOUS: $(SYNTH_DIR)/%/synth.sha256 $(SYNTH_DIR)/%/eq.sha256 $(SYNTH_DIR)/%/synth.v

# a stamp is rewritten only when the sums of its inputs change, so a new date alone redoes nothing
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH_DIR)/%/synth.sha256: .content-check
	$(call content_stamp,gatesyn --version; sha256sum $(SYNTH_RTL) constraints/$*/func.sdc tools/synth.tcl)

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/synth.sha256
	rm -rf $@ $(@D)/stages
	gatesyn tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log
	cat $(@D)/counts.txt

# equivalence
EQ_NETLIST_dmc_channel ?= $(SYNTH_DIR)/dmc_channel/synth.v
EQ_NETLIST_cahow_dmc ?= $(SYNTH_DIR)/cahow_dmc/synth.v
EQ_CLOCKS_dmc_channel := clk
EQ_CLOCKS_cahow_dmc := clk, pclk, tck

# the pulse guard on clocks and resets serves only a design with one clock
EQ_CONTROL_RULE_dmc_channel := on
EQ_CONTROL_RULE_cahow_dmc := off

EQ_THREADS ?= 8

$(SYNTH_DIR)/%/eq.sha256: $(SYNTH_DIR)/%/synth.v .content-check
	$(call content_stamp,eqcheck --version; sha256sum $(SYNTH_RTL) $(EQ_NETLIST_$*) tools/tools.mk)

# A proof of netlist $(2) of level $(3) in folder $(1), whose exit code goes to $(1)/exit. eqcheck
# refuses a path through the build link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. scan_out is taken off both sides, as the chains come later, and
# an x that the reference findings name may take any value, as the reference notes advise. Scan
# inputs stay open until the chains are stitched, and the checker refuses an open input. The copy
# ties them low, which changes nothing while scan enable is held low.
define eq_prove
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(3) --threads $(EQ_THREADS) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(SYNTH_RTL) \
	  2> $(1)/ref.log || { tail -20 $(1)/ref.log; exit 1; }
	set -o pipefail && perl -0p -e 's/^(module\s+\w+\s*\()(.*?)(\);)/my @p = ($$1, $$2, $$3);' \
	  -e '$$p[1] =~ s{\s*\bscan_out\s*,|,\s*scan_out\b}{}; join "", @p/mse;' \
	  -e 's/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out;/$$1wire$$2 scan_out;/m' \
	  $(2) | perl -pe 'BEGIN { $$/ = ";\n" } s/^(\s*SDF\w+\s+\S+\s*\()/$$1.SI(1\x27b0),\n    / unless /\.SI\(/' \
	  > $(1)/in/net.v
	cp -r $(SYNTH_DIR)/$(3)/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files:"; \
	  for lib in $(SYNTH_LIBS); do echo "  - '$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt \
	    && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS_$(3))]"; \
	  echo "control_rule: $(EQ_CONTROL_RULE_$(3))"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(1)/job.yaml
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > exit; }
endef

EQ_BUDGET_S ?= 3600

$(SYNTH_DIR)/%/eq/verdict.txt: $(SYNTH_DIR)/%/eq.sha256
	$(call eq_prove,$(@D),$(EQ_NETLIST_$*),$*)
	test "$$(cat $(@D)/exit)" = 0 || { tail -5 $(@D)/eqcheck.log; exit 1; }
	grep -h 'Verdict' $(@D)/eqcheck.log | tee $@

# The placed partition, which holds the repair buffers, the resized cells and the scan flops of
# placement. Taps are left out of its netlist, and the spare cells stay in it.
.PHONY: eq-placed-dmc_channel eq-placed-selftest
eq-placed-dmc_channel: build/pnr/dmc_channel/eq/verdict.txt

.PRECIOUS: build/pnr/dmc_channel/eq.sha256

build/pnr/dmc_channel/eq.sha256: build/pnr/dmc_channel/placed.v $(SYNTH_DIR)/dmc_channel/synth.v .content-check
	$(call content_stamp,eqcheck --version; sha256sum $(SYNTH_RTL) build/pnr/dmc_channel/placed.v tools/tools.mk)

build/pnr/dmc_channel/eq/verdict.txt: build/pnr/dmc_channel/eq.sha256
	$(call eq_prove,$(@D),build/pnr/dmc_channel/placed.v,dmc_channel)
	test "$$(cat $(@D)/exit)" = 0 || { tail -5 $(@D)/eqcheck.log; exit 1; }
	grep -h 'Verdict' $(@D)/eqcheck.log | tee $@

# The placed netlist with one NAND2 made a NOR2 must be proved not equivalent. Only exit 1 passes,
# because no answer or a refused job says nothing about the proof.
EQ_SELFTEST_DIR = build/pnr/dmc_channel/eq-selftest

eq-placed-selftest: build/pnr/dmc_channel/placed.v $(SYNTH_DIR)/dmc_channel/synth.v
	mkdir -p $(EQ_SELFTEST_DIR)
	tclsh tests/cases/eq/nand_as_nor.tcl $< $(EQ_SELFTEST_DIR)/placed_nand_as_nor.v
	$(call eq_prove,$(EQ_SELFTEST_DIR)/nand_as_nor,$(EQ_SELFTEST_DIR)/placed_nand_as_nor.v,dmc_channel)
	grep -h 'Verdict' $(EQ_SELFTEST_DIR)/nand_as_nor/eqcheck.log
	test "$$(cat $(EQ_SELFTEST_DIR)/nand_as_nor/exit)" = 1
