import argparse
import re
import sys

from layout import Report, Unreadable, read_text

parser = argparse.ArgumentParser()
parser.add_argument("--macro", required=True)
parser.add_argument("--reference", required=True, help="the released abstract")
parser.add_argument("--reference-name", required=True)
parser.add_argument("--abstract", required=True, help="the abstract held against it")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
report = Report(arguments.report)
LISTED = 20


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def statements(path):
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    for line in text.splitlines():
        for statement in line.split(";"):
            words = statement.split()
            if words:
                yield words


def coordinates(words, path):
    try:
        return tuple(f"{float(value):.3f}" for value in words)
    except ValueError:
        raise Unreadable(f"{path}: coordinates '{' '.join(words)}' not understood")


def read_abstract(path, macro):
    outline = {}
    pins = {}
    obstructions = set()
    found = False
    section = None
    pin = None
    layer = None
    for words in statements(path):
        keyword = words[0]
        if section is None:
            if keyword == "MACRO" and words[1:] == [macro]:
                section = "macro"
                found = True
            continue
        if section == "macro":
            if keyword == "END" and words[1:] == [macro]:
                section = None
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise Unreadable(f"{path}: pin {pin} twice")
                pins[pin] = {"DIRECTION": "", "USE": "SIGNAL", "shapes": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                outline[keyword] = " ".join(words[1:])
            continue
        if section == "pin":
            if keyword == "END" and words[1:] == [pin]:
                section = "macro"
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][keyword] = " ".join(words[1:])
            elif keyword == "PORT":
                section = "port"
                layer = None
            continue
        if section == "port":
            if keyword == "END":
                section = "pin"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if layer is None:
                    raise Unreadable(f"{path}: {keyword} of pin {pin} before a layer")
                pins[pin]["shapes"].append((layer, keyword, coordinates(values, path)))
            else:
                raise Unreadable(f"{path}: '{' '.join(words)}' in a port of pin {pin} not understood")
            continue
        if section == "obs":
            if keyword == "END":
                section = "macro"
            elif keyword == "LAYER":
                obstructions.add(words[1])
    if not found:
        raise Unreadable(f"{path} holds no macro {macro}")
    if section is not None:
        raise Unreadable(f"{path}: macro {macro} is not closed")
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pins")
    return outline, pins, obstructions


def shapes_text(shapes):
    layers = sorted({layer for layer, kind, values in shapes})
    if len(shapes) == 1:
        layer, kind, values = shapes[0]
        return f"{layer} {kind.lower()} {' '.join(values)}"
    return f"{len(shapes)} shapes on {' '.join(layers)}"


def pin_difference(name, reference, abstract):
    differences = []
    for key in ("DIRECTION", "USE"):
        if reference[key] != abstract[key]:
            differences.append(f"{key.lower()} {abstract[key] or 'none'}, {reference[key] or 'none'} in the release")
    if sorted(reference["shapes"]) != sorted(abstract["shapes"]):
        differences.append(f"{shapes_text(sorted(abstract['shapes']))}, "
                           f"{shapes_text(sorted(reference['shapes']))} in the release")
    return differences


release = arguments.reference_name
try:
    reference_outline, reference_pins, reference_obstructions = read_abstract(arguments.reference, arguments.macro)
    outline, pins, obstructions = read_abstract(arguments.abstract, arguments.macro)
    report.note(f"{arguments.macro}: {arguments.abstract} against {release}'s {arguments.reference}")
    report.note("compared: the outline, and every pin's direction, use, layers and shapes; "
                "the obstructions are not compared")
    report.note(f"obstruction layers: {' '.join(sorted(obstructions))}; "
                f"in {release}: {' '.join(sorted(reference_obstructions))}")

    # outline
    if "SIZE" not in outline or "SIZE" not in reference_outline:
        raise Unreadable("an abstract gives no size")
    changed = [key for key in sorted(set(outline) | set(reference_outline))
               if outline.get(key) != reference_outline.get(key)]
    described = ", ".join(f"{key.lower()} {outline[key].replace(' BY ', ' x ')}" for key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN")
                          if key in outline)
    report.result(not changed, f"outline: {described}"
                  + (f"; in {release} " + ", ".join(f"{key.lower()} {reference_outline.get(key, 'none')}" for key in changed)
                     if changed else f", as in {release}"))

    # pin names
    missing = sorted(set(reference_pins) - set(pins), key=natural)
    extra = sorted(set(pins) - set(reference_pins), key=natural)
    report.result(not missing and not extra,
                  f"pins: {len(pins)} here, {len(reference_pins)} in {release}, {len(missing)} missing, {len(extra)} added"
                  + (f" (missing {' '.join(missing[:LISTED])}" if missing else "")
                  + (f"{'; ' if missing else ' ('}added {' '.join(extra[:LISTED])}" if extra else "")
                  + (")" if missing or extra else ""))

    # signal pins
    common = sorted(set(pins) & set(reference_pins), key=natural)
    supplies = [name for name in common if reference_pins[name]["USE"] in ("POWER", "GROUND")]
    signals = [name for name in common if name not in supplies]
    differing = [(name, pin_difference(name, reference_pins[name], pins[name])) for name in signals]
    differing = [(name, text) for name, text in differing if text]
    for name, text in differing[:LISTED]:
        report.note(f"signal pin {name}: {'; '.join(text)}")
    if len(differing) > LISTED:
        report.note(f"{len(differing) - LISTED} more signal pins differ")
    shapes = sum(len(pins[name]["shapes"]) for name in signals)
    layers = sorted({layer for name in signals for layer, kind, values in pins[name]["shapes"]})
    report.result(not differing, f"signal pins: {len(differing)} of {len(signals)} differ from {release} "
                                 f"({shapes} shapes on {' '.join(layers)})")

    # supply pins
    if not supplies:
        report.result(False, f"no supply pin in {release}'s abstract")
    for name in supplies:
        text = pin_difference(name, reference_pins[name], pins[name])
        own = pins[name]
        report.result(not text, f"supply pin {name}: use {own['USE']}, {shapes_text(sorted(own['shapes']))}"
                      + (f"; {'; '.join(text)}" if text else f", as in {release}"))
except Unreadable as problem:
    report.result(False, f"not compared: {problem}")
sys.exit(report.close())
