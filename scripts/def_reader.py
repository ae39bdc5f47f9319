"""The parts of a DEF file that the project's checks read."""
import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = ()


@dataclass
class Net:
    name: str
    pins: list = field(default_factory=list)
    use: str = "SIGNAL"


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_wires: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    declared: dict = field(default_factory=dict)


def sections(text, counts=None):
    """Yields (name, body) for each section that ends with END name."""
    for match in re.finditer(r"^(\w+)\s+(\d+)\s*;(.*?)^END \1", text, re.S | re.M):
        if counts is not None:
            counts[match.group(1)] = int(match.group(2))
        yield match.group(1), match.group(3)


def statements(body):
    for item in re.split(r";\s*\n", body):
        item = " ".join(item.split())
        if item.startswith("- "):
            yield item[2:]


def read_net(item):
    """A NETS statement as a Net. The connections stand before the first option, since the
    wiring that follows has bracketed points too."""
    head = item.split(" + ")[0]
    words = head.split()
    net = Net(words[0])
    net.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(words[0]):])
    use = re.search(r"\+ USE\s+(\w+)", item)
    if use:
        net.use = use.group(1)
    return net


def read_def(path, nets=False):
    with open(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    layout.units = int(units.group(1)) if units else 1000
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout.die = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        layout.rows.append((int(row.group(3)), int(row.group(4)), int(row.group(6)), int(row.group(8))))
    for name, body in sections(text, layout.declared):
        if name == "COMPONENTS":
            for item in statements(body):
                words = item.split()
                component = Component(words[0], words[1])
                placed = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
                if placed:
                    component.status = placed.group(1)
                    component.x, component.y = int(placed.group(2)), int(placed.group(3))
                    component.orient = placed.group(4)
                halo = re.search(r"\+ HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
                if halo:
                    component.halo = tuple(int(value) for value in halo.groups())
                layout.components[component.name] = component
        elif name == "PINS":
            for item in statements(body):
                words = item.split()
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                layer = re.search(r"\+ LAYER\s+(\w+)", item)
                use = re.search(r"\+ USE\s+(\w+)", item)
                if placed:
                    layout.pins[words[0]] = (int(placed.group(1)), int(placed.group(2)),
                                             layer.group(1) if layer else "", use.group(1) if use else "SIGNAL")
        elif name == "BLOCKAGES":
            for item in statements(body):
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                if rect:
                    kind = item.split()[0]
                    soft = "+ SOFT" in item
                    layout.blockages.append((kind, soft, tuple(int(value) for value in rect.groups())))
        elif name == "SPECIALNETS":
            net = None
            for line in body.splitlines():
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                                 r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if wire and net:
                    x0, y0 = int(wire.group(3)), int(wire.group(4))
                    x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
                    y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
                    layout.special_wires.append((net, wire.group(1), int(wire.group(2)), x0, y0, x1, y1))
        elif name == "NETS" and nets:
            for item in statements(body):
                net = read_net(item)
                layout.nets[net.name] = net
    return layout
