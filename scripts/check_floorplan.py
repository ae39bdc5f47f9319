#!/usr/bin/env python3
"""Hold a placed or final layout and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys
from collections import Counter
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import read_def  # noqa: E402
from flow_config import read_config  # noqa: E402

# Edge of each interface, by port name
PIN_SIDES = [
    (r"^(cmd_|ls_)", "west"),
    (r"^fab_", "east"),
    (r"^rfl_", "south"),
    (r"^(ahb_|scan_|tck$|tms$|tdi$|tdo$|trst_n$|clk$|rst_n$)", "north"),
]

# Orientation of each macro, by master and instance name
MACRO_ORIENTS = [
    ("fakeregfile_64x64", r".", "N"),
    ("fakeregfile_128x64", r".", "N"),
    ("fakeram7_64x256", r".", "N"),
    ("fakeram_256x128", r"put", "FN"),
    ("fakeram_256x128", r".", "N"),
]

LAYER_ORDER = [f"M{index}" for index in range(1, 10)]
SIGNAL_LIMIT = ("M1", "M7")

# Spare cells are unused cells for metal-only ECOs, tied low by their group's tie cell and kept
# off the scan chains and the clock trees.
SPARE_PATTERN = "spare_*"
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")
SPARE_GROUP_NAME = re.compile(r"^spare_(\d+)_(\d+)_")
SPARE_REACH_UM = 10.0

# Orientations that turn a cell on its side
SIDEWAYS = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def read_lef(paths):
    """Size of each macro and site, and each macro's pins as {pin: (direction, use)}."""
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            found = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                found[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            if found:
                pins[match.group(1)] = found
    return sizes, pins


def read_chains(path):
    """Each chain as a list of (name, clock) in scan order, a lockup latch as (name, None)."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and chains and line.strip():
            words = line.split()
            if "(lockup" in line:
                chains[-1].append((words[0], None))
            else:
                chains[-1].append((words[0], words[1] if len(words) > 1 else ""))
        elif line.strip():
            raise InputError(f"{path} line {number} not read: {line.strip()}")
    return chains


def clock_faults(number, chain, main_clock):
    """Ends off the main clock, and changes of clock with no lockup latch between."""
    flops = [element for element in chain if element[1] is not None]
    if not flops or not flops[0][1]:
        return []
    faults = []
    for end, (name, clock) in (("starts", flops[0]), ("ends", flops[-1])):
        if clock != main_clock:
            faults.append(f"chain {number} {end} on {name} ({clock}), not on {main_clock}")
    for previous, current in zip(chain, chain[1:]):
        if previous[1] and current[1] and previous[1] != current[1]:
            faults.append(f"chain {number} passes from {previous[1]} to {current[1]} "
                          f"at {current[0]} without a lockup latch")
    return faults


def read_left_out(path):
    names = set()
    section = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("left out of the chains"):
            section = True
        elif section and line.startswith("  "):
            names.add(line.strip().split(" (")[0])
        elif not line.startswith("  "):
            section = False
    return names


def side_of(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def cell_box(component, sizes, units):
    width, height = (round(value * units) for value in sizes[component.master])
    if component.orient in SIDEWAYS:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def spare_groups(components):
    """Spare instances by (column, row) as (cell, index, component), and the names that break
    the naming rule. A misnamed cell still joins the group its name begins with, so that its
    ties and place are checked too."""
    groups = {}
    unnamed = []
    for component in components.values():
        if not fnmatch(component.name, SPARE_PATTERN):
            continue
        match = SPARE_NAME.match(component.name)
        if match and match.group(3) == component.master.split("_")[0]:
            groups.setdefault((int(match.group(1)), int(match.group(2))), []).append(
                (match.group(3), int(match.group(4)), component))
            continue
        unnamed.append(component.name)
        match = SPARE_GROUP_NAME.match(component.name)
        if match:
            groups.setdefault((int(match.group(1)), int(match.group(2))), []).append((None, None, component))
    return groups, unnamed


def content_faults(name, cells, expected):
    """A group's cells against the configured list: missing, extra and misnumbered cells."""
    faults = []
    found = Counter(component.master for _, _, component in cells)
    for master in sorted(expected - found):
        faults.append(f"group {name} lacks {(expected - found)[master]} {master}")
    for master in sorted(found - expected):
        faults.append(f"group {name} has {(found - expected)[master]} extra {master}")
    indexes = {}
    for short, index, _ in cells:
        if short is not None:
            indexes.setdefault(short, []).append(index)
    for short, numbers in sorted(indexes.items()):
        if sorted(numbers) != list(range(len(numbers))):
            faults.append(f"group {name} numbers its {short} cells {', '.join(map(str, sorted(numbers)))}, "
                          f"not from 0 up")
    return faults


def spare_settings(settings):
    keys = ["SPARE_GROUP", "SPARE_TIE", "SPARE_COLUMNS", "SPARE_ROWS", "SPARE_MIN_GROUPS", "MACRO_HALO"]
    missing = [key for key in keys if not settings.get(key)]
    if missing:
        raise InputError(f"the configuration sets no {', '.join(missing)}")
    return Counter(settings["SPARE_GROUP"].split() + [settings["SPARE_TIE"]])


def keep_outs(layout, sizes, halo):
    """Each macro with its halo, and the staging channel between the stacked banks."""
    boxes = []
    banks = []
    for component in layout.components.values():
        if not component.master.startswith("fake"):
            continue
        box = cell_box(component, sizes, layout.units)
        boxes.append((f"the halo of {component.name}", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        if component.master == "fakeram_256x128":
            banks.append(box)
    if len(banks) < 2:
        raise InputError("the layout holds fewer than two fakeram_256x128 staging banks")
    middle = (min(box[1] for box in banks) + max(box[1] for box in banks)) / 2
    lower = [box[3] for box in banks if box[1] < middle]
    upper = [box[1] for box in banks if box[1] >= middle]
    if not lower or not upper or min(upper) <= max(lower):
        raise InputError("the staging banks stand in no two stacks with a channel between them")
    channel = (min(box[0] for box in banks), max(lower), max(box[2] for box in banks), min(upper))
    boxes.append(("the staging channel", channel))
    return boxes


def clock_pin(component, pin, pins):
    """A register or gate clock pin, or an SRAM clock pin, which the LEF marks as a signal."""
    _, use = pins.get(component.master, {}).get(pin, ("", "SIGNAL"))
    return use == "CLOCK" or (component.master.startswith("fake") and pin.lower().startswith("clk"))


def check_spares(layout, settings, sizes, pins, chains, core):
    """Count, grid, contents, names, ties, chains, clock nets and keep-outs of the spare groups."""
    failures = []
    expected = spare_settings(settings)
    tie_master = settings["SPARE_TIE"]
    columns, rows = int(settings["SPARE_COLUMNS"]), int(settings["SPARE_ROWS"])
    units = layout.units
    if "NETS" not in layout.declared:
        raise InputError("the DEF has no NETS section")
    for master in expected:
        if master not in sizes or master not in pins:
            raise InputError(f"spare cell {master} is in no LEF given")
    groups, unnamed = spare_groups(layout.components)

    # Names
    for name in sorted(unnamed):
        failures.append(f"spare instance {name} is not named spare_<column>_<row>_<cell>_<index> "
                        f"after its master {layout.components[name].master}")
    for column, row in sorted(groups):
        if column >= columns or row >= rows:
            failures.append(f"group spare_{column}_{row} lies outside the {columns} x {rows} grid")

    # Count
    floor = int(settings["SPARE_MIN_GROUPS"])
    if not floor <= len(groups) <= columns * rows:
        failures.append(f"{len(groups)} spare groups, expected {floor} to {columns * rows}")

    # Contents
    for (column, row), cells in sorted(groups.items()):
        failures.extend(content_faults(f"spare_{column}_{row}", cells, expected))

    # Grid and keep-outs
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows
    blocked = keep_outs(layout, sizes, round(float(settings["MACRO_HALO"]) * units))
    farthest = 0.0
    for (column, row), cells in sorted(groups.items()):
        point_x = core[0] + (column + 0.5) * pitch_x
        point_y = core[1] + (row + 0.5) * pitch_y
        for _, _, component in cells:
            if component.status not in ("PLACED", "FIXED"):
                failures.append(f"spare {component.name} is not placed")
                continue
            box = cell_box(component, sizes, units)
            distance = (abs((box[0] + box[2]) / 2 - point_x) + abs((box[1] + box[3]) / 2 - point_y)) / units
            farthest = max(farthest, distance)
            if distance > SPARE_REACH_UM:
                failures.append(f"spare {component.name} stands {distance:.1f} um from its grid point "
                                f"({point_x / units:.2f}, {point_y / units:.2f}), limit {SPARE_REACH_UM:g} um")
            for label, keep_out in blocked:
                if overlaps(box, keep_out):
                    failures.append(f"spare {component.name} stands in {label}")

    # Ties
    net_of = {}
    for net in layout.nets.values():
        for instance, pin in net.pins:
            if fnmatch(instance, SPARE_PATTERN):
                net_of[(instance, pin)] = net.name
    own_ties = {}
    for (column, row), cells in sorted(groups.items()):
        name = f"spare_{column}_{row}"
        ties = [component for _, _, component in cells if component.master == tie_master]
        if len(ties) != 1:
            continue
        tie = ties[0]
        outputs = [pin for pin, (direction, _) in pins[tie_master].items() if direction == "OUTPUT"]
        tie_net = next((net_of[(tie.name, pin)] for pin in outputs if (tie.name, pin) in net_of), None)
        if tie_net is None:
            failures.append(f"tie cell {tie.name} of group {name} drives no net")
            continue
        wanted = {(tie.name, pin) for pin in outputs}
        for _, _, component in cells:
            if component is tie:
                continue
            for pin, (direction, use) in pins[component.master].items():
                if direction != "INPUT" or use in ("POWER", "GROUND"):
                    continue
                wanted.add((component.name, pin))
                if net_of.get((component.name, pin)) != tie_net:
                    where = net_of.get((component.name, pin))
                    failures.append(f"spare pin {component.name}/{pin} is " +
                                    (f"on net {where}" if where else "on no net") +
                                    f", not on its group's tie net {tie_net}")
        for instance, pin in layout.nets[tie_net].pins:
            if (instance, pin) not in wanted:
                failures.append(f"tie net {tie_net} of group {name} also reaches {instance}/{pin}")
        for _, _, component in cells:
            own_ties[component.name] = tie_net

    # Chains
    for number, chain in enumerate(chains):
        for element, _ in chain:
            if fnmatch(element, SPARE_PATTERN):
                failures.append(f"spare {element} stands in scan chain {number}")

    # Clock nets
    for (instance, pin), net_name in sorted(net_of.items()):
        if net_name == own_ties.get(instance):
            continue
        net = layout.nets[net_name]
        clocked = net.use == "CLOCK" or any(
            other.startswith("clkbuf_") or
            (other in layout.components and clock_pin(layout.components[other], other_pin, pins))
            for other, other_pin in net.pins if (other, other_pin) != (instance, pin))
        if clocked:
            failures.append(f"spare pin {instance}/{pin} is on the clock net {net_name}")

    cells = sum(len(group) for group in groups.values())
    summary = (f"spares: {len(groups)} groups, {cells} cells on the {columns} x {rows} grid, "
               f"farthest cell {farthest:.1f} um from its grid point")
    return failures, summary


def check(args):
    failures = []
    settings = read_config(args.config)
    layout = read_def(args.def_file, nets=True)
    sizes, pins = read_lef(args.lef)
    units = layout.units
    for section, found in (("COMPONENTS", layout.components), ("NETS", layout.nets)):
        if section not in layout.declared:
            raise InputError(f"the DEF has no {section} section")
        if len(found) != layout.declared[section]:
            raise InputError(f"the DEF's {section} section declares {layout.declared[section]} "
                             f"items, {len(found)} were read")
    if not layout.rows:
        raise InputError("the DEF has no rows")
    macros = [c for c in layout.components.values() if c.master.startswith("fake")]

    # Outline
    x0, y0, x1, y1 = layout.die
    aspect = (y1 - y0) / (x1 - x0)
    target_aspect = float(settings["ASPECT"])
    if abs(aspect - target_aspect) > 0.01 * target_aspect:
        failures.append(f"outline aspect {aspect:.3f}, target {target_aspect}")
    frozen = [float(value) for value in settings["FROZEN_DIE"].split()]
    die = [(x1 - x0) / units, (y1 - y0) / units]
    if any(abs(a - b) > 0.001 for a, b in zip(die, frozen)):
        failures.append(f"die {die[0]:.3f} x {die[1]:.3f} um, frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")

    # Utilization
    # The spare cells count, since they take their area whether or not an ECO uses them.
    site = sizes[settings["SITE"]]
    core_x0 = min(row[0] for row in layout.rows)
    core_y0 = min(row[1] for row in layout.rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in layout.rows)
    core_y1 = max(row[1] for row in layout.rows) + site[1] * units
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2
    cell_area = 0.0
    fill = set(settings.get("FILL_CELLS", "").split())
    for component in layout.components.values():
        if component.master in fill:
            continue
        if component.master not in sizes:
            failures.append(f"{component.name}: master {component.master} is in no LEF given")
            continue
        width, height = sizes[component.master]
        cell_area += width * height
    utilization = 100 * cell_area / core_area
    band = "FINAL_UTIL_BAND" if args.final else "PLACE_UTIL_BAND"
    low, high = (float(value) for value in settings[band].split())
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}%")

    # Halos and pin-face keep-outs
    halo = round(float(settings["MACRO_HALO"]) * units)
    soft = [rect for kind, is_soft, rect in layout.blockages if kind == "PLACEMENT" and is_soft]
    for macro in macros:
        if not macro.halo or min(macro.halo) < halo:
            failures.append(f"macro {macro.name} has no halo of {settings['MACRO_HALO']} um")
        width, height = (value * units for value in sizes[macro.master])
        face = macro.x - halo if macro.orient == "N" else macro.x + width + halo
        touching = [rect for rect in soft
                    if (rect[2] == face or rect[0] == face) and rect[1] <= macro.y + 1 and rect[3] >= macro.y + height - 1]
        if not touching:
            failures.append(f"macro {macro.name} has no keep-out on its pin face")

    # Macro orientation
    for macro in macros:
        for master, pattern, orient in MACRO_ORIENTS:
            if macro.master == master and re.search(pattern, macro.name):
                if macro.orient != orient:
                    failures.append(f"macro {macro.name} is {macro.orient}, designed {orient}")
                break
    if len(macros) != int(args.macros):
        failures.append(f"{len(macros)} macros placed, {args.macros} expected")

    # Pin sides
    for name, (x, y, layer, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        for pattern, side in PIN_SIDES:
            if re.search(pattern, name):
                placed = side_of(x, y, layout.die)
                if placed != side:
                    failures.append(f"pin {name} on the {placed} edge, designed {side}")
                break
        if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_LIMIT[1]):
            failures.append(f"pin {name} on {layer}, above {SIGNAL_LIMIT[1]}")

    # Routing layers
    bottom, top = settings["SIGNAL_LAYERS"].split("-")
    if LAYER_ORDER.index(bottom) < LAYER_ORDER.index(SIGNAL_LIMIT[0]) or \
            LAYER_ORDER.index(top) > LAYER_ORDER.index(SIGNAL_LIMIT[1]):
        failures.append(f"signal layers {settings['SIGNAL_LAYERS']} leave {SIGNAL_LIMIT[0]}-{SIGNAL_LIMIT[1]}")

    supply_low, supply_high = settings["SUPPLY_LAYERS"].split("-")
    supply_layers = LAYER_ORDER[LAYER_ORDER.index(supply_low):LAYER_ORDER.index(supply_high) + 1]
    stray = {wire[1] for wire in layout.special_wires} - set(supply_layers)
    if stray:
        failures.append(f"supply wires on {', '.join(sorted(stray))}, outside {settings['SUPPLY_LAYERS']}")
    for layer in ("M8", "M9"):
        if args.supply and not any(wire[1] == layer for wire in layout.special_wires):
            failures.append(f"no supply mesh on {layer}")

    # Scan flops
    # The spare flops (spare_*) are left out, since they are tied low and kept off the chains.
    left_out = read_left_out(args.swap_report)
    scan_cell = settings["SCAN_CELL"]
    scan_flops = {c.name for c in layout.components.values()
                  if c.master == scan_cell and not fnmatch(c.name, SPARE_PATTERN)}
    for component in layout.components.values():
        if component.master.startswith("DFFHQN") and component.name not in left_out:
            failures.append(f"flop {component.name} is still {component.master}")
    if not scan_flops:
        failures.append(f"no {scan_cell} in the layout")

    # Chains
    chains = read_chains(args.chains)
    expected = int(settings["SCAN_CHAINS"])
    if len(chains) != expected:
        failures.append(f"{len(chains)} scan chains, {expected} expected")
    lengths = [sum(1 for _, clock in chain if clock is not None) for chain in chains]
    if lengths and min(lengths) > 0:
        spread = 100 * (max(lengths) - min(lengths)) / min(lengths)
        if spread > float(settings["SCAN_BALANCE_PCT"]):
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1f}%")
    elif chains:
        failures.append("a scan chain is empty")
    for number, chain in enumerate(chains):
        failures.extend(clock_faults(number, chain, settings["SCAN_CLOCK"]))
    stitched = [name for chain in chains for name, clock in chain if clock is not None]
    if len(stitched) != len(set(stitched)):
        failures.append("a flop stands in two chains")
    missing = scan_flops - set(stitched)
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")

    # Spare cells
    try:
        spare_failures, spare_summary = check_spares(layout, settings, sizes, pins, chains,
                                                     (core_x0, core_y0, core_x1, core_y1))
        failures.extend(spare_failures)
    except InputError as error:
        failures.append(f"cannot check the spare cells: {error}")
        spare_summary = "spares: not checked"

    return failures, utilization, lengths, spare_summary


def condensed(failures, shown=3):
    """The failures with each run of like messages (equal but for their numbers) cut short."""
    shapes = {}
    for failure in failures:
        shapes.setdefault(re.sub(r"\d+", "#", failure), []).append(failure)
    lines = []
    for like in shapes.values():
        if len(like) > shown + 2:
            lines.extend(like[:shown])
            lines.append(f"{len(like) - shown} more like the one above")
        else:
            lines.extend(like)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--swap-report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", default=10)
    parser.add_argument("--final", action="store_true",
                        help="a routed layout, held to the final utilization and not counting fill")
    parser.add_argument("--no-supply", dest="supply", action="store_false",
                        help="the DEF carries no supply wires")
    args = parser.parse_args()

    try:
        failures, utilization, lengths, spare_summary = check(args)
    except (InputError, OSError) as error:
        print(f"FAIL cannot check: {error}")
        print("floorplan check: FAIL")
        return 1
    except KeyError as error:
        print(f"FAIL cannot check: nothing named {error} in the configuration or the LEF")
        print("floorplan check: FAIL")
        return 1
    print(f"utilization {utilization:.1f}%, {len(lengths)} chains of "
          f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
    print(spare_summary)
    for failure in condensed(failures):
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
