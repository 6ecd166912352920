import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()


def is_block(name):
    return not name.startswith("VIA_") and "_ASAP7_75t_" not in name


def is_empty(cell):
    return cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


print(f"top cell {top.name}, {len(layout.top_cells())} top cell in the file")
for parent in [top] + [layout.cell(name) for name in sorted({i.cell.name for i in top.each_inst()}) if is_block(name)]:
    counts = {}
    for instance in parent.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    for name in sorted(counts):
        cell = layout.cell(name)
        if not is_block(name):
            continue
        state = "no layout (empty cell)" if is_empty(cell) else f"layout with {cell.child_cells()} child cells"
        print(f"{parent.name}: {counts[name]} x {name}, {state}")
