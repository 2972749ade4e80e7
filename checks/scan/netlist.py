import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.assigns = {}

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            if statement:
                raise NetlistError(f"unterminated statement before endmodule: {statement[:6]}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"unterminated statement at end of file: {statement[:6]}")


class Parser:
    def __init__(self, statement, module):
        self.items = statement
        self.position = 0
        self.module = module

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"expected {value or kind}, found {token[1]} in {self.context()}")
        self.position += 1
        return token[1]

    def context(self):
        return " ".join(str(value) for _, value in self.items[:8])

    def range(self):
        self.take("symbol", "[")
        msb = int(self.take("number"))
        self.take("symbol", ":")
        lsb = int(self.take("number"))
        self.take("symbol", "]")
        return msb, lsb

    def expression(self):
        kind, value = self.peek()
        if (kind, value) == ("symbol", "{"):
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ("symbol", ","):
                    self.take()
                    continue
                self.take("symbol", "}")
                return bits
        if kind == "number":
            self.take()
            return [f"constant {value}"]
        if kind == "name":
            self.take()
            if self.peek() == ("symbol", "["):
                self.take()
                index = int(self.take("number"))
                if self.peek() == ("symbol", ":"):
                    raise NetlistError(f"part select in {self.context()}")
                self.take("symbol", "]")
                return [f"{value}[{index}]"]
            return self.module.port_bits(value)
        if (kind, value) == ("symbol", ")"):
            return []
        raise NetlistError(f"unexpected {value} in {self.context()}")


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    module = None
    for statement in statements(text):
        if not statement:
            continue
        keyword = statement[0][1]
        parser = Parser(statement, module)
        if keyword == "module":
            parser.take()
            module = Module(parser.take("name"))
            modules[module.name] = module
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {parser.context()}")
        elif keyword == "endmodule":
            module = None
        elif keyword in DIRECTIONS or keyword == "wire":
            parser.take()
            span = parser.range() if parser.peek() == ("symbol", "[") else None
            while parser.peek()[0] is not None:
                name = parser.take("name")
                if span:
                    module.ranges[name] = span
                if keyword in DIRECTIONS:
                    module.ports[name] = keyword
                if parser.peek() == ("symbol", ","):
                    parser.take()
        elif keyword == "assign":
            parser.take()
            left = parser.expression()
            parser.take("symbol", "=")
            right = parser.expression()
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths: {parser.context()}")
            for target, source in zip(left, right):
                module.assigns[target] = source
        else:
            cell = parser.take("name")
            name = parser.take("name").lstrip("\\")
            parser.take("symbol", "(")
            pins = {}
            while parser.peek() != ("symbol", ")"):
                parser.take("symbol", ".")
                pin = parser.take("name")
                parser.take("symbol", "(")
                pins[pin] = parser.expression()
                parser.take("symbol", ")")
                if parser.peek() == ("symbol", ","):
                    parser.take()
            parser.take("symbol", ")")
            if parser.peek()[0] is not None:
                raise NetlistError(f"{path}: trailing text in {parser.context()}")
            module.cells[name] = cell
            module.pins[name] = pins
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)",
                                           match.group(2)):
                names.update(re.split(r"\s*,\s*", declaration.group(1)))
            outputs[match.group(1)] = names - {"input", "output", "inout"}
    return outputs


class Design:
    def __init__(self, top, modules, cell_outputs):
        self.top = top
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.index_drivers(module)

    def index_drivers(self, module):
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    drivers[bit] = ("port", bit)
        for target, source in module.assigns.items():
            drivers[target] = ("assign", source)
        for name, cell in module.cells.items():
            if cell in self.modules:
                child = self.modules[cell]
                for pin, nets in module.pins[name].items():
                    if child.ports.get(pin) != "output":
                        continue
                    bits = child.port_bits(pin)
                    if len(bits) != len(nets):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {cell} has {len(bits)}")
                    for bit, net in zip(bits, nets):
                        self.add_driver(drivers, module, net, (name, bit))
            elif cell in self.cell_outputs:
                for pin in self.cell_outputs[cell]:
                    nets = module.pins[name].get(pin) or []
                    for index, net in enumerate(reversed(nets)):
                        bit = pin if len(nets) == 1 else f"{pin}[{index}]"
                        self.add_driver(drivers, module, net, (name, bit))
            else:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({name})")
        return drivers

    @staticmethod
    def add_driver(drivers, module, net, driver):
        if net in drivers:
            raise NetlistError(f"{module.name}: net {net} has two drivers, {drivers[net]} and {driver}")
        drivers[net] = driver

    def net(self, module, instance, pin):
        nets = self.modules[module].pins[instance].get(pin)
        if not nets:
            return None
        return nets[0]

    def pin_net(self, module, instance, bit):
        cell = self.modules[module].cells[instance]
        child = self.modules[cell]
        name = bit.split("[")[0]
        nets = self.modules[module].pins[instance].get(name)
        if nets is None:
            return None
        return nets[child.port_bits(name).index(bit)]

    def instances(self, module=None, path=()):
        module = module or self.top
        yield module, path
        for name, cell in self.modules[module].cells.items():
            if cell in self.modules:
                yield from self.instances(cell, path + ((module, name),))

    def driver(self, module, path, net):
        # through assigns and the hierarchy, up and down
        seen = 0
        while True:
            seen += 1
            if seen > 10000:
                raise NetlistError(f"assign loop at {net}")
            if net.startswith("constant "):
                return module, path, "constant", net
            found = self.drivers[module].get(net)
            if found is None:
                return module, path, None, net
            kind, value = found
            if kind == "assign":
                net = value
            elif kind == "port":
                if not path:
                    return module, path, "port", value
                parent, instance = path[-1]
                outer = self.pin_net(parent, instance, value)
                if outer is None:
                    return module, path, None, f"{instance}.{value}"
                module, path, net = parent, path[:-1], outer
            else:
                cell = self.modules[module].cells[kind]
                if cell in self.modules:
                    path = path + ((module, kind),)
                    module, net = cell, value
                else:
                    return module, path, kind, value


def hierarchical(path, instance):
    return ".".join([name for _, name in path] + [instance])
