"""Reader of the flat gate-level netlists that the router writes."""

import re
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(\{{[^}}]*\}}|{NET})?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({NET})\s*=\s*({NET})\s*$", re.S)


def net_name(text):
    """The name without its escape and with no space before a bit select, so that each
    net has one spelling."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+\[", "[", text)


def statements(text):
    """Statements of the text without its comments. An escaped name may hold a semicolon,
    so it is passed over whole."""
    text = re.sub(r"//[^\n]*", "", text)
    pieces = []
    start = 0
    i = 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if char == ";":
            pieces.append(text[start:i])
            start = i + 1
        i += 1
    return pieces


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, port):
        low, high = self.widths.get(port, (None, None))
        if low is None:
            return [port]
        return [f"{port}[{i}]" for i in range(high, low - 1, -1)]


def read_modules(path):
    """Modules of a netlist file: ports, bus widths, instances and their bit-level pins."""
    modules = {}
    text = Path(path).read_text()
    for body in re.split(r"\bendmodule\b", text):
        head = re.search(rf"\bmodule\s+({IDENTIFIER})\s*(?:#\s*\(.*?\))?\s*\(", body, re.S)
        if not head:
            continue
        module = Module(net_name(head.group(1)))
        # The first statement is the port list, whose names the declarations repeat
        for statement in statements(body[head.end():])[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, high, low, names = declared.groups()
                for name in re.findall(IDENTIFIER, names):
                    name = net_name(name)
                    if kind != "wire":
                        module.ports[name] = kind
                    if high is not None:
                        module.widths[name] = (min(int(high), int(low)), max(int(high), int(low)))
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                module.assigns[net_name(assigned.group(1))] = net_name(assigned.group(2))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cell, name, pins = instance.groups()
                connections = {}
                for pin, expression in PIN.findall(pins):
                    connections[net_name(pin)] = expression
                if PIN.sub("", pins).strip(", \n\t"):
                    raise ValueError(f"{path}: connections of {name} not understood")
                module.instances[net_name(name)] = (net_name(cell), connections)
                continue
            raise ValueError(f"{path}: statement not understood in {module.name}: {statement[:80]}")
        modules[module.name] = module
    return modules


def bit_pins(pin, expression, cell_module):
    """Bit-level pins of one connection, a concatenation spread over the pin's bus."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        nets = [net_name(part) for part in re.findall(NET, expression[1:-1])]
        # A cell without a module here (a macro) is taken to count its bus down to 0
        if cell_module:
            pins = cell_module.bits(pin)
        else:
            pins = [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
        if len(pins) != len(nets):
            raise ValueError(f"connection of {pin} has {len(nets)} bits for a bus of {len(pins)}")
        return list(zip(pins, nets))
    if cell_module and pin in cell_module.widths:
        low, high = cell_module.widths[pin]
        if high != low:
            raise ValueError(f"bus {pin} connected to one net {expression}")
        return [(f"{pin}[{low}]", net_name(expression))]
    return [(pin, net_name(expression))]


def connectivity(module, directions, modules):
    """Bit-level pins of every instance, {name: (cell, {pin: net})}, and the driving
    instance and pin of every net, {net: (name, pin)}."""
    pins = {}
    driver = {}
    for name, (cell, connections) in module.instances.items():
        bits = {}
        for pin, expression in connections.items():
            for bit, net in bit_pins(pin, expression, modules.get(cell)):
                bits[bit] = net
                if directions.get(cell, {}).get(bit.split("[")[0]) == "output":
                    if net in driver:
                        raise ValueError(f"net {net} has two drivers")
                    driver[net] = (name, bit)
        pins[name] = (cell, bits)
    return pins, driver


def cell_directions(paths):
    """Pin directions of every module in the files, {module: {pin: direction}}, from
    declarations in the body or in an ANSI port list."""
    token = re.compile(rf"\[[^\]]*\]|{IDENTIFIER}|[;,()]")
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for body in re.split(r"\bendmodule\b", text):
            head = re.search(rf"\bmodule\s+({IDENTIFIER})", body)
            if not head:
                continue
            pins = {}
            direction = None
            for word in token.findall(body[head.end():]):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word not in (",", "(") and not word.startswith("[") \
                        and word not in ("logic", "wire", "reg", "signed"):
                    pins[net_name(word)] = direction
            directions[net_name(head.group(1))] = pins
    return directions
