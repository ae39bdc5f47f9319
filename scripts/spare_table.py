#!/usr/bin/env python3
"""Write the table of spare-cell groups of a layout, one row per group."""
import argparse
import csv
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import InputError, cell_box, condensed, content_faults, read_lef, spare_groups  # noqa: E402
from def_reader import read_def  # noqa: E402
from flow_config import read_config  # noqa: E402

COLUMNS = ["group", "column", "row", "x_um", "y_um", "x_min_um", "y_min_um", "x_max_um", "y_max_um", "cells"]


def table(layout, sizes, expected):
    """The rows of the table, and what keeps it from being written."""
    if "COMPONENTS" not in layout.declared:
        raise InputError("the DEF has no COMPONENTS section")
    if len(layout.components) != layout.declared["COMPONENTS"]:
        raise InputError(f"the DEF's COMPONENTS section declares {layout.declared['COMPONENTS']} items, "
                         f"{len(layout.components)} were read")
    groups, unnamed = spare_groups(layout.components)
    faults = [f"cannot read the spare instance name {name}" for name in sorted(unnamed)]
    if not groups:
        faults.append("no spare group in the layout")
    units = layout.units
    rows = []
    for (column, row), cells in sorted(groups.items()):
        name = f"spare_{column}_{row}"
        faults.extend(content_faults(name, cells, expected))
        components = sorted((component for _, _, component in cells), key=lambda component: component.name)
        missing = [component.master for component in components if component.master not in sizes]
        if missing:
            faults.append(f"group {name}: {missing[0]} is in no LEF given")
            continue
        boxes = [cell_box(component, sizes, units) for component in components]
        x_min = min(box[0] for box in boxes) / units
        y_min = min(box[1] for box in boxes) / units
        x_max = max(box[2] for box in boxes) / units
        y_max = max(box[3] for box in boxes) / units
        listed = "; ".join(f"{component.name} {component.master} {component.x / units:.3f} {component.y / units:.3f}"
                           for component in components)
        rows.append([name, column, row, f"{(x_min + x_max) / 2:.3f}", f"{(y_min + y_max) / 2:.3f}",
                     f"{x_min:.3f}", f"{y_min:.3f}", f"{x_max:.3f}", f"{y_max:.3f}", listed])
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        if not settings.get("SPARE_GROUP") or not settings.get("SPARE_TIE"):
            raise InputError("the configuration sets no SPARE_GROUP or SPARE_TIE")
        expected = Counter(settings["SPARE_GROUP"].split() + [settings["SPARE_TIE"]])
        sizes, _ = read_lef(args.lef)
        rows, faults = table(read_def(args.def_file), sizes, expected)
    except (InputError, OSError) as error:
        faults = [f"cannot write the spare table: {error}"]
    if faults:
        for fault in condensed(faults):
            print(f"FAIL {fault}")
        print("spare table: FAIL")
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"spare table: {len(rows)} groups of {sum(expected.values())} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
