#!/usr/bin/env python3
"""Decide whether a failed bench run of the sign-off command may be run once more.

The sign-off command writes each mutant's test scripts and starts them from several threads; once
in CI a script could not be started ("Text file busy", the kernel's ETXTBSY while another thread's
child still held the fresh file open), and the mutants check reported an error with no mutant run.
That is the command's own race, not a result on the design, so the bench run may be repeated once.

Exit 0 (repeat) only when the report's verdict is FAIL, every check that did not pass is an error,
and every item of those checks that did not pass says that a bench did not start because its file
was busy. Any other failure, an unreadable report or a report without checks exits 1 (no repeat),
so the first run's failure stands.

    tools/bench_start_race.py build/signoff/ci-dmc_channel/report.json
"""
import json
import sys

BUSY = "Text file busy"
NOT_STARTED = "did not start"


def decide(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    if not isinstance(checks, dict) or not checks:
        return False, "the report holds no checks"
    if report.get("verdict") != "FAIL":
        return False, f"the verdict is {report.get('verdict')!r}, not FAIL"
    failed = {name: check for name, check in checks.items() if check["status"] not in ("pass", "n/a", "na")}
    if not failed:
        return False, "no check failed"
    for name, check in failed.items():
        if check["status"] != "error":
            return False, f"{name} is {check['status']}, not an error of the command"
        items = [item for item in check.get("items", []) if item["status"] != "pass"]
        if not items:
            return False, f"{name} failed with no failing item"
        for item in items:
            text = item.get("text", "")
            if BUSY not in text or NOT_STARTED not in text:
                return False, f"{name}:{item['name']} failed otherwise: {text[:160]}"
    return True, "only benches that could not be started (" + BUSY + ") in " + ", ".join(sorted(failed))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bench_start_race.py REPORT.json")
    try:
        repeat, reason = decide(sys.argv[1])
    except (OSError, ValueError, KeyError, TypeError) as error:
        repeat, reason = False, f"report not read: {error}"
    print(("repeat once: " if repeat else "no repeat: ") + reason)
    sys.exit(0 if repeat else 1)


if __name__ == "__main__":
    main()
