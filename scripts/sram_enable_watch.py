#!/usr/bin/env python3
"""Writes a module that counts the rising SRAM enables of every partition copy in a testbench run."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist  # noqa: E402

COPIES = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", help="partition netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = Netlist(args.partition)
    enables = sorted(pins["ce_in"].strip() for cell, pins in netlist.instances.values()
                     if cell.startswith("fakeram") and "ce_in" in pins)
    if not enables:
        print(f"FAIL no SRAM enable found in {args.partition}")
        return 1

    lines = ["module sram_enable_watch;", "", f"  int rises [{COPIES}];", ""]
    for copy in range(COPIES):
        for net in enables:
            path = f"pvc_tb.dut.u_part{copy}.{net}" + (" " if net.startswith("\\") else "")
            lines.append(f"  always @(posedge {path}) if ({path} === 1'b1) rises[{copy}]++;")
    lines += ["", "  final", f"    for (int copy = 0; copy < {COPIES}; copy++)",
              '      $display("SRAM_ENABLE_RISES u_part%0d %0d", copy, rises[copy]);', "", "endmodule", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(enables)} SRAM enables in each of {COPIES} copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
