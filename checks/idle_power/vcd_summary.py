import sys
from collections import Counter

vcd_path, summary_path = sys.argv[1], sys.argv[2]

scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
names = {}
scope = []
timescale_ns = None
header = []
with open(vcd_path) as vcd:
    for line in vcd:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = "".join(words[1:-1]) if words[-1] == "$end" else "".join(words[1:])
            if not text:
                text = "".join(next(vcd).split())
            number = text.rstrip("fpnumsec")
            timescale_ns = float(number) * scale[text[len(number):]]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], "/".join(scope[1:] + [words[4]]))
        elif words[0] == "$enddefinitions":
            break

    # values at the window's start, then the changes within it
    changes = 0
    unknown = Counter()
    unknown_at_start = set()
    first = None
    last = None
    starting = False
    for line in vcd:
        head = line[0]
        if head == "#":
            last = int(line[1:])
            if first is None:
                first = last
        elif head == "$":
            starting = line.startswith("$dumpvars")
        elif head in "01bBxXzZ":
            if head in "bB":
                value, code = line[1:].split()
                known = not value.strip("01")
            else:
                code = line[1:].strip()
                known = head in "01"
            if starting:
                if not known:
                    unknown_at_start.add(code)
                continue
            changes += 1
            if not known:
                unknown[code] += 1

if timescale_ns is None or first is None or not names:
    sys.exit(f"{vcd_path}: no timescale, no time or no signal")

with open(summary_path, "w") as summary:
    summary.write(f"signals\t{len(names)}\n")
    summary.write(f"from_ns\t{first * timescale_ns:.3f}\n")
    summary.write(f"to_ns\t{last * timescale_ns:.3f}\n")
    summary.write(f"changes\t{changes}\n")
    summary.write(f"unknown_changes\t{sum(unknown.values())}\n")
    summary.write(f"unknown_signals\t{len(unknown)}\n")
    summary.write(f"unknown_at_start\t{len(unknown_at_start)}\n")
    for code, count in unknown.most_common(5):
        summary.write(f"unknown\t{names.get(code, code)}\t{count}\n")
