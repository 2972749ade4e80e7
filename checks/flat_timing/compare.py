import json
import re
import sys

LEVELS = {"lec_top": ["top"], "lec_density": ["u_density"], "lec_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]}


def flat_table(report):
    tables = {"setup": {}, "hold": {}}
    side = None
    for line in open(report):
        heading = re.match(r"worst (setup|hold) slack by levels", line)
        if heading:
            side = heading.group(1)
            continue
        row = re.match(r"  (\S+(?: -> \S+)?)\s+(-?[\d.]+)  (\S+)  (\S+)$", line)
        if side and row:
            tables[side][row.group(1)] = (float(row.group(2)), row.group(3), row.group(4))
        elif side and not line.strip():
            side = None
    if not tables["setup"] or not tables["hold"]:
        sys.exit(f"compare: no slack by levels in {report}")
    return tables


def worst(rows, keep):
    chosen = [(slack, key, start, end) for key, (slack, start, end) in rows.items() if keep(key)]
    return min(chosen) if chosen else None


def main(flat_dir, signoff_dir, modes, corners):
    lines = ["flat slack against each level's own sign-off (ps)", ""]
    figures = {}
    for level in LEVELS:
        path = f"{signoff_dir}/{level}/report.json"
        try:
            figures[level] = json.load(open(path))["figures"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"compare: cannot read the figures of {path}: {error}")
    for mode in modes:
        for corner in corners:
            tables = flat_table(f"{flat_dir}/{mode}_{corner}.txt")
            lines.append(f"{mode} {corner}")
            for side in ("setup", "hold"):
                rows = tables[side]
                for level, instances in LEVELS.items():
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    if key not in figures[level]:
                        sys.exit(f"compare: {level} has no figure {key}")
                    own = figures[level][key] * 1000
                    inside = worst(rows, lambda name: name in instances)
                    across = worst(rows, lambda name: " -> " in name
                                   and any(part in instances for part in name.split(" -> ")))
                    text = f"  {side:5} {level:12} own {own:9.2f}"
                    if inside:
                        text += f"   flat inside {inside[0]:9.2f} ({inside[0] - own:+.2f})"
                    if across:
                        text += f"   flat across {across[0]:9.2f} ({across[0] - own:+.2f}) {across[1]}: {across[2]} -> {across[3]}"
                    lines.append(text)
            lines.append("")
    return "\n".join(lines)


if len(sys.argv) != 4:
    sys.exit("usage: compare.py FLAT_DIR SIGNOFF_DIR OUTPUT")
text = main(sys.argv[1], sys.argv[2], ["func", "shift"], ["SS", "FF"])
open(sys.argv[3], "w").write(text + "\n")
print(text)
