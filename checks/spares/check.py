import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

# cells that the layout tool inserts count as no logic cells
INSERTED = ("input*", "output*", "clkbuf*", "clkload*", "clkmacro*", "clkdelay*", "cts_*",
            "rebuffer*", "split*", "wire*", "load_slew*", "max_length*", "max_cap*", "hold*")

# kinds that every cluster holds, by function with size and flavour stripped;
# the AOI and OAI patterns come ahead of the AND-OR ones
KINDS = (
    ("flop", r"DFFHQN|DFFHQ|DFFLQN|DFFLQ"),
    ("inverter", r"INV"),
    ("buffer", r"BUF"),
    ("nand", r"NAND2"),
    ("nor", r"NOR2"),
    ("aoi", r"AOI\d+"),
    ("oai", r"OAI\d+"),
    ("xor", r"XOR2|XNOR2"),
    ("andor", r"AO\d+|MUX\d*"),
    ("tie low", r"TIELO"),
)
TIES = ("TIELO", "TIEHI")
TWO_SIZES = ("inverter", "buffer")
SIZE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLUSTER = re.compile(r"spare_(c\d+)_")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        if os.path.exists(path):
            os.remove(path)
        self.lines = ["written by checks/spares/check.py"]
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

    def close(self):
        self.lines.append(f"{self.failures} failures")
        print(f"{self.failures} failures")
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as source:
        return source.read()


def function_of(master):
    return SIZE.sub("", FLAVOUR.sub("", master))


def kind_of(master):
    function = function_of(master)
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, function):
            return kind
    return "tie high" if function == "TIEHI" else None


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: {name} has no size or class")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                use = re.search(r"USE\s+(\w+)", pin[2])
                pins[pin[1]] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL")
            masters[name] = {"class": kind[1], "size": (float(size[1]), float(size[2])), "pins": pins}
            found += 1
        if not found:
            raise Unreadable(f"{path} holds no macro")
    return masters


def statements(section):
    return [statement.split() for statement in section.split(";")[:-1]]


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path} gives no units")
    dbu = int(units[1])
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no components")
    components = {}
    for words in statements(section[2]):
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: component '{' '.join(words)[:80]}' not understood")
        name = words[1].replace("\\", "")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (word, int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5])
        components[name] = {"master": words[2], "place": place}
    if len(components) != int(section[1]):
        raise Unreadable(f"{path} declares {section[1]} components and lists {len(components)}")
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no nets")
    nets = {}
    for statement in section[2].split(";")[:-1]:
        words = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: net '{' '.join(words)[:80]}' not understood")
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        nets[words[1].replace("\\", "")] = pins
    return components, nets


def read_netlist_spares(path):
    text = read_text(path)
    found = {}
    for master, name in re.findall(r"^\s*(\w+)\s+\\?(spare_c\d+_\w+)\s*\(", text, re.M):
        found[name] = master
    return found


def centre(component, masters):
    status, x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check(arguments, report):
    masters = read_lefs(arguments.lef)
    components, nets = read_def(arguments.def_file)
    unknown = sorted({c["master"] for c in components.values()} - masters.keys())
    if unknown:
        raise Unreadable(f"no view of {', '.join(unknown[:3])}")
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    report.note(f"{arguments.level}: {arguments.def_file} read, {len(components)} components, "
                f"{len(nets)} nets, {len(spares)} spare cells")
    report.result(bool(spares), f"{len(spares)} spare cells")
    if not spares:
        return

    clusters = defaultdict(dict)
    strays = []
    for name, component in spares.items():
        match = CLUSTER.match(name)
        if match:
            clusters[match[1]][name] = component
        else:
            strays.append(name)
    report.result(not strays, f"{len(strays)} spare cells outside a cluster {' '.join(strays[:3])}".rstrip())
    unplaced = [name for name, c in spares.items() if c["place"] is None or c["place"][0] != "FIXED"]
    report.result(not unplaced, f"{len(unplaced)} spare cells not fixed in place {' '.join(unplaced[:3])}".rstrip())
    other_flavours = [name for name, c in spares.items() if not c["master"].endswith("_ASAP7_75t_R")]
    report.result(not other_flavours,
                  f"{len(other_flavours)} spare cells not RVT {' '.join(other_flavours[:3])}".rstrip())
    if unplaced:
        return

    # every kind in every cluster, inverters and buffers in two sizes
    short = []
    for cluster in sorted(clusters):
        held = defaultdict(set)
        for component in clusters[cluster].values():
            held[kind_of(component["master"])].add(component["master"])
        missing = [kind for kind, _ in KINDS if not held[kind]]
        missing += [f"two {kind} sizes" for kind in TWO_SIZES if len(held[kind]) == 1]
        if missing:
            short.append(f"{cluster} lacks {', '.join(missing)}")
    report.result(not short, f"{len(clusters) - len(short)} of {len(clusters)} clusters hold every kind"
                  + (f", {'; '.join(short[:3])}" if short else ""))

    # inputs on a net driven by a tie cell of their own cluster and read by
    # spare inputs alone, outputs open
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    untied = []
    driven = []
    clocks = []
    clock_pins = 0
    for name, component in spares.items():
        master = component["master"]
        tie = function_of(master) in TIES
        for pin, (direction, use) in masters[master]["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if tie or net is None:
                    continue
                driven.append(f"{name}/{pin}")
                continue
            if use == "CLOCK":
                clock_pins += 1
            if not tie_net_ok(name, net, nets, components, masters):
                untied.append(f"{name}/{pin}")
                if use == "CLOCK":
                    clocks.append(f"{name}/{pin}")
    report.result(not untied, f"{len(untied)} spare inputs off their cluster's tie net {' '.join(untied[:3])}".rstrip())
    report.result(not driven, f"{len(driven)} spare outputs connected {' '.join(driven[:3])}".rstrip())
    tie_high_loads = [name for name, c in spares.items() if function_of(c["master"]) == "TIEHI"
                      and any((name, pin) in pin_net for pin in masters[c["master"]]["pins"])]
    report.result(not tie_high_loads, f"{len(tie_high_loads)} spare tie-high cells connected "
                  f"{' '.join(tie_high_loads[:3])}".rstrip())
    report.result(clock_pins > 0 and not clocks,
                  f"{clock_pins - len(clocks)} of {clock_pins} spare flop clock pins on a tie net")

    # share of the logic cells
    logic = sum(1 for name, c in components.items() if masters[c["master"]]["class"] == "CORE"
                and not name.startswith("spare_") and not any(fnmatch.fnmatchcase(name, p) for p in INSERTED))
    counted = sum(1 for c in spares.values() if function_of(c["master"]) not in TIES)
    share = 100.0 * counted / logic if logic else 0.0
    report.result(logic > 0 and share >= arguments.min_share,
                  f"{counted} spare cells are {share:.2f}% of {logic} logic cells, at least {arguments.min_share}%")

    # distance from every placed cell to the nearest cluster's centre
    places = {}
    for cluster, members in clusters.items():
        points = [centre(c, masters) for c in members.values()]
        places[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (-1.0, None, None)
    measured = 0
    loose = []
    for name, component in components.items():
        cell_class = masters[component["master"]]["class"]
        if name.startswith("spare_") or not cell_class.startswith("CORE") or \
                cell_class in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if component["place"] is None:
            loose.append(name)
            continue
        x, y = centre(component, masters)
        distance, cluster = min((math.hypot(px - x, py - y), cluster) for cluster, (px, py) in places.items())
        measured += 1
        if distance > worst[0]:
            worst = (distance, name, cluster)
    report.result(not loose, f"{len(loose)} standard cells not placed {' '.join(loose[:3])}".rstrip())
    report.result(measured > 0 and worst[0] <= arguments.max_distance,
                  f"worst distance {worst[0]:.2f} um from a placed cell to a cluster ({worst[1]} to {worst[2]}) "
                  f"over {measured} cells, at most {arguments.max_distance} um")

    # the spares where the spare stage put them, still on their own tie nets
    reference, reference_nets = read_def(arguments.reference)
    before = {name: c for name, c in reference.items() if name.startswith("spare_")}
    lost = sorted(set(before) - set(spares))
    added = sorted(set(spares) - set(before))
    moved = sorted(name for name in set(before) & set(spares) if before[name] != spares[name])
    report.result(not lost and not added and not moved,
                  f"{len(before)} spare cells of {arguments.reference}: {len(lost)} lost"
                  + "".join(f" {name}" for name in lost[:3])
                  + f", {len(added)} added, {len(moved)} moved, turned or resized"
                  + "".join(f" {name}" for name in moved[:3]))
    changed = sorted(net for net, pins in reference_nets.items() if net.startswith("spare_")
                     and sorted(nets.get(net, [])) != sorted(pins))
    report.result(not changed, f"{len(changed)} spare tie nets changed since the spare stage {' '.join(changed[:3])}".rstrip())

    # the spare stage's report lists the same clusters
    listed_places = {}
    for name, x, y, count in re.findall(r"^spare_(c\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$",
                                        read_text(arguments.stage_report), re.M):
        listed_places[name] = (float(x), float(y), int(count))
    off = sorted(cluster for cluster in set(listed_places) | set(places)
                 if cluster not in listed_places or cluster not in places
                 or abs(listed_places[cluster][0] - places[cluster][0]) > 0.01
                 or abs(listed_places[cluster][1] - places[cluster][1]) > 0.01
                 or listed_places[cluster][2] != len(clusters[cluster]))
    report.result(bool(listed_places) and not off, f"{len(listed_places)} clusters in {arguments.stage_report}, "
                  f"{len(off)} differ from the DEF {' '.join(off[:3])}".rstrip())

    # the netlist carries the same spares
    listed = read_netlist_spares(arguments.netlist)
    differ = sorted(name for name in set(listed) | set(spares)
                    if listed.get(name) != spares.get(name, {}).get("master"))
    report.result(not differ, f"{len(listed)} spare cells in {arguments.netlist}, "
                  f"{len(differ)} differ from the DEF {' '.join(differ[:3])}".rstrip())


def tie_net_ok(name, net, nets, components, masters):
    """The net is driven by one tie cell of the pin's cluster and reaches spare inputs only."""
    if net is None:
        return False
    cluster = CLUSTER.match(name)[1]
    drivers = 0
    for inst, pin in nets[net]:
        if inst == "PIN" or not inst.startswith(f"spare_{cluster}_"):
            return False
        master = components[inst]["master"]
        direction = masters[master]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
        if direction == "OUTPUT":
            if function_of(master) not in TIES:
                return False
            drivers += 1
    return drivers == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--reference", required=True, help="the DEF of the spare stage")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--stage-report", required=True, help="the spare stage's report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-distance", type=float, default=20.0)
    parser.add_argument("--min-share", type=float, default=1.5)
    arguments = parser.parse_args()
    report = Report(arguments.report)
    try:
        check(arguments, report)
    except Unreadable as problem:
        report.result(False, f"not measured: {problem}")
    sys.exit(report.close())


if __name__ == "__main__":
    main()
