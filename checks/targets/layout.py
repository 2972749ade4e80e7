import os
import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "HALO",
                      "ROUTEHALO", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        if os.path.exists(path):
            os.remove(path)
        self.lines = []
        self.failures = 0

    def note(self, text):
        self.lines.append("      " + text)
        print("      " + text)

    def result(self, ok, text):
        line = ("PASS  " if ok else "FAIL  ") + text
        self.lines.append(line)
        print(line)
        if not ok:
            self.failures += 1

    def close(self):
        self.lines.append(f"{self.failures} failures")
        print(f"{self.failures} failures")
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as source:
        return source.read()


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            kind, name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: {name} has no size")
            width, height = float(size[1]), float(size[2])
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not kind:
                raise Unreadable(f"{path}: {name} has no class")
            masters[name] = (kind[1], width, height)
            found += 1
        if not found:
            raise Unreadable(f"{path} holds no macro")
    return masters, sites


class Def:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise Unreadable(f"{path} gives no units")
        self.dbu = int(units[1])
        die = re.search(r"^DIEAREA (.*?);", text, re.M)
        if not die:
            raise Unreadable(f"{path} gives no die area")
        self.die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
        if len(self.die) < 2:
            raise Unreadable(f"{path}: die area '{die[1].strip()}' not understood")
        self.rows = []
        for line in re.findall(r"^ROW .*$", text, re.M):
            row = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
            if not row or row[7] != "1":
                raise Unreadable(f"{path}: row '{line}' not understood")
            self.rows.append((row[2], int(row[3]), int(row[4]), int(row[6]), int(row[8])))
        self.components = self.read_components(text)

    def read_components(self, text):
        section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{self.path} has no components")
        components = []
        for statement in section[2].split(";")[:-1]:
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise Unreadable(f"{self.path}: component '{statement.strip()[:80]}' not understood")
            name, master = words[1].replace("\\", ""), words[2]
            keywords = set(re.findall(r"\+\s*(\S+)", statement))
            if keywords - COMPONENT_KEYWORDS:
                raise Unreadable(f"{self.path}: component '{statement.strip()[:80]}' not understood")
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ", statement + " ")
            if place:
                status, x, y, orient = place[1], int(place[2]), int(place[3]), place[4]
            elif keywords & {"PLACED", "FIXED", "COVER"}:
                raise Unreadable(f"{self.path}: placement of {name} not understood")
            else:
                status, x, y, orient = "UNPLACED", None, None, None
            components.append((name, master, status, x, y, orient))
        if len(components) != int(section[1]):
            raise Unreadable(f"{self.path} declares {section[1]} components and lists {len(components)}")
        return components

    def microns(self, value):
        return value / self.dbu

    def box(self, component, masters):
        name, master, status, x, y, orient = component
        if status == "UNPLACED":
            raise Unreadable(f"{self.path}: {name} is not placed")
        if master not in masters:
            raise Unreadable(f"{self.path}: no view of {master}")
        width = round(masters[master][1] * self.dbu)
        height = round(masters[master][2] * self.dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][\w?]+|\d+|\S")


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    declarations = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                    "wand", "wor", "tri0", "tri1", "parameter", "localparam", "defparam"}
    module = None
    instances = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            if module is not None:
                raise Unreadable(f"{path} holds more than one module, a flat netlist is expected")
            module = tokens[position + 1]
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if module is None:
            raise Unreadable(f"{path}: '{token}' outside a module")
        end = position
        depth = 0
        while end < len(tokens) and not (tokens[end] == ";" and depth == 0):
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth < 0:
                break
            end += 1
        if end == len(tokens) or depth != 0:
            raise Unreadable(f"{path}: statement '{' '.join(tokens[position:end + 1])[:80]}' not understood")
        statement = tokens[position:end]
        position = end + 1
        if token in declarations:
            continue
        master = statement[0]
        rest = statement[1:]
        if rest and rest[0] == "#":
            depth = 0
            for index, item in enumerate(rest[1:], 1):
                depth += {"(": 1, ")": -1}.get(item, 0)
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")" or not re.match(r"[\\A-Za-z_]", rest[0]):
            raise Unreadable(f"{path}: statement '{' '.join(statement)[:80]}' not understood")
        name = rest[0][1:] if rest[0].startswith("\\") else rest[0]
        if name in instances:
            raise Unreadable(f"{path}: instance {name} twice")
        instances[name] = master
    if module is None:
        raise Unreadable(f"{path} holds no module")
    return module, instances
