import argparse
import os
import re
import sys

from layout import PHYSICAL, REPEATER, Def, Report, Unreadable, read_lefs, read_text

# The die steps by 1.08 um in x, 0.005 of the ratio; 0.02 admits about one 4.32 um
# edge strip. The density partition's width steps by 1.08 um, about 1.5 points of its
# utilization; 2 points covers the nearest step and a few percent of cell area more.
RATIO = 1.30
RATIO_TOLERANCE = 0.02
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
LOGIC_SHARE = 0.10

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--partitions", required=True)
parser.add_argument("--flow", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("lefs", nargs="+")
arguments = parser.parse_args()
report = Report(arguments.report)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def core_box(layout, sites):
    if not layout.rows:
        raise Unreadable(f"{layout.path} has no rows")
    boxes = []
    for site, x, y, count, step in layout.rows:
        if site not in sites:
            raise Unreadable(f"{layout.path}: no view of site {site}")
        boxes.append((x, y, x + count * step, y + round(sites[site][1] * layout.dbu)))
    return boxes, tuple(f(box[i] for box in boxes) for f, i in ((min, 0), (min, 1), (max, 2), (max, 3)))


def setting(level, name):
    path = os.path.join(arguments.flow, f"{level}.tcl")
    match = re.search(rf"^set {name} ([\d.]+)\s*$", read_text(path), re.M)
    if not match:
        raise Unreadable(f"{path} sets no {name}")
    return float(match[1])


def measure(title, check):
    try:
        check()
    except Unreadable as problem:
        report.result(False, f"{title} not measured: {problem}")


report.note("starting utilization: cells, taps and macros of 4_pdn.def (after floorplan, taps and scan swap, "
            "as global placement reads it) over the core, as the floorplan sizes it")
report.note("channel: the gap between facing edges of two blocks, or of a block and the core, over the "
            "stretch where they overlap with no block between; its width is the distance between the edges")
report.note(f"a gap wider than long is a cross-section of another gap; one where cells other than repeaters, "
            f"taps and fillers fill {100 * LOGIC_SHARE:.0f}% or more is a logic region, not a plain channel")
top_path = os.path.join(arguments.build, arguments.top, "final.def")
try:
    masters, sites = read_lefs(arguments.lefs)
except Unreadable as problem:
    report.result(False, f"views not read: {problem}")
    sys.exit(report.close())


def outline():
    top = Def(top_path)
    report.note(f"die of {top_path}: " + " ".join(f"({x} {y})" for x, y in top.die))
    points = top.die
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        rectangular = True
    else:
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        rectangular = len(points) == 4 and len(xs) == 2 and len(ys) == 2 and len(set(points)) == 4
        x1, x2, y1, y2 = xs[0], xs[-1], ys[0], ys[-1]
    width = top.microns(x2 - x1)
    height = top.microns(y2 - y1)
    report.result(rectangular and width > 0 and height > 0,
                  f"die outline is {'a rectangle' if rectangular else f'a polygon of {len(points)} points'}")
    if min(width, height) <= 0:
        raise Unreadable(f"die of {width} x {height} um")
    ratio = max(width, height) / min(width, height)
    report.result(abs(ratio - RATIO) <= RATIO_TOLERANCE,
                  f"die {width:.2f} x {height:.2f} um, long to short side {ratio:.4f}, "
                  f"target {RATIO:.2f} +- {RATIO_TOLERANCE:.2f}")


def utilization(part):
    path = os.path.join(arguments.build, part, "4_pdn.def")
    layout = Def(path)
    halo = round(setting(part, "macro_halo") * layout.dbu)
    rows, core = core_box(layout, sites)
    cell_area = 0
    cells = 0
    keepouts = []
    macro_area = 0
    for component in layout.components:
        master = component[1]
        if master not in masters:
            raise Unreadable(f"{path}: no view of {master}")
        kind, width, height = masters[master]
        if kind == "BLOCK":
            box = layout.box(component, masters)
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
            grown = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                     min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
            if grown[0] < grown[2] and grown[1] < grown[3]:
                keepouts.append(grown)
        elif kind == "CORE":
            cell_area += round(width * layout.dbu) * round(height * layout.dbu)
            cells += 1
        else:
            raise Unreadable(f"{path}: {master} is of class {kind}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area(keepouts)
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
    if free_area <= 0 or cells == 0:
        raise Unreadable(f"{path}: {cells} cells in {free_area} free core area")
    square = layout.dbu ** 2
    figure = 100.0 * (cell_area + macro_area) / core_area
    report.note(f"{part}: {path}, core {' '.join(f'{layout.microns(v):.3f}' for v in core)} um "
                f"({core_area / square:.1f} um2), {len(keepouts)} macros with {layout.microns(halo):.2f} um "
                f"keep-outs leave {free_area / square:.1f} um2, rows {row_area / square:.1f} um2")
    report.note(f"{part}: {cells} cells with taps, {cell_area / square:.1f} um2, "
                f"{100.0 * cell_area / row_area:.1f}% of the rows, "
                f"{100.0 * cell_area / free_area:.1f}% of the core free of macros and keep-outs")
    report.result(abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{part} starting utilization {figure:.1f}% (cells {cell_area / square:.1f} um2 and macros "
                  f"{macro_area / square:.1f} um2 over a core of {core_area / square:.1f} um2), "
                  f"target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")


def gaps(blocks, core):
    # for each side of each block, the nearest facing edge over each stretch of it
    found = {}
    for name, box in blocks.items():
        for side in ("west", "east", "south", "north"):
            across = 0 if side in ("west", "east") else 1
            along = 1 - across
            low, high = box[along], box[along + 2]
            outward = side in ("east", "north")
            edge = box[across + 2] if outward else box[across]
            facing = [("core", low, high, core[across + 2] if outward else core[across])]
            for other, other_box in blocks.items():
                if other == name:
                    continue
                start, end = max(low, other_box[along]), min(high, other_box[along + 2])
                if start >= end:
                    continue
                other_edge = other_box[across] if outward else other_box[across + 2]
                if (other_edge >= edge) if outward else (other_edge <= edge):
                    facing.append((other, start, end, other_edge))
            cuts = sorted({low, high} | {value for _, start, end, _ in facing for value in (start, end)})
            pieces = []
            for start, end in zip(cuts, cuts[1:]):
                covering = [item for item in facing if item[1] <= start and item[2] >= end]
                nearest = (min if outward else max)(covering, key=lambda item: item[3])
                if pieces and pieces[-1][0] == nearest[0] and pieces[-1][2] == start:
                    pieces[-1][2] = end
                else:
                    pieces.append([nearest[0], start, end, nearest[3]])
            for other, start, end, other_edge in pieces:
                near, far = sorted((edge, other_edge))
                rectangle = [0, 0, 0, 0]
                rectangle[across], rectangle[across + 2] = near, far
                rectangle[along], rectangle[along + 2] = start, end
                key = (tuple(sorted((name, other))), tuple(rectangle))
                found.setdefault(key, (name, side, other, far - near, end - start, tuple(rectangle)))
    return list(found.values())


def channels():
    top = Def(top_path)
    parts = set(arguments.partitions.split())
    _, core = core_box(top, sites)
    blocks = {}
    cells = []
    for component in top.components:
        name, master = component[0], component[1]
        if master not in masters:
            raise Unreadable(f"{top_path}: no view of {master}")
        kind = masters[master][0]
        if kind == "BLOCK":
            blocks[name] = top.box(component, masters)
        elif kind == "CORE":
            if not PHYSICAL.match(master) and not REPEATER.match(master):
                box = top.box(component, masters)
                cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, (box[2] - box[0]) * (box[3] - box[1])))
        else:
            raise Unreadable(f"{top_path}: {master} is of class {kind}")
    placed_parts = {master for _, master, *_ in top.components if master in parts}
    if placed_parts != parts:
        raise Unreadable(f"{top_path} places {sorted(placed_parts)}, not every partition of {sorted(parts)}")
    names = sorted(blocks)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = blocks[name], blocks[other]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                raise Unreadable(f"{name} and {other} overlap")
    report.note(f"core of {top_path} from its rows: " + " ".join(f"{top.microns(v):.3f}" for v in core) + " um")
    for name in names:
        report.note(f"block {name}: " + " ".join(f"{top.microns(v):.3f}" for v in blocks[name]))
    plain = 0
    for name, side, other, width, length, box in sorted(gaps(blocks, core), key=lambda item: item[5]):
        if width <= 0:
            continue
        description = (f"{side} of {name} to {'the core edge' if other == 'core' else other}, "
                       f"{top.microns(width):.3f} um wide over {top.microns(length):.3f} um")
        if width > length:
            report.note(f"{description}: wider than long, a cross-section of another gap")
            continue
        area = width * length
        logic = sum(cell[2] for cell in cells if box[0] < cell[0] < box[2] and box[1] < cell[1] < box[3])
        if logic >= LOGIC_SHARE * area:
            report.note(f"{description}: logic region, {100.0 * logic / area:.0f}% logic cells")
            continue
        plain += 1
        report.result(top.microns(width) <= CHANNEL_LIMIT + 1e-9,
                      f"plain channel {description} ({100.0 * logic / area:.1f}% logic cells), "
                      f"at most {CHANNEL_LIMIT:.0f} um")
    if plain == 0:
        raise Unreadable("no plain channel found")


measure("outline", outline)
for part in arguments.partitions.split():
    measure(f"{part} utilization", lambda: utilization(part))
measure("channels", channels)
sys.exit(report.close())
