FIT_BENCH_OUT ?= build/fit
FIT_BENCH_SEED ?= 1
FIT_BENCH_THREADS ?= 2
FIT_BENCH_TIME_LIMIT ?= 300

# the clock gate wrapper instantiates the kit's gate cell
FIT_BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The unit bench of command selection and the owner's fit fix are patches in eco/, applied to
# copies of rtl/ and tb/: the frozen copy takes the bench alone, the patched copy the fix too.
FIT_BENCH_PATCHES_frozen = eco/dmc_channel_fit_bench.patch
FIT_BENCH_PATCHES_patched = eco/dmc_channel_fit_bench.patch eco/dmc_channel_fit.patch

.PHONY: fit-bench fit-bench-frozen fit-bench-patched

fit-bench: fit-bench-frozen fit-bench-patched

# Each copy's failing cases must be exactly its listed misses, so a new failure and a listed miss
# that now passes both fail the target. A crash or a time-out leaves no summary line and fails too.
fit-bench-frozen fit-bench-patched: fit-bench-%:
	@rm -rf $(FIT_BENCH_OUT)/$* && mkdir -p $(FIT_BENCH_OUT)/$*
	@cp -r rtl tb $(FIT_BENCH_OUT)/$*/
	@for patch in $(FIT_BENCH_PATCHES_$*); do patch -s -d $(FIT_BENCH_OUT)/$* -p1 < $$patch || exit 1; done
	@cd $(FIT_BENCH_OUT)/$* && timeout $(FIT_BENCH_TIME_LIMIT) poppy sim --timescale 1ns/1ps \
	  --threads $(FIT_BENCH_THREADS) --build-threads $(FIT_BENCH_THREADS) -f tb/fit_files.f -v $(FIT_BENCH_CELLS) \
	  --top dmc_scheduler_fit_tb --seed $(FIT_BENCH_SEED) > fit_bench.log 2>&1; \
	echo "fit bench on the $* RTL: simulator exit $$?"
	@grep '^fit bench: [0-9]* cases' $(FIT_BENCH_OUT)/$*/fit_bench.log || { echo "fit bench on the $* RTL: no summary"; exit 1; }
	@sed -n 's/^fit bench: failed //p' $(FIT_BENCH_OUT)/$*/fit_bench.log > $(FIT_BENCH_OUT)/$*/misses.txt
	@diff tests/cases/fit/$*_misses.txt $(FIT_BENCH_OUT)/$*/misses.txt > $(FIT_BENCH_OUT)/$*/misses.diff \
	  && echo "fit bench on the $* RTL: failing cases are the $$(wc -l < tests/cases/fit/$*_misses.txt) listed misses" \
	  || { echo "fit bench on the $* RTL: failing cases differ from the listed misses"; cat $(FIT_BENCH_OUT)/$*/misses.diff; exit 1; }
