import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict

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
SPARE_KINDS = ("flop", "inverter", "buffer", "aoi", "oai", "nand", "nor", "xor", "andor")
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
    ports = {}
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    for words in statements(section[2]) if section else []:
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: pin '{' '.join(words)[:80]}' not understood")
        ports[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    return components, nets, ports


def read_netlist_spares(path):
    text = read_text(path)
    found = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+\\?(spare_c\d+_\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        pins = {pin: net.lstrip("\\") for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", body) if net}
        found[name] = (master, pins)
    return found


def signal_pins(master, masters):
    return [(pin, direction) for pin, (direction, use) in masters[master]["pins"].items()
            if use not in ("POWER", "GROUND")]


def net_ends(net, nets, components, masters, ports):
    """The drivers and the loads of a net, a port of the level counting by its direction seen from inside."""
    drivers = []
    loads = []
    for inst, pin in nets[net]:
        if inst == "PIN":
            if ports.get(pin) is None:
                raise Unreadable(f"net {net} reaches pin {pin}, which has no direction")
            direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports[pin], ports[pin])
        else:
            if inst not in components or pin not in masters[components[inst]["master"]]["pins"]:
                raise Unreadable(f"net {net} reaches {inst}/{pin}, which is no pin of a component")
            direction = masters[components[inst]["master"]]["pins"][pin][0]
        if direction in ("OUTPUT", "INOUT"):
            drivers.append((inst, pin))
        if direction in ("INPUT", "INOUT"):
            loads.append((inst, pin))
    return drivers, loads


def left_spare(name, pins, tie_low, masters_of):
    """Every input on the cluster's tie-low net and the output open."""
    low = tie_low.get(CLUSTER.match(name)[1])
    return low is not None and all(
        pins.get(pin) is None if direction == "OUTPUT" else pins.get(pin) == low
        for pin, direction in masters_of(name))


def tables(spares, used, report):
    rows = defaultdict(lambda: [0, 0])
    clusters = defaultdict(lambda: [0, Counter(), set(), set()])
    for name, component in spares.items():
        if function_of(component["master"]) in TIES:
            continue
        kind = kind_of(component["master"]) or "other"
        rows[kind][name in used] += 1
        entry = clusters[CLUSTER.match(name)[1]]
        entry[0] += 1
        if name in used:
            entry[1][kind] += 1
            entry[2].add(kind)
        else:
            entry[3].add(kind)
    report.note(f"{'spares by kind':<18} placed  used  left")
    for kind in SPARE_KINDS + tuple(sorted(set(rows) - set(SPARE_KINDS))):
        left, taken = rows[kind]
        report.note(f"{kind:<18} {left + taken:6}  {taken:4}  {left:4}")
    taken = sum(row[1] for row in rows.values())
    placed = sum(sum(row) for row in rows.values())
    report.note(f"{'all':<18} {placed:6}  {taken:4}  {placed - taken:4}")
    report.note(f"{'spares by cluster':<18} placed  used  left")
    for cluster in sorted(clusters):
        count, kinds, used_kinds, left_kinds = clusters[cluster]
        line = f"{cluster:<18} {count:6}  {sum(kinds.values()):4}  {count - sum(kinds.values()):4}"
        if kinds:
            line += "  used " + ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds))
        gone = sorted(used_kinds - left_kinds)
        if gone:
            line += "; no " + ", ".join(gone) + " left"
        report.note(line)
    return placed, taken


def centre(component, masters):
    status, x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def cluster_centre(members, masters):
    points = [centre(c, masters) for c in members.values()]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def check(arguments, report):
    masters = read_lefs(arguments.lef)
    components, nets, ports = read_def(arguments.def_file)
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
    if strays:
        return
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

    # spares used by a change and those left
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    tie_nets = defaultdict(dict)
    for name, component in spares.items():
        function = function_of(component["master"])
        if function in TIES:
            for pin, direction in signal_pins(component["master"], masters):
                if direction == "OUTPUT" and (name, pin) in pin_net:
                    tie_nets[function][CLUSTER.match(name)[1]] = pin_net[(name, pin)]

    def masters_of(name):
        return signal_pins(spares[name]["master"], masters)

    def pins_of(name):
        return {pin: pin_net.get((name, pin)) for pin, _ in masters_of(name)}

    used = {name for name, c in spares.items() if function_of(c["master"]) not in TIES
            and not left_spare(name, pins_of(name), tie_nets["TIELO"], masters_of)}
    changed_level = arguments.base is not None
    placed, taken = tables(spares, used, report)

    # Without a base layout every spare is held to the rules of a spare left,
    # so that a used one fails them.
    judged = {name: c for name, c in spares.items() if not changed_level or name not in used}
    untied = []
    driven = []
    clocks = []
    clock_pins = 0
    for name, component in judged.items():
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
    inputs = "inputs of the spares left" if changed_level else "spare inputs"
    report.result(not untied, f"{len(untied)} {inputs} off their cluster's tie net {' '.join(untied[:3])}".rstrip())
    if not changed_level:
        report.result(not driven, f"{len(driven)} spare outputs connected {' '.join(driven[:3])}".rstrip())
        tie_high_loads = [name for name, c in spares.items() if function_of(c["master"]) == "TIEHI"
                          and any((name, pin) in pin_net for pin in masters[c["master"]]["pins"])]
        report.result(not tie_high_loads, f"{len(tie_high_loads)} spare tie-high cells connected "
                      f"{' '.join(tie_high_loads[:3])}".rstrip())
    flops = "clock pins of the spare flops left" if changed_level else "spare flop clock pins"
    report.result(clock_pins > 0 and not clocks, f"{clock_pins - len(clocks)} of {clock_pins} {flops} on a tie net")

    # A used spare is a logic cell of the change: where the base layout put it,
    # each input driven, the output read.
    if changed_level:
        base, _, _ = read_def(arguments.base)
        moved = sorted(name for name in used if base.get(name) != spares[name])
        report.result(not moved, f"{len(used)} used spare cells as placed in {arguments.base}: "
                      f"{len(moved)} moved, turned, resized or missing {' '.join(moved[:3])}".rstrip())
        others = {name for name in set(base) | set(components) if not name.startswith("spare_")}
        lost = sorted(name for name in others if name not in components)
        added = sorted(name for name in others if name not in base)
        shifted = sorted(name for name in others if name in base and name in components
                         and base[name] != components[name])
        report.result(not lost and not added and not shifted,
                      f"{len(others)} other cells against {arguments.base}: {len(lost)} lost, {len(added)} added, "
                      f"{len(shifted)} moved, turned or resized {' '.join((lost + added + shifted)[:3])}".rstrip())
        floating = []
        unread = []
        for name in sorted(used):
            cluster = CLUSTER.match(name)[1]
            own_ties = {tie_nets[function].get(cluster) for function in TIES} - {None}
            for pin, direction in masters_of(name):
                net = pin_net.get((name, pin))
                if net is None:
                    (unread if direction == "OUTPUT" else floating).append(f"{name}/{pin}")
                    continue
                drivers, loads = net_ends(net, nets, components, masters, ports)
                if direction == "OUTPUT":
                    if drivers != [(name, pin)] or not loads:
                        unread.append(f"{name}/{pin}")
                elif net in own_ties:
                    if not tie_net_ok(name, net, nets, components, masters):
                        floating.append(f"{name}/{pin}")
                elif len(drivers) != 1 or drivers[0][0] in spares and \
                        function_of(spares[drivers[0][0]]["master"]) in TIES:
                    floating.append(f"{name}/{pin}")
        report.result(not floating, f"{len(floating)} used spare inputs not driven by one driver "
                      f"{' '.join(floating[:3])}".rstrip())
        report.result(not unread, f"{len(unread)} used spare outputs read by nothing or driven twice "
                      f"{' '.join(unread[:3])}".rstrip())
        stray_high = []
        for cluster, net in sorted(tie_nets["TIEHI"].items()):
            drivers, loads = net_ends(net, nets, components, masters, ports)
            if len(drivers) != 1 or not loads or any(inst not in used or CLUSTER.match(inst)[1] != cluster
                                                     for inst, _ in loads):
                stray_high.append(f"spare_{cluster}_tiehi")
        report.result(not stray_high, f"{len(stray_high)} spare tie-high cells driving other than used spares "
                      f"of their cluster {' '.join(stray_high[:3])}".rstrip())

    # share of the logic cells, the minimum on the spares placed
    logic = sum(1 for name, c in components.items() if masters[c["master"]]["class"] == "CORE"
                and not name.startswith("spare_") and not any(fnmatch.fnmatchcase(name, p) for p in INSERTED))
    share = 100.0 * placed / logic if logic else 0.0
    report.result(logic > 0 and share >= arguments.min_share,
                  f"{placed} spare cells are {share:.2f}% of {logic} logic cells, at least {arguments.min_share}%")
    if logic:
        report.note(f"{placed - taken} spare cells left are {100.0 * (placed - taken) / logic:.2f}% of the logic cells")

    # distance from every placed cell to the nearest cluster's centre, of the
    # clusters with spares left
    places = {}
    for cluster, members in clusters.items():
        if all(name in used or function_of(c["master"]) in TIES for name, c in members.items()):
            continue
        places[cluster] = cluster_centre(members, masters)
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
        if not places:
            continue
        x, y = centre(component, masters)
        distance, cluster = min((math.hypot(px - x, py - y), cluster) for cluster, (px, py) in places.items())
        measured += 1
        if distance > worst[0]:
            worst = (distance, name, cluster)
    report.result(not loose, f"{len(loose)} standard cells not placed {' '.join(loose[:3])}".rstrip())
    report.result(measured > 0 and worst[0] <= arguments.max_distance,
                  f"worst distance {worst[0]:.2f} um from a placed cell to a cluster"
                  f"{' with spares left' if changed_level else ''} ({worst[1]} to {worst[2]}) "
                  f"over {measured} cells, at most {arguments.max_distance} um")

    # the spares where the spare stage put them, those left still on their tie nets
    reference, reference_nets, _ = read_def(arguments.reference)
    before = {name: c for name, c in reference.items() if name.startswith("spare_")}
    lost = sorted(set(before) - set(spares))
    added = sorted(set(spares) - set(before))
    moved = sorted(name for name in set(before) & set(spares) if before[name] != spares[name])
    report.result(not lost and not added and not moved,
                  f"{len(before)} spare cells of {arguments.reference}: {len(lost)} lost"
                  + "".join(f" {name}" for name in lost[:3])
                  + f", {len(added)} added, {len(moved)} moved, turned or resized"
                  + "".join(f" {name}" for name in moved[:3]))
    kept = used if changed_level else set()
    changed = sorted(net for net, pins in reference_nets.items() if net.startswith("spare_")
                     and sorted(pin for pin in nets.get(net, []) if pin[0] not in kept)
                     != sorted(pin for pin in pins if pin[0] not in kept))
    report.result(not changed, f"{len(changed)} spare tie nets changed since the spare stage"
                  f"{' but for the used spares' if changed_level else ''} {' '.join(changed[:3])}".rstrip())

    # the spare stage's report lists the same clusters
    listed_places = {}
    for name, x, y, count in re.findall(r"^spare_(c\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$",
                                        read_text(arguments.stage_report), re.M):
        listed_places[name] = (float(x), float(y), int(count))
    all_places = {cluster: cluster_centre(members, masters) for cluster, members in clusters.items()}
    off = sorted(cluster for cluster in set(listed_places) | set(all_places)
                 if cluster not in listed_places or cluster not in all_places
                 or abs(listed_places[cluster][0] - all_places[cluster][0]) > 0.01
                 or abs(listed_places[cluster][1] - all_places[cluster][1]) > 0.01
                 or listed_places[cluster][2] != len(clusters[cluster]))
    report.result(bool(listed_places) and not off, f"{len(listed_places)} clusters in {arguments.stage_report}, "
                  f"{len(off)} differ from the DEF {' '.join(off[:3])}".rstrip())

    # the netlist carries the same spares, connected alike
    listed = read_netlist_spares(arguments.netlist)
    differ = sorted(name for name in set(listed) | set(spares)
                    if listed.get(name, (None,))[0] != spares.get(name, {}).get("master"))
    report.result(not differ, f"{len(listed)} spare cells in {arguments.netlist}, "
                  f"{len(differ)} differ from the DEF {' '.join(differ[:3])}".rstrip())
    low_in_netlist = {}
    for name, (master, pins) in listed.items():
        if function_of(master) == "TIELO" and CLUSTER.match(name) and pins:
            low_in_netlist[CLUSTER.match(name)[1]] = next(iter(pins.values()))
    common = sorted(name for name in set(listed) & set(spares) if name not in differ)
    rewired = [name for name in common
               if listed[name][1] != {pin: net for pin, net in pins_of(name).items() if net is not None}]
    used_in_netlist = sum(1 for name in common if function_of(listed[name][0]) not in TIES
                          and not left_spare(name, listed[name][1], low_in_netlist, masters_of))
    report.result(not rewired, f"{used_in_netlist} spare cells used in {arguments.netlist}, "
                  f"{len(rewired)} connected otherwise than in the DEF {' '.join(rewired[:3])}".rstrip())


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
    parser.add_argument("--base", help="the routed DEF that a metal-only change started from")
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
