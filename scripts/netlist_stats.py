#!/usr/bin/env python3
"""Cell, threshold-voltage and clock-gating figures of a flat ASAP7 netlist."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
SPARE = re.compile(r"^spare_\d+_")


def read_instances(path):
    instances = []
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//")[0]
            if not statement:
                if not line.strip() or line.split()[0] in KEYWORDS:
                    continue
            statement += line
            if ";" in line:
                match = INSTANCE.match(statement.replace("\n", " "))
                if match:
                    cell, name, rest = match.groups()
                    pins = {pin: net.strip() for pin, net in CONNECTION.findall(rest)}
                    instances.append((cell, name, pins))
                statement = ""
    return instances


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


def is_spare(name):
    return SPARE.match(name) is not None


def count_gated_flops(instances):
    drivers = {}
    for cell, _, pins in instances:
        for pin in ("Y", "GCLK", "H"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)

    # a gate whose enable is tied high gates nothing
    def constant(net):
        if re.fullmatch(r"1'b1|1'h1", net):
            return True
        return net in drivers and drivers[net][0].startswith("TIEHI")

    def gated(net):
        for _ in range(64):
            if net not in drivers:
                return False
            cell, pins = drivers[net]
            if is_clock_gate(cell):
                return not constant(pins.get("ENA", ""))
            if not is_repeater(cell) or "A" not in pins:
                return False
            net = pins["A"]
        return False

    flops = [pins for cell, _, pins in instances if is_flop(cell)]
    return len(flops), sum(1 for pins in flops if gated(pins.get("CLK", "")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float)
    parser.add_argument("--min-gated-pct", type=float)
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    cells = [cell for cell, _, _ in instances if "_ASAP7_" in cell and not cell.startswith(PHYSICAL)]
    flavours = Counter(cell.rsplit("_", 1)[1] for cell in cells)
    flops, gated_flops = count_gated_flops(instances)
    gates = sum(1 for cell in cells if is_clock_gate(cell))
    macros = sum(1 for cell, _, _ in instances if "_ASAP7_" not in cell)
    spares = [cell for cell, name, _ in instances if is_spare(name)]

    slvt_pct = 100.0 * flavours["SL"] / max(len(cells), 1)
    gated_pct = 100.0 * gated_flops / max(flops, 1)
    print(f"cells {len(cells)}")
    print(f"macros {macros}")
    print(f"spare_cells {len(spares)} ({100.0 * len(spares) / max(len(cells), 1):.2f}%)")
    for flavour, name in (("R", "rvt"), ("L", "lvt"), ("SL", "slvt")):
        print(f"{name}_cells {flavours[flavour]} ({100.0 * flavours[flavour] / max(len(cells), 1):.1f}%)")
    print(f"flops {flops}")
    # spare flops have their clock pin tied, so they count as flops without a gate
    print(f"spare_flops {sum(1 for cell in spares if is_flop(cell))}")
    print(f"clock_gates {gates}")
    print(f"gated_flops {gated_flops} ({gated_pct:.1f}%)")

    failed = False
    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        print(f"FAIL slvt share {slvt_pct:.1f}% is above {args.max_slvt_pct}%")
        failed = True
    if args.min_gated_pct is not None and gated_pct < args.min_gated_pct:
        print(f"FAIL gated share {gated_pct:.1f}% is below {args.min_gated_pct}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
