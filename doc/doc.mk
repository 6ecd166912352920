UNIT_COUNT_NETLISTS ?= build/syn/dmc_channel/synth.v build/syn/cahow_dmc/synth.v
UNIT_COUNT_DOC ?= doc/specification.rst

.PHONY: unit-counts

# the table of instances by unit in the specification, rewritten in place from the synthesized netlists
unit-counts: $(UNIT_COUNT_NETLISTS)
	python3 doc/unit_counts.py $(UNIT_COUNT_NETLISTS) --update $(UNIT_COUNT_DOC)

# insertion delay tables of the integration notes (Clocks), one flat session a corner
# CLOCK_FIGURES_EXTRA_SDC is read over the func constraints, so that a bad input can be tried.
CLOCK_FIGURES_PNR ?= build/pnr
CLOCK_FIGURES_OUT ?= build/docs
CLOCK_FIGURES_THREADS ?= 4
CLOCK_FIGURES_EXTRA_SDC ?=

clock_figures_results = $(abspath $(CLOCK_FIGURES_PNR))/$(1)/results/asap7/$(1)/base

.PHONY: clock-figures clock-figures-force

clock-figures-force:

$(CLOCK_FIGURES_OUT)/clock-%.txt: clock-figures-force
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock figures $*"
	@PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) MODE=func CORNER=$* \
	  TOP_NETLIST=$(call clock_figures_results,cahow_dmc)/6_final.v \
	  TOP_SPEF=$(call clock_figures_results,cahow_dmc)/6_final.spef \
	  PARTITION_NETLIST=$(call clock_figures_results,dmc_channel)/6_final.v \
	  PARTITION_SPEF=$(call clock_figures_results,dmc_channel)/6_final.spef \
	  EXTRA_SDC=$(if $(CLOCK_FIGURES_EXTRA_SDC),$(abspath $(CLOCK_FIGURES_EXTRA_SDC))) \
	  LIB_COPY_DIR=$(abspath $(@D))/lib/$* FIGURES=$(abspath $@) \
	  sta -no_splash -threads $(CLOCK_FIGURES_THREADS) -exit doc/clock_figures.tcl > $(@D)/clock-$*.log 2>&1 \
	  || { grep -v 'Warning 1212' $(@D)/clock-$*.log | tail -5; rm -f $@; exit 1; }

clock-figures: $(CLOCK_FIGURES_OUT)/clock-slow.txt $(CLOCK_FIGURES_OUT)/clock-fast.txt
	@tclsh doc/clock_figures.tcl tables $^ > $(CLOCK_FIGURES_OUT)/clock-tables.rst
	@cat $(CLOCK_FIGURES_OUT)/clock-tables.rst

# worst paths into and out of each SRAM type, setup at SS and hold at FF in func and mbist, on the
# flat design; SRAM_PATHS_DERATES = typical puts the release's 10% on the SRAMs in place of the
# constraints' corner derates
SRAM_PATHS_PNR ?= build/pnr
SRAM_PATHS_OUT ?= build/docs/sram-paths
SRAM_PATHS_DERATES ?= constraints
SRAM_PATHS_THREADS ?= 4
SRAM_PATHS_RUNS = func-slow func-fast mbist-slow mbist-fast

sram_paths_results = $(abspath $(SRAM_PATHS_PNR))/$(1)/results/asap7/$(1)/base

.PHONY: sram-paths

$(SRAM_PATHS_OUT)/%.txt: clock-figures-force
	@mkdir -p $(@D)
	@rm -f $@
	@echo "sram paths $*"
	@PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  TOP_NETLIST=$(call sram_paths_results,cahow_dmc)/6_final.v \
	  TOP_SPEF=$(call sram_paths_results,cahow_dmc)/6_final.spef \
	  PARTITION_NETLIST=$(call sram_paths_results,dmc_channel)/6_final.v \
	  PARTITION_SPEF=$(call sram_paths_results,dmc_channel)/6_final.spef \
	  DERATES=$(SRAM_PATHS_DERATES) LIB_COPY_DIR=$(abspath $(@D))/lib/$* FIGURES=$(abspath $@) \
	  sta -no_splash -threads $(SRAM_PATHS_THREADS) -exit doc/sram_paths.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -v 'Warning 1212' $(@D)/$*.log | tail -5; rm -f $@; exit 1; }

sram-paths: $(addprefix $(SRAM_PATHS_OUT)/,$(addsuffix .txt,$(SRAM_PATHS_RUNS)))
	@tclsh doc/sram_paths.tcl table $^ > $(SRAM_PATHS_OUT)/table.rst
	@cat $(SRAM_PATHS_OUT)/table.rst
