import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")
CONSTANT = re.compile(r"\d*'[bhdo][0-9a-fA-FxzXZ_]+")
BEGIN_MARK = ".. begin unit-counts"
END_MARK = ".. end unit-counts"
OWN = "outside any unit"


def fail(message):
    sys.stderr.write(f"unit_counts: {message}\n")
    sys.exit(1)


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return OWN
    parts = name.split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return re.sub(r"\[\d+\]", "[*]", ".".join(parts[: depth + 1]))
    return re.sub(r"\[\d+\]", "[*]", parts[0])


def named(net):
    return not re.fullmatch(r"_\d+_(\[\d+\])?", net)


def nets_of(expression):
    expression = CONSTANT.sub(" ", expression.strip().strip("{}"))
    return [net for net in NET.findall(expression)]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = re.findall(r"^module (\S+)\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")

    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        inputs.update(name.strip() for name in names.split(","))

    cells = []
    current = None
    for line in text.splitlines():
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": []}
            continue
        if line.strip() == ");":
            cells.append(current)
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            fail(f"{path}: unparsed line in {current['name']}: {line.strip()}")
        current["pins"].append((match.group(1), nets_of(match.group(2))))
    if current is not None:
        fail(f"{path}: instance {current['name']} does not end")
    if not cells:
        fail(f"{path} holds no instances")
    return modules[0], inputs, cells


def count_units(path):
    level, inputs, cells = read_netlist(path)

    # a net is driven by a standard cell's output pin, else by an input port, else by a macro's pin
    drivers = collections.defaultdict(list)
    readers = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, nets in cell["pins"]:
            for net in nets:
                if "_ASAP7_" in cell["type"] and pin in OUTPUT_PINS:
                    drivers[net].append(index)
                else:
                    readers[net].append(index)
    for net in list(readers):
        base = re.sub(r"\[\d+\]$", "", net)
        if drivers[net] or base in inputs:
            continue
        macros = [index for index in readers[net] if "_ASAP7_" not in cells[index]["type"]]
        drivers[net] = macros
        readers[net] = [index for index in readers[net] if index not in macros]

    outputs = collections.defaultdict(list)
    sources = collections.defaultdict(list)
    for net, indices in drivers.items():
        for index in indices:
            outputs[index].append(net)
    for net, indices in readers.items():
        for index in indices:
            sources[index].append(net)

    # Synthesis keeps hierarchical names on registers and a few signals only, so a cell without one
    # takes the unit of the named nets or cells that it drives, nearest first, and failing that the
    # unit of what drives it. Partitions are hard macros and lend no unit to the logic around them.
    units = {}
    for index, cell in enumerate(cells):
        if named(cell["name"]) and not is_partition(cell):
            units[index] = unit_of(cell["name"])
        else:
            labels = [unit_of(net) for net in outputs[index] if named(net)]
            if labels:
                units[index] = majority(labels)

    def spread(neighbours, nets_of_cell):
        changed = True
        while changed:
            changed = False
            found = {}
            for index in range(len(cells)):
                if index in units or is_partition(cells[index]):
                    continue
                labels = [units[other] for net in nets_of_cell[index] for other in neighbours[net]
                          if other in units and not is_partition(cells[other])]
                if labels:
                    found[index] = majority(labels)
            units.update(found)
            changed = bool(found)

    spread(readers, outputs)
    spread(drivers, sources)

    rows = collections.defaultdict(lambda: [0, 0, 0])
    partitions = []
    for index, cell in enumerate(cells):
        if is_partition(cell):
            partitions.append(cell)
            continue
        row = rows[units.get(index, OWN)]
        row[0] += 1
        row[1] += bool(REGISTER.match(cell["type"]))
        row[2] += cell["type"].startswith("fake")
    return level, rows, partitions


def is_partition(cell):
    return "_ASAP7_" not in cell["type"] and not cell["type"].startswith("fake")


def majority(labels):
    counts = collections.Counter(labels)
    return min(counts, key=lambda label: (-counts[label], label))


def table(path):
    level, rows, partitions = count_units(path)
    header = (f"unit of ``{level}``", "instances", "registers", "SRAMs")
    order = sorted((unit for unit in rows if unit != OWN), key=lambda unit: (-rows[unit][0], unit))
    if OWN in rows:
        order.append(OWN)
    body = [(f"``{unit}``" if unit != OWN else unit, *(f"{value:,}" for value in rows[unit])) for unit in order]
    totals = [sum(rows[unit][column] for unit in rows) for column in range(3)]
    body.append(("total", *(f"{value:,}" for value in totals)))
    if partitions:
        kinds = sorted({cell["type"] for cell in partitions})
        body.append((f"{len(partitions)} x ``{'``, ``'.join(kinds)}``, not in the total", "", "", ""))

    widths = [max(len(row[column]) for row in [header] + body) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header, None] + body:
        lines.append(rule if row is None else " ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--update", metavar="RST")
    arguments = parser.parse_args()

    lines = [f"{BEGIN_MARK}: generated by doc/unit_counts.py from {' and '.join(arguments.netlists)}", ""]
    for path in arguments.netlists:
        lines += table(path) + [""]
    lines.append(END_MARK)
    sys.stdout.write("\n".join(lines) + "\n")

    if arguments.update:
        text = open(arguments.update).read()
        pattern = re.compile(rf"^{re.escape(BEGIN_MARK)}.*?^{re.escape(END_MARK)}\n", re.M | re.S)
        if len(pattern.findall(text)) != 1:
            fail(f"{arguments.update} has no single block from '{BEGIN_MARK}' to '{END_MARK}'")
        open(arguments.update, "w").write(pattern.sub(lambda match: "\n".join(lines) + "\n", text))


if __name__ == "__main__":
    main()
