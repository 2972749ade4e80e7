import argparse
import re
import sys

EXPECTED = {
    "spoiled": {
        "lost cluster": r"^FAIL  \d+ spare cells of \S+: [1-9]\d* lost spare_{cluster}_",
        "distance": r"^FAIL  worst distance [\d.]+ um from a placed cell",
        "netlist": r"^FAIL  \d+ spare cells in \S+, [1-9]\d* differ from the DEF",
        "clocked flop": r"^FAIL  [1-9]\d* spare inputs off their cluster's tie net",
        "flop clock": r"^FAIL  \d+ of \d+ spare flop clock pins on a tie net",
    },
    "missing": {
        "missing netlist": r"^FAIL  not measured: \S+ is missing",
    },
}


def spoil(source, cluster, out):
    """Drops one cluster's cells and tie nets, and puts another spare flop's clock on a clock net."""
    with open(source) as text_file:
        text = text_file.read()
    prefix = f"spare_{cluster}_"

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    statements = section[2].split(";")[:-1]
    kept = [s for s in statements if not s.split()[1].startswith(prefix)]
    if len(statements) - len(kept) < 10:
        sys.exit(f"spoil: {cluster} holds {len(statements) - len(kept)} cells")
    body = "".join(s + ";" for s in kept) + "\n"
    text = text[:section.start()] + f"COMPONENTS {len(kept)} ;\n" + body.lstrip("\n") + text[section.end(2):]

    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    statements = section[2].split(";")[:-1]
    kept = [s for s in statements if not s.split()[1].startswith(prefix)]

    # the first spare flop of another cluster, clocked by the net of a working flop
    flop = None
    clock = None
    for index, statement in enumerate(kept):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        if flop is None:
            found = re.search(r"\( (spare_c\d+_dffhqn_\d+) CLK \)", head)
            if found:
                flop = (index, found[1])
        if clock is None and re.search(r"\( (?!spare_)\S+ CLK \)", head) and "spare_" not in head:
            clock = index
    if flop is None or clock is None:
        sys.exit("spoil: no spare flop or no clock net found")
    index, name = flop
    kept[index] = kept[index].replace(f" ( {name} CLK )", "", 1)
    head, tail = re.split(r"(?=\s\+\s)", kept[clock], maxsplit=1) if " + " in kept[clock] else (kept[clock], "")
    kept[clock] = f"{head} ( {name} CLK ){tail}"
    body = "".join(s + ";" for s in kept) + "\n"
    text = text[:section.start()] + f"NETS {len(kept)} ;\n" + body.lstrip("\n") + text[section.end(2):]

    with open(out, "w") as spoiled:
        spoiled.write(text)
    print(f"spoil: {cluster} taken out of {source}, {name}/CLK on a clock net, written to {out}")


def expect(case, report, cluster):
    with open(report) as source:
        text = source.read()
    missing = [what for what, pattern in EXPECTED[case].items()
               if not re.search(pattern.format(cluster=cluster), text, re.M)]
    if missing:
        sys.exit(f"check-spares-bad: {report} lacks the failures for {', '.join(missing)}")
    print(f"check-spares-bad: {report} fails as expected ({', '.join(EXPECTED[case])})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--out")
    parser.add_argument("--expect", choices=sorted(EXPECTED))
    parser.add_argument("report", nargs="?")
    arguments = parser.parse_args()
    if arguments.expect:
        expect(arguments.expect, arguments.report, arguments.cluster)
    else:
        spoil(arguments.def_file, arguments.cluster, arguments.out)


if __name__ == "__main__":
    main()
