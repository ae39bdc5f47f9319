import json
import sys

report = json.load(open(sys.argv[1]))
print(f"release equivalence: {report['verdict']} (exit {report['exit_code']}) {report.get('why', '')}".rstrip())

registers = report.get("registers")
if registers:
    golden_stores = report["counted"]["stores"][0]
    gates = report["opened_count"][1]
    unpaired = sum(registers["unpaired"]) - gates
    comparison = report["comparison"]
    print(f"registers paired {registers['paired']} of {golden_stores}, "
          f"clock gates read as enables {gates}, "
          f"other registers unpaired {unpaired}, "
          f"points compared {comparison['compare_points_compared']} of {comparison['compare_points_comparable']}, "
          f"{report['resources']['wall_s']:.0f} s")
