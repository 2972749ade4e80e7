import argparse
import os
import sys
from collections import Counter

from layout import FLAVOUR, PHYSICAL, Def, Report, Unreadable, read_netlist

LIMIT = 35.0

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--partitions", required=True)
parser.add_argument("--macros", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=FOLDER",
                    help="a level's final.v and final.def from FOLDER rather than BUILD/LEVEL")
arguments = parser.parse_args()
partitions = arguments.partitions.split()
macros = arguments.macros.split()
if any("=" not in item for item in arguments.layout):
    parser.error("--layout takes LEVEL=FOLDER")
layouts = dict(item.split("=", 1) for item in arguments.layout)
report = Report(arguments.report)


def level_cells(level):
    folder = layouts.get(level, os.path.join(arguments.build, level))
    netlist_path = os.path.join(folder, "final.v")
    def_path = os.path.join(folder, "final.def")
    module, instances = read_netlist(netlist_path)
    if module != level:
        raise Unreadable(f"{netlist_path} holds module {module}, not {level}")
    placed = {name: master for name, master, *_ in Def(def_path).components}

    # the netlist against the placed set
    missing = [name for name in instances if name not in placed]
    differing = [name for name in instances if name in placed and placed[name] != instances[name]]
    extra = Counter(master for name, master in placed.items() if name not in instances)
    if missing or differing:
        raise Unreadable(f"{level}: {len(missing)} netlist instances not in {def_path}, "
                         f"{len(differing)} with another master")
    logical_extra = [master for master in extra if not PHYSICAL.match(master)]
    if logical_extra:
        raise Unreadable(f"{level}: {def_path} places {sum(extra[m] for m in logical_extra)} cells "
                         f"that the netlist lacks ({', '.join(sorted(logical_extra)[:3])})")
    report.note(f"{level}: {netlist_path} and {def_path} read, {len(instances)} netlist instances, "
                f"{sum(extra.values())} physical-only cells in the DEF alone")
    return {"netlist": Counter(instances.values()), "placed": Counter(placed.values())}


def flavours(cells, with_physical):
    counts = Counter()
    for master, count in cells.items():
        if master in macros or master in partitions:
            continue
        if PHYSICAL.match(master) and not with_physical:
            continue
        flavour = FLAVOUR.match(master)
        if not flavour:
            raise Unreadable(f"master {master} is neither a cell of the kit nor a macro or partition")
        counts[flavour[1]] += count
    return counts


try:
    top = level_cells(arguments.top)
    levels = [(arguments.top, 1, top)]
    for part in partitions:
        copies = top["netlist"][part]
        if top["placed"][part] != copies:
            raise Unreadable(f"{arguments.top}: the netlist holds {copies} of {part}, "
                             f"the DEF places {top['placed'][part]}")
        if copies == 0:
            raise Unreadable(f"{arguments.top} places no {part}")
        levels.append((part, copies, level_cells(part)))

    # functional cells from the netlists, every placed cell from the DEFs,
    # each level on its own and all levels together
    for source, with_physical, title in (("netlist", False, "logic cells of the netlists, without taps"),
                                         ("placed", True, "placed cells of the DEFs, with taps and fillers")):
        total = Counter()
        shares = []
        for level, copies, cells in levels:
            counts = flavours(cells[source], with_physical)
            report.note(f"{level} x{copies}, {title}: " + ", ".join(f"{vt} {counts[vt]}" for vt in ("R", "L", "SL")))
            for vt, count in counts.items():
                total[vt] += copies * count
            shares.append((level, counts))
        for level, counts in shares:
            cells = sum(counts.values())
            if cells == 0:
                raise Unreadable(f"{level}: no {title} found")
            share = 100.0 * counts["SL"] / cells
            report.result(share <= LIMIT, f"{level}: SLVT {counts['SL']} of {cells} {title} = {share:.2f}%, "
                                          f"at most {LIMIT:.0f}%")
        cells = sum(total.values())
        if cells == 0:
            raise Unreadable(f"no {title} found")
        share = 100.0 * total["SL"] / cells
        report.result(share <= LIMIT,
                      f"SLVT {total['SL']} of {cells} {title} = {share:.2f}%, at most {LIMIT:.0f}% "
                      f"(RVT {total['R']}, LVT {total['L']})")
except Unreadable as problem:
    report.result(False, f"not measured: {problem}")
sys.exit(report.close())
