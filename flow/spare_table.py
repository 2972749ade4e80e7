#!/usr/bin/env python3
"""Table and picture of a level's spare cells, read from its DEF."""

import argparse
import os
import re
from collections import Counter, defaultdict

# kinds by function, size and flavour stripped; AOI and OAI ahead of AO
KINDS = (
    ("flop", r"DFF\w*"),
    ("inverter", r"INV"),
    ("buffer", r"BUF"),
    ("NAND", r"NAND\d"),
    ("NOR", r"NOR\d"),
    ("AOI", r"AOI\d+"),
    ("OAI", r"OAI\d+"),
    ("XOR", r"XN?OR\d"),
    ("AND-OR", r"AO\d+|MUX\d*"),
    ("tie low", r"TIELO"),
    ("tie high", r"TIEHI"),
)
SIZE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLUSTER = re.compile(r"spare_(c\d+)_")
GLYPH_PITCH = 1.8


def kind_of(master):
    function = SIZE.sub("", FLAVOUR.sub("", master))
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, function):
            return kind
    return "other"


def read_lefs(paths):
    sizes = {}
    blocks = set()
    pins = defaultdict(dict)
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)\b", pin[2]):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                    pins[name][pin[1]] = direction[1] if direction else "INPUT"
    return sizes, blocks, pins


def read_def(path, with_nets=False):
    with open(path) as source:
        text = source.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = [int(value) / dbu for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*?);", text, re.M)[1])]
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path} has no components")
    components = {}
    for statement in section[1].split(";")[:-1]:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(words) > 2 and place:
            components[words[1].replace("\\", "")] = (words[2], int(place[2]) / dbu, int(place[3]) / dbu, place[4])
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    design = {"die": (die[0], die[1], die[-2], die[-1]), "components": components,
              "rows": [(int(x) / dbu, int(y) / dbu, int(count) * int(step) / dbu) for x, y, count, step in rows]}
    if with_nets:
        design["nets"] = read_nets(path, text)
    return design


def read_nets(path, text):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path} has no nets")
    pin_net = {}
    count = 0
    for statement in section[2].split(";")[:-1]:
        words = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        if len(words) < 2 or words[0] != "-":
            raise SystemExit(f"{path}: net '{' '.join(words)[:80]}' not understood")
        net = words[1].replace("\\", "")
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            pin_net[(words[index + 1].replace("\\", ""), words[index + 2])] = net
            index += 4
        if index != len(words):
            raise SystemExit(f"{path}: net {net} not understood")
        count += 1
    if count != int(section[1]):
        raise SystemExit(f"{path} declares {section[1]} nets and lists {count}")
    return pin_net


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def clusters_of(design, sizes):
    members = defaultdict(list)
    for name, component in design["components"].items():
        match = CLUSTER.match(name)
        if match:
            members[match[1]].append((name, component))
    if not members:
        raise SystemExit("no spare cells in the DEF")
    places = {}
    for cluster, cells in members.items():
        centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in (box(c, sizes) for _, c in cells)]
        places[cluster] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    return members, places


def is_tie(master):
    return kind_of(master).startswith("tie")


def used_spares(design, pins):
    """A spare is left while every input is on its cluster's tie-low net and its output is open."""
    pin_net = design["nets"]
    members = defaultdict(list)
    for name, component in design["components"].items():
        match = CLUSTER.match(name)
        if match:
            members[match[1]].append((name, component[0]))
    for (name, pin), net in pin_net.items():
        if CLUSTER.match(name) and (name not in design["components"] or pin not in pins[design["components"][name][0]]):
            raise SystemExit(f"net {net} reaches {name}/{pin}, which is no signal pin of a component")
    used = set()
    for cluster, cells in members.items():
        low = f"spare_{cluster}_low"
        drivers = [(name, pin) for name, master in cells if kind_of(master) == "tie low"
                   for pin, direction in pins[master].items() if pin_net.get((name, pin)) == low]
        if len(drivers) != 1:
            raise SystemExit(f"{low} is driven by {len(drivers)} tie-low cells of its cluster, not one")
        for name, master in cells:
            if is_tie(master):
                continue
            if not pins[master]:
                raise SystemExit(f"no pins of {master} in the LEF files")
            if any(pin_net.get((name, pin)) is not None if direction in ("OUTPUT", "INOUT")
                   else pin_net.get((name, pin)) != low for pin, direction in pins[master].items()):
                used.add(name)
    return used


def rst_table(header, rows, numeric):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if numeric[index] else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def tables(level, design, sizes, source, used=None):
    members, places = clusters_of(design, sizes)
    order = [kind for kind, _ in KINDS] + ["other"]
    per_cluster = defaultdict(Counter)
    for cluster, cells in members.items():
        for _, component in cells:
            per_cluster[component[0]][cluster] += 1
    kind_rows = []
    for master in sorted(per_cluster, key=lambda m: (order.index(kind_of(m)), m)):
        counts = [per_cluster[master][cluster] for cluster in members]
        each = str(counts[0]) if len(set(counts)) == 1 else f"{min(counts)} to {max(counts)}"
        kind_rows.append((kind_of(master), master, each, sum(counts)))
    total = sum(row[3] for row in kind_rows)
    ties = sum(row[3] for row in kind_rows if row[0].startswith("tie"))
    kind_rows.append(("total", "", "", total))
    cluster_rows = [(cluster, f"{x:.2f}", f"{y:.2f}", len(members[cluster]))
                    for cluster, (x, y) in sorted(places.items(), key=lambda item: int(item[0][1:]))]
    kind_header = ("kind", "cell", "a cluster", "level")
    cluster_header = ("cluster", "x (um)", "y (um)", "cells")
    usage = []
    if used is not None:
        spares = {name: component[0] for cells in members.values() for name, component in cells
                  if not is_tie(component[0])}
        taken = Counter(spares[name] for name in used)
        placed = Counter(spares.values())
        kind_rows = [(*row, "", "") if row[1] not in placed else (*row, taken[row[1]], placed[row[1]] - taken[row[1]])
                     for row in kind_rows[:-1]]
        kind_rows.append(("total", "", "", total, len(used), len(spares) - len(used)))
        in_cluster = {cluster: sum(1 for name, _ in members[cluster] if name in spares) for cluster in members}
        taken = Counter(CLUSTER.match(name)[1] for name in used)
        cluster_rows = [(*row, taken[row[0]], in_cluster[row[0]] - taken[row[0]]) for row in cluster_rows]
        kind_header += ("used", "left")
        cluster_header += ("used", "left")
        usage = [f"{len(used)} of the {len(spares)} spare cells are used and {len(spares) - len(used)} left. "
                 "A spare is left while every input is on its cluster's tie-low net and its output is open; "
                 "tie cells count as no spares.", ""]
    numeric = (False,) + (True,) * (len(cluster_header) - 1)
    return "\n".join([
        f".. generated by flow/spare_table.py from {source}",
        "",
        f"{level} holds {len(members)} clusters of spare cells, {total - ties} cells and {ties} tie cells.",
        "",
        *usage,
        *rst_table(kind_header, kind_rows, (False, False) + numeric[2:]),
        "",
        "Each cluster's place is the centre of its cells.",
        "",
        *rst_table(cluster_header, cluster_rows, numeric),
        "",
    ])


def picture(level, design, sizes, blocks, reach, path, pixels=1600, used=None):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(level)
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ("die", "rows", "macros", "labels", "reach", "clusters", "names", "left", "used"), 1)}

    def rect(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(kdb.DBox(x1, y1, x2, y2))

    rect("die", *design["die"])
    for x, y, width in design["rows"]:
        rect("rows", x, y, x + width, y + 0.27)
    for name, component in design["components"].items():
        if component[0] in blocks:
            x1, y1, x2, y2 = box(component, sizes)
            rect("macros", x1, y1, x2, y2)
            if "." not in name:
                top.shapes(layers["labels"]).insert(kdb.DText(name, kdb.DTrans((x1 + x2) / 2, (y1 + y2) / 2)))
    members, places = clusters_of(design, sizes)
    order = [kind for kind, _ in KINDS] + ["other"]
    for cluster, (x, y) in places.items():
        top.shapes(layers["reach"]).insert(kdb.DPolygon.ellipse(kdb.DBox(x - reach, y - reach, x + reach, y + reach), 96))
        if used is None:
            rect("clusters", x - 1.5, y - 1.5, x + 1.5, y + 1.5)
            top.shapes(layers["names"]).insert(kdb.DText(cluster, kdb.DTrans(x + 2.0, y + 2.0)))
            continue
        # one square a spare, six to a row, far larger than the cells
        spares = sorted((order.index(kind_of(c[0])), name) for name, c in members[cluster] if not is_tie(c[0]))
        columns = 6
        rows = -(-len(spares) // columns)
        left_x = x - columns * GLYPH_PITCH / 2
        top_y = y + rows * GLYPH_PITCH / 2
        rect("clusters", left_x - 0.15, top_y - rows * GLYPH_PITCH - 0.15, left_x + columns * GLYPH_PITCH + 0.15,
             top_y + 0.15)
        for index, (_, name) in enumerate(spares):
            cx = left_x + (index % columns) * GLYPH_PITCH + 0.15
            cy = top_y - (index // columns + 1) * GLYPH_PITCH + 0.15
            rect("used" if name in used else "left", cx, cy, cx + GLYPH_PITCH - 0.3, cy + GLYPH_PITCH - 0.3)
        label = kdb.DText(cluster, kdb.DTrans(x, top_y + 0.6))
        label.halign = kdb.HAlign.HAlignCenter
        label.valign = kdb.VAlign.VAlignBottom
        top.shapes(layers["names"]).insert(label)

    top.shapes(layers["labels"]).insert(kdb.DText(
        f"{level}, drawn by flow/spare_table.py",
        kdb.DTrans(design["die"][0], design["die"][1] - 3.0)))
    if used is not None:
        spares = sum(1 for cells in members.values() for _, c in cells if not is_tie(c[0]))
        top.shapes(layers["labels"]).insert(kdb.DText(
            f"spare cells used in red: {len(used)}, left in grey: {spares - len(used)}; "
            "one square a spare, tie cells not drawn",
            kdb.DTrans(design["die"][0], design["die"][1] - 7.0)))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "2")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {
        "die": ("#000000", "#ffffff", 1),
        "rows": ("#c8d8e8", "#c8d8e8", 0),
        "macros": ("#606060", "#b0b0b0", 5),
        "labels": ("#404040", "#404040", 0),
        "reach": ("#e08000", "#e08000", 1),
        "clusters": ("#c00000", "#c00000", 0),
        "names": ("#c00000", "#c00000", 0),
    }
    if used is not None:
        styles.update({
            "clusters": ("#404040", "#ffffff", 0),
            "names": ("#202020", "#202020", 0),
            "left": ("#505050", "#a8a8a8", 0),
            "used": ("#600000", "#e00000", 0),
        })
    for index, (name, (frame, fill, pattern)) in enumerate(styles.items(), 1):
        node = klay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    # room east of the die for the names of clusters on its edge, and south for the title
    x1, y1, x2, y2 = design["die"]
    shown = kdb.DBox(x1 - 2.0, y1 - (6.0 if used is None else 10.0), x2 + 8.0, y2 + 4.0)
    view.zoom_box(shown)
    scale = pixels / max(shown.width(), shown.height())
    view.save_image(path, round(shown.width() * scale), round(shown.height() * scale))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a level's DEF from the spare stage on (5_spares.def to final.def)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--table", help="reStructuredText file for the tables")
    parser.add_argument("--picture", help="PNG file of the outline, the macros and the clusters")
    parser.add_argument("--reach", type=float, default=20.0, help="radius in um drawn round each cluster")
    parser.add_argument("--width", type=int, default=1600, help="width of the picture in pixels")
    parser.add_argument("--used", action="store_true",
                        help="count the spares that a change put to use and those left, and mark them in the picture")
    arguments = parser.parse_args()

    sizes, blocks, pins = read_lefs(arguments.lef)
    design = read_def(arguments.def_file, with_nets=arguments.used)
    missing = sorted({c[0] for c in design["components"].values()} - sizes.keys())
    if missing:
        raise SystemExit(f"no size for {', '.join(missing[:3])}")
    used = used_spares(design, pins) if arguments.used else None
    text = tables(arguments.level, design, sizes, os.path.basename(arguments.def_file), used)
    if arguments.table:
        with open(arguments.table, "w") as out:
            out.write(text)
    else:
        print(text, end="")
    if arguments.picture:
        picture(arguments.level, design, sizes, blocks, arguments.reach, arguments.picture, arguments.width, used)


if __name__ == "__main__":
    main()
