#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
PART = re.compile(r"\\\S+\s|[^,\s{}]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
BYPASS = re.compile(r"^(.*)\.u_collar\.bypass\[(\d+)\]")
CONSTANT = re.compile(r"^1'b([01])$")

TEST_MODE_BUFFER = "u_tap.u_test_mode_buffer"
MACRO_OUTPUTS = ("rd_out", "rdata_out")
VECTORS = 1024
MASK = (1 << VECTORS) - 1
CONE_DEPTH = 12

# Collar ports in the order of the control word, lowest bit first, with the macro pin that
# carries each one when the engine is off
RAM_PORTS = {"addr": "addr_in", "we": "we_in", "ce": "ce_in", "wdata": "wd_in"}
REGFILE_PORTS = {"raddr": "raddr_in", "waddr": "waddr_in", "ren": "ren_in", "wen": "wen_in",
                 "wdata": "wdata_in"}
ENABLES = ("ce", "wen", "ren")


class CollarError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lines:
            for line in lines:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    # Cells whose outputs read an internal state (flops, latches) stay leaves
    logic = {}
    for cell, pins in functions.items():
        compiled = {}
        for pin, text in pins.items():
            names = set(re.findall(r"[A-Za-z_]\w*", text))
            if names & {"IQ", "IQN", "IQNN"}:
                compiled = None
                break
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            compiled[pin] = (sorted(names), compile(expression, cell, "eval"))
        if compiled:
            logic[cell] = compiled
    if not logic:
        raise CollarError("no combinational cell functions in the Liberty files")
    return logic


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                parts = [plain(part) for part in PART.findall(net[1:-1])]
                for offset, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - offset}]"] = part
            else:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    assigns = [(plain(target), plain(source)) for target, source in ASSIGN.findall(text)]
    return cells, assigns


class Netlist:
    def __init__(self, cells, assigns, logic):
        self.cells = cells
        self.logic = logic
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = set(logic[master]) if master in logic else set()
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs or (master not in logic and base in ("Q", "QN", "H", "L", "GCLK")
                                       ) or base in MACRO_OUTPUTS:
                    self.driver[net] = (name, pin)
                elif net:
                    self.sinks[net].append((name, pin))
        for target, source in assigns:
            self.driver[target] = ("assign", source)
            self.sinks[source].append(("assign", target))
        self.leaves = {}
        self.random = random.Random(1)
        self.memo = {}

    def inputs(self, net):
        found = self.driver.get(net)
        if found is None:
            return []
        name, pin = found
        if name == "assign":
            return [pin]
        master, pins = self.cells[name]
        if master not in self.logic:
            return []
        names, _ = self.logic[master][pin]
        return [pins[input_pin] for input_pin in names]

    def cone(self, net, cut=()):
        depth = {}
        pending = [(net, 0)]
        while pending:
            current, level = pending.pop()
            if current in depth and depth[current] <= level:
                continue
            depth[current] = level
            if level >= CONE_DEPTH or current in cut:
                continue
            for source in self.inputs(current):
                pending.append((source, level + 1))
        return depth

    # Values are bit vectors of VECTORS random patterns, one per leaf, with the nets in
    # fixed held at their constant.
    def value(self, net, fixed):
        key = (net, fixed)
        if key in self.memo:
            return self.memo[key]
        held = dict(fixed)
        stack = [net]
        while stack:
            current = stack[-1]
            if (current, fixed) in self.memo:
                stack.pop()
                continue
            if current in held:
                self.memo[(current, fixed)] = MASK if held[current] else 0
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            found = self.driver.get(current)
            if constant or found is None or (found[0] != "assign"
                                             and self.cells[found[0]][0] not in self.logic):
                if constant:
                    result = MASK if constant.group(1) == "1" else 0
                else:
                    if current not in self.leaves:
                        self.leaves[current] = self.random.getrandbits(VECTORS)
                    result = self.leaves[current]
                self.memo[(current, fixed)] = result
                stack.pop()
                continue
            sources = self.inputs(current)
            missing = [source for source in sources if (source, fixed) not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            name, pin = found
            if name == "assign":
                result = self.memo[(pin, fixed)]
            else:
                master, pins = self.cells[name]
                names, code = self.logic[master][pin]
                scope = {input_pin: self.memo[(pins[input_pin], fixed)] for input_pin in names}
                result = eval(code, {}, scope) & MASK
            self.memo[(current, fixed)] = result
            stack.pop()
        return self.memo[key]

    def flop_output(self, net):
        name, pin = self.driver.get(net, (None, None))
        return (name not in (None, "assign") and self.cells[name][0] not in self.logic
                and pin in ("Q", "QN"))

    # Vectors on which the targets change when net goes from 0 to 1, summed over the targets
    def toggled(self, net, targets, fixed):
        low = fixed + ((net, 0),)
        high = fixed + ((net, 1),)
        return sum(bin(self.value(target, low) ^ self.value(target, high)).count("1")
                   for target in targets)

    def output_net(self, name, pin="Y"):
        if name not in self.cells:
            raise CollarError(f"{name} is not in the netlist")
        return self.cells[name][1][pin]


def port_widths(pins, ports):
    widths = {}
    for port, macro_pin in ports.items():
        bits = [pin for pin in pins if pin.startswith(macro_pin + "[")]
        widths[port] = len(bits) if bits else 0
    return widths


def control_word(kind, widths):
    if kind == "ram":
        order = [("addr", bit) for bit in range(widths["addr"])] + [("we", None), ("ce", None)]
    else:
        order = ([("raddr", bit) for bit in range(widths["raddr"])]
                 + [("waddr", bit) for bit in range(widths["waddr"])]
                 + [("ren", None), ("wen", None)])
    return order


def label(port, bit):
    return port if bit is None else f"{port}[{bit}]"


def macro_pin(ports, port, bit):
    return ports[port] if bit is None else f"{ports[port]}[{bit}]"


# The collar input is the net that carries the port's value, as the macro pin gives it with
# the engine off (and test mode off for an enable), and that reaches both the macro pin and
# the bypass flops that fold it in. Of those, the one that toggles the pin on the most
# vectors is taken, then the one that reaches the most folding flops, then the one whose
# toggling toggles their D pins on the most vectors, and then the one nearest the collar.
# Synthesis may build the macro's input mux twice and feed the fold from both copies, so no
# single net need reach every folding flop. It may also fold a bit through both polarities of
# one net (an XNOR and the inverter after it), and only the net above that inverter carries
# the bit to the fold whole. A flop output comes last, because the bench forces the fault
# over the launch edge and a forced flop output would not load its pattern. An enable must
# still reach every bypass flop, through its D pin or its clock gate. Where synthesis has
# merged the port into the macro's input mux, only the bypass side keeps a net of its own,
# and that one is returned as not shared.
def find_input(netlist, pin_net, bypass_cones, fixed_test, fixed_function, every=False,
               folds=(), fold_fixed=None):
    reference = netlist.value(pin_net, fixed_test)
    macro_cone = netlist.cone(pin_net)
    candidates = []
    if every:
        nets = set(bypass_cones[0]).intersection(*bypass_cones[1:])
    else:
        nets = set().union(*bypass_cones)
    for net in nets:
        depths = [cone[net] for cone in bypass_cones if net in cone]
        if net in macro_cone:
            candidates.append((0, -len(depths), macro_cone[net] + max(depths), net))
        else:
            candidates.append((1, -len(depths), max(depths), net))

    shared = []
    for unshared, reach, depth, net in sorted(candidates):
        candidate = netlist.value(net, fixed_function)
        if candidate not in (reference, reference ^ MASK):
            continue
        inverted = candidate != reference
        if unshared:
            if shared:
                break
            return net, inverted, False
        pin_toggled = netlist.toggled(net, [pin_net], fixed_test)
        toggled = netlist.toggled(net, folds, fold_fixed or fixed_function)
        shared.append((netlist.flop_output(net), -pin_toggled, reach, -toggled, depth, net,
                       inverted))
    if not shared:
        return None
    net, inverted = min(shared)[-2:]
    return net, inverted, True


def collars(netlist):
    found = defaultdict(dict)
    for name in netlist.cells:
        match = BYPASS.match(name)
        if match:
            found[match.group(1)][int(match.group(2))] = name
    if not found:
        raise CollarError("no collar bypass flops in the netlist")
    return found


# A bypass flop loads through its D pin and, where its clock is gated, through the ENA pin of
# every clock gate between it and the clock port. Both cones are searched for the enables.
def clock_gates(netlist, flop):
    gates = []
    net = netlist.cells[flop][1]["CLK"]
    while True:
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            return gates
        if name == "assign":
            net = pin
            continue
        master, pins = netlist.cells[name]
        if master.startswith("ICG"):
            gates.append(name)
            net = pins["CLK"]
        elif master.startswith(("BUF", "HB", "CKBUF", "INV", "CKINV")):
            net = pins["A"]
        else:
            raise CollarError(f"the clock of {flop} comes from {master} {name}")


def load_cone(netlist, flop, cut):
    cone = dict(netlist.cone(netlist.cells[flop][1]["D"], cut=cut))
    for gate in clock_gates(netlist, flop):
        for net, depth in netlist.cone(netlist.cells[gate][1]["ENA"], cut=cut).items():
            cone[net] = min(depth, cone.get(net, depth))
    return cone


# The router may buffer a macro pin on its own, below the net that the fold reads. Such a
# buffer is driven in BIST as well, and the net above it is the one that scan can observe.
def pin_source(netlist, pin_net, members):
    net = pin_net
    buffers = 0
    while not any(net in cone for cone in members):
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            return pin_net, 0
        if name == "assign":
            net = pin
            continue
        master, pins = netlist.cells[name]
        if not master.startswith(("BUF", "HB", "INV")):
            return pin_net, 0
        net = pins["A"]
        buffers += 1
    return net, buffers


def engine_flop(netlist, path):
    net = netlist.output_net(f"{path}.u_collar.u_engine_buffer", "A")
    inverted = False
    while True:
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            raise CollarError(f"{path}: the engine select has no driver")
        if name == "assign":
            net = pin
            continue
        master, pins = netlist.cells[name]
        if master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith("INV"):
            net = pins["A"]
            inverted = not inverted
        elif master.startswith("SDF"):
            return name, int(inverted ^ (pin == "QN"))
        else:
            raise CollarError(f"{path}: the engine select comes from {master} {name}")


def analyse(netlist):
    test_net = netlist.output_net(TEST_MODE_BUFFER)
    result = []
    for path, bypass in sorted(collars(netlist).items()):
        macro = f"{path}.u_macro"
        if macro not in netlist.cells:
            raise CollarError(f"{path}: no macro {macro}")
        master, pins = netlist.cells[macro]
        kind = "ram" if "ce_in" in pins else "regfile"
        ports = RAM_PORTS if kind == "ram" else REGFILE_PORTS
        widths = port_widths(pins, ports)
        order = control_word(kind, widths)
        engine_net = netlist.output_net(f"{path}.u_collar.u_engine_buffer")
        test_on = ((engine_net, 0), (test_net, 1))
        test_off = ((engine_net, 0), (test_net, 0))
        cones = {index: netlist.cone(netlist.cells[flop][1]["D"], cut={test_net})
                 for index, flop in bypass.items()}
        loads = {index: load_cone(netlist, flop, {test_net}) for index, flop in bypass.items()}

        controls = []
        for position, (port, bit) in enumerate(order):
            folding = [index for index in cones if index % len(order) == position]
            members = [cones[index] for index in folding]
            folds = [netlist.cells[bypass[index]][1]["D"] for index in folding]
            pin_net = pins[macro_pin(ports, port, bit)]
            if port in ENABLES:
                found = find_input(netlist, pin_net, list(loads.values()), test_off, test_off,
                                   every=True, folds=folds, fold_fixed=test_on)
            elif members:
                found = find_input(netlist, pin_net, members, test_on, test_on, folds=folds)
            else:
                found = None
            if found is None and members:
                raise CollarError(f"{path}: no net carries {label(port, bit)} to the bypass")
            control = {"port": label(port, bit), "folded": len(members), "site": None,
                       "shared": False, "net": None, "inverted": False, "pin": pin_net}
            control["pin_site"], control["pin_buffers"] = pin_source(netlist, pin_net, members)
            if found:
                control["site"] = found[0]
                control["shared"] = found[2]
                if found[2] or port in ENABLES:
                    control["net"], control["inverted"] = found[0], found[1]
                else:
                    control["net"] = pin_net
            controls.append(control)

        data = {}
        macro_pins = {index: pins[macro_pin(ports, "wdata", index)] for index in bypass}
        for index in sorted(bypass):
            pin_net = pins[macro_pin(ports, "wdata", index)]
            found = find_input(netlist, pin_net, [cones[index]], test_on, test_on)
            if found is None:
                raise CollarError(f"{path}: no net carries wdata[{index}] to bypass[{index}]")
            data[index] = found[:2] if found[2] else (pin_net, False)

        # The compare flop is held off as well, so the unread macro's X stays out of bist_fail
        pinned = [engine_flop(netlist, path)]
        pinned += [(name, 0) for name in netlist.cells if name.startswith(f"{path}.u_collar.check$")]
        common = set.intersection(*(set(cone) for cone in loads.values()))
        result.append({"path": path, "kind": kind, "controls": controls, "data": data,
                       "bypass": bypass, "pinned": pinned, "macro_pins": macro_pins,
                       "common": common})
    return result, test_net


# One address bit and one enable per collar, each folded into a surviving bypass flop,
# taking a net shared with the macro over one that reaches the bypass alone. A single-port
# collar folds the macro's own write enable and address pins, so each of those is faulted on
# the pin net as well, or above the buffers that feed the pin alone. A fault must run alone in
# its collar where it can close the collar's clock gate, which holds for an enable that
# reaches every bypass flop.
def faults(result):
    chosen = []
    for collar_index, collar in enumerate(result):
        controls = collar["controls"]
        usable = [bit for bit, control in enumerate(controls) if control["site"] and control["folded"]]
        address = sorted((bit for bit in usable if "addr" in controls[bit]["port"]),
                         key=lambda bit: not controls[bit]["shared"])
        enables = sorted((bit for bit in usable if "addr" not in controls[bit]["port"]),
                         key=lambda bit: (not controls[bit]["shared"],
                                          controls[bit]["port"] not in ENABLES))
        if not address or not enables:
            raise CollarError(f"{collar['path']}: no address bit or enable to fault")
        picks = [(bit, controls[bit]["site"]) for bit in (address[0], enables[0])]
        if collar["kind"] == "ram":
            pins = [address[0]] + [bit for bit, control in enumerate(controls)
                                   if control["port"] == "we" and control["folded"]]
            picks += [(bit, controls[bit]["pin_site"]) for bit in pins]
        taken = set()
        for bit, site in picks:
            if (bit, site) in taken:
                continue
            taken.add((bit, site))
            control = controls[bit]
            alone = control["port"] in ENABLES + ("we",) and site in collar["common"]
            if site == control["pin"]:
                where = "macro pin"
            elif site == control["pin_site"] and collar["kind"] == "ram":
                where = "above the pin's buffers"
            else:
                where = "shared with the macro" if control["shared"] else "bypass side only"
            chosen.append({"collar": collar_index, "bit": bit, "site": site, "alone": alone,
                           "where": where})
    return chosen


def reference(net):
    if net.startswith("\\") or re.search(r"[^\w\[\]]", net):
        return f"dut.\\{net} "
    return f"dut.{net}"


def write_include(path, result, test_net, chosen, flop_position):
    control_bits = max(len(collar["controls"]) for collar in result)
    bypass = [(collar_index, index) for collar_index, collar in enumerate(result)
              for index in sorted(collar["bypass"])]
    with open(path, "w") as out:
        out.write(f"localparam int COLLARS = {len(result)};\n")
        out.write(f"localparam int CONTROL_BITS = {control_bits};\n")
        names = ", ".join(f'"{collar["path"]}"' for collar in result)
        out.write(f"localparam string COLLAR_NAME [COLLARS] = '{{{names}}};\n")
        widths = ", ".join(str(len(collar["controls"])) for collar in result)
        out.write(f"localparam int COLLAR_CONTROL_BITS [COLLARS] = '{{{widths}}};\n")
        ports = ", ".join("'{" + ", ".join(f'"{control["port"]}"' for control in collar["controls"])
                          + ', ""' * (control_bits - len(collar["controls"])) + "}"
                          for collar in result)
        out.write(f"localparam string CONTROL_NAME [COLLARS][CONTROL_BITS] = '{{{ports}}};\n")
        is_enable = ", ".join(
            f"{control_bits}'b" + "".join("1" if control["port"] in ENABLES + ("we",) else "0"
                                          for control in reversed(collar["controls"])).rjust(
                                              control_bits, "0")
            for collar in result)
        out.write(f"localparam bit [CONTROL_BITS-1:0] CONTROL_ENABLE [COLLARS] = '{{{is_enable}}};\n")

        out.write(f"\nlocalparam int BYPASS_BITS = {len(bypass)};\n")
        for title, values in (
                ("BYPASS_COLLAR", [collar_index for collar_index, _ in bypass]),
                ("BYPASS_INDEX", [index for _, index in bypass]),
                ("BYPASS_CHAIN", [flop_position[result[c]["bypass"][i]][0] for c, i in bypass]),
                ("BYPASS_POSITION", [flop_position[result[c]["bypass"][i]][1] for c, i in bypass])):
            out.write(f"localparam int {title} [BYPASS_BITS] = '{{{', '.join(map(str, values))}}};\n")

        pinned = [(flop_position[name], value) for collar in result for name, value in collar["pinned"]]
        out.write("\n// Flop states that keep every engine and compare off\n")
        out.write(f"localparam int PINNED = {len(pinned)};\n")
        out.write(f"localparam int PINNED_CHAIN [PINNED] = '{{{', '.join(str(p[0]) for p, _ in pinned)}}};\n")
        out.write(f"localparam int PINNED_POSITION [PINNED] = '{{{', '.join(str(p[1]) for p, _ in pinned)}}};\n")
        out.write(f"localparam bit PINNED_STATE [PINNED] = '{{{', '.join(str(v) for _, v in pinned)}}};\n")

        out.write(f"\nfunction automatic logic read_test_mode();\n  return {reference(test_net)};\nendfunction\n")

        out.write("\ntask automatic read_collar_inputs(output logic [CONTROL_BITS-1:0] control [COLLARS],\n"
                  "                                  output logic wdata [BYPASS_BITS]);\n")
        for collar_index, collar in enumerate(result):
            for bit, control in enumerate(collar["controls"]):
                if control["net"] is None:
                    out.write(f"  control[{collar_index}][{bit}] = 1'bx;\n")
                else:
                    invert = "~" if control["inverted"] else ""
                    out.write(f"  control[{collar_index}][{bit}] = {invert}{reference(control['net'])};\n")
            for bit in range(len(collar["controls"]), control_bits):
                out.write(f"  control[{collar_index}][{bit}] = 1'b0;\n")
        for number, (collar_index, index) in enumerate(bypass):
            net, inverted = result[collar_index]["data"][index]
            invert = "~" if inverted else ""
            out.write(f"  wdata[{number}] = {invert}{reference(net)};\n")
        out.write("endtask\n")

        out.write(f"\nlocalparam int FAULTS = {len(chosen)};\n")
        for title, key in (("FAULT_COLLAR", "collar"), ("FAULT_BIT", "bit")):
            values = ", ".join(str(fault[key]) for fault in chosen)
            out.write(f"localparam int {title} [FAULTS] = '{{{values}}};\n")
        nets = ", ".join(f'"{fault["site"]}"' for fault in chosen)
        out.write(f"localparam string FAULT_NET [FAULTS] = '{{{nets}}};\n")
        places = ", ".join(f'"{fault["where"]}"' for fault in chosen)
        out.write(f"localparam string FAULT_WHERE [FAULTS] = '{{{places}}};\n")
        alone = ", ".join("1'b1" if fault["alone"] else "1'b0" for fault in chosen)
        out.write(f"localparam bit FAULT_ALONE [FAULTS] = '{{{alone}}};\n")

        # The net is read as driven, so a stuck value opposite to it is always a change
        out.write("\nfunction automatic logic fault_site(int fault);\n  case (fault)\n")
        for number, fault in enumerate(chosen):
            out.write(f"    {number}: return {reference(fault['site'])};\n")
        out.write("    default: return 1'bx;\n  endcase\nendfunction\n")
        out.write("\ntask automatic force_fault(int fault, logic stuck);\n  case (fault)\n")
        for number, fault in enumerate(chosen):
            site = reference(fault["site"])
            out.write(f"    {number}: if (stuck) force {site} = 1'b1; else force {site} = 1'b0;\n")
        out.write("  endcase\nendtask\n")
        out.write("\ntask automatic release_fault(int fault);\n  case (fault)\n")
        for number, fault in enumerate(chosen):
            out.write(f"    {number}: release {reference(fault['site'])};\n")
        out.write("  endcase\nendtask\n")


def read_positions(path):
    positions = {}
    chain = -1
    position = 0
    with open(path) as lines:
        for line in lines:
            if not line.strip():
                continue
            if line.startswith("chain "):
                chain += 1
                position = 0
                continue
            if "(lockup" in line:
                continue
            positions[re.sub(r"\\(.)", r"\1", line.split()[0])] = (chain, position)
            position += 1
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        logic = read_liberty(args.liberty)
        cells, assigns = read_netlist(args.netlist)
        netlist = Netlist(cells, assigns, logic)
        result, test_net = analyse(netlist)
        chosen = faults(result)
        positions = read_positions(args.chains)
        missing = [flop for collar in result
                   for flop in list(collar["bypass"].values()) + [name for name, _ in collar["pinned"]]
                   if flop not in positions]
        if missing:
            raise CollarError(f"{len(missing)} collar flops are on no chain, the first {missing[0]}")
    except (CollarError, OSError) as error:
        print(f"collar nets: {error}")
        return 1

    for collar in result:
        controls = collar["controls"]
        shared = sum(control["shared"] for control in controls)
        data = sum(net != collar["macro_pins"].get(index) for index, (net, _) in collar["data"].items())
        print(f"{collar['path']}: {len(collar['bypass'])} bypass flops, {shared} of {len(controls)} "
              f"control inputs and {data} of {len(collar['data'])} data inputs on a net shared "
              f"with the macro")
        split = [control["port"] for control in controls if control["site"] and not control["shared"]]
        if split:
            print(f"  bypass side only: {' '.join(split)}")
    for fault in chosen:
        collar = result[fault["collar"]]
        control = collar["controls"][fault["bit"]]
        alone = ", alone in its collar" if fault["alone"] else ""
        where = fault["where"]
        if where == "above the pin's buffers":
            cells = control["pin_buffers"]
            where += f" ({cells} cell{'s' if cells > 1 else ''} to pin net {control['pin']})"
        print(f"fault {collar['path']} {control['port']}: net {fault['site']}, {where}{alone}")
    write_include(args.out, result, test_net, chosen, positions)
    return 0


if __name__ == "__main__":
    sys.exit(main())
