"""Reader for the flat gate netlists that layout writes."""

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_terms(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [plain(term.strip()) for term in re.findall(r"\\\S+|[^,\s]+", text[1:-1])]
    return [plain(text)] if text else []


def pin_connections(text):
    connections = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 1
        index = open_at + 1
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        connections[pin] = split_terms(text[open_at + 1:index - 1])
        position = index
    return connections


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        text = open(path).read()
        body = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if body is None:
            raise ValueError(f"{path}: no module found")
        self.top = body.group(1)
        for statement in body.group(3).split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                if kind != "wire":
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    self.ports[plain(name)] = (kind, width)
                continue
            words = statement.split()
            if words[0] == "assign":
                left, right = statement.split("=", 1)
                self.assigns.append((plain(left.split()[-1]), plain(right.strip())))
                continue
            match = STATEMENT.match(statement)
            if match is None:
                raise ValueError(f"{path}: statement not understood: {statement.strip()[:120]}")
            master, name, connections = match.groups()
            self.instances[plain(name)] = (master, pin_connections(connections))

        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if pin in OUTPUT_PINS:
                        bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                        self.drivers[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind == direction:
                bits.extend([name] if width == 1 else [f"{name}[{i}]" for i in range(width)])
        return bits

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return nets[0] if nets else None


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def module_prefix(instance, depth=2):
    parts = re.sub(r"\[\d+\]", "", instance).split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "top"
