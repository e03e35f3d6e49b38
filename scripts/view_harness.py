#!/usr/bin/env python3
"""Write a harness module that holds one instance of a block, with the block's ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the block's netlist, whose module gives the ports")
    parser.add_argument("design")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(args.design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"FAIL no module {args.design} in {args.netlist}")
    names = [name.strip() for name in module.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", module.group(2), re.M):
        declarations[name] = f"{direction} {width + ' ' if width else ''}{name};"
    missing = [name for name in names if name not in declarations]
    if missing:
        sys.exit(f"FAIL ports without a declaration: {' '.join(missing[:5])}")

    lines = [f"module view_harness ({', '.join(names)});"]
    lines += [f"  {declarations[name]}" for name in names]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.design} u_view (\n    {connections});", "endmodule", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
