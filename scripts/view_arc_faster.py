#!/usr/bin/env python3
"""Copy a Liberty view with the delay tables of one output pin, or the setup tables of one input pin,
made faster, as a bad input."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("pin")
    parser.add_argument("ps", type=float)
    parser.add_argument("output")
    parser.add_argument("--setup", action="store_true", help="the pin's setup tables instead of its delay tables")
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"no pin {args.pin} in {args.lib}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]

    def faster(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - args.ps:g}", match.group(2))
        return match.group(1) + values + match.group(3)

    if args.setup:
        table = re.compile(r"((?:rise_constraint|fall_constraint)\(\w+\) \{\s*values\()(.*?)(\);)", re.S)
        groups = re.split(r"(?=\n\s*timing\(\) \{)", body)
        count = 0
        for index, group in enumerate(groups):
            if re.search(r"timing_type : setup_rising;", group):
                groups[index], found = table.subn(faster, group)
                count += found
        changed = "".join(groups)
    else:
        table = re.compile(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()(.*?)(\);)", re.S)
        changed, count = table.subn(faster, body)
    if not count:
        sys.exit(f"no {'setup' if args.setup else 'delay'} table on {args.pin}")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{args.pin}: {count} {'setup' if args.setup else 'delay'} tables {args.ps:g} ps faster")


if __name__ == "__main__":
    main()
