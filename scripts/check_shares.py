#!/usr/bin/env python3
"""Gated-flop and SLVT shares of both routed levels and of the whole hierarchy."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_stats import PHYSICAL, count_gated_flops, is_flop, is_spare, read_instances  # noqa: E402

PARTITION_COPIES = 8


def level_figures(path):
    instances = read_instances(path)
    cells = [cell for cell, _, _ in instances if "_ASAP7_" in cell and not cell.startswith(PHYSICAL)]
    flops, gated = count_gated_flops(instances)
    spares = [cell for cell, name, _ in instances if is_spare(name)]
    return {
        "cells": len(cells),
        "slvt": Counter(cell.rsplit("_", 1)[1] for cell in cells)["SL"],
        "flops": flops,
        "gated": gated,
        "spare_cells": len(spares),
        "spare_flops": sum(1 for cell in spares if is_flop(cell)),
    }


def share(part, numerator, denominator):
    return 100.0 * part[numerator] / max(part[denominator], 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("gating", "slvt"))
    parser.add_argument("partition")
    parser.add_argument("top")
    args = parser.parse_args()

    for path in (args.partition, args.top):
        if not os.path.exists(path):
            print(f"FAIL check-{args.check}: missing netlist {path}")
            return 1

    partition = level_figures(args.partition)
    top = level_figures(args.top)
    hierarchy = {key: PARTITION_COPIES * partition[key] + top[key] for key in partition}

    if args.check == "gating":
        numerator, denominator, limit, unit = "gated", "flops", 92.0, "of flops behind a clock gate"
    else:
        numerator, denominator, limit, unit = "slvt", "cells", 35.0, "of cells SLVT"
    figures = {name: share(level, numerator, denominator)
               for name, level in (("partition", partition), ("top", top), ("hierarchy", hierarchy))}
    if args.check == "gating":
        passed = all(value >= limit for value in figures.values())
    else:
        passed = all(value <= limit for value in figures.values())

    spare_key = "spare_flops" if args.check == "gating" else "spare_cells"
    for name, level in (("partition", partition), ("top", top), ("hierarchy", hierarchy)):
        print(f"{name}: {level[numerator]} of {level[denominator]} {denominator}, "
              f"{level[spare_key]} of them {spare_key.replace('_', ' ')}")
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} check-{args.check}: partition {figures['partition']:.1f}%, top {figures['top']:.1f}%, "
          f"hierarchy {figures['hierarchy']:.1f}% {unit}, limit {limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
