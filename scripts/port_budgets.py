#!/usr/bin/env python3
"""Worst slack of each interface's port paths, from a sign-off run's timing tables."""

import argparse
import fnmatch
import sys
from pathlib import Path

# interfaces of the Interface budgets table, in order
CLASSES = {
    "pvc_top": [("rd", "rd_*"), ("fill", "fill_*"), ("rec", "rec_*"), ("act, rel", "act_* rel_*"),
                ("apb", "apb_*"), ("scan", "scan_*"), ("reset", "rst_n presetn")],
    "pvc_part": [("rd", "rd_*"), ("fill, cfg", "fill_* cfg_* evt_fill_error"), ("rec, rel", "rec_* rel_*"),
                 ("scan", "scan_*"), ("reset", "rst_n")],
}


def port_name(pin):
    """A top-level port has no hierarchy in its name."""
    return None if "/" in pin else pin


def classify(port, classes):
    for label, patterns in classes:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns.split()):
            return label
    return None


def read_table(path, classes, worst, problems):
    """worst[(label, side, check)] = (slack ns, port)"""
    if not path.exists():
        problems.append(f"missing {path}")
        return
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            problems.append(f"{path}: unread line '{line}'")
            continue
        _, kind, check, _, slack, endpoint, startpoint = fields
        try:
            slack = float(slack)
        except ValueError:
            problems.append(f"{path}: unread slack '{line}'")
            continue
        rows += 1
        check = "hold" if kind == "min" else "setup"
        for side, pin in (("in", startpoint), ("out", endpoint)):
            port = port_name(pin)
            label = classify(port, classes) if port else None
            if label is None:
                continue
            key = (label, side, check)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, port)
    if not rows:
        problems.append(f"{path}: no slack rows")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="a sign-off run's folder")
    parser.add_argument("--design", required=True, choices=sorted(CLASSES))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    classes = CLASSES[args.design]
    problems = []
    print(f"Worst slack of port paths by interface, ps, from {args.run}/timing")
    print(f"{'mode':6} {'corner':6} {'interface':10} {'side':4} {'setup':>8} {'at':24} {'hold':>8} {'at':24}")
    for mode in ("func", "shift"):
        for corner in args.corners:
            worst = {}
            read_table(args.run / "timing" / mode / corner / "sta.tsv", classes, worst, problems)
            for label, _ in classes:
                for side in ("in", "out"):
                    setup = worst.get((label, side, "setup"))
                    hold = worst.get((label, side, "hold"))
                    if not setup and not hold:
                        continue
                    cells = []
                    for figure in (setup, hold):
                        cells += [f"{1e3 * figure[0]:+8.1f}", f"{figure[1]:24}"] if figure else [f"{'none':>8}", " " * 24]
                    print(f"{mode:6} {corner:6} {label:10} {side:4} {' '.join(cells)}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
