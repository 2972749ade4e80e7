"""Sorts the failing endpoints of the period probe by cause.

Each table lists one level's failing setup endpoints (slack, startpoint,
endpoint, clocks, cell stages, macros on the path); the flat table comes from
the flat timing check's list of failing endpoints.
"""
import argparse
import collections
import csv
import re

CAUSES = [
    "AXI side",
    "port budgets",
    "wires between partitions",
    "memory read",
    "conflict check and clip loop",
    "map broadcast",
    "logic depth",
]


def is_port(name):
    return "/" not in name or re.match(r"^u_(lane[0-3]|density)/[^/.]+$", name) is not None


def unit(name):
    name = re.sub(r"^u_(lane[0-3]|density)/", "", name)
    return re.split(r"[./]", name)[0]


def cause(row):
    start, end = row["startpoint"], row["endpoint"]
    if "axi_clk" in (row.get("start_clock"), row.get("end_clock")) or "u_axi_slave" in start + end:
        return "AXI side"
    if is_port(start) or is_port(end):
        return "port budgets"
    if row.get("start_level", "") != row.get("end_level", ""):
        return "wires between partitions"
    if row.get("macros") or "u_macro/" in start:
        return "memory read"
    if "u_conflict" in start + end:
        return "conflict check and clip loop"
    if "u_broadcast" in start + end:
        return "map broadcast"
    return "logic depth"


def read(path, flat):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if flat:
        rows = [row for row in rows if row["check"] == "setup"]
        for row in rows:
            row["slack_ps"] = row["slack_ps"]
            if row["start_level"] == "top" and row["end_level"] == "top":
                continue
            # a port of the top ends the path where a partition's own path leaves it
            if row["end_level"] == "top" and "/" not in row["endpoint"]:
                row["end_level"] = row["start_level"]
            if row["start_level"] == "top" and "/" not in row["startpoint"]:
                row["start_level"] = row["end_level"]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--flat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = [(path, False) for path in args.tables]
    if args.flat:
        sources.append((args.flat, True))
    lines = []
    for path, flat in sources:
        rows = read(path, flat)
        name = "flat" if flat else path.rsplit("/", 1)[-1].removesuffix(".tsv")
        worst = min((float(row["slack_ps"]) for row in rows), default=0.0)
        lines.append(f"{name}: {len(rows)} failing setup endpoints, worst {worst:.2f} ps")
        by_cause = collections.defaultdict(list)
        for row in rows:
            by_cause[cause(row)].append(row)
        for key in CAUSES:
            group = by_cause.get(key, [])
            if not group:
                continue
            group.sort(key=lambda row: float(row["slack_ps"]))
            pairs = collections.Counter(f"{unit(row['startpoint'])} -> {unit(row['endpoint'])}" for row in group)
            worst_row = group[0]
            lines.append(f"  {key:30s} {len(group):5d}  worst {float(worst_row['slack_ps']):8.2f} ps"
                         f"  {worst_row['startpoint']} -> {worst_row['endpoint']}")
            for pair, count in pairs.most_common(6):
                lines.append(f"      {count:5d}  {pair}")
        lines.append("")
    text = "\n".join(lines)
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
