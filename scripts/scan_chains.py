#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)

# Kit cells that a scan path passes through, by name prefix
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
PASSING = BUFFERS + INVERTERS + ("assign",)
SCAN_FLOP = re.compile(r"^SDF")
SPARE = re.compile(r"spare_\d+_\d+_")
FALLING_FLOP = re.compile(r"^SDFL")
LATCH = re.compile(r"^DLL|^DHL")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_chains(path):
    chains = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            header = HEADER.match(line)
            if header:
                index, length, scan_in, scan_out = header.groups()
                chains.append({"index": int(index), "length": int(length), "in": scan_in,
                               "out": scan_out, "elements": []})
                continue
            if not chains:
                raise ChainError(f"{path}:{number}: element before the first chain header")
            fields = line.split()
            name = re.sub(r"\\(.)", r"\1", fields[0])
            lockup = "(lockup" in line
            chains[-1]["elements"].append({"name": name, "lockup": lockup})
    if not chains:
        raise ChainError(f"{path}: no chains")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            raise ChainError(f"{path}: chain {chain['index']} stands at position {position}")
        flops = sum(not element["lockup"] for element in chain["elements"])
        if flops != chain["length"]:
            raise ChainError(f"chain {chain['index']}: header gives length {chain['length']}, "
                             f"list holds {flops} flops")
    return chains


def read_netlist(path):
    text = open(path).read()
    cells = {}
    sinks = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                sinks[net].append((name, pin))
    if not cells:
        raise ChainError(f"{path}: no cell instances")
    for number, (target, source) in enumerate(ASSIGN.findall(text)):
        name = f"assign {number}"
        cells[name] = ("assign", {"A": plain(source), "Y": plain(target)})
        sinks[plain(source)].append((name, "A"))
    inputs = {plain(port) for names in INPUT.findall(text) for port in names.split(",")}
    return cells, sinks, inputs


def scan_pin(master, lockup):
    if SCAN_FLOP.match(master):
        return "SI"
    if lockup and LATCH.match(master):
        return "D"
    return None


def output_pin(master, pins):
    if "QN" in pins:
        return "QN", True
    if "Q" in pins:
        return "Q", False
    raise ChainError(f"{master} has neither Q nor QN")


def follow(net, cells, sinks, lockups, port=None):
    reached = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            reached.append((current, inverted))
        for name, pin in sinks.get(current, []):
            master, pins = cells[name]
            if pin == scan_pin(master, name in lockups):
                reached.append((name, inverted))
            elif pin == "A" and master.startswith(PASSING) and "Y" in pins:
                pending.append((pins["Y"], inverted ^ master.startswith(INVERTERS)))
    return reached


def trace(chain, cells, sinks, lockups, entries=None):
    index = chain["index"]
    net = chain["in"]
    inverted = False
    previous = chain["in"]
    for position, element in enumerate(chain["elements"]):
        name = element["name"]
        if name not in cells:
            raise ChainError(f"chain {index}: element {position} ({name}) is not in the netlist")
        master, pins = cells[name]
        if scan_pin(master, element["lockup"]) is None:
            raise ChainError(f"chain {index}: element {position} ({name}) is a {master}, "
                             f"not a scan flop or latch")
        reached = follow(net, cells, sinks, lockups)
        names = sorted({hit[0] for hit in reached})
        if names != [name]:
            found = ", ".join(names) if names else "no scan input"
            raise ChainError(f"chain {index}: {previous} should feed element {position} ({name}) "
                             f"and reaches {found}")
        if len(set(reached)) > 1:
            raise ChainError(f"chain {index}: {previous} reaches {name} in both polarities")
        inverted ^= reached[0][1]
        pin, inverts = output_pin(master, pins)
        if entries is not None and not element["lockup"]:
            entries.append((name, inverted, pin))
        inverted ^= inverts
        net = pins[pin]
        previous = name
    reached = follow(net, cells, sinks, lockups, chain["out"])
    names = sorted({hit[0] for hit in reached})
    if names != [chain["out"]]:
        found = ", ".join(names) if names else "nothing"
        raise ChainError(f"chain {index}: last element ({previous}) should feed {chain['out']} "
                         f"and reaches {found}")
    if len(set(reached)) > 1:
        raise ChainError(f"chain {index}: {previous} reaches {chain['out']} in both polarities")
    return inverted ^ reached[0][1]


# CLOCK GATES
# A flop's clock pin is traced back through buffers and inverters to a clock gate's GCLK or to
# an input port, and a gate's CLK pin the same way, so gates behind gates are found as well.
# The capture bench assumes that every flop and gate sees the rising edge of its port.
def clock_drivers(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        if master.startswith(PASSING) and "Y" in pins:
            drivers[pins["Y"]] = name
        elif CLOCK_GATE.match(master) and "GCLK" in pins:
            drivers[pins["GCLK"]] = name
    return drivers


def clock_source(name, cells, drivers, inputs):
    master, pins = cells[name]
    if "CLK" not in pins:
        raise ChainError(f"{name} ({master}) has no CLK pin")
    net = pins["CLK"]
    inverted = False
    passed = set()
    while net not in inputs:
        if net in passed:
            raise ChainError(f"the clock of {name} runs in a loop through net {net}")
        passed.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise ChainError(f"the clock of {name} comes from net {net}, which is neither a port, "
                             f"a buffer, an inverter nor a clock gate")
        driver_master, driver_pins = cells[driver]
        if CLOCK_GATE.match(driver_master):
            return driver, inverted
        inverted ^= driver_master.startswith(INVERTERS)
        net = driver_pins["A"]
    return None, inverted


def clock_gates(names, cells, inputs):
    drivers = clock_drivers(cells)
    parents = {}
    gate_of = {}
    pending = []
    for name in names:
        gate, inverted = clock_source(name, cells, drivers, inputs)
        if inverted != bool(FALLING_FLOP.match(cells[name][0])):
            raise ChainError(f"{name} captures on the falling edge of its clock port")
        gate_of[name] = gate
        if gate is not None:
            pending.append(gate)
    while pending:
        gate = pending.pop()
        if gate in parents:
            continue
        parent, inverted = clock_source(gate, cells, drivers, inputs)
        if inverted:
            raise ChainError(f"clock gate {gate} takes an inverted clock")
        parents[gate] = parent
        if parent is not None:
            pending.append(parent)

    # Parents ahead of their children, so that the bench can resolve them in one pass
    order = []
    placed = set()

    def place(gate, path=()):
        if gate in placed:
            return
        if gate in path:
            raise ChainError(f"clock gate {gate} lies in a loop of clock gates")
        if parents[gate] is not None:
            place(parents[gate], path + (gate,))
        placed.add(gate)
        order.append(gate)

    for gate in sorted(parents):
        place(gate)
    return order, parents, gate_of


def expectations(chains_path, netlist_path, flops=None, gates=None):
    chains = read_chains(chains_path)
    cells, sinks, inputs = read_netlist(netlist_path)
    elements = [element for chain in chains for element in chain["elements"]]
    lockups = {element["name"] for element in elements if element["lockup"]}
    listed = {element["name"] for element in elements}
    # The spare flops (spare_*) wait unused for a metal-only ECO, with every input tied low, and
    # are kept off the chains on purpose.
    unlisted = sorted(name for name, (master, _) in cells.items()
                      if SCAN_FLOP.match(master) and name not in listed and not SPARE.match(name))
    if unlisted:
        raise ChainError(f"{len(unlisted)} scan flops are on no chain, the first {unlisted[0]}")
    result = []
    for chain in chains:
        entries = [] if flops is not None else None
        inverts = trace(chain, cells, sinks, lockups, entries)
        result.append((chain["length"], inverts))
        if flops is not None:
            flops.append(entries)
    if gates is not None:
        names = [name for entries in flops for name, _, _ in entries]
        gates.extend(clock_gates(names, cells, inputs))
    return result


def write_include(path, result, chains_path, netlist_path):
    lengths = ", ".join(str(length) for length, _ in result)
    inversions = ", ".join("1'b1" if inverts else "1'b0" for _, inverts in result)
    with open(path, "w") as out:
        out.write(f"// Written by scripts/scan_chains.py from {chains_path} and {netlist_path}\n")
        out.write(f"localparam int CHAINS = {len(result)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inversions}}};\n")


def escaped(name):
    return "\\" + name + " "


# The flop table gives, for each chain position counted from scan_in, the inversion between
# scan_in and the flop's scan input, and the tasks that read every flop's D pin and state.
def write_flops(path, flops, gates):
    longest = max(len(entries) for entries in flops)
    with open(path, "w") as out:
        out.write(f"localparam int LONGEST = {longest};\n")
        masks = []
        for entries in flops:
            value = sum(1 << position for position, (_, inverted, _) in enumerate(entries) if inverted)
            masks.append(f"{longest}'h{value:x}")
        out.write(f"localparam bit [LONGEST-1:0] ENTRY_INVERTS [CHAINS] = '{{{', '.join(masks)}}};\n")
        rows = []
        for entries in flops:
            names = [f'"{name}"' for name, _, _ in entries] + ['""'] * (longest - len(entries))
            rows.append("'{" + ", ".join(names) + "}")
        out.write("localparam string FLOP_NAME [CHAINS][LONGEST] = '{\n  " + ",\n  ".join(rows) + "};\n")
        out.write("\ntask automatic read_flop_inputs(output logic [LONGEST-1:0] value [CHAINS]);\n")
        for chain, entries in enumerate(flops):
            for position, (name, _, _) in enumerate(entries):
                out.write(f"  value[{chain}][{position}] = dut.{escaped(name)}.D;\n")
        out.write("endtask\n")
        out.write("\ntask automatic read_flop_states(output logic [LONGEST-1:0] value [CHAINS]);\n")
        for chain, entries in enumerate(flops):
            for position, (name, _, pin) in enumerate(entries):
                invert = "~" if pin == "QN" else ""
                out.write(f"  value[{chain}][{position}] = {invert}dut.{escaped(name)}.{pin};\n")
        out.write("endtask\n")
        write_gates(out, flops, longest, *gates)


# Gates are numbered in the order given, parents first. A flop or gate on a port gets -1.
def write_gates(out, flops, longest, order, parents, gate_of):
    number = {gate: index for index, gate in enumerate(order)}
    out.write(f"\nlocalparam int GATES = {len(order)};\n")
    out.write("// One entry is kept without gates, because an unpacked array cannot be empty\n")
    out.write(f"localparam int GATE_ENTRIES = {max(len(order), 1)};\n")
    names = ", ".join(f'"{gate}"' for gate in order) or '""'
    out.write(f"localparam string GATE_NAME [GATE_ENTRIES] = '{{{names}}};\n")
    parent = ", ".join(str(number.get(parents[gate], -1)) for gate in order) or "-1"
    out.write(f"localparam int GATE_PARENT [GATE_ENTRIES] = '{{{parent}}};\n")
    rows = []
    for entries in flops:
        row = [str(number.get(gate_of[name], -1)) for name, _, _ in entries]
        rows.append("'{" + ", ".join(row + ["-1"] * (longest - len(entries))) + "}")
    out.write("localparam int FLOP_GATE [CHAINS][LONGEST] = '{\n  " + ",\n  ".join(rows) + "};\n")
    out.write("\ntask automatic read_gate_enables(output logic value [GATE_ENTRIES]);\n")
    for index, gate in enumerate(order):
        out.write(f"  value[{index}] = dut.{escaped(gate)}.ENA | dut.{escaped(gate)}.SE;\n")
    if not order:
        out.write("  value[0] = 1'b1;\n")
    out.write("endtask\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flops", help="also write the table of every scan flop")
    args = parser.parse_args()

    flops = [] if args.flops else None
    gates = [] if args.flops else None
    try:
        result = expectations(args.chains, args.netlist, flops, gates)
    except (ChainError, OSError) as error:
        print(f"scan chains: {error}")
        return 1

    for index, (length, inverts) in enumerate(result):
        print(f"chain {index}: length {length}, {'inverting' if inverts else 'non-inverting'}")
    write_include(args.out, result, args.chains, args.netlist)
    if args.flops:
        order, parents, gate_of = gates
        gated = sum(gate is not None for gate in gate_of.values())
        nested = sum(parent is not None for parent in parents.values())
        print(f"clock gates: {len(order)} ({nested} behind another gate), {gated} scan flops "
              f"behind them, {len(gate_of) - gated} on a clock port")
        write_flops(args.flops, flops, gates)
    return 0


if __name__ == "__main__":
    sys.exit(main())
