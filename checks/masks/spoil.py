import argparse
import fnmatch
import re
import sys

import klayout.db as db

EXPECTED = {
    "spoiled": {
        "base layers": r"^FAIL  [1-9]\d* base layers differ: ",
        "gate": r"^FAIL  [1-9]\d* base layers differ: .*\b7/0 ",
        "active": r"^FAIL  [1-9]\d* base layers differ: .*\b11/0 ",
        "moved cell's parent": r"^      cell {cell}: [1-9]\d* instances in before only, [1-9]\d* in after only",
        "library cells": r"^PASS  0 of [1-9]\d* library cells differ",
        "summary": r"^FAIL  \d+ failures, not a metal-only change",
    },
    "missing": {
        "missing GDS": r"^FAIL  not measured: \S+ is missing",
    },
}

# the DEF reader of the GDS merge names each instance in this property
NAME_PROPERTY = 1


def spoil(source, cell_name, pattern, shift, out):
    """Moves the first standard cell instance whose name matches by shift um in x."""
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"spoil: {source} has no cell {cell_name}")
    step = round(shift / layout.dbu)
    if abs(step * layout.dbu - shift) > 1e-9:
        sys.exit(f"spoil: {shift} um is off the {layout.dbu} um grid")

    candidates = []
    for instance in cell.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None or not fnmatch.fnmatchcase(str(name), pattern):
            continue
        if instance.cell.child_cells() or instance.cell.name.startswith("VIA_"):
            continue
        candidates.append((str(name), instance))
    if not candidates:
        sys.exit(f"spoil: no standard cell instance {pattern} in {cell_name}")
    name, instance = min(candidates, key=lambda candidate: candidate[0])
    before = instance.trans.to_s()
    instance.transform(db.Trans(step, 0))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)
    print(f"spoil: {name} ({instance.cell.name}) in {cell_name} of {source} moved by {shift} um in x "
          f"from {before} to {instance.trans}, written to {out}")


def expect(case, report, cell):
    with open(report) as source:
        text = source.read()
    missing = [what for what, pattern in EXPECTED[case].items()
               if not re.search(pattern.format(cell=cell), text, re.M)]
    if missing:
        sys.exit(f"check-masks-bad: {report} lacks the failures for {', '.join(missing)}")
    print(f"check-masks-bad: {report} fails as expected ({', '.join(EXPECTED[case])})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--cell", required=True, help="the cell that holds the moved instance")
    parser.add_argument("--instance", default="spare_*", help="instance name pattern, the first match moves")
    parser.add_argument("--shift", type=float, default=0.054, help="um in x, one placement site")
    parser.add_argument("--out")
    parser.add_argument("--expect", choices=sorted(EXPECTED))
    parser.add_argument("report", nargs="?")
    arguments = parser.parse_args()
    if arguments.expect:
        expect(arguments.expect, arguments.report, arguments.cell)
    else:
        spoil(arguments.gds, arguments.cell, arguments.instance, arguments.shift, arguments.out)


if __name__ == "__main__":
    main()
