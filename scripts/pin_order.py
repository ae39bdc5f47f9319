#!/usr/bin/env python3
"""Pin order of a block: each signal port's edge, place along it, layer and position, from its DEF."""
import argparse
import csv
import re
import sys

from def_reader import statements

EDGES = "NESW"
COLUMNS = ["port", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]

# DEF orientations as the image of a shape corner (x, y) about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

RECT = re.compile(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? "
                  r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def header(text):
    """Database units per micron, die box and the body of the PINS section."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        sys.exit("the DEF has no UNITS, DIEAREA or PINS section")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins.group(1)


def ports(body):
    """Yields (name, direction, layers, box) for each signal pin, box in database units."""
    for item in statements(body):
        name = item.split()[0]
        use = re.search(r"\+ USE (\w+)", item)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        layers = set()
        corners = []
        for port in re.split(r"\+ PORT\b", item)[1:] or [item]:
            placed = PLACED.search(port)
            if not placed:
                sys.exit(f"port {name} is not placed")
            origin_x, origin_y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for rect in RECT.finditer(port):
                layers.add(rect.group(1))
                x0, y0, x1, y1 = (int(value) for value in rect.groups()[1:])
                for x, y in ((x0, y0), (x1, y1)):
                    dx, dy = ORIENTATIONS[orientation](x, y)
                    corners.append((origin_x + dx, origin_y + dy))
        if not corners:
            sys.exit(f"port {name} has no shape")
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        yield name, direction.group(1) if direction else "", sorted(layers), (min(xs), min(ys), max(xs), max(ys))


def edge_of(name, box, die):
    """The die edge that the shape touches."""
    gaps = {
        "N": die[3] - box[3],
        "E": die[2] - box[2],
        "S": box[1] - die[1],
        "W": box[0] - die[0],
    }
    touching = [edge for edge in EDGES if gaps[edge] == 0]
    if len(touching) != 1:
        where = "no" if not touching else "more than one"
        sys.exit(f"port {name} touches {where} die edge (gaps {gaps})")
    return touching[0]


def microns(twice, units):
    """A length given in half database units, with as many decimals as it needs."""
    digits = len(str(units)) - 1
    if twice % 2:
        return f"{twice / 2 / units:.{digits + 1}f}"
    return f"{twice // 2 / units:.{digits}f}"


def pin_order(text):
    """Rows in edge order N, E, S, W; along N and S from west to east, along E and W from south to north."""
    units, die, body = header(text)
    rows = []
    for name, direction, layers, box in ports(body):
        edge = edge_of(name, box, die)
        along = box[0] + box[2] if edge in "NS" else box[1] + box[3]
        rows.append((EDGES.index(edge), along, name, direction, edge, layers, box))
    if not rows:
        sys.exit("the DEF has no signal ports")
    rows.sort()

    table = []
    order = dict.fromkeys(EDGES, 0)
    for _, _, name, direction, edge, layers, box in rows:
        order[edge] += 1
        table.append({
            "port": name,
            "direction": direction,
            "edge": edge,
            "order": order[edge],
            "layer": " ".join(layers),
            "x_um": microns(box[0] + box[2], units),
            "y_um": microns(box[1] + box[3], units),
            "width_um": microns(2 * (box[2] - box[0]), units),
            "height_um": microns(2 * (box[3] - box[1]), units),
        })
    return table


def write_table(table, handle):
    writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        table = pin_order(handle.read())
    with open(args.out, "w", newline="") as handle:
        write_table(table, handle)
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in table)}" for edge in EDGES)
    print(f"pin order: {len(table)} ports ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
