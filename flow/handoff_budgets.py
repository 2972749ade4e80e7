#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import tomllib

LEVEL_WORDS = {"lec_lane": "lane", "lec_density": "density"}


class Failure(Exception):
    pass


def port_entries(path):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    entries = []
    if "include" in settings:
        entries += port_entries(settings["include"])
    entries += settings.get("timing", {}).get("port", [])
    return entries


def section(text, title):
    """Lines of the section with this title, up to the next heading."""
    lines = text.splitlines()
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and re.fullmatch(r"([=~^-])\1*", lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index].strip())]
    for position, index in enumerate(headings):
        if lines[index].strip() == title:
            end = headings[position + 1] if position + 1 < len(headings) else len(lines)
            return lines[index + 2:end]
    raise Failure(f"no section '{title}'")


def partition_rows(body):
    """Rows of the first simple table: port names, level word, derivation, external, inside."""
    borders = [index for index, line in enumerate(body) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(borders) < 3:
        raise Failure("no table of partition ports")
    border = body[borders[0]]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
    if len(spans) != 4:
        raise Failure(f"the table of partition ports has {len(spans)} columns, not 4")
    header = [body[borders[0] + 1][start:end].strip() for start, end in spans]
    if header != ["port", "derivation", "external", "inside"]:
        raise Failure(f"the table of partition ports has the columns {header}")

    rows = []
    for line in body[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [line[start:end if index < 3 else None].strip() for index, (start, end) in enumerate(spans)]
        if cells[2]:
            rows.append([cells[0], cells[1], cells[2], cells[3]])
        elif rows:
            rows[-1][0] += " " + cells[0]
            rows[-1][1] += " " + cells[1]
        else:
            raise Failure(f"table line without a row: {line.strip()}")

    parsed = []
    for port, derivation, external, inside in rows:
        names = re.findall(r"``([^`]+)``", port)
        words = port.split()
        level_word = words[0] if words and words[0] in LEVEL_WORDS.values() else None
        parsed.append({
            "names": {name.rstrip("*") for name in names},
            "level": level_word,
            "derivation": " ".join(derivation.split()),
            "external": picoseconds(external),
            "inside": picoseconds(inside),
        })
    return parsed


def picoseconds(text):
    match = re.fullmatch(r"([\d,]+) ps", text.strip())
    if not match:
        raise Failure(f"cannot read '{text}' as a time in ps")
    return int(match.group(1).replace(",", ""))


def shift_budget(body):
    match = re.search(r"In ``shift`` every partition port is given the top's ([\d,]+) ps unchanged",
                      " ".join(body))
    if not match:
        raise Failure("no sentence on the partition ports' shift budget")
    return int(match.group(1).replace(",", ""))


def delays(entry, key):
    if key not in entry:
        return ["-", "-"]
    values = entry[key]
    if len(values) != 2:
        raise Failure(f"{key} of {entry['name']} has {len(values)} values")
    return [f"{1000 * value:g}" for value in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_WORDS))
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--document", required=True)
    parser.add_argument("--section", default="Partitions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        entries = port_entries(args.signoff)
        if not entries:
            raise Failure(f"{args.signoff}: no [[timing.port]] entries")
        body = section(pathlib.Path(args.document).read_text(), args.section)
        rows = [row for row in partition_rows(body) if row["level"] in (None, LEVEL_WORDS[args.level])]
        shift = shift_budget(body)

        lines = [f"# port budgets of {args.level} as closed, from {args.signoff}; derivation and inside time "
                 f"from the document Timing budgets, section {args.section}; times in ps, loads in fF",
                 "\t".join(["ports", "modes", "input_min", "input_max", "output_min", "output_max",
                            "driver", "load", "inside", "derivation"])]
        for entry in entries:
            names = entry["name"]
            modes = entry.get("modes", [])
            inputs = delays(entry, "input_ns")
            outputs = delays(entry, "output_ns")
            inside = "-"
            if not modes and "input_ns" not in entry and "output_ns" not in entry:
                derivation = "driver and load of every port, in every mode"
            elif modes == ["shift"]:
                if {inputs[1], outputs[1]} != {f"{shift:g}"}:
                    raise Failure(f"{args.signoff}: shift budget of {names} is {inputs[1]}/{outputs[1]} ps, "
                                  f"the document gives {shift} ps")
                derivation = "the top's shift budget, unchanged"
            elif modes == ["func"]:
                stems = {name.rstrip("*") for name in names}
                matches = [row for row in rows if row["names"] & stems]
                if len(matches) != 1:
                    raise Failure(f"{args.signoff}: {names} matches {len(matches)} rows of the document's table")
                row = matches[0]
                if {inputs[1], outputs[1]} != {f"{row['external']:g}"}:
                    raise Failure(f"{args.signoff}: func budget of {names} is {inputs[1]}/{outputs[1]} ps, "
                                  f"the document gives {row['external']} ps")
                derivation = row["derivation"]
                inside = str(row["inside"])
            else:
                raise Failure(f"{args.signoff}: entry {names} has the modes {modes}")
            lines.append("\t".join([" ".join(names), " ".join(modes) or "all", *inputs, *outputs,
                                    entry.get("driver", "-"), f"{entry.get('load_ff', '-')}", inside, derivation]))
    except (Failure, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {args.level} port budgets: {error}")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(lines) - 2} budgets")


if __name__ == "__main__":
    main()
