"""Design description of one speed grade: design.json with one clock's period and target set to
the grade's."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", required=True, help="clock port whose period and target change")
    parser.add_argument("--period-ns", type=float, required=True, help="the clock's new period and target")
    args = parser.parse_args()
    if args.period_ns <= 0:
        raise SystemExit(f"a clock period must be positive, not {args.period_ns}")
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"the design description has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
