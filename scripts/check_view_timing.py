#!/usr/bin/env python3
"""Compare the port timing of a level's Liberty view with that of its flat netlists."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

OUTPUT_FIGURES = ("max_rise", "max_fall", "min_rise", "min_fall")
INPUT_FIGURES = ("setup", "hold")


def value(text):
    number = float(text)
    return None if math.isinf(number) or abs(number) > 1e20 else number


def read_result(path, problems, notes=None):
    """{(kind, point, port): {figure: ps or None}}, with launch references and open pins in notes"""
    found = {}
    if not path.exists():
        problems.append(f"missing {path}")
        return found
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        problems.append(f"{path} is incomplete")
    for line in lines:
        fields = line.split()
        if notes is not None and line.startswith("# ") and "own reference" in line:
            notes.setdefault("own", []).append(line[2:])
        if not fields or fields[0] in ("#", "end"):
            continue
        if notes is not None and fields[0] in ("reference", "open") and len(fields) == 3:
            notes.setdefault(fields[0], {})[fields[1] if fields[0] == "reference" else fields[2]] = fields[2]
            continue
        names = {"out": OUTPUT_FIGURES, "in": INPUT_FIGURES}.get(fields[0])
        if names is None or len(fields) != 3 + len(names):
            problems.append(f"{path}: unread line '{line}'")
            continue
        try:
            found[tuple(fields[:3])] = dict(zip(names, map(value, fields[3:])))
        except ValueError:
            problems.append(f"{path}: unread line '{line}'")
    return found


def optimism(figure, flat, view):
    """How much later the view lets a path be than the flat netlist does, in ps."""
    if figure.startswith("max"):
        return flat - view
    if figure.startswith("min"):
        return view - flat
    return view - flat


def untimed_inputs(sdc):
    """{port pattern: check} for the ports whose setup or hold a level's constraints take out"""
    untimed = {}
    pattern = re.compile(r"^set_false_path(?: -(setup|hold))? -from \[get_ports \{?([^\]}]+)\}?\]\s*$", re.M)
    for check, ports in pattern.findall(Path(sdc).read_text()):
        for port in ports.split():
            untimed.setdefault(port, set()).update([check] if check else ["setup", "hold"])
    return untimed


def one_sided_reason(port, figure, flat_ps, notes, untimed):
    """Why a figure has a path on one side only, or None"""
    pin = port.split("/", 1)[-1]
    if flat_ps is None and port in notes.get("open", {}):
        return "no path in the flat netlists, the pin is left open by the top"
    if flat_ps is not None and figure in INPUT_FIGURES:
        for pattern, checks in untimed.items():
            if figure in checks and fnmatch.fnmatchcase(pin, pattern):
                return f"no arc in the view, the partition's constraints take out its {figure} (set_false_path -{figure} -from {pattern})"
    return None


def compare(level, corner, folder, limit, stem, untimed=None):
    problems = []
    explained = {}
    notes = {} if untimed is not None else None
    flat_notes = {} if untimed is not None else None
    flat = read_result(folder / f"{level}_{corner}_{stem}flat.result", problems, flat_notes)
    view = read_result(folder / f"{level}_{corner}_{stem}view.result", problems, notes)
    if not flat or not view:
        problems.append("no figures")
        return problems, 0, None, explained, notes or {}
    if set(flat) != set(view):
        problems.append(f"the two sides list different ports: {len(set(flat) ^ set(view))} differ")
    if untimed is not None:
        references = (flat_notes.get("reference", {}), notes.get("reference", {}))
        if not references[0] or references[0] != references[1]:
            problems.append(f"the two sides launch the top's port delays from different registers: {references}")
        if flat_notes.get("open", {}) != notes.get("open", {}):
            problems.append("the two sides find different open pins")
        notes.update(flat_notes)

    compared = 0
    worst = None
    for key in sorted(set(flat) & set(view)):
        kind, point, port = key
        for figure, flat_ps in flat[key].items():
            view_ps = view[key][figure]
            if flat_ps is None and view_ps is None:
                continue
            if flat_ps is None or view_ps is None:
                reason = None if untimed is None else one_sided_reason(port, figure, flat_ps, notes, untimed)
                if reason:
                    explained.setdefault((port, reason), []).append(figure)
                elif view_ps is None:
                    problems.append(f"{port} {figure} at {point}: no arc in the view, flat {flat_ps:.1f} ps")
                else:
                    problems.append(f"{port} {figure} at {point}: view {view_ps:.1f} ps, no path in the flat netlists")
                continue
            compared += 1
            gain = optimism(figure, flat_ps, view_ps)
            if worst is None or gain > worst[0]:
                worst = (gain, port, figure, point)
            if gain > limit:
                problems.append(f"{port} {figure} at {point}: view {view_ps:.1f} ps, flat {flat_ps:.1f} ps, "
                                f"{gain:.1f} ps optimistic")
    return problems, compared, worst, explained, notes or {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps by which a view may be optimistic")
    parser.add_argument("--context", metavar="PARTITION_SDC",
                        help="the partition's views in the top against the flat hierarchy; the partition's "
                             "constraints explain the arcs that its views leave out")
    args = parser.parse_args()

    failed = False
    for level in args.levels:
        for corner in args.corners:
            stem = "context_" if args.context else ""
            untimed = untimed_inputs(args.context) if args.context else None
            problems, compared, worst, explained, notes = compare(level, corner, args.folder, args.limit, stem, untimed)
            references = notes.get("reference", {})
            own = notes.get("own", [])
            summary = f"{compared} figures compared"
            if worst:
                summary += f", most optimistic {worst[0]:+.1f} ps ({worst[1]} {worst[2]} at {worst[3]})"
            place = " in pvc_top" if args.context else ""
            if args.context:
                summary += f", {len(explained)} pins with a path on one side only, each explained"
            if problems:
                failed = True
                print(f"FAIL lib_timing {level} {corner}{place}: {summary}, {len(problems)} problems")
                for problem in problems[:10]:
                    print(f"  {problem}")
            else:
                print(f"PASS lib_timing {level} {corner}{place}: {summary}")
            for clock, pin in sorted(references.items()):
                print(f"  launch reference of {clock} on both sides: {pin}")
            for line in own:
                print(f"  {line}")
            for (port, reason), figures in sorted(explained.items()):
                print(f"  {port} {' '.join(figures)}: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
