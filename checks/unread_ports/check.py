"""Own check of the grade top's unread input ports.

The density partition lists some of its inputs as unread (its sign-off
configuration's unread_input entries): no cell inside reads them. Each of
the top's ports of the same names has its own input buffer, as every port
has, and no arc behind it. The check holds that each such port drives one
buffer and nothing else, that the buffer drives only the partition's pin of
the same name, and that inside the partition that pin reaches no cell.
"""
import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from check import Report as SparesReport, Unreadable, read_def, read_lefs  # noqa: E402


class Report(SparesReport):
    def __init__(self, path):
        super().__init__(path)
        self.lines = ["written by checks/unread_ports/check.py"]


BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")


def unread_names(config_path, prefix):
    if not os.path.isfile(config_path):
        raise Unreadable(f"{config_path} is missing")
    with open(config_path, "rb") as source:
        config = tomllib.load(source)
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names += [name for name in entry.get("names", []) if name.startswith(prefix)]
    return names


def pin_nets(nets):
    """The net of each port, by the port's name."""
    found = {}
    for net, pins in nets.items():
        for component, pin in pins:
            if component == "PIN":
                found[pin.replace("\\", "")] = net
    return found


def check(arguments, report):
    names = unread_names(arguments.partition_config, arguments.prefix)
    report.note(f"{arguments.partition_config}: {len(names)} unread inputs named {arguments.prefix}*")
    if not names:
        raise Unreadable(f"{arguments.partition_config} lists no unread input named {arguments.prefix}*")
    masters = read_lefs(arguments.lef)

    components, nets, _ = read_def(arguments.partition_def)
    ports = pin_nets(nets)
    report.note(f"{arguments.partition_def} read: {len(components)} components, {len(nets)} nets")
    inside = []
    for name in names:
        # a pin that no net joins reaches no cell either
        net = ports.get(name)
        loads = [pin for pin in nets.get(net, []) if pin[0] != "PIN"] if net else []
        if loads:
            inside.append(f"{name} reaches {loads[0][0]}/{loads[0][1]}")
    report.result(not inside, f"partition: {len(names) - len(inside)} of {len(names)} unread inputs "
                  "reach no cell" + (f" ({'; '.join(inside[:3])})" if inside else ""))

    components, nets, _ = read_def(arguments.top_def)
    ports = pin_nets(nets)
    report.note(f"{arguments.top_def} read: {len(components)} components, {len(nets)} nets")
    partitions = [name for name, c in components.items() if c["master"] == arguments.partition]
    if len(partitions) != 1:
        raise Unreadable(f"{arguments.top_def} holds {len(partitions)} instances of {arguments.partition}")
    partition = partitions[0]
    driven_by = {}
    for net, pins in nets.items():
        for component, pin in pins:
            if component in components:
                master = masters.get(components[component]["master"])
                if master is None:
                    raise Unreadable(f"no view of {components[component]['master']}")
                if master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                    driven_by[(component, pin)] = net
    wrong = []
    for name in names:
        net = ports.get(name)
        if net is None:
            wrong.append(f"{name}: no port")
            continue
        loads = [pin for pin in nets[net] if pin[0] != "PIN"]
        if len(loads) != 1:
            wrong.append(f"{name}: the port meets {len(loads)} pins")
            continue
        buffer, pin = loads[0]
        master = components[buffer]["master"]
        if buffer == partition or not BUFFER.match(master):
            wrong.append(f"{name}: the port meets {buffer}/{pin} ({master}), no buffer")
            continue
        outputs = [(out, driven) for (component, out), driven in driven_by.items() if component == buffer]
        if len(outputs) != 1:
            wrong.append(f"{name}: {buffer} has {len(outputs)} driven outputs")
            continue
        loads = [(c, p.replace("\\", "")) for c, p in nets[outputs[0][1]] if (c, p) != (buffer, outputs[0][0])]
        if loads != [(partition, name)]:
            shown = ", ".join(f"{c}/{p}" for c, p in loads[:3])
            wrong.append(f"{name}: {buffer} drives {shown}")
    report.result(not wrong, f"top: {len(names) - len(wrong)} of {len(names)} ports drive one buffer, "
                  f"which drives only {partition}'s pin of the same name"
                  + (f" ({'; '.join(wrong[:3])})" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--partition-def", required=True, help="the partition's final DEF")
    parser.add_argument("--partition-config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--partition", default="lec_density", help="the partition's master")
    parser.add_argument("--prefix", default="pass1_data", help="the ports that the top and partition share")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report(arguments.report)
    try:
        check(arguments, report)
    except Unreadable as problem:
        report.result(False, f"not measured: {problem}")
    sys.exit(report.close())


if __name__ == "__main__":
    main()
