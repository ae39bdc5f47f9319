"""Design description of the ECO's patched copy: design.json with its RTL and bench paths moved
under the copy's folder, and for another speed grade with the first clock's period and target
set to that grade's."""
import argparse
import json


def moved(path, prefix):
    for top in ("rtl/", "tb/"):
        if path.startswith(top) or path == top.rstrip("/"):
            return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="folder of the patched rtl/ and tb/, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", help="clock port whose period and target change")
    parser.add_argument("--period-ns", type=float, help="the clock's new period and target")
    args = parser.parse_args()
    if (args.clock is None) != (args.period_ns is None):
        raise SystemExit("--clock and --period-ns go together")
    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/")
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["inc"] = [moved(path, prefix) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, prefix) for path in bench["files"]]
    bench["inc"] = [moved(path, prefix) for path in bench["inc"]]
    if args.clock is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
        if len(clocks) != 1:
            raise SystemExit(f"the design description has {len(clocks)} clocks on port {args.clock}")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns
    unmoved = [path for path in design["files"] + bench["files"] if not path.startswith(prefix)]
    if unmoved:
        raise SystemExit(f"design files outside rtl/ and tb/: {unmoved}")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
