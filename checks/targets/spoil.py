import os
import re
import shutil
import sys

EXPECTED = {
    "slvt": {
        "logic cells": r"^FAIL  SLVT \d+ of \d+ logic cells",
        "placed cells": r"^FAIL  SLVT \d+ of \d+ placed cells",
        "lane logic cells": r"^FAIL  lec_lane: SLVT \d+ of \d+ logic cells",
        "lane placed cells": r"^FAIL  lec_lane: SLVT \d+ of \d+ placed cells",
    },
    "abstract": {
        "moved pin": r"^      signal pin irq: M5 rect [\d.]+ [\d.]+ [\d.]+ [\d.]+, M5 rect [\d.]+ [\d.]+ [\d.]+ [\d.]+ in the release$",
        "signal pins": r"^FAIL  signal pins: 1 of \d+ differ",
    },
    "outline": {
        "die ratio": r"^FAIL  die [\d.]+ x 230\.04 um, long to short side 1\.5",
        "lane utilization": r"^FAIL  lec_lane starting utilization \d+\.\d%",
        "lane channel": r"^FAIL  plain channel south of u_lane0 to u_lane1, 13\.5\d\d um",
    },
}


def substitute(pattern, replacement, text, wanted, what):
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count < wanted:
        sys.exit(f"spoil: found {count} {what}, at least {wanted} expected")
    return text


def level_copy(good, bad, level, files, source=None):
    source = source or os.path.join(good, level)
    os.makedirs(os.path.join(bad, level))
    for name in files:
        shutil.copyfile(os.path.join(source, name), os.path.join(bad, level, name))


def link(good, bad, level):
    os.symlink(os.path.realpath(os.path.join(good, level)), os.path.join(bad, level))


def rewrite(path, change):
    with open(path) as source:
        text = source.read()
    with open(path, "w") as out:
        out.write(change(text))


def slvt(good, bad, lane=None):
    # every regular-threshold cell of the lane, which the top places four times,
    # turns SLVT; a lane laid out apart from the build is read from its own folder
    level_copy(good, bad, "lec_lane", ["final.v", "final.def"], lane)
    link(good, bad, "lec_top")
    link(good, bad, "lec_density")
    for name in ("final.v", "final.def"):
        rewrite(os.path.join(bad, "lec_lane", name),
                lambda text: substitute(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text, 1000, "regular-threshold cells"))


def drop_half(text):
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    statements = section[2].split(";")[:-1]
    kept = [s for index, s in enumerate(statements) if "fake" in s or "TAPCELL" in s or index % 2]
    if len(statements) - len(kept) < 1000:
        sys.exit(f"spoil: dropped only {len(statements) - len(kept)} cells")
    body = "".join(s + ";" for s in kept) + "\n"
    return text[:section.start()] + f"COMPONENTS {len(kept)} ;\n" + body.lstrip("\n") + text[section.end(2):]


def outline(good, bad):
    # die 20% wider, u_lane1 5.4 um further south, and half the lane's cells gone before placement
    level_copy(good, bad, "lec_top", ["final.def"])
    level_copy(good, bad, "lec_lane", ["4_pdn.def"])
    link(good, bad, "lec_density")

    def stretch(text):
        text = substitute(r"^DIEAREA \( 0 0 \) \( 301320 230040 \) ;", "DIEAREA ( 0 0 ) ( 361584 230040 ) ;",
                          text, 1, "die areas of 301.32 x 230.04 um")
        return substitute(r"^(\s*- u_lane1 lec_lane \+ FIXED \( \d+ )119040( \) N ;)", r"\g<1>113640\2",
                          text, 1, "u_lane1 placements")

    rewrite(os.path.join(bad, "lec_top", "final.def"), stretch)
    rewrite(os.path.join(bad, "lec_lane", "4_pdn.def"), drop_half)


def abstract(good, bad):
    # the top's irq pin 1.08 um along its edge in a copy of the abstract
    def move(text):
        pin = re.search(r"^\s*PIN irq\n.*?^\s*END irq\n", text, re.M | re.S)
        if not pin:
            sys.exit("spoil: no pin irq in the abstract")
        rect = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;")
        shape = rect.search(pin[0])
        if not shape:
            sys.exit("spoil: pin irq has no rectangle")
        x1, y1, x2, y2 = (float(value) for value in shape.groups())
        moved = pin[0][:shape.start()] + f"RECT  {x1 + 1.08:g} {y1:g} {x2 + 1.08:g} {y2:g} ;" + pin[0][shape.end():]
        return text[:pin.start()] + moved + text[pin.end():]

    shutil.copyfile(os.path.join(good, "lec_top.lef"), os.path.join(bad, "lec_top.lef"))
    rewrite(os.path.join(bad, "lec_top.lef"), move)


def expect(kind, report):
    with open(report) as source:
        text = source.read()
    missing = [name for name, pattern in EXPECTED[kind].items() if not re.search(pattern, text, re.M)]
    if missing:
        sys.exit(f"check-targets-bad: the {kind} check missed {', '.join(missing)}")
    print(f"check-targets-bad: the {kind} check failed the spoiled copy on {', '.join(EXPECTED[kind])}")


if sys.argv[1] == "--expect":
    expect(sys.argv[2], sys.argv[3])
else:
    kind, good, bad, *lane = sys.argv[1:]
    if lane and (kind != "slvt" or len(lane) > 1):
        sys.exit("usage: spoil.py slvt GOOD BAD [LANE] | spoil.py outline|abstract GOOD BAD | spoil.py --expect KIND REPORT")
    if os.path.lexists(bad):
        shutil.rmtree(bad)
    os.makedirs(bad)
    {"slvt": slvt, "outline": outline, "abstract": abstract}[kind](good, bad, *lane)
