#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, held to the specification's limit."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\?\S+)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    text = open(path).read()
    flavours = {"R": 0, "L": 0, "SL": 0}
    for master, _ in CELL.findall(text):
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, default=32.0)
    args = parser.parse_args()

    flavours = count(args.netlist)
    total = sum(flavours.values())
    if total == 0:
        print(f"{args.netlist}: no standard cells found")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"cells {total}: RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']} ({share:.1f}%)")
    if share > args.limit_pct:
        print(f"SLVT share {share:.1f}% is over {args.limit_pct}%")
        return 1
    print("SLVT share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
