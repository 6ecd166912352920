FIT_BENCH_OUT ?= build/fit
FIT_BENCH_SEED ?= 1
FIT_BENCH_THREADS ?= 2
FIT_BENCH_TIME_LIMIT ?= 300

# the clock gate wrapper instantiates the kit's gate cell
FIT_BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: fit-bench

# The failing cases must be exactly the listed misses, so a new failure and a listed miss that now
# passes both fail the target. A crash or a time-out leaves no summary line and fails too.
fit-bench:
	@rm -rf $(FIT_BENCH_OUT) && mkdir -p $(FIT_BENCH_OUT)
	@timeout $(FIT_BENCH_TIME_LIMIT) poppy sim --timescale 1ns/1ps \
	  --threads $(FIT_BENCH_THREADS) --build-threads $(FIT_BENCH_THREADS) -f tb/fit_files.f -v $(FIT_BENCH_CELLS) \
	  --top dmc_scheduler_fit_tb --seed $(FIT_BENCH_SEED) > $(FIT_BENCH_OUT)/fit_bench.log 2>&1; \
	echo "fit bench on the RTL: simulator exit $$?"
	@grep '^fit bench: [0-9]* cases' $(FIT_BENCH_OUT)/fit_bench.log || { echo "fit bench on the RTL: no summary"; exit 1; }
	@sed -n 's/^fit bench: failed //p' $(FIT_BENCH_OUT)/fit_bench.log > $(FIT_BENCH_OUT)/misses.txt
	@diff tests/cases/fit/misses.txt $(FIT_BENCH_OUT)/misses.txt > $(FIT_BENCH_OUT)/misses.diff \
	  && echo "fit bench on the RTL: failing cases are the $$(wc -l < tests/cases/fit/misses.txt) listed misses" \
	  || { echo "fit bench on the RTL: failing cases differ from the listed misses"; cat $(FIT_BENCH_OUT)/misses.diff; exit 1; }
