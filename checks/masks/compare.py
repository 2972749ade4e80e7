import argparse
import os
import re
import resource
import signal
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

ROUTING = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 9)]
SIDES = ("before", "after")
SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        if os.path.exists(path):
            os.remove(path)
        self.lines = ["written by checks/masks/compare.py"]
        self.failures = 0

    def note(self, text):
        self.lines.append("      " + text)
        print("      " + text)

    def result(self, ok, text):
        line = ("PASS  " if ok else "FAIL  ") + text
        self.lines.append(line)
        print(line)
        if not ok:
            self.failures += 1

    def close(self, summary):
        failed = self.failures
        self.result(not failed, f"{failed} failures, {summary}" if failed else summary)
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")
        return 1 if failed else 0


def pair_text(pair):
    return f"{pair[0]}/{pair[1]}"


class LayerMap:
    """Layer names of the technology file and of its layer properties."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as problem:
            raise Unreadable(f"{path}: {problem}")

        self.names = {}
        text = root.findtext("reader-options/lefdef/layer-map")
        body = re.fullmatch(r"\s*layer_map\((.*)\)\s*", text or "", re.S)
        if not body:
            raise Unreadable(f"{path} holds no LEF/DEF layer map")
        for entry in body[1].split(";"):
            match = re.fullmatch(r"\s*'([\w.]+)\s*:\s*(\d+)/(\d+)'\s*", entry)
            if not match:
                raise Unreadable(f"{path}: layer map entry {entry.strip()[:60]} not understood")
            self.names.setdefault((int(match[2]), int(match[3])), match[1])

        # the connectivity section names the same layers once more
        symbols = {}
        for element in root.findall("connectivity/symbols"):
            match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", element.text or "")
            if match:
                symbols[match[1]] = (int(match[2]), int(match[3]))
        by_name = {name: pair for pair, name in self.names.items()}
        self.routing = {}
        for name in ROUTING:
            pair = by_name.get(name)
            if pair is None or pair[1] != 0:
                raise Unreadable(f"{path} maps no drawing layer to {name}")
            if name in symbols and symbols[name] != pair:
                raise Unreadable(f"{path}: {name} is {pair_text(pair)} in the layer map and "
                                 f"{pair_text(symbols[name])} in the connectivity")
            self.routing[pair[0]] = name

        self.described = {}
        properties = root.findtext("layer-properties_file")
        if properties:
            self.read_properties(os.path.join(os.path.dirname(os.path.abspath(path)), properties.strip()))

    def read_properties(self, path):
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as problem:
            raise Unreadable(f"{path}: {problem}")
        for element in root.iter("properties"):
            source = (element.findtext("source") or "").strip()
            match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
            if not match:
                continue
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (element.findtext("name") or "").strip())
            self.described.setdefault((int(match[1]), int(match[2])), name)

    def name(self, pair):
        return self.names.get(pair) or self.described.get(pair) or "unnamed"

    def mask(self, pair):
        """The routing mask of a named layer on a routing layer's number, or None."""
        if pair[0] in self.routing and (pair in self.names or pair in self.described):
            return self.routing[pair[0]]
        return None

    def describe(self):
        numbers = {name: number for number, name in self.routing.items()}
        return ", ".join(f"{name} {numbers[name]}" for name in ROUTING)


def load(path, top):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        raise Unreadable(f"{path}: {problem}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top]:
        raise Unreadable(f"{path} has the top cells {' '.join(tops) or 'none'}, not {top} alone")
    return layout


class Differences:
    """Shapes and instances that LayoutDiff finds on one side only, by cell and layer."""

    def __init__(self, layouts):
        self.layouts = layouts
        self.shapes = defaultdict(lambda: {side: defaultdict(db.Shapes) for side in SIDES})
        self.instances = defaultdict(lambda: {side: [] for side in SIDES})
        self.only = {side: [] for side in SIDES}
        self.errors = []
        self.cell = None
        self.pair = None

        diff = db.LayoutDiff()
        diff.on_begin_cell(self.guarded(self.begin_cell))
        diff.on_begin_layer(self.guarded(self.begin_layer, 3))
        diff.on_cell_in_a_only(self.guarded(lambda cell: self.only["before"].append(cell.name), 1))
        diff.on_cell_in_b_only(self.guarded(lambda cell: self.only["after"].append(cell.name), 1))
        diff.on_instance_in_a_only(self.guarded(lambda instance, _: self.add_instance("before", instance)))
        diff.on_instance_in_b_only(self.guarded(lambda instance, _: self.add_instance("after", instance)))
        for kind in SHAPE_KINDS:
            getattr(diff, f"on_{kind}_in_a_only")(self.guarded(lambda shape, _: self.add_shape("before", shape)))
            getattr(diff, f"on_{kind}_in_b_only")(self.guarded(lambda shape, _: self.add_shape("after", shape)))
        self.diff = diff

    def guarded(self, handler, count=2):
        # LayoutDiff turns an exception in a handler into a warning and goes on.
        # It passes as many arguments as the handler names, so each arity has
        # its own wrapper.
        def call(*arguments):
            try:
                handler(*arguments)
            except Exception as problem:
                self.errors.append(f"{type(problem).__name__}: {problem}")

        def one(first):
            call(first)

        def two(first, second):
            call(first, second)

        def three(first, second, third):
            call(first, second, third)
        return {1: one, 2: two, 3: three}[count]

    def begin_cell(self, before, after):
        self.cell = before.name if before is not None else after.name

    def begin_layer(self, info, before, after):
        self.pair = (info.layer, info.datatype)

    def add_instance(self, side, instance):
        self.instances[self.cell][side].append(instance.dup())

    def add_shape(self, side, shape):
        self.shapes[self.cell][side][self.pair].insert(shape)

    def compare(self, top):
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextOrientation | \
            db.LayoutDiff.NoTextDetails
        before, after = (self.layouts[side].cell(top) for side in SIDES)
        self.diff.compare(before, after, flags)
        if self.errors:
            raise Unreadable(f"layout comparison stopped: {self.errors[0]}")

    def cells(self):
        return sorted(set(self.shapes) | set(self.instances))


def measure(layouts, differences, cell, pairs):
    """Flattens one cell's differing shapes and instances per side and XORs them layer by layer."""
    scratch = {}
    for side in SIDES:
        layout = layouts[side]
        scratch[side] = layout.create_cell(f"masks_compare_{side}_{cell}")
        for pair, shapes in differences.shapes[cell][side].items():
            scratch[side].shapes(layout.layer(*pair)).insert(shapes)
        for instance in differences.instances[cell][side]:
            scratch[side].insert(instance)

    found = {}
    for pair in pairs:
        regions = {}
        texts = {}
        for side in SIDES:
            shapes = scratch[side].begin_shapes_rec(layouts[side].layer(*pair))
            # an unflattened region from an iterator counts its shapes wrongly
            regions[side] = db.Region(shapes).flatten()
            texts[side] = Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())
        counts = tuple(regions[side].count() for side in SIDES)
        moved_texts = sum(((texts["before"] - texts["after"]) + (texts["after"] - texts["before"])).values())
        if sum(counts) or moved_texts:
            area = (regions["before"] ^ regions["after"]).area() * layouts["before"].dbu ** 2
            found[pair] = (area, counts, moved_texts)

    for side in SIDES:
        layouts[side].delete_cell(scratch[side].cell_index())
    return found


def check(arguments, report):
    layer_map = LayerMap(arguments.layer_map)
    report.note(f"routing layers of {arguments.layer_map}: {layer_map.describe()}; each named datatype "
                f"on these numbers counts as its mask")

    layouts = {}
    for side, path in zip(SIDES, (arguments.before, arguments.after)):
        layouts[side] = load(path, arguments.top)
        layout = layouts[side]
        report.note(f"{side} {path}: top {arguments.top}, {layout.cells()} cells, "
                    f"{len(layout.layer_infos())} layers")
    if abs(layouts["before"].dbu - layouts["after"].dbu) > 1e-12:
        raise Unreadable(f"database units differ, {layouts['before'].dbu} and {layouts['after'].dbu} um")

    # the same layers on both sides, so that a layer of one side is compared too
    pairs = sorted({(info.layer, info.datatype) for layout in layouts.values() for info in layout.layer_infos()})
    for layout in layouts.values():
        for pair in pairs:
            layout.layer(*pair)

    differences = Differences(layouts)
    differences.compare(arguments.top)
    for side in SIDES:
        if differences.only[side]:
            names = sorted(differences.only[side])
            report.note(f"{len(names)} cells in {side} only: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")

    # per cell, then per layer
    per_layer = defaultdict(dict)
    for cell in differences.cells():
        found = measure(layouts, differences, cell, pairs)
        instances = [len(differences.instances[cell][side]) for side in SIDES]
        changed = [pair for pair, (area, _, texts) in found.items() if area > 0 or texts]
        report.note(f"cell {cell}: {instances[0]} instances in before only, {instances[1]} in after only, "
                    f"{len(changed)} layers differ, {len(found) - len(changed)} with shapes rewritten alone")
        for pair, measured in found.items():
            per_layer[pair][cell] = measured

    report.note("layer    name                 mask     result")
    differing = []
    for pair in pairs:
        mask = layer_map.mask(pair)
        cells = per_layer.get(pair, {})
        area = sum(measured[0] for measured in cells.values())
        texts = sum(measured[2] for measured in cells.values())
        counts = [sum(measured[1][index] for measured in cells.values()) for index in (0, 1)]
        if area > 0 or texts:
            differing.append(pair)
            where = " ".join(sorted(cells))
            state = (f"differs: XOR {area:.4f} um2, {counts[0]} shapes in before only, {counts[1]} in after only, "
                     f"{texts} texts, in {where}")
        elif cells:
            state = f"same geometry, {sum(counts)} shapes rewritten"
        else:
            state = "same"
        report.note(f"{pair_text(pair):<8} {layer_map.name(pair)[:20]:<20} {mask or 'base':<8} {state}")

    routing = sorted({layer_map.mask(pair) for pair in differing if layer_map.mask(pair)}, key=ROUTING.index)
    base = [pair for pair in differing if not layer_map.mask(pair)]
    report.note(f"routing masks that change: {' '.join(routing) or 'none'}")
    report.result(not base, f"{len(base)} base layers differ"
                  + (": " + ", ".join(f"{pair_text(pair)} {layer_map.name(pair)}" for pair in base) if base else
                     f", of {sum(1 for pair in pairs if not layer_map.mask(pair))}"))

    # the kit's cells: every leaf cell but the router's vias
    library = {side: {cell.name for cell in layout.each_cell() if cell.child_cells() == 0
                      and not cell.name.startswith(arguments.via_prefix)} for side, layout in layouts.items()}
    common = library["before"] & library["after"]
    changed = sorted(name for name in differences.cells() if name in common)
    report.result(not changed, f"{len(changed)} of {len(common)} library cells differ {' '.join(changed[:5])}".rstrip())
    return routing, base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the signed-off GDS")
    parser.add_argument("--after", required=True, help="the changed GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--via-prefix", default="VIA_", help="name prefix of the via cells of the DEF reader")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds")
    parser.add_argument("--memory-limit", type=float, default=8.0, help="GB of address space")
    arguments = parser.parse_args()

    start = time.time()
    limit = int(arguments.memory_limit * 2 ** 30)
    resource.setrlimit(resource.RLIMIT_AS, (limit, resource.getrlimit(resource.RLIMIT_AS)[1]))

    def timed_out(*_):
        raise TimeoutError(f"time-out after {arguments.time_limit} s")
    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(arguments.time_limit)

    report = Report(arguments.report)
    summary = "not measured"
    try:
        routing, base = check(arguments, report)
        summary = f"masks that change: {' '.join(routing) or ('no routing mask' if base else 'none')}" + \
            (f" and {len(base)} base layers" if base else "")
        summary = ("not a metal-only change, " if report.failures else "metal-only change, ") + summary
    except (Unreadable, TimeoutError, MemoryError) as problem:
        report.result(False, f"not measured: {problem}")
    except Exception as problem:
        report.result(False, f"not measured: {type(problem).__name__}: {problem}")
    signal.alarm(0)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 2 ** 20
    report.note(f"run time {time.time() - start:.0f} s, peak memory {peak:.2f} GB")
    sys.exit(report.close(summary))


if __name__ == "__main__":
    main()
