import re
import sys


def main():
    report, chains, broken = sys.argv[1], sys.argv[2], int(sys.argv[3])
    length = None
    with open(chains) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == str(broken):
                length = int(fields[2])
    if length is None:
        sys.exit(f"check-scan-bad: no chain {broken} in {chains}")

    with open(report) as handle:
        lines = handle.read().splitlines()
    rows = {}
    for line in lines:
        match = re.match(r"^\s*(\d+)\s+\S+\s+\d+\s+\d+\s+(true|inverted)\s+\S+\s+(PASS|FAIL)(.*)$", line)
        if match:
            rows[int(match.group(1))] = match.groups()[1:]
    if broken not in rows or not lines or not lines[-1].startswith("FAIL:"):
        sys.exit(f"check-scan-bad: {report} lacks chain {broken} or its final FAIL line")

    # one flop fewer: a cycle early and the other polarity
    polarity, result, reason = rows[broken]
    flipped = "true" if polarity == "inverted" else "inverted"
    message = f"scan_out follows scan_in after {length - 1} cycles, {flipped}"
    if result != "FAIL" or message not in reason:
        sys.exit(f"check-scan-bad: chain {broken} does not fail with '{message}'")
    others = [port for port, (_, result, _) in rows.items() if port != broken and result != "PASS"]
    if others:
        sys.exit(f"check-scan-bad: chains {others} fail too")
    print(f"check-scan-bad: PASS, the check fails chain {broken} alone: {message}")


if __name__ == "__main__":
    main()
