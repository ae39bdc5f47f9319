#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
BYPASS = re.compile(r"\.u_collar\.bypass\[\d+\]")
PIN = r"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)"
HOLD_CELL = "INVx1_ASAP7_75t_R"


# Every collar bypass flop gets its D pin from an inverter on its own QN, so it holds the
# loaded value through a capture, as if test mode never enabled it.
def hold(text):
    count = 0

    def rewire(match):
        nonlocal count
        indent, master, name, body = match.groups()
        if not BYPASS.search(name):
            return match.group(0)
        output = re.search(PIN.format(pin="QN"), body)
        data = re.search(PIN.format(pin="D"), body)
        if not output or not data:
            raise ValueError(f"{name.strip()} has no QN or no D pin")
        count += 1
        net = f"bypass_hold_{count}"
        body = body[:data.start()] + f".D({net})" + body[data.end():]
        return (f"{indent}{HOLD_CELL} bypass_hold_cell_{count} (.A({output.group(1).strip()} ), "
                f".Y({net}));\n {master} {name}({body});")

    text = INSTANCE.sub(rewire, text)
    if count == 0:
        raise ValueError("no collar bypass flops")
    declarations = "".join(f" wire bypass_hold_{number};\n" for number in range(1, count + 1))
    text = re.sub(r"^endmodule", declarations + "endmodule", text, count=1, flags=re.M)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text, count = hold(open(args.netlist).read())
    except (ValueError, OSError) as error:
        print(f"hold bypass: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"hold bypass: {count} bypass flops hold their value in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
