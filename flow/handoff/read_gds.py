import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"^MACRO\s+%s\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S | re.M)
    if not found:
        sys.exit(f"gds: no SIZE of {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--instances", action="append", default=[], metavar="CELL=COUNT")
parser.add_argument("--allow-empty", default="", metavar="REGEX")
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit(f"gds: {arguments.gds} does not read: {error}")

faults = []

# top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    faults.append(f"top cells {tops}, expected only {arguments.top}")
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.gds}; " + "; ".join(faults))
print(f"gds {arguments.gds}: {layout.cells()} cells, top cell {arguments.top}")

# placed blocks and memories
for entry in arguments.instances:
    name, count = entry.split("=")
    child = layout.cell(name)
    placed = 0
    if child is not None:
        for instance in top.each_inst():
            if instance.cell_index == child.cell_index():
                placed += instance.size()
    print(f"{name}: {placed} instances in {arguments.top}")
    if placed != int(count):
        faults.append(f"{placed} instances of {name} in {arguments.top}, expected {count}")

# empty cells
# the kit's memories have an abstract and no layout, so they stay empty by name
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"{cell.name}: empty, a memory without layout in the kit")
    else:
        faults.append(f"empty cell {cell.name}")

# outline against the abstract
width, height = lef_size(arguments.lef, arguments.top)
box = top.dbbox()
print(f"{arguments.top}: layout {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, abstract {width:.3f} x {height:.3f} um")
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    faults.append(f"layout of {arguments.top} reaches beyond its abstract's {width} x {height} um")
if box.width() < 0.99 * width or box.height() < 0.99 * height:
    faults.append(f"layout of {arguments.top} ({box.width():.3f} x {box.height():.3f} um) covers less than its abstract")

for fault in faults:
    print(f"gds: {fault}")
if faults:
    sys.exit(f"gds: {len(faults)} faults in {arguments.gds}")
