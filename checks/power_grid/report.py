import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("result")
parser.add_argument("log")
parser.add_argument("limits")
parser.add_argument("report")
parser.add_argument("--window", required=True)
parser.add_argument("--blocks")
parser.add_argument("--flat")
parser.add_argument("--flat-instance")
parser.add_argument("--against")
parser.add_argument("--against-result")
parser.add_argument("--against-log")
arguments = parser.parse_args()

least_coverage = 0.95
flat_tolerance = 0.05
solve_tolerance = 0.10
lines = []
problems = []


def say(text=""):
    lines.append(text)


def problem(text):
    problems.append(text)
    say(f"ERROR {text}")


def finish(verdict):
    say(verdict)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict.startswith("PASS") else 1)


def read_result(path, log_path):
    path, log_path = Path(path), Path(log_path)
    if log_path.exists():
        for line in log_path.read_text(errors="replace").splitlines():
            if re.match(r"(\[ERROR|Error:)", line):
                problem(f"{log_path}: {line.strip()}")
    else:
        problem(f"{log_path} is missing")
    if not path.exists():
        problem(f"{path} is missing")
        return None
    text = path.read_text().splitlines()
    if not text or text[-1] != "end":
        problem(f"{path} is cut short")
        return None
    result = {"power": {}, "instances": {}, "block": {}, "sources": {}, "resistance": {}, "grid": {}, "voltages": {}}
    try:
        for line in text[:-1]:
            fields = line.split("\t")
            key = fields[0]
            if key == "power":
                result["power"][fields[1]] = float(fields[2]) * 1e3
            elif key == "instances":
                result["instances"][fields[1]] = int(fields[2])
            elif key == "block":
                result["block"][fields[1]] = float(fields[2])
            elif key == "sources":
                result["sources"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif key == "resistance":
                result["resistance"].setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif key == "grid":
                result["grid"].setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif key == "voltages":
                result["voltages"][fields[1]] = fields[2]
            elif key in ("pins", "annotated", "unlibraried"):
                result[key] = int(fields[1])
            elif len(fields) == 2:
                result[key] = fields[1]
            else:
                raise ValueError(line)
    except (IndexError, ValueError) as error:
        problem(f"{path}: unparsed line: {error}")
        return None
    for key in ("odb", "spef", "vcd", "corner", "pins", "annotated", "unlibraried", "bare_drivers", "power_table"):
        if key not in result:
            problem(f"{path}: no {key}")
            return None
    if sorted(result["grid"]) != sorted(result["sources"]) or len(result["grid"]) != 2:
        problem(f"{path}: expected a solution for each of two supply nets, found {sorted(result['grid'])}")
        return None
    return result


def worst_drop(result, net, volts):
    path = Path(result["voltages"][net])
    if not path.exists():
        problem(f"{path} is missing")
        return None
    with path.open() as file:
        try:
            pins = [(float(row["Voltage"]), row["Instance"], float(row["X location"]), float(row["Y location"]))
                    for row in csv.DictReader(file)]
        except (KeyError, TypeError, ValueError):
            problem(f"{path}: unparsed line")
            return None
    if not pins:
        problem(f"{path}: no pin voltages")
        return None
    supply = result["grid"][net]["supply_v"]
    worst = min(pins) if supply > 0 else max(pins)
    drop = abs(worst[0] - supply)
    reported = result["grid"][net]["drop_v"]
    if abs(drop - reported) > max(0.01 * reported, 5e-5):
        problem(f"{net}: worst drop {drop * 1e3:.3f} mV from the pin voltages, {reported * 1e3:.3f} mV in the solver's report")
    if abs(result["grid"][net]["supply_v"] - (volts if supply > 0 else 0.0)) > 1e-6:
        problem(f"{net}: solved at {supply} V, not the corner's")
    return drop, len(pins), worst[1:]


def total_power(result):
    return sum(result["power"].values())


limits = tomllib.loads(Path(arguments.limits).read_text())
limit = limits.get("limits", {}).get("ir_drop_pct")
allowances = limits.get("power", {}).get("macro_mw", {})
if limit is None:
    problem(f"{arguments.limits}: no [limits] ir_drop_pct")

result = read_result(arguments.result, arguments.log)
if result is None:
    finish(f"FAIL power grid {arguments.level} could not be judged: {len(problems)} fault{'s' if len(problems) != 1 else ''} above")
corner, volts = result["corner"].split()
volts = float(volts)

say(f"power and static IR drop of {arguments.level} over the window {arguments.window}, corner {corner} ({volts:.2f} V)")
say(f"layout {result['odb']}, parasitics {result['spef']}")
say(f"activity: dump {result['vcd'].split()[0]} under {result['vcd'].split()[1]}")
say()

# activity
coverage = result["annotated"] / max(result["pins"], 1)
say(f"activity: {result['annotated']} of {result['pins']} standard-cell pins from the dump ({coverage:.2%}); "
    f"{result['unlibraried']} physical cells without Liberty left out; "
    f"drivers without parasitics {result['bare_drivers'].split()[0]} of {result['bare_drivers'].split()[1]} nets")
flat_lines = {}
if arguments.flat:
    flat_path = Path(arguments.flat)
    if not flat_path.exists() or flat_path.read_text().splitlines()[-1:] != ["end"]:
        problem(f"{flat_path} is missing or cut short")
    else:
        for line in flat_path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "power":
                part = "memory" if fields[2] == "macro" else "cells"
                flat_lines.setdefault(fields[1], {"cells": 0.0, "memory": 0.0})[part] += float(fields[7]) * 1e3
if coverage < least_coverage:
    problem(f"only {coverage:.2%} of the pins are annotated from the dump, under {least_coverage:.0%}")
if arguments.level == "lec_top":
    flat_top = flat_lines.get("top")
    if not flat_top:
        problem("no flat power of the top's own cells to set against")
    else:
        share = abs(result["power"]["standard"] - flat_top["cells"]) / flat_top["cells"]
        say(f"  the top's own cells: {result['power']['standard']:.3f} mW here against {flat_top['cells']:.3f} mW in the flat run "
            f"of the same window ({share:.1%} apart; limit {flat_tolerance:.0%})")
        if share > flat_tolerance:
            problem(f"the top's own cell power is {share:.1%} off the flat run's")

# power
memories = ", ".join(f"{count} x {cell} at {allowances.get(cell, 0.0)} mW" for cell, count in result["instances"].items()
                     if cell in allowances)
say(f"power: standard cells {result['power']['standard']:.3f} mW, memories by Liberty {result['power']['memory']:.3f} mW, "
    f"memory allowance {result['power']['allowance']:.3f} mW ({memories or 'no memories'}), "
    f"partitions {result['power']['block']:.3f} mW; total {total_power(result):.3f} mW")
if arguments.blocks:
    say("  each partition draws its power at its own pins; the drop inside it is its own level's, judged there")
    blocks_path = Path(arguments.blocks)
    if not blocks_path.exists():
        problem(f"{blocks_path} is missing")
    else:
        rows = [line.split("\t") for line in blocks_path.read_text().splitlines()[1:]]
        for row in rows:
            say(f"  partition {row[0]}: {float(row[1]):.3f} mW = cells {float(row[2]):.3f} + memories {float(row[3]):.3f} "
                f"+ allowance {float(row[4]):.3f} ({row[5]})")
            if abs(result["block"].get(row[0], -1.0) - float(row[1])) > 1e-3:
                problem(f"partition {row[0]}: solved with {result['block'].get(row[0])} mW, not {row[1]}")
        if len(rows) != len(result["block"]):
            problem(f"{len(result['block'])} partitions solved, {len(rows)} measured")
if arguments.flat_instance:
    flat_level = flat_lines.get(arguments.flat_instance)
    if not flat_level:
        problem(f"no flat power for {arguments.flat_instance}")
    else:
        mine = result["power"]["standard"] + result["power"]["memory"]
        theirs = flat_level["cells"] + flat_level["memory"]
        share = abs(mine - theirs) / theirs
        say(f"  cells and memories {mine:.3f} mW here against {theirs:.3f} mW for {arguments.flat_instance} in the flat run "
            f"of the same window ({share:.1%} apart; limit {flat_tolerance:.0%})")
        if share > flat_tolerance:
            problem(f"the power is {share:.1%} off the flat run's")
for net, solution in result["grid"].items():
    if abs(solution["total_w"] * 1e3 - total_power(result)) > 0.01 * total_power(result):
        problem(f"{net}: the solver drew {solution['total_w'] * 1e3:.1f} mW, not {total_power(result):.1f}")
say()

# drop
say("resistance per square (ohm): " + ", ".join(f"{layer} {ohms:.3f}" for layer, ohms in
                                                 sorted(next(iter(result["resistance"].values())).items())))
drops = {}
for net in result["grid"]:
    layer, kept, dropped = result["sources"][net]
    found = worst_drop(result, net, volts)
    if found is None:
        continue
    drop, count, (instance, x, y) = found
    drops[net] = drop
    say(f"{net}: fed at {kept} pin shapes on {layer}" + (f" ({dropped} lower ones left out)" if dropped else "") +
        f"; worst drop {drop * 1e3:.2f} mV = {drop / volts:.2%} of {volts:.2f} V over {count} pins, "
        f"at {instance.replace(chr(92), '')} ({x:.1f}, {y:.1f}) um (limit {limit}%)")

# cross-check against the sign-off command's own figures for this level
if arguments.against:
    say()
    against_path = Path(arguments.against)
    try:
        figures = json.loads(against_path.read_text())["figures"]
        their_power, their_drop = float(figures["power_mw"]), float(figures["ir_drop_pct"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        problem(f"{against_path}: no power_mw or ir_drop_pct: {error}")
    else:
        worst = max(drops.values(), default=0.0) / volts * 100
        say(f"sign-off command on {arguments.level}: power {their_power:.2f} mW over its whole workload run, drop {their_drop:.2f}%")
        say(f"this check, window {arguments.window}: power {total_power(result):.2f} mW ({total_power(result) - their_power:+.2f} mW, "
            f"{total_power(result) / their_power - 1:+.1%}), drop {worst:.2f}% ({worst - their_drop:+.2f} points)")
        same = read_result(arguments.against_result, arguments.against_log) if arguments.against_result else None
        if same is None:
            problem("no solve of this grid with the command's own instance powers")
        else:
            same_worst = max(worst_drop(same, net, volts)[0] for net in same["grid"]) / volts * 100
            same_power = same["grid"][next(iter(same["grid"]))]["total_w"] * 1e3
            apart = abs(same_worst - their_drop) / their_drop
            say(f"this check's solve with the command's instance powers ({same['power_table'].split()[0]}, {same_power:.2f} mW): "
                f"drop {same_worst:.2f}% ({same_worst - their_drop:+.2f} points, {apart:.1%} apart; limit {solve_tolerance:.0%})")
            if abs(same_power - their_power) > 0.01 * their_power:
                problem(f"the command's instance powers add up to {same_power:.2f} mW, not its {their_power:.2f}")
            if apart > solve_tolerance:
                problem(f"the grid solve is {apart:.1%} off the command's with the same powers")
say()

if problems or len(drops) != 2 or limit is None:
    finish(f"FAIL power grid {arguments.level} could not be judged: {len(problems)} fault{'s' if len(problems) != 1 else ''} above")
net, drop = max(drops.items(), key=lambda item: item[1])
percent = drop / volts * 100
if percent <= limit:
    finish(f"PASS power grid {arguments.level}: worst drop {percent:.2f}% ({net}, {drop * 1e3:.2f} mV) <= {limit}% at {total_power(result):.1f} mW")
finish(f"FAIL power grid {arguments.level}: worst drop {percent:.2f}% ({net}, {drop * 1e3:.2f} mV) > {limit}% at {total_power(result):.1f} mW")
