#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_]\w*)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;",
                    re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)
# The kit's models cover the RVT cells only. LVT and SLVT cells have the same logic function.
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class AliasError(Exception):
    pass


def used_cells(path):
    text = open(path).read()
    return sorted({master for master in INSTANCE.findall(text) if master not in KEYWORDS})


def defined_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            name = match.group(1)
            end = text.find("endmodule", match.end())
            body = text[match.end():end if end >= 0 else len(text)]
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules.setdefault(name, (ports, directions))
    return modules


def aliases(netlist, kit_models, other_models):
    kit = defined_modules(kit_models)
    known = set(kit) | set(defined_modules(other_models))
    result = []
    missing = []
    for cell in used_cells(netlist):
        if cell in known:
            continue
        flavour = FLAVOUR.match(cell)
        target = flavour.group(1) + "R" if flavour else None
        if target not in kit:
            missing.append(cell)
            continue
        ports, directions = kit[target]
        if set(ports) != set(directions):
            raise AliasError(f"{target}: ports without a direction")
        result.append((cell, target, ports, directions))
    if missing:
        raise AliasError(f"no model for {', '.join(missing)}")
    return result


def write_aliases(path, result):
    with open(path, "w") as out:
        out.write("// Written by scripts/cell_aliases.py\n")
        for cell, target, ports, directions in result:
            out.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"  {directions[port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            out.write(f"  {target} rvt ({connections});\n")
            out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        result = aliases(args.netlist, args.kit, args.models)
    except (AliasError, OSError) as error:
        print(f"cell models: {error}")
        return 1

    write_aliases(args.out, result)
    print(f"cell models: {len(result)} aliases of RVT models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
