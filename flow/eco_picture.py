#!/usr/bin/env python3
import argparse
import re


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for match in re.finditer(r"- (\S+) (\S+)(?:\s+\+ SOURCE \S+)?\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block):
        name, master, x, y, orient = match.groups()
        placed.append((name, master, float(x) / units, float(y) / units, orient))
    return die, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="the DEF before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, placed = components(args.def_file)
    _, before = components(args.start)
    start = {name: (master, x, y) for name, master, x, y, _ in before}

    width = (die[2] - die[0]) * args.scale
    height = (die[3] - die[1]) * args.scale
    shapes = []
    counts = {"new": 0, "moved or resized": 0}
    for name, master, x, y, orient in placed:
        if master.startswith("FILLER") or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fake"):
            colour = "#9db8d9"
        elif name not in start:
            colour = "#d62728"
            counts["new"] += 1
        elif start[name] != (master, x, y):
            colour = "#ff9f1c"
            counts["moved or resized"] += 1
        else:
            colour = "#d0d0d0"
        shapes.append((colour, x, y, w, h))

    # unchanged cells first, so that the changed ones are drawn on top
    order = {"#9db8d9": 0, "#d0d0d0": 1, "#ff9f1c": 2, "#d62728": 3}
    shapes.sort(key=lambda shape: order[shape[0]])
    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>\n')
        for colour, x, y, w, h in shapes:
            top = (die[3] - y - h) * args.scale
            out.write(f'<rect x="{(x - die[0]) * args.scale:.1f}" y="{top:.1f}" '
                      f'width="{w * args.scale:.1f}" height="{h * args.scale:.1f}" fill="{colour}"/>\n')
        out.write("</svg>\n")
    print(f"eco_picture: {counts['new']} new cells, {counts['moved or resized']} moved or resized")


if __name__ == "__main__":
    main()
