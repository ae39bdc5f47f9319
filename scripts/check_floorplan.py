#!/usr/bin/env python3
"""Hold a placed or final layout and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys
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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_chains(path):
    """Each chain as a list of (name, clock) in scan order, a lockup latch as (name, None)."""
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and chains:
            words = line.split()
            if "(lockup" in line:
                chains[-1].append((words[0], None))
            else:
                chains[-1].append((words[0], words[1] if len(words) > 1 else ""))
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


def check(args):
    failures = []
    settings = read_config(args.config)
    layout = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    units = layout.units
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
    left_out = read_left_out(args.swap_report)
    scan_cell = settings["SCAN_CELL"]
    scan_flops = {c.name for c in layout.components.values() if c.master == scan_cell}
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

    return failures, utilization, lengths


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

    failures, utilization, lengths = check(args)
    print(f"utilization {utilization:.1f}%, {len(lengths)} chains of "
          f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
