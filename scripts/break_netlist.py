#!/usr/bin/env python3
"""Copies of a routed netlist with one known fault, the bad inputs of the own checks."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("scan-enable", "float-output", "open-gates", "slvt"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="rd_ready[0]")
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.fault == "scan-enable":
        # the first scan flop loses its scan enable
        text, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text, count=1)
    elif args.fault == "float-output":
        # the driver of one output port reads an undriven net
        pattern = re.compile(r"\.A\([^)]*\)(\s*,\s*\.Y\(" + re.escape(args.port) + r"\))")
        text, count = pattern.subn(r".A(floating_input)\1", text, count=1)
        text = text.replace(";", ";\n wire floating_input;", 1) if count else text
    elif args.fault == "open-gates":
        # every clock gate enabled for good
        text, count = re.subn(r"(ICG\w+\s+\S+\s*\(.*?)\.ENA\([^)]*\)", r"\1.ENA(1'b1)", text, flags=re.S)
    else:
        text, count = re.subn(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)

    if count == 0:
        print(f"no place for the fault {args.fault} in {args.netlist}")
        return 1
    with open(args.output, "w") as out:
        out.write(text)
    print(f"{args.fault}: {count} changes in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
