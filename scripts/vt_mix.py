#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_([A-Z]+)\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"vt_mix: {message}")
    sys.exit(1)


def count(path):
    if not Path(path).exists():
        fail(f"missing netlist {path}")
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s", text, re.M):
        fail(f"{path} holds no module")
    counts = Counter()
    for name, flavour in CELL.findall(text):
        if flavour not in FLAVOURS:
            fail(f"{path}: {name}_ASAP7_75t_{flavour} is of no known threshold voltage")
        if not name.startswith(PHYSICAL):
            counts[FLAVOURS[flavour]] += 1
    if sum(counts.values()) == 0:
        fail(f"{path} holds no kit cells")
    return counts


def share(counts):
    return 100.0 * counts["SLVT"] / sum(counts.values())


parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST:COPIES",
                    help="a level's netlist and how often it is placed")
arguments = parser.parse_args()

total = Counter()
over = []
print(f"{'level':<14}{'copies':>7}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'SLVT %':>9}")
for entry in arguments.level:
    match = re.fullmatch(r"([A-Za-z0-9_]+)=(.+):(\d+)", entry)
    if not match:
        fail(f"cannot read the level {entry}")
    name, path, copies = match.group(1), match.group(2), int(match.group(3))
    counts = count(path)
    for flavour, number in counts.items():
        total[flavour] += copies * number
    print(f"{name:<14}{copies:>7}{counts['RVT']:>9}{counts['LVT']:>9}{counts['SLVT']:>9}{share(counts):>9.1f}")
    print(f"FIGURE slvt_pct_{name} {share(counts):.1f}")
    if share(counts) > SLVT_LIMIT_PCT:
        over.append(name)

print(f"{'strip':<14}{'':>7}{total['RVT']:>9}{total['LVT']:>9}{total['SLVT']:>9}{share(total):>9.1f}")
print(f"FIGURE slvt_pct_strip {share(total):.1f}")
print(f"FIGURE strip_cells {sum(total.values())}")
if share(total) > SLVT_LIMIT_PCT:
    over.append("strip")
if over:
    fail(f"SLVT over {SLVT_LIMIT_PCT:.0f}% of cells in {', '.join(over)}")
print(f"vt_mix: SLVT within {SLVT_LIMIT_PCT:.0f}% of cells at every level and over the strip")
