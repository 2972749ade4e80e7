#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def output_pins(liberty_files):
    outputs = defaultdict(set)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"eco_cone: module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = set()
    for match in re.finditer(r"\b(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        for name in match.group(3).split(","):
            name = unescape(name)
            bounds = match.group(2)
            if bounds:
                high, low = map(int, re.findall(r"\d+", bounds))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = unescape(net)
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("eco_cone: the netlist holds assign statements, which this script does not follow")
    return ports, instances


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    ports, instances = read_netlist(args.netlist, args.top)

    drivers = {}
    clock_sinks = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in outputs:
            sys.exit(f"eco_cone: no Liberty view for {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
        if SEQUENTIAL.match(master) and "CLK" in pins:
            clock_sinks[pins["CLK"]].append(name)

    targets = [name for name, (master, _) in instances.items()
               if SEQUENTIAL.match(master) and any(fnmatch.fnmatchcase(name, p) for p in args.registers)]
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in targets):
            sys.exit(f"eco_cone: no register matches {pattern}")

    cone = set()
    leaves = {}
    pending = [instances[name][1]["D"] for name in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            leaves[net] = ("constant", net[-1], "")
            continue
        if net not in drivers:
            if net in ports:
                leaves[net] = ("port", net, "")
                continue
            sys.exit(f"eco_cone: net {net} has no driver and is not a port")
        driver, pin = drivers[net]
        master, pins = instances[driver]
        if SEQUENTIAL.match(master):
            leaves[net] = ("register", driver, pin)
            continue
        if master.startswith("fake"):
            leaves[net] = ("macro", driver, pin)
            continue
        cone.add(driver)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # a new register takes its clock from a register on the same clock net,
    # changed ones first, so that it joins their branch of the tree
    clocks = {}
    for name in targets:
        net = instances[name][1]["CLK"]
        siblings = sorted(clock_sinks[net], key=lambda sibling: (sibling not in targets, sibling))
        clocks[name] = [sibling for sibling in siblings if sibling != name][:64]
        if not clocks[name]:
            sys.exit(f"eco_cone: {name} shares its clock with no other register")

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco_cone.py from {args.netlist}\n")
        out.write("set cone_cells {\n")
        for name in sorted(cone):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set cone_registers {\n")
        for name in sorted(targets):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            siblings = " ".join(tcl_word(sibling) for sibling in clocks[name])
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}} {{{siblings}}}}}\n")
        out.write("}\n")
        out.write("set cone_leaves {\n")
        for net, (kind, first, second) in sorted(leaves.items()):
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(first)} {tcl_word(second)}}}\n")
        out.write("}\n")
    print(f"eco_cone: {len(targets)} registers, {len(cone)} cells, {len(leaves)} leaf nets")


if __name__ == "__main__":
    main()
