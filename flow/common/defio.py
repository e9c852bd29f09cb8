"""Readers for the DEF, LEF and gate netlists that the flow writes and reads."""

import gzip
import re
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path


class FormatError(Exception):
    pass


def _open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, encoding="latin-1")


def _statements(lines):
    """Yield the words of each statement, up to its semicolon."""
    words = []
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        if line.split()[:1] == ["END"] and not words:
            # Section ends carry no semicolon
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    source: str = ""


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    rect: tuple = (0, 0, 0, 0)
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    layers: list = field(default_factory=list)

    def shapes(self):
        """Each layer's rectangle in die coordinates."""
        result = []
        for layer, (x1, y1, x2, y2) in self.layers:
            corners = [_orient_point(self.orient, x1, y1), _orient_point(self.orient, x2, y2)]
            xs = [c[0] + self.x for c in corners]
            ys = [c[1] + self.y for c in corners]
            result.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return result


def _orient_point(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_nets: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)

    def um(self, value):
        return value / self.units


def read_def(path, nets=True):
    """Read the sections of a DEF that the flow's checks use."""
    design = Design()
    with _open_text(path) as handle:
        statements = _statements(handle)
        for words in statements:
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                xs = [int(p[0]) for p in points]
                ys = [int(p[1]) for p in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                design.rows.append(_row(words))
            elif key == "COMPONENTS":
                _components(statements, design)
            elif key == "PINS":
                _pins(statements, design)
            elif key == "NETS":
                _nets(statements, "NETS", design.nets if nets else None)
            elif key == "SPECIALNETS":
                _nets(statements, "SPECIALNETS", design.special_nets)
            elif key == "BLOCKAGES":
                _blockages(statements, design)
            elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
    if design.die == (0, 0, 0, 0):
        raise FormatError(f"{path}: no DIEAREA")
    return design


def _row(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    return {"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
            "orient": words[5], "nx": int(words[7]), "ny": int(words[9]),
            "step_x": int(words[11]) if len(words) > 11 else 0}


def _section(statements, name):
    for words in statements:
        if words[:2] == ["END", name]:
            return
        yield words


def _placement(words, index):
    """Status, x, y and orientation from '+ PLACED ( x y ) N' at index."""
    status = words[index]
    if status == "UNPLACED":
        return status, 0, 0, "N"
    return status, int(words[index + 2]), int(words[index + 3]), words[index + 5]


def _components(statements, design):
    for words in _section(statements, "COMPONENTS"):
        if words[0] != "-":
            raise FormatError(f"unexpected words in COMPONENTS: {' '.join(words[:4])}")
        component = Component(words[1], words[2])
        i = 3
        while i < len(words):
            if words[i] == "+" and words[i + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                component.status, component.x, component.y, component.orient = _placement(words, i + 1)
                i += 2 if component.status == "UNPLACED" else 7
            elif words[i] == "+" and words[i + 1] == "SOURCE":
                component.source = words[i + 2]
                i += 3
            else:
                i += 1
        design.components[component.name] = component


def _pins(statements, design):
    for words in _section(statements, "PINS"):
        if words[0] != "-":
            raise FormatError(f"unexpected words in PINS: {' '.join(words[:4])}")
        pin = Pin(words[1], words[4] if words[2:4] == ["+", "NET"] else "")
        i = 2
        layer = None
        while i < len(words):
            word = words[i]
            if word == "+" and i + 1 < len(words):
                key = words[i + 1]
                if key == "DIRECTION":
                    pin.direction = words[i + 2]
                    i += 3
                elif key == "USE":
                    pin.use = words[i + 2]
                    i += 3
                elif key == "LAYER":
                    layer = words[i + 2]
                    j = i + 3
                    if words[j] == "MASK":
                        j += 2
                    numbers = [int(words[j + 1]), int(words[j + 2]), int(words[j + 5]), int(words[j + 6])]
                    pin.layers.append((layer, tuple(numbers)))
                    i = j + 8
                elif key in ("PLACED", "FIXED", "COVER"):
                    pin.status, pin.x, pin.y, pin.orient = _placement(words, i + 1)
                    i += 7
                elif key == "PORT":
                    i += 2
                else:
                    i += 2
            else:
                i += 1
        if pin.layers:
            pin.layer, pin.rect = pin.layers[0]
        design.pins[pin.name] = pin


def _nets(statements, section, nets):
    for words in _section(statements, section):
        if nets is None:
            continue
        if words[0] != "-":
            raise FormatError(f"unexpected words in {section}: {' '.join(words[:4])}")
        connections = []
        i = 2
        while i < len(words) and words[i] != "+":
            if words[i] == "(":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            else:
                i += 1
        nets[words[1]] = connections


def _blockages(statements, design):
    for words in _section(statements, "BLOCKAGES"):
        text = " ".join(words)
        kind = "placement" if "PLACEMENT" in words else "routing"
        for x1, y1, x2, y2 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            design.blockages.append((kind, (int(x1), int(y1), int(x2), int(y2))))


@dataclass
class Macro:
    name: str
    width: float
    height: float
    kind: str
    pins: dict = field(default_factory=dict)


def read_lef(paths, macros=None):
    """Sizes, classes and pin directions of the LEF macros."""
    macros = {} if macros is None else macros
    for path in paths:
        with _open_text(path) as handle:
            current = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = Macro(words[1], 0.0, 0.0, "")
                    macros[current.name] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    current.width = float(words[1])
                    current.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    current.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    current.pins[pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    current.pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == current.name:
                        current = None
    return macros


VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")


def netlist_masters(path):
    """Instances by master in a flat gate netlist, from its 'MASTER NAME (' lines."""
    counts = Counter()
    with _open_text(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                counts[match.group(1)] += 1
    if not counts:
        raise FormatError(f"{path}: no instances")
    return counts
