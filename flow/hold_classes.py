"""Sorts the hold endpoints of flow/hold_classes.tcl by class.

Each table holds one level's endpoints below the repair margin in one mode at
the fast corner, before hold repair, with the parts of their slack. The
classes follow the place of the start and end of the path.
"""
import argparse
import csv
import statistics
import sys

CLASSES = [
    "scan shift into SI",
    "into memories",
    "out of memories",
    "into partitions",
    "out of partitions",
    "from and to ports",
    "between clocks",
    "across the root clock gate",
    "flop to flop",
]

PARTS = [
    ("launch_ps", "launch"),
    ("capture_ps", "capture"),
    ("skew_ps", "capture - launch"),
    ("derate_ps", "derate cost"),
    ("crpr_credit_ps", "CRPR credit"),
    ("uncertainty_ps", "uncertainty"),
    ("hold_time_ps", "hold time"),
    ("clock_to_output_ps", "clock to output"),
    ("data_ps", "data path"),
]


def classify(row):
    if row["endpoint"].endswith("/SI"):
        return "scan shift into SI"
    if row["end_kind"] == "memory":
        return "into memories"
    if row["start_kind"] == "memory":
        return "out of memories"
    if row["end_kind"] == "partition":
        return "into partitions"
    if row["start_kind"] == "partition":
        return "out of partitions"
    if "port" in (row["start_kind"], row["end_kind"]):
        return "from and to ports"
    if row["start_clock"] != row["end_clock"]:
        return "between clocks"
    if row["start_gated"] != row["end_gated"]:
        return "across the root clock gate"
    return "flop to flop"


def read(path):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            for key in ("slack_ps", "launch_ps", "capture_ps", "clock_to_output_ps", "data_ps",
                        "hold_time_ps", "crpr_ps", "uncertainty_ps", "slack_underated_ps"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    sys.exit(f"{path}: unparsed {key} '{row[key]}' at {row['endpoint']}")
            row["skew_ps"] = row["capture_ps"] - row["launch_ps"]
            # slack lost to the 5% derates, and slack that pessimism removal
            # gives back on the tree's common part (the timer's CRPR term
            # lowers the required time of a hold check)
            row["derate_ps"] = row["slack_underated_ps"] - row["slack_ps"]
            row["crpr_credit_ps"] = -row["crpr_ps"]
            row["class"] = classify(row)
            rows.append(row)
    return rows


def summary(label, rows, margin):
    lines = [f"{label}: {len(rows)} endpoints below {margin:g} ps, "
             f"{sum(1 for row in rows if row['slack_ps'] < 0)} below 0"]
    header = ["class", "below margin", "below 0", "worst", "median"] + [name for _, name in PARTS]
    lines.append("\t".join(header))
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            continue
        cells = [name, str(len(members)), str(sum(1 for row in members if row["slack_ps"] < 0)),
                 f"{min(row['slack_ps'] for row in members):.1f}",
                 f"{statistics.median(row['slack_ps'] for row in members):.1f}"]
        cells += [f"{statistics.median(row[key] for row in members):.1f}" for key, _ in PARTS]
        lines.append("\t".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=TABLE")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["Hold endpoints by class; medians of each part in ps; derate cost is the slack that the 5% derates take, CRPR credit the slack that common-path pessimism removal gives back", ""]
    for item in args.tables:
        label, path = item.split("=", 1)
        rows = read(path)
        lines += summary(label, rows, args.margin)
        lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
