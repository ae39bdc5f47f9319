#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)

# Kit cells that a scan path passes through, by name prefix
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
PASSING = BUFFERS + INVERTERS + ("assign",)
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL|^DHL")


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
    return cells, sinks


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


def expectations(chains_path, netlist_path, flops=None):
    chains = read_chains(chains_path)
    cells, sinks = read_netlist(netlist_path)
    elements = [element for chain in chains for element in chain["elements"]]
    lockups = {element["name"] for element in elements if element["lockup"]}
    listed = {element["name"] for element in elements}
    unlisted = sorted(name for name, (master, _) in cells.items()
                      if SCAN_FLOP.match(master) and name not in listed)
    if unlisted:
        raise ChainError(f"{len(unlisted)} scan flops are on no chain, the first {unlisted[0]}")
    result = []
    for chain in chains:
        entries = [] if flops is not None else None
        inverts = trace(chain, cells, sinks, lockups, entries)
        result.append((chain["length"], inverts))
        if flops is not None:
            flops.append(entries)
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
def write_flops(path, flops):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flops", help="also write the table of every scan flop")
    args = parser.parse_args()

    flops = [] if args.flops else None
    try:
        result = expectations(args.chains, args.netlist, flops)
    except (ChainError, OSError) as error:
        print(f"scan chains: {error}")
        return 1

    for index, (length, inverts) in enumerate(result):
        print(f"chain {index}: length {length}, {'inverting' if inverts else 'non-inverting'}")
    write_include(args.out, result, args.chains, args.netlist)
    if args.flops:
        write_flops(args.flops, flops)
    return 0


if __name__ == "__main__":
    sys.exit(main())
