import re
import sys

NET = "out_valid"
FACTOR = 10000


def spoil(good, bad):
    text = open(good).read()
    found = re.search(rf"^\*(\d+) {re.escape(NET)}$", text, flags=re.M)
    if not found:
        sys.exit(f"spoil_spef: no net {NET} in the name map of {good}")
    start = text.find(f"\n*D_NET *{found.group(1)} ")
    end = text.find("\n*END", start)
    if start < 0 or end < 0:
        sys.exit(f"spoil_spef: no parasitics for net {NET} in {good}")
    lines = text[start + 1:end].split("\n")
    head = lines[0].split()
    head[2] = f"{float(head[2]) * FACTOR:g}"
    spoiled = [" ".join(head)]
    section = ""
    for line in lines[1:]:
        if line.startswith("*"):
            section = line.strip()
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * FACTOR:g}"
            line = " ".join(fields)
        spoiled.append(line)
    open(bad, "w").write(text[:start + 1] + "\n".join(spoiled) + text[end:])
    print(f"spoil_spef: {NET} of {good} carries {FACTOR} times its capacitance, {head[2]} pF, in {bad}")


def expect(report):
    text = open(report).read()
    wanted = {
        "negative setup slack": r"FAIL  negative setup slack -\d",
        "the spoiled lane output": rf"-[\d.]+\s+u_lane0\s+u_lane0/\S+\s+->\s+top\s+{NET}\[0\]",
        "the result line": r"FAIL flat timing \w+ \w+: \d+ faults",
    }
    missing = [name for name, pattern in wanted.items() if not re.search(pattern, text)]
    if missing:
        sys.exit(f"check-flat-timing-bad: the check missed {', '.join(missing)}")
    print("check-flat-timing-bad: the check failed the spoiled lane on " + ", ".join(wanted))


if len(sys.argv) == 3 and sys.argv[1] == "--expect":
    expect(sys.argv[2])
elif len(sys.argv) == 3:
    spoil(sys.argv[1], sys.argv[2])
else:
    sys.exit("usage: spoil_spef.py GOOD.spef BAD.spef | spoil_spef.py --expect REPORT")
