#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys

COLUMNS = ["file", "level", "kind", "commit", "describe", "made", "source", "sha256", "note"]


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"FAIL  git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def note_path(file):
    level_dir = file.parent
    return level_dir.parent / ".made" / level_dir.name / (file.name + ".tsv")


def record(args):
    file = pathlib.Path(args.file)
    if not file.is_file() or file.stat().st_size == 0:
        sys.exit(f"FAIL  {file} is missing or empty")
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    fields = [args.level, args.kind, git("rev-parse", "HEAD"), git("describe", "--always", "--dirty"),
              made, " ".join(args.source), args.note]
    if any("\t" in field or "\n" in field for field in fields):
        sys.exit(f"FAIL  a field of {file} holds a tab or a line break")
    note = note_path(file)
    note.parent.mkdir(parents=True, exist_ok=True)
    note.write_text("\t".join(fields) + "\n")


def sha256(file):
    digest = hashlib.sha256()
    with open(file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(args):
    state = pathlib.Path(args.state)
    files = sorted(path for level in args.levels for path in (state / level).glob("*") if path.is_file())
    notes = sorted((state / ".made").glob("*/*.tsv"))
    faults = []
    rows = []
    for file in files:
        note = note_path(file)
        if not note.is_file():
            faults.append(f"{file} has no provenance note")
            continue
        fields = note.read_text().rstrip("\n").split("\t")
        if len(fields) != 7:
            faults.append(f"{note} has {len(fields)} fields, not 7")
            continue
        level, kind, commit, describe, made, source, text = fields
        if level != file.parent.name:
            faults.append(f"{note} names the level {level}")
            continue
        rows.append([str(file.relative_to(state)), level, kind, commit, describe, made, source, sha256(file), text])
    for note in notes:
        file = state / note.parent.name / note.name[: -len(".tsv")]
        if file not in files:
            faults.append(f"{note} has no file {file}")
    for level in args.levels:
        if not any(row[1] == level for row in rows):
            faults.append(f"no files of {level}")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"{args.out}: {len(rows)} files")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    note = commands.add_parser("record")
    note.add_argument("file")
    note.add_argument("--level", required=True)
    note.add_argument("--kind", required=True)
    note.add_argument("--source", required=True, nargs="+")
    note.add_argument("--note", default="")
    manifest = commands.add_parser("write")
    manifest.add_argument("--state", required=True)
    manifest.add_argument("--levels", required=True, nargs="+")
    manifest.add_argument("--out", required=True)
    args = parser.parse_args()
    record(args) if args.command == "record" else write(args)


if __name__ == "__main__":
    main()
