#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys


def remove_ports(text, ports):
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name != port]
        if len(kept) == len(names):
            sys.exit(f"port {port} is not in the module header")
        text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"port {port} has no output declaration")
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, ports))


if __name__ == "__main__":
    main()
