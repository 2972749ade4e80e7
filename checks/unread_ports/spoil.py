"""Spoiled inputs for the own check of the unread ports (make check-unread-ports-bad).

--top: a copy of the top's DEF in which the first unread port's buffer also
also drives the first input pin A found on another net, as if a cell read it.
--partition: a copy of the partition's DEF in which the first unread pin's
net also reaches the first input pin A found on another net.
--expect: the report must show the spoiled part failed.
"""
import argparse
import re
import sys


def spoil(path, out, port, partition_master=None):
    with open(path) as source:
        text = source.read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    body = nets[1]
    statements = body.split(";")
    # a load to borrow: the first input pin A of a net that holds no port
    borrowed = None
    for statement in statements:
        if "( PIN" not in statement:
            found = [pin for pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", statement) if pin[1] == "A"]
            if found:
                borrowed = found[0]
                break
    if borrowed is None:
        sys.exit(f"spoil.py: no load to borrow in {path}")
    escaped = re.escape(port).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    target = None
    if partition_master is None:
        # the partition: the net of the unread pin, or a new net for it
        for index, statement in enumerate(statements):
            if re.search(r"\(\s+PIN\s+" + escaped + r"\s+\)", statement):
                target = index
        if target is None:
            sys.exit(f"spoil.py: no net holds PIN {port} in {path}")
    else:
        # the top: the net that the port's buffer drives, known by the partition's pin
        instance = re.search(r"^\s*-\s+(\S+)\s+" + re.escape(partition_master) + r"\b", text, re.M)
        for index, statement in enumerate(statements):
            if re.search(r"\(\s+" + re.escape(instance[1]) + r"\s+" + escaped + r"\s+\)", statement):
                target = index
        if target is None:
            sys.exit(f"spoil.py: no net reaches {partition_master} pin {port} in {path}")
    words = statements[target].split(" + ", 1)
    words[0] = words[0].rstrip() + f" ( {borrowed[0]} {borrowed[1]} )"
    statements[target] = " + ".join(words)
    spoiled = text.replace(body, ";".join(statements))
    with open(out, "w") as sink:
        sink.write(spoiled)
    print(f"spoil.py: {out}: the net of {port} also reaches {borrowed[0]}/{borrowed[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    parser.add_argument("--port", default="pass1_data[0]")
    parser.add_argument("--partition-master", help="given for the top's DEF")
    parser.add_argument("--expect", choices=["top", "partition", "missing"])
    parser.add_argument("report", nargs="?")
    arguments = parser.parse_args()
    if arguments.expect:
        with open(arguments.report) as source:
            lines = source.read().splitlines()
        wanted = {"top": "FAIL  top:", "partition": "FAIL  partition:", "missing": "FAIL  not measured:"}
        if not any(line.startswith(wanted[arguments.expect]) for line in lines):
            sys.exit(f"spoil.py: {arguments.report} shows no '{wanted[arguments.expect]}'")
        return
    spoil(arguments.def_file, arguments.out, arguments.port, arguments.partition_master)


if __name__ == "__main__":
    main()
