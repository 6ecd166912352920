#!/usr/bin/env python3
"""Writes the report.json cases of tools/bench_start_race.py (make bench-race-selftest) in this folder.

The one case that may be repeated copies the error that the sign-off command printed when a mutant
bench could not be started; the others are a real shortfall, that error beside a real failure, and
a run that passed. Only the fields that the script reads are filled in."""
import json

base = {"version": "1.6d", "name": "dmc_channel", "top": "dmc_channel", "verdict": "FAIL", "release": False,
        "not_run": ["gatesim"], "figures": {}, "inputs": {}}


def check(status, items):
    return {"status": status, "seconds": 1.0, "items": items, "figures": {}, "notes": []}


passed = {"lock": check("pass", [{"name": "limits", "status": "pass", "text": "2 of 2"}]),
          "bench": check("pass", [{"name": "test=credits", "status": "pass", "text": "passed"}]),
          "coverage": check("pass", [{"name": "lines", "status": "pass", "text": "ok"}])}
busy = check("error", [{"name": "run", "status": "error", "text": "the bench did not start: prlimit: failed to "
                        "execute build/signoff/ci-dmc_channel/mutants/bench0/test=core_reset.sh: Text file busy"}])
short = check("fail", [{"name": "all", "status": "fail", "text": "80 % (at least 85), 24 of 30 caught"},
                       {"name": "control", "status": "pass", "text": "85 %"}])
cases = {
    "report_bench_busy.json": dict(base, checks=dict(passed, mutants=busy)),
    "report_mutants_short.json": dict(base, checks=dict(passed, mutants=short)),
    "report_busy_and_coverage.json": dict(base, checks=dict(passed, mutants=busy, coverage=check(
        "fail", [{"name": "lines", "status": "fail", "text": "81 % (at least 90)"}]))),
    "report_busy_passed.json": dict(base, verdict="PARTIAL", checks=dict(passed, mutants=check(
        "pass", [{"name": "all", "status": "pass", "text": "28 of 30"}]))),
}
for name, report in cases.items():
    with open(name, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
