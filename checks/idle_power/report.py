import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
limit = float(sys.argv[2])
period_ns = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0
report_path = folder / "report.txt"
levels = ["top", "u_density", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]
kinds = ["clock", "register", "logic"]
least_coverage = 0.95
least_load_share = 0.9
lines = []
problems = []


def say(text=""):
    lines.append(text)


def problem(text):
    problems.append(text)
    say(f"ERROR {text}")


def finish(verdict):
    say(verdict)
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict.startswith("PASS") else 1)


def read_window_line(window):
    path = folder / f"{window}.sim.log"
    if not path.exists():
        problem(f"{path} is missing")
        return None
    text = path.read_text()
    if "BENCH FAIL" in text:
        problem(f"{path}: the bench failed before or in the window")
    found = re.search(rf"^WINDOW {window} (.*)$", text, re.M)
    if not found:
        problem(f"{path}: no WINDOW line")
        return None
    words = found.group(1).split()
    try:
        return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    except (IndexError, ValueError):
        problem(f"{path}: unparsed WINDOW line: {found.group(0)}")
        return None


def read_period(window):
    path = folder / f"{window}.sim.log"
    if not path.exists():
        return None
    found = re.search(r"clk period ([\d.]+) ns", path.read_text())
    if not found:
        problem(f"{path}: no clk period")
        return None
    if abs(float(found.group(1)) - period_ns) > 0.0005:
        problem(f"{path}: clk period {found.group(1)} ns, not {period_ns:g} ns")
    return float(found.group(1))


def nanoseconds(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def read_activity(window):
    path = folder / f"{window}.activity.txt"
    if not path.exists():
        problem(f"{path} is missing")
        return None
    summary = {"unknown": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "unknown":
            summary["unknown"].append(fields[1:])
        elif len(fields) == 2:
            summary[fields[0]] = float(fields[1])
        else:
            problem(f"{path}: unparsed line: {line}")
    return summary


def read_power(window):
    path = folder / f"{window}.power.tsv"
    if not path.exists():
        problem(f"{path} is missing")
        return None
    table = {"power": {}, "clocked": {}, "branch": [], "unannotated": [], "netlist": [], "parasitics": [], "loaded_example": []}
    text = path.read_text().splitlines()
    if not text or text[-1] != "end":
        problem(f"{path} is cut short")
        return None
    try:
        for line in text[:-1]:
            fields = line.split("\t")
            key = fields[0]
            if key == "power":
                level, kind = fields[1], fields[2]
                table["power"][(level, kind)] = {
                    "count": int(fields[3]),
                    "internal": float(fields[4]) * 1e3,
                    "switching": float(fields[5]) * 1e3,
                    "leakage": float(fields[6]) * 1e3,
                    "total": float(fields[7]) * 1e3,
                }
            elif key == "clocked":
                table["clocked"][fields[1]] = int(fields[2])
            elif key == "branch":
                table["branch"].append({
                    "name": fields[1],
                    "clock_cells": int(fields[2]),
                    "clock_mw": float(fields[3]) * 1e3,
                    "registers": int(fields[4]),
                    "register_mw": float(fields[5]) * 1e3,
                    "clocked": int(fields[6]),
                })
            elif key == "unannotated":
                table["unannotated"].append((fields[1], int(fields[2]), fields[3]))
            elif key in ("netlist", "parasitics", "loaded_example"):
                table[key].append(" ".join(fields[1:]))
            elif key in ("window", "vcd", "corner"):
                table[key] = fields[1]
            elif len(fields) == 2:
                table[key] = int(fields[1])
            else:
                raise ValueError(line)
    except (IndexError, ValueError) as error:
        problem(f"{path}: unparsed line: {error}")
        return None
    for key in ("drivers_without_parasitics", "loaded_without_parasitics", "pins", "annotated", "from_clocks", "clock_behind_gate", "macro_pins", "macro_annotated", "unlibraried", "corner"):
        if key not in table:
            problem(f"{path}: no {key}")
            return None
    return table


def cell_power(table, level=None, kind=None, part="total"):
    return sum(row[part] for (row_level, row_kind), row in table["power"].items()
               if row_kind != "macro" and (level is None or row_level == level) and (kind is None or row_kind == kind))


say("idle power of the standard cells against full load")
periods = {window: read_period(window) for window in ("load", "rest")}
period = periods["load"] or periods["rest"] or period_ns
say(f"run: gate-level workload run of the routed netlists (+test=workload, clk {nanoseconds(period)} ns, "
    f"axi_clk {nanoseconds(2 * period)} ns); "
    "load window from the second stripe's first pass-2 beat, rest window once the run has drained "
    "(no shots, no register traffic, stream inputs held, maps of the last stripe in the lanes)")
windows = {}
for window in ("load", "rest"):
    windows[window] = (read_window_line(window), read_activity(window), read_power(window))
for window, (run, activity, table) in windows.items():
    if table:
        say(f"{window}: dump {table['vcd']}, corner {table['corner']}")
if windows["load"][2]:
    for netlist in windows["load"][2]["netlist"]:
        say(f"netlist {netlist}")
    for parasitics in windows["load"][2]["parasitics"]:
        say(f"parasitics {parasitics}")
say()

# windows
for window, (run, activity, table) in windows.items():
    if not run or not activity:
        continue
    length = run["to_ns"] - run["from_ns"]
    say(f"{window} window: {run['from_ns']:.1f} to {run['to_ns']:.1f} ns ({length:.0f} ns, {run['cycles']:.0f} clk cycles); "
        f"pass-1 beats {run['pass1_beats']:.0f}, pass-2 beats {run['pass2_beats']:.0f} ({run['pass2_shots']:.0f} shots), "
        f"out beats {run['out_beats']:.0f}, bus cycles {run['bus_cycles']:.0f}, bench errors {run['errors']:.0f}")
    if run["errors"] != 0:
        problem(f"{window}: the bench counted {run['errors']:.0f} errors")
    if length <= 0 or run["cycles"] <= 0:
        problem(f"{window}: empty window")
    if abs(activity["from_ns"] - run["from_ns"]) > 1 or abs(activity["to_ns"] - run["to_ns"]) > 1:
        problem(f"{window}: the dump spans {activity['from_ns']:.1f} to {activity['to_ns']:.1f} ns, not the window")
    if window == "load" and run["pass2_beats"] < least_load_share * run["cycles"]:
        problem(f"load: pass-2 beats in {run['pass2_beats'] / run['cycles']:.1%} of the cycles, under {least_load_share:.0%}: not full load")
    if window == "rest" and (run["pass1_beats"] or run["pass2_beats"] or run["out_beats"] or run["bus_cycles"] or run["resting"] != 1):
        problem("rest: traffic in the rest window")
    share = activity["unknown_changes"] / max(activity["changes"], 1)
    say(f"  dump: {activity['signals']:.0f} signals, {activity['unknown_at_start']:.0f} of them unknown at the start; "
        f"{activity['changes']:.0f} value changes, {activity['unknown_changes']:.0f} of them to x or z ({share:.3%}) "
        f"on {activity['unknown_signals']:.0f} signals"
        + (", most on " + ", ".join(f"{name} ({count})" for name, count in activity["unknown"][:3]) if activity["unknown"] else ""))
say()

# activity coverage
for window, (run, activity, table) in windows.items():
    if not table:
        continue
    pins = table["pins"]
    coverage = table["annotated"] / pins if pins else 0.0
    say(f"{window} coverage: {table['annotated']} of {pins} standard-cell pins from the dump ({coverage:.2%}); "
        f"{table['from_clocks']} on ungated clock nets from the clock's own period "
        f"({table['clock_behind_gate']} of them behind a clock gate); "
        f"macro pins {table['macro_annotated']} of {table['macro_pins']}; {table['unlibraried']} tap cells without Liberty left out")
    others = [row for row in table["unannotated"] if not row[0].startswith("clock ")]
    if others:
        left = sum(count for what, count, example in others)
        say(f"  not from the dump or a clock: {left} pins, most " +
            "; ".join(f"{what} x{count} (e.g. {example})" for what, count, example in sorted(others, key=lambda row: -row[1])[:5]))
    say(f"  parasitics: {table['drivers_without_parasitics']} drivers have none, "
        f"{table['loaded_without_parasitics']} of them with a load" +
        (" (" + ", ".join(table["loaded_example"]) + ")" if table["loaded_example"] else ""))
    if table["loaded_without_parasitics"]:
        problem(f"{window}: {table['loaded_without_parasitics']} loaded nets have no parasitics")
    if coverage < least_coverage:
        problem(f"{window}: only {coverage:.2%} of the pins are annotated from the dump, under {least_coverage:.0%}")
    if table["clock_behind_gate"]:
        problem(f"{window}: {table['clock_behind_gate']} pins behind a clock gate took the clock's activity, not the dump's")
    if table["macro_annotated"] != table["macro_pins"]:
        problem(f"{window}: {table['macro_pins'] - table['macro_annotated']} macro pins without activity")
    for level in levels:
        if not any(row_level == level for row_level, kind in table["power"]):
            problem(f"{window}: no power for {level}")
say()

load_table = windows["load"][2]
rest_table = windows["rest"][2]
if problems or not load_table or not rest_table:
    finish(f"FAIL idle power could not be judged: {len(problems)} fault{'s' if len(problems) != 1 else ''} above")

# figures
say("standard-cell power in mW at the typical corner (macros left out); clock = clock buffers and gates")
say(f"{'level':<10} {'window':<6} {'total':>9} {'clock':>9} {'register':>9} {'logic':>9} {'leakage':>9} {'clocked registers':>18}")
for level in levels + [None]:
    for window, table in (("load", load_table), ("rest", rest_table)):
        registers = table["power"].get((level, "register"), {}).get("count", 0) if level else \
            sum(row["count"] for (row_level, kind), row in table["power"].items() if kind == "register")
        clocked = table["clocked"].get(level, 0) if level else sum(table["clocked"].values())
        say(f"{level or 'all':<10} {window:<6} {cell_power(table, level):9.3f} {cell_power(table, level, 'clock'):9.3f} "
            f"{cell_power(table, level, 'register'):9.3f} {cell_power(table, level, 'logic'):9.3f} "
            f"{cell_power(table, level, part='leakage'):9.4f} {clocked:>8} of {registers:<7}")
for window, table in (("load", load_table), ("rest", rest_table)):
    total = cell_power(table)
    clock = cell_power(table, kind="clock")
    macro = sum(row["total"] for (level, kind), row in table["power"].items() if kind == "macro")
    say(f"{window}: standard cells {total:.3f} mW (internal {cell_power(table, part='internal'):.3f}, "
        f"switching {cell_power(table, part='switching'):.3f}, leakage {cell_power(table, part='leakage'):.4f}); "
        f"clock network {clock:.3f} mW ({clock / total:.1%}); macros, left out, {macro:.3f} mW")
say()

# branches of the clock network at rest
say("clock branches by power at rest (mW; the branch is the clock gate or port its cells hang from)")
say(f"{'branch':<48} {'rest clock':>10} {'rest regs':>10} {'load clock':>10} {'load regs':>10} {'clocked at rest':>16}")
load_branches = {row["name"]: row for row in load_table["branch"]}
ranked = sorted(rest_table["branch"], key=lambda row: -(row["clock_mw"] + row["register_mw"]))
for row in ranked[:12]:
    other = load_branches.get(row["name"], {"clock_mw": 0.0, "register_mw": 0.0})
    say(f"{row['name']:<48} {row['clock_mw']:10.3f} {row['register_mw']:10.3f} {other['clock_mw']:10.3f} "
        f"{other['register_mw']:10.3f} {row['clocked']:>7} of {row['registers']:<6}")
say()

full = cell_power(load_table)
idle = cell_power(rest_table)
if full <= 0:
    finish("FAIL idle power could not be judged: no full-load power")
ratio = idle / full
say(f"idle {idle:.3f} mW / full load {full:.3f} mW = {ratio:.4f} (limit {limit})")
if ratio <= limit:
    finish(f"PASS idle power ratio {ratio:.4f} <= {limit}")
finish(f"FAIL idle power ratio {ratio:.4f} > {limit}")
