import re
import sys
from pathlib import Path

# power of each hardened partition at the top, from the flat run of the same window:
# its standard cells and memories by Liberty, plus the memories' allowance
table_path, allowance_text, target = sys.argv[1:4]
netlists = dict(zip(sys.argv[4::2], sys.argv[5::2]))
words = allowance_text.split()
allowances = {cell: float(value) for cell, value in zip(words[::2], words[1::2])}

lines = Path(table_path).read_text().splitlines()
if not lines or lines[-1] != "end":
    sys.exit(f"{table_path} is missing or cut short")
sums = {}
for line in lines:
    fields = line.split("\t")
    if fields[0] != "power":
        continue
    try:
        level, kind, total = fields[1], fields[2], float(fields[7]) * 1e3
    except (IndexError, ValueError):
        sys.exit(f"{table_path}: unparsed line: {line}")
    part = "memory" if kind == "macro" else "cells"
    sums.setdefault(level, {"cells": 0.0, "memory": 0.0})[part] += total

cell_pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, allowances)) + r")\s+\S+\s*\(", re.M)
rows = []
for instance, netlist in netlists.items():
    if instance not in sums:
        sys.exit(f"{table_path}: no power for {instance}")
    found = cell_pattern.findall(Path(netlist).read_text())
    allowance = sum(allowances[cell] for cell in found)
    counts = " ".join(f"{cell}:{found.count(cell)}" for cell in allowances if cell in found)
    total = sums[instance]["cells"] + sums[instance]["memory"] + allowance
    rows.append(f"{instance}\t{total:.6f}\t{sums[instance]['cells']:.6f}\t{sums[instance]['memory']:.6f}\t{allowance:.6f}\t{counts or 'none'}")
Path(target).write_text("instance\ttotal_mw\tcells_mw\tmemory_mw\tallowance_mw\tmemories\n" + "\n".join(rows) + "\n")
