"""Marks each spare group on a layout picture that shows the whole die."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import read_def  # noqa: E402

GROUP = re.compile(r"^(spare_\d+_\d+)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the die area alone, as drawn")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600, help="width of the marked picture in pixels")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    corners = {}
    for component in layout.components.values():
        match = GROUP.match(component.name)
        if match:
            corners.setdefault(match.group(1), []).append((component.x, component.y))
    if not corners:
        raise SystemExit(f"no spare group in {args.def_file}")

    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = map(int, size.stdout.split())
    x0, y0, x1, y1 = layout.die
    scale = width / (x1 - x0)
    if abs((y1 - y0) * scale - height) > 2:
        raise SystemExit(f"{args.image} is {width} x {height} pixels, not the die's shape")

    # One open square around each group, in the picture's own pixels
    draws = []
    for points in corners.values():
        left = (min(x for x, _ in points) - x0) * scale - 6
        right = (max(x for x, _ in points) - x0) * scale + 10
        top = (y1 - max(y for _, y in points)) * scale - 10
        bottom = (y1 - min(y for _, y in points)) * scale + 6
        draws.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
    command = ["convert", args.image, "-fill", "none", "-stroke", "#ff3030", "-strokewidth", "2"]
    for draw in draws:
        command += ["-draw", draw]
    command += ["-resize", f"{args.width}x", "-colors", "32", args.out]
    subprocess.run(command, check=True)
    print(f"marked {len(corners)} spare groups on {args.out}")


if __name__ == "__main__":
    main()
