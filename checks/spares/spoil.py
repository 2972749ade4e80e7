import argparse
import os
import re
import sys

EXPECTED = {
    "spoiled": {
        "lost cluster": r"^FAIL  \d+ spare cells of \S+: [1-9]\d* lost spare_{cluster}_",
        "distance": r"^FAIL  worst distance [\d.]+ um from a placed cell",
        "netlist": r"^FAIL  \d+ spare cells in \S+, [1-9]\d* differ from the DEF",
        "clocked flop": r"^FAIL  [1-9]\d* spare inputs off their cluster's tie net",
        "flop clock": r"^FAIL  \d+ of \d+ spare flop clock pins on a tie net",
    },
    "missing": {
        "missing netlist": r"^FAIL  not measured: \S+ is missing",
    },
    "used": {
        "moved used spare": r"^FAIL  \d+ used spare cells as placed in \S+: [1-9]\d* moved, turned, resized "
                            r"or missing spare_{cluster}_ao32_",
        "floating input": r"^FAIL  [1-9]\d* used spare inputs not driven by one driver spare_{cluster}_inv_",
    },
}


def spoil(source, cluster, out):
    """Drops one cluster's cells and tie nets, and puts another spare flop's clock on a clock net."""
    with open(source) as text_file:
        text = text_file.read()
    prefix = f"spare_{cluster}_"

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    statements = section[2].split(";")[:-1]
    kept = [s for s in statements if not s.split()[1].startswith(prefix)]
    if len(statements) - len(kept) < 10:
        sys.exit(f"spoil: {cluster} holds {len(statements) - len(kept)} cells")
    body = "".join(s + ";" for s in kept) + "\n"
    text = text[:section.start()] + f"COMPONENTS {len(kept)} ;\n" + body.lstrip("\n") + text[section.end(2):]

    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    statements = section[2].split(";")[:-1]
    kept = [s for s in statements if not s.split()[1].startswith(prefix)]

    # the first spare flop of another cluster, clocked by the net of a working flop
    flop = None
    clock = None
    for index, statement in enumerate(kept):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        if flop is None:
            found = re.search(r"\( (spare_c\d+_dffhqn_\d+) CLK \)", head)
            if found:
                flop = (index, found[1])
        if clock is None and re.search(r"\( (?!spare_)\S+ CLK \)", head) and "spare_" not in head:
            clock = index
    if flop is None or clock is None:
        sys.exit("spoil: no spare flop or no clock net found")
    index, name = flop
    kept[index] = kept[index].replace(f" ( {name} CLK )", "", 1)
    head, tail = re.split(r"(?=\s\+\s)", kept[clock], maxsplit=1) if " + " in kept[clock] else (kept[clock], "")
    kept[clock] = f"{head} ( {name} CLK ){tail}"
    body = "".join(s + ";" for s in kept) + "\n"
    text = text[:section.start()] + f"NETS {len(kept)} ;\n" + body.lstrip("\n") + text[section.end(2):]

    with open(out, "w") as spoiled:
        spoiled.write(text)
    print(f"spoil: {cluster} taken out of {source}, {name}/CLK on a clock net, written to {out}")


def net_statements(text):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    return section, section[2].split(";")[:-1]


def with_nets(text, section, kept):
    body = "".join(s + ";" for s in kept) + "\n"
    return text[:section.start()] + f"NETS {len(kept)} ;\n" + body.lstrip("\n") + text[section.end(2):]


def head_of(statement):
    return re.split(r"\s\+\s", statement, maxsplit=1)[0]


def net_with(kept, inst, pin):
    for index, statement in enumerate(kept):
        if f" ( {inst} {pin} )" in head_of(statement).replace("\n", " "):
            return index
    sys.exit(f"spoil: no net reaches {inst}/{pin}")


def take_pin(kept, inst, pin):
    index = net_with(kept, inst, pin)
    kept[index] = re.sub(r"\s*\( " + re.escape(inst) + " " + pin + r" \)", "", kept[index], count=1)
    return index


def give_pin(kept, index, inst, pin):
    head, tail = re.split(r"(?=\s\+\s)", kept[index], maxsplit=1) if " + " in kept[index] else (kept[index], "")
    kept[index] = f"{head} ( {inst} {pin} ){tail}"


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def connect(netlist, inst, changes):
    name = verilog_name(inst).strip()
    found = re.search(r"^(\s*\w+\s+)" + re.escape(name) + r"\s*\((.*?)\)\s*;", netlist, re.M | re.S)
    if not found:
        sys.exit(f"spoil: {inst} is not in the netlist")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)", found[2]))
    pins.update({pin: verilog_name(net) for pin, net in changes.items()})
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return netlist[:found.start()] + f"{found[1]}{name} ({body});" + netlist[found.end():]


def put_to_use(def_file, netlist_file, cluster, out):
    """Puts an inverter and an AND-OR spare of the cluster to use as a metal-only change would, and spoils a copy."""
    with open(def_file) as source:
        text = source.read()
    with open(netlist_file) as source:
        netlist = source.read()
    inverter = re.search(rf"^\s*- (spare_{cluster}_inv_\d+) INVx1_", text, re.M)
    andor = re.search(rf"^\s*- (spare_{cluster}_ao32_\d+) AO32", text, re.M)
    if not inverter or not andor:
        sys.exit(f"spoil: {cluster} holds no INVx1 or no AO32")
    inverter, andor, high = inverter[1], andor[1], f"spare_{cluster}_tiehi"
    section, kept = net_statements(text)

    # A register's data becomes an AND-OR of its inverted output, its
    # inverted output inverted again and the tie-high; B1 and B2 stay low.
    register = None
    for statement in kept:
        found = re.search(r"\( ((?!spare_)\S+\$_\w*DFF\w*) QN \)", head_of(statement))
        if found:
            register = found[1]
            break
    if register is None:
        sys.exit("spoil: no register with an inverted output found")
    inverted = net_with(kept, register, "QN")
    for pin in ("A1", "A2", "A3"):
        take_pin(kept, andor, pin)
    take_pin(kept, inverter, "A")
    take_pin(kept, register, "D")
    give_pin(kept, inverted, inverter, "A")
    give_pin(kept, inverted, andor, "A3")
    names = {what: f"use_{cluster}_{what}" for what in ("inverted", "high", "data")}
    kept += [f"\n    - {names['inverted']} ( {inverter} Y ) ( {andor} A1 ) + USE SIGNAL ",
             f"\n    - {names['high']} ( {high} H ) ( {andor} A2 ) + USE SIGNAL ",
             f"\n    - {names['data']} ( {andor} Y ) ( {register} D ) + USE SIGNAL "]
    used = with_nets(text, section, kept)

    source = kept[inverted].split()[1]
    netlist = connect(netlist, inverter, {"A": source, "Y": names["inverted"]})
    netlist = connect(netlist, andor, {"A1": names["inverted"], "A2": names["high"], "A3": source, "Y": names["data"]})
    netlist = connect(netlist, high, {"H": names["high"]})
    netlist = connect(netlist, register, {"D": names["data"]})
    netlist = re.sub(r"^(\s*wire\s)", "".join(f" wire {name};\n" for name in names.values()) + r"\1",
                     netlist, count=1, flags=re.M)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "final.def"), "w") as written:
        written.write(used)
    with open(os.path.join(out, "final.v"), "w") as written:
        written.write(netlist)
    with open(os.path.join(out, "spoiled.def"), "w") as written:
        written.write(move_and_float(used, andor, inverter))
    print(f"spoil: {inverter} and {andor} drive {register}/D in {out}/final.def and final.v; "
          f"{andor} moved by a site and {inverter}/A floating in {out}/spoiled.def")


def move_and_float(text, andor, inverter):
    # the AND-OR a site to the east, the inverter's input floating
    site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
    place = re.compile(rf"^(\s*- {andor} \S+ \+ FIXED \( )(-?\d+)( -?\d+ \) \w+ ;)", re.M)
    if not site or not place.search(text):
        sys.exit(f"spoil: no row or no fixed place of {andor}")
    spoiled = place.sub(lambda found: f"{found[1]}{int(found[2]) + int(site[1])}{found[3]}", text, count=1)
    section, kept = net_statements(spoiled)
    take_pin(kept, inverter, "A")
    return with_nets(spoiled, section, kept)


def spoil_used(def_file, cluster, out):
    """Moves an AND-OR spare that a change put to use and floats a used inverter's input."""
    with open(def_file) as source:
        text = source.read()
    _, kept = net_statements(text)
    drivers = [name for statement in kept
               for name in re.findall(rf"\( (spare_{cluster}_(?:inv|ao32)_\d+) Y \)", head_of(statement))]
    andor = next((name for name in drivers if "_ao32_" in name), None)
    inverter = next((name for name in drivers if "_inv_" in name), None)
    if not andor or not inverter:
        sys.exit(f"spoil: {cluster} has no used AO32 or no used inverter in {def_file}")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as written:
        written.write(move_and_float(text, andor, inverter))
    print(f"spoil: {andor} of {def_file} moved by a site and {inverter}/A floating in {out}")


def expect(case, report, cluster):
    with open(report) as source:
        text = source.read()
    missing = [what for what, pattern in EXPECTED[case].items()
               if not re.search(pattern.format(cluster=cluster), text, re.M)]
    if missing:
        sys.exit(f"check-spares-bad: {report} lacks the failures for {', '.join(missing)}")
    print(f"check-spares-bad: {report} fails as expected ({', '.join(EXPECTED[case])})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--use", action="store_true", help="put two spares of the cluster to use and spoil a copy")
    parser.add_argument("--spoil-used", action="store_true", help="spoil a copy of a DEF whose cluster has spares in use")
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--out")
    parser.add_argument("--expect", choices=sorted(EXPECTED))
    parser.add_argument("report", nargs="?")
    arguments = parser.parse_args()
    if arguments.expect:
        expect(arguments.expect, arguments.report, arguments.cluster)
    elif arguments.use:
        put_to_use(arguments.def_file, arguments.netlist, arguments.cluster, arguments.out)
    elif arguments.spoil_used:
        spoil_used(arguments.def_file, arguments.cluster, arguments.out)
    else:
        spoil(arguments.def_file, arguments.cluster, arguments.out)


if __name__ == "__main__":
    main()
