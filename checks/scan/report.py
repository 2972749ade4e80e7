import os
import re
import sys

RESULT = re.compile(r"scan chain (\d+): (PASS|FAIL), (.*)$")
DONE = re.compile(r"scan shift done: (\d+) chains, (\d+) cycles, (\d+) failed")


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read()


def main():
    folder, report = sys.argv[1], sys.argv[2]
    lines = []
    problems = []
    chains = []

    harness_status = (read(folder, "harness.status") or "").strip()
    expected = read(folder, "expected.txt")
    if harness_status != "0" or expected is None:
        log = (read(folder, "harness.log") or "").strip().splitlines()
        problems.append(f"no harness written: {log[-1] if log else 'harness exit ' + (harness_status or 'unknown')}")
    else:
        for line in expected.splitlines():
            fields = line.split("\t")
            if line.startswith("port "):
                if len(fields) != 7:
                    problems.append(f"unparsed expected line: {line}")
                    continue
                port = int(fields[0].split()[1])
                chains.append(dict(port=port, owner=fields[1], chain=fields[2], length=fields[3],
                                   polarity=fields[4], clock=fields[5], trace=fields[6]))
            elif line.startswith("unchained "):
                count = int(fields[0].split()[1])
                if count:
                    problems.append(f"{count} scan flops on no chain: {fields[1]}{' ...' if count > 5 else ''}")
            elif line.split(" ", 1)[0] in ("level", "netlists", "reports"):
                lines.append(line)
            else:
                problems.append(f"unparsed expected line: {line}")
        if not chains:
            problems.append("no chains expected")

    # simulation results
    results = {}
    done = None
    simulation_status = (read(folder, "simulation.status") or "").strip()
    log = read(folder, "simulation.log")
    if chains:
        if log is None:
            problems.append("no simulation log")
        else:
            for line in log.splitlines():
                match = RESULT.search(line)
                if match:
                    port = int(match.group(1))
                    if port in results:
                        problems.append(f"two results for scan port {port}")
                    results[port] = (match.group(2), match.group(3))
                match = DONE.search(line)
                if match:
                    done = match
            if done is None:
                problems.append(f"simulation did not finish (exit {simulation_status or 'unknown'})")
            else:
                lines.append(f"simulation: {done.group(1)} chains, {done.group(2)} shift cycles at 10 ns, "
                             f"scan_en 1, resets inactive, exit {simulation_status or 'unknown'}")
            failed = sum(1 for result, _ in results.values() if result == "FAIL")
            if simulation_status not in ("0", "1") or (simulation_status == "0") != (failed == 0):
                problems.append(f"simulation exit {simulation_status or 'unknown'} with {failed} failed chains")

    lines.append("expected: length from the chain reports; polarity from the length, every scan flop giving QN, "
                 "and the inverters between stages in the netlist, whose trace must also match each chain's "
                 "flop count, ends, clock and scan_en")
    lines.append(f"{'port':>4}  {'owner':<11} {'chain':>5}  {'length':>6}  {'polarity':<8}  {'clock':<7}  result")
    passed = 0
    for entry in chains:
        reasons = []
        if entry["trace"] != "ok":
            reasons.append(f"netlist: {entry['trace']}")
        result = results.get(entry["port"])
        if result is None:
            reasons.append("shift: no result")
        elif result[0] == "FAIL":
            reasons.append(f"shift: {result[1]}")
        verdict = "FAIL" if reasons else "PASS"
        passed += verdict == "PASS"
        lines.append(f"{entry['port']:>4}  {entry['owner']:<11} {entry['chain']:>5}  {entry['length']:>6}  "
                     f"{entry['polarity']:<8}  {entry['clock']:<7}  {verdict}"
                     + (" " + "; ".join(reasons) if reasons else ""))
    extra = set(results) - {entry["port"] for entry in chains}
    if extra:
        problems.append(f"results for unexpected scan ports {sorted(extra)}")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    if problems or passed != len(chains):
        lines.append(f"FAIL: {passed} of {len(chains)} chains shift")
        status = 1
    else:
        lines.append(f"PASS: {passed} of {len(chains)} chains shift")
        status = 0

    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(status)


if __name__ == "__main__":
    main()
