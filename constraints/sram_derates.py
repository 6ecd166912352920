#!/usr/bin/env python3

import argparse
import glob
import gzip
import math
import os
import re
import statistics
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

# family, cell, output pin, related pin
ARCS = [
    ("SEQ", "DFFHQNx1_ASAP7_75t_R", "QN", "CLK"),
    ("INVBUF", "BUFx2_ASAP7_75t_R", "Y", "A"),
]

SRAMS = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"]
STEP = 0.05


def read_library(family, corner):
    paths = sorted(glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{family}_RVT_{corner}_nldm_2*.lib*")))
    if not paths:
        sys.exit(f"no {family} {corner} library in {LIBRARY_DIR}")
    opener = gzip.open if paths[-1].endswith(".gz") else open
    with opener(paths[-1], "rt") as stream:
        return stream.read()


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    sys.exit("unbalanced Liberty group")


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % kind, text):
        yield match.group(1).strip(), group_body(text, match.start())


def delay_tables(library, cell, pin, related):
    cells = [body for name, body in groups(library, "cell") if name == cell]
    if len(cells) != 1:
        sys.exit(f"{cell} not found once")
    tables = {}
    for name, pin_body in groups(cells[0], "pin"):
        if name != pin:
            continue
        for _, timing in groups(pin_body, "timing"):
            related_pin = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing)
            if not related_pin or related_pin.group(1) != related:
                continue
            for kind in ("cell_rise", "cell_fall"):
                for _, table in groups(timing, kind):
                    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1)
                    tables[kind] = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
    if set(tables) != {"cell_rise", "cell_fall"}:
        sys.exit(f"{cell} {related} to {pin}: delay tables missing")
    return tables


def scaling():
    rows = []
    for family, cell, pin, related in ARCS:
        typical = delay_tables(read_library(family, "TT"), cell, pin, related)
        for corner in ("SS", "FF"):
            other = delay_tables(read_library(family, corner), cell, pin, related)
            for kind in ("cell_rise", "cell_fall"):
                ratios = [slow / base for slow, base in zip(other[kind], typical[kind])]
                rows.append((cell, f"{related} to {pin}", kind, corner,
                             min(ratios), statistics.median(ratios), max(ratios)))
    late = max(row[5] for row in rows if row[3] == "SS")
    early = min(row[5] for row in rows if row[3] == "FF")
    return rows, math.ceil(late / STEP - 1e-9) * STEP, math.floor(early / STEP + 1e-9) * STEP


def derates_in(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|cell_check)\s+"
                             r"\[get_lib_cells\s+\{?([^\]}]*)\}?\]", line)
            if match and any(sram in match.group(4) for sram in SRAMS):
                found[(match.group(1), match.group(3))] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", nargs="*", metavar="SDC", help="constraint files that must carry the derates")
    args = parser.parse_args()

    rows, late, early = scaling()
    print(f"{'cell':22} {'arc':10} {'table':9} {'corner':6} {'min':>6} {'median':>6} {'max':>6}")
    for cell, arc, kind, corner, low, middle, high in rows:
        print(f"{cell:22} {arc:10} {kind:9} {corner:6} {low:6.3f} {middle:6.3f} {high:6.3f}")
    print(f"late {late:.2f} (SS), early {early:.2f} (FF)")

    if args.check is None:
        return 0
    wanted = {("late", "cell_delay"): late, ("early", "cell_delay"): early, ("late", "cell_check"): late}
    failures = 0
    for path in args.check:
        found = derates_in(path)
        for key, value in wanted.items():
            if key not in found or abs(found[key] - value) > 1e-6:
                print(f"{path}: -{key[0]} -{key[1]} on the SRAMs is {found.get(key)}, wanted {value:.2f}")
                failures += 1
    if not args.check:
        print("no constraint file given")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
