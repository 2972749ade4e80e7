import argparse
import csv
import re
import sys

PARTITION = re.compile(r"^(u_lane[0-3]|u_density)/")


def level(register):
    found = PARTITION.match(register)
    return found.group(1) if found else "top"


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"compare_ports: cannot read {path}: {error}")
    wanted = {"port", "direction", "setup_slack_ps", "setup_register", "hold_slack_ps", "hold_register"}
    if not rows or not wanted <= set(rows[0]):
        sys.exit(f"compare_ports: {path} has no port table")
    table = {}
    for row in rows:
        for side in ("setup", "hold"):
            value = row[f"{side}_slack_ps"]
            if value != "INF" and not re.fullmatch(r"-?\d+(\.\d+)?", value or ""):
                sys.exit(f"compare_ports: cannot read {side} slack '{value}' of {row['port']} in {path}")
        table[row["port"]] = row
    return table


def read_means(path, corner):
    means = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_ports: cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) >= 4 and fields[1] == corner:
            means[fields[2]] = float(fields[3])
    if not means:
        sys.exit(f"compare_ports: no mean arrival for {corner} in {path}")
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("output")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    options = parser.parse_args()

    lines = [f"port path slack after the late change less before (ps), {options.after} against {options.before}", ""]
    lines.append("mean clock arrival at the top's registers (ps)")
    for corner in options.corners:
        before = read_means(f"{options.before}/reference_{corner}.tsv", corner)
        after = read_means(f"{options.after}/reference_{corner}.tsv", corner)
        for clock in sorted(before):
            if clock not in after:
                sys.exit(f"compare_ports: no mean arrival of {clock} after the change")
            lines.append(f"  {corner:3} {clock:8} {before[clock]:9.3f} {after[clock]:9.3f} {after[clock] - before[clock]:+7.3f}")
    lines.append("")

    lines.append("largest change by the level of the register at a port path's other end")
    header = f"  {'mode':5} {'corner':6} {'side':5} {'level':9} {'paths':>5} {'change':>7}  port (before, after)"
    lines.append(header)
    largest = (0.0, "")
    one_sided = []
    for mode in options.modes:
        for corner in options.corners:
            before = read_table(f"{options.before}/{mode}_{corner}_ports.tsv")
            after = read_table(f"{options.after}/{mode}_{corner}_ports.tsv")
            if set(before) != set(after):
                sys.exit(f"compare_ports: {mode} {corner} has other ports after the change: "
                         f"{sorted(set(before) ^ set(after))[:10]}")
            for side in ("setup", "hold"):
                by_level = {}
                for port, row in after.items():
                    old = before[port][f"{side}_slack_ps"]
                    new = row[f"{side}_slack_ps"]
                    if (old == "INF") != (new == "INF"):
                        one_sided.append(f"{mode} {corner} {side} {port}: {old} before, {new} after")
                        continue
                    if new == "INF":
                        continue
                    change = float(new) - float(old)
                    key = level(row[f"{side}_register"])
                    count, worst, text = by_level.get(key, (0, 0.0, ""))
                    if abs(change) >= abs(worst):
                        worst, text = change, f"{port} ({old}, {new})"
                    by_level[key] = (count + 1, worst, text)
                    if abs(change) > abs(largest[0]):
                        largest = (change, f"{mode} {corner} {side} at {port} ({old}, {new}), other end {row[f'{side}_register']}")
                for key in sorted(by_level, key=lambda name: (name != "top", name)):
                    count, worst, text = by_level[key]
                    lines.append(f"  {mode:5} {corner:6} {side:5} {key:9} {count:5d} {worst:+7.2f}  {text}")
    lines.append("")
    lines.append(f"largest change: {largest[0]:+.2f} ps, {largest[1]}")
    if one_sided:
        lines.append(f"constrained in one run only: {len(one_sided)}")
        lines.extend(f"  {item}" for item in one_sided[:20])
    text = "\n".join(lines)
    open(options.output, "w").write(text + "\n")
    print(text)


main()
