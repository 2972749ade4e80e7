#!/usr/bin/env python3
import argparse
import re
import sys

CHECKS = {
    "setup_rising": ["setup"],
    "setup_falling": ["setup"],
    "recovery_rising": ["setup"],
    "recovery_falling": ["setup"],
    "hold_rising": ["hold"],
    "hold_falling": ["hold"],
    "removal_rising": ["hold"],
    "removal_falling": ["hold"],
    "rising_edge": ["late", "early"],
    "falling_edge": ["late", "early"],
}

CHECK_NAMES = {
    "setup": "input setup",
    "hold": "input hold",
    "late": "clock to output, late",
    "early": "clock to output, early",
}

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


class Failure(Exception):
    pass


def read_arcs(path, cell_name):
    """{pin: [direction, {(check, clock)}]} of the cell, and its clock pins."""
    stack = []
    pins = {}
    clocks = set()
    found_cell = False
    timing = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("/*"):
                continue
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind == "cell" and name == cell_name:
                    found_cell = True
                if kind == "timing":
                    timing = {}
                continue
            if text == "}":
                if not stack:
                    raise Failure(f"{path}:{number}: unbalanced brace")
                kind, name = stack.pop()
                if kind == "timing" and timing is not None:
                    pin = current_pin(stack)
                    if pin is None:
                        raise Failure(f"{path}:{number}: timing group outside a pin")
                    if "timing_type" not in timing:
                        raise Failure(f"{path}:{number}: timing group of {pin} without timing_type")
                    checks = CHECKS.get(timing["timing_type"], [])
                    if checks and "related_pin" not in timing:
                        raise Failure(f"{path}:{number}: {timing['timing_type']} arc of {pin} without related_pin")
                    for check in checks:
                        pins.setdefault(pin, ["", set()])[1].add((check, timing["related_pin"]))
                    timing = None
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and in_cell(stack, cell_name):
                key, value = attribute.groups()
                if timing is not None and stack[-1][0] == "timing":
                    timing[key] = value
                elif stack[-1][0] == "pin":
                    if key == "direction":
                        pins.setdefault(stack[-1][1], ["", set()])[0] = value
                    if key == "clock" and value == "true":
                        clocks.add(stack[-1][1])
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open")
    if not found_cell:
        raise Failure(f"{path}: no cell {cell_name}")
    return pins, clocks


def in_cell(stack, cell_name):
    return any(kind == "cell" and name == cell_name for kind, name in stack)


def current_pin(stack):
    for kind, name in reversed(stack):
        if kind == "pin":
            return name
    return None


def write_arcs(args):
    pins, clocks = read_arcs(args.liberty, args.cell)
    rows = []
    for pin, (direction, arcs) in pins.items():
        if direction not in ("input", "output"):
            raise Failure(f"{args.liberty}: pin {pin} has direction '{direction}'")
        for check, clock in sorted(arcs):
            rows.append((pin, direction, check, clock))
    if not rows:
        raise Failure(f"{args.liberty}: no port arcs")
    with open(args.out, "w") as out:
        out.write("port\tdirection\tcheck\tclock\n")
        for row in sorted(rows, key=lambda row: (row[1], natural(row[0]), row[2], row[3])):
            out.write("\t".join(row) + "\n")
    without = sorted((pin for pin, (direction, arcs) in pins.items() if not arcs and pin not in clocks), key=natural)
    print(f"{args.liberty}: {len(rows)} port arcs on {len(pins) - len(without) - len(clocks)} ports; "
          f"{len(without)} ports without an arc{': ' + ' '.join(without) if without else ''}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_table(path, columns):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            raise Failure(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            key = tuple(fields[:4])
            if key in rows:
                raise Failure(f"{path}:{number}: arc {key} twice")
            rows[key] = fields[4:]
    return rows


def slack_of(path, key, fields):
    if not fields or not re.fullmatch(r"-?\d+(\.\d+)?", fields[0]):
        raise Failure(f"{path}: no slack for {' '.join(key)}: {fields}")
    return float(fields[0])


def compare(args):
    arcs = read_table(args.arcs, ["port", "direction", "check", "clock"])
    if not arcs:
        raise Failure(f"{args.arcs}: no arcs")
    columns = ["port", "direction", "check", "clock", "slack_ps", "bound_by"]
    view = read_table(args.view, columns)
    flat = read_table(args.flat, columns)

    missing = []
    differences = []
    for key in arcs:
        if key not in view:
            missing.append(f"no slack in the view's session ({args.view}) for {' '.join(key)}")
            continue
        if key not in flat:
            missing.append(f"no slack in the flat session ({args.flat}) for {' '.join(key)}")
            continue
        view_slack = slack_of(args.view, key, view[key])
        flat_slack = slack_of(args.flat, key, flat[key])
        bound = flat[key][1]
        if bound not in ("check", "max_delay"):
            raise Failure(f"{args.flat}: arc {' '.join(key)} bound by '{bound}'")
        differences.append((key, view_slack, flat_slack, view_slack - flat_slack, bound))
    checked = [item for item in differences if item[4] == "check"]
    excepted = [item for item in differences if item[4] == "max_delay"]

    lines = [f"timing view against flat timing, {args.label}",
             f"view       {args.liberty}",
             f"view run   {args.view}",
             f"flat run   {args.flat}",
             "",
             "difference = slack with the view - flat slack, in ps; negative where the view is pessimistic",
             ""]
    lines.append(f"{'arcs timed as checks':<24} {'arcs':>6} {'largest':>9} {'mean':>8}  port (clock, view slack, flat slack)")
    for check in ["setup", "hold", "late", "early"]:
        found = [item for item in checked if item[0][2] == check]
        if not found:
            continue
        key, view_slack, flat_slack, difference, bound = max(found, key=lambda item: abs(item[3]))
        mean = sum(item[3] for item in found) / len(found)
        lines.append(f"{CHECK_NAMES[check]:<24} {len(found):>6} {difference:>9.2f} {mean:>8.2f}  "
                     f"{key[0]} ({key[3]}, {view_slack:.2f}, {flat_slack:.2f})")
    lines.append("")
    lines.append("largest differences of the arcs timed as checks")
    for key, view_slack, flat_slack, difference, bound in sorted(checked, key=lambda item: -abs(item[3]))[:20]:
        lines.append(f"  {difference:9.2f}  {CHECK_NAMES[key[2]]:<24} {key[0]:<20} {key[3]:<8} "
                     f"view {view_slack:9.2f}  flat {flat_slack:9.2f}")
    if excepted:
        lines.append("")
        lines.append("arcs bound by a max-delay exception of the constraints, which the view holds as a")
        lines.append("check on the clock pin, net of the clock tree's latency that the exception leaves out")
        for key, view_slack, flat_slack, difference, bound in sorted(excepted, key=lambda item: -abs(item[3])):
            lines.append(f"  {difference:9.2f}  {CHECK_NAMES[key[2]]:<24} {key[0]:<20} {key[3]:<8} "
                         f"view {view_slack:9.2f}  flat {flat_slack:9.2f}")
    lines.append("")
    for reason in missing:
        lines.append(f"FAIL  {reason}")
    if missing or not checked:
        lines.append(f"FAIL {args.label}: {len(missing)} arcs without a figure")
    else:
        key, view_slack, flat_slack, difference, bound = max(checked, key=lambda item: abs(item[3]))
        summary = (f"{args.label}: {len(differences)} arcs, largest difference {difference:.2f} ps "
                   f"at {key[0]} ({CHECK_NAMES[key[2]]}, {key[3]})")
        if excepted:
            key, view_slack, flat_slack, difference, bound = max(excepted, key=lambda item: abs(item[3]))
            summary += f"; {difference:.2f} ps at {key[0]} under its max-delay exception"
        lines.append(summary)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])
    if missing or not checked:
        for reason in missing[:10]:
            print(f"FAIL  {reason}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("--liberty", required=True)
    arcs.add_argument("--cell", default="lec_top")
    arcs.add_argument("--out", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--arcs", required=True)
    table.add_argument("--liberty", required=True)
    table.add_argument("--view", required=True)
    table.add_argument("--flat", required=True)
    table.add_argument("--label", required=True)
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write_arcs(args) if args.command == "arcs" else compare(args)
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
