import argparse
import re
import sys

from netlist import read_netlist


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    first = None
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == str(arguments.chain):
                length = int(fields[2])
                first = fields[3].replace("\\", "")
    if first is None:
        sys.exit(f"no chain {arguments.chain} in {arguments.chains}")

    modules = {}
    read_netlist(arguments.netlist, modules)
    module = modules[arguments.module]
    # each scan flop's successor, traced back from every scan input through
    # repeaters and the inverters that repair may put between two stages
    drivers = {}
    for name, pins in module.pins.items():
        cell = module.cells[name]
        outputs = ["QN"] if cell.startswith("SDFH") else ["Y"] if re.match(r"(BUF|HB|INV|CKINV)", cell) else []
        for pin in outputs:
            for net in pins.get(pin, []):
                drivers[net] = name
    successors = {}
    for name, pins in module.pins.items():
        if not module.cells[name].startswith("SDFH") or "SI" not in pins:
            continue
        net = pins["SI"][0]
        hops = 0
        while net in drivers and not module.cells[drivers[net]].startswith("SDFH"):
            net = module.pins[drivers[net]]["A"][0]
            hops += 1
        if net in drivers:
            successors.setdefault(drivers[net], []).append((name, hops == 0))

    def next_flop(flop):
        following = successors.get(flop, [])
        if len(following) != 1:
            sys.exit(f"chain {arguments.chain}: no single scan path from {flop}")
        return following[0]

    # from the middle on, the first flop wired straight to the next one
    flop = first
    victim = None
    for stage in range(1, length):
        following, direct = next_flop(flop)
        if stage >= length // 2 and direct:
            victim = flop
            break
        flop = following
    if victim is None:
        sys.exit(f"chain {arguments.chain}: no flop in its second half drives the next one directly")

    # the next flop takes the victim's scan input, so the victim leaves the chain
    source = module.pins[victim]["SI"][0]
    old = module.pins[victim]["QN"][0]
    with open(arguments.netlist) as handle:
        text = handle.read()
    plain = re.fullmatch(r"[A-Za-z_]\w*", following)
    head = re.compile(r"\n\s*SDFH\w+\s+" + re.escape(following if plain else "\\" + following) + r"\s+\(")
    match = head.search(text)
    if not match:
        sys.exit(f"instance {following} not found in the text")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    pin = re.compile(r"\.SI\(\s*" + re.escape(verilog_name(old).rstrip()) + r"\s*\)")
    spoiled, count = pin.subn(f".SI({verilog_name(source)})", statement)
    if count != 1:
        sys.exit(f"SI of {following} not found on {old}")
    with open(arguments.out, "w") as handle:
        handle.write(text[:match.start()] + spoiled + text[end:])
    print(f"chain {arguments.chain}: SI of {following} moved from {old} to {source}, "
          f"so {victim} (stage {stage}) leaves the chain of {length} flops")


if __name__ == "__main__":
    main()
