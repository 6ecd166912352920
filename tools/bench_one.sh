#!/usr/bin/env bash
# bench_one.sh OUTDIR TEST [plusargs...]: one run of the top-level bench with poppy, from the repo root
set -uo pipefail
out=$1; shift; test=$1; shift
mkdir -p "$out"
files=$(python3 -c "
import json;d=json.load(open('designs/cahow_dmc.json'))
print(' '.join(d['bench']['files'][:3]+d['files']+d['bench']['files'][3:]))")
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
timeout ${BENCH_TIME_LIMIT:-600} poppy sim --timescale 1ns/1ps --threads ${BENCH_THREADS:-2} --build-threads ${BENCH_THREADS:-2} \
  $files -v $cells --top cahow_dmc_tb +test=$test "$@" > "$out/$test.log" 2>&1
tail -3 "$out/$test.log"
grep -q '^BENCH PASS' "$out/$test.log"
