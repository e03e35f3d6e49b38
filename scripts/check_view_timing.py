#!/usr/bin/env python3
"""Compare the port timing of a level's Liberty view with that of its flat netlists."""

import argparse
import math
import sys
from pathlib import Path

OUTPUT_FIGURES = ("max_rise", "max_fall", "min_rise", "min_fall")
INPUT_FIGURES = ("setup", "hold")


def value(text):
    number = float(text)
    return None if math.isinf(number) or abs(number) > 1e20 else number


def read_result(path, problems):
    """{(kind, point, port): {figure: ps or None}}"""
    found = {}
    if not path.exists():
        problems.append(f"missing {path}")
        return found
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        problems.append(f"{path} is incomplete")
    for line in lines:
        fields = line.split()
        if not fields or fields[0] in ("#", "end"):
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


def compare(level, corner, folder, limit, stem):
    problems = []
    flat = read_result(folder / f"{level}_{corner}_{stem}flat.result", problems)
    view = read_result(folder / f"{level}_{corner}_{stem}view.result", problems)
    if not flat or not view:
        problems.append("no figures")
        return problems, 0, None
    if set(flat) != set(view):
        problems.append(f"the two sides list different ports: {len(set(flat) ^ set(view))} differ")

    compared = 0
    worst = None
    for key in sorted(set(flat) & set(view)):
        kind, point, port = key
        for figure, flat_ps in flat[key].items():
            view_ps = view[key][figure]
            if flat_ps is None and view_ps is None:
                continue
            if view_ps is None:
                problems.append(f"{port} {figure} at {point}: no arc in the view, flat {flat_ps:.1f} ps")
                continue
            if flat_ps is None:
                problems.append(f"{port} {figure} at {point}: view {view_ps:.1f} ps, no path in the flat netlists")
                continue
            compared += 1
            gain = optimism(figure, flat_ps, view_ps)
            if worst is None or gain > worst[0]:
                worst = (gain, port, figure, point)
            if gain > limit:
                problems.append(f"{port} {figure} at {point}: view {view_ps:.1f} ps, flat {flat_ps:.1f} ps, "
                                f"{gain:.1f} ps optimistic")
    return problems, compared, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps by which a view may be optimistic")
    parser.add_argument("--context", action="store_true",
                        help="the partition's views in the top against the flat hierarchy, reported and not judged")
    args = parser.parse_args()

    failed = False
    for level in args.levels:
        for corner in args.corners:
            stem = "context_" if args.context else ""
            problems, compared, worst = compare(level, corner, args.folder, args.limit, stem)
            summary = f"{compared} figures compared"
            if worst:
                summary += f", most optimistic {worst[0]:+.1f} ps ({worst[1]} {worst[2]} at {worst[3]})"
            if args.context:
                # Differences here come from the top's nets and from the
                # partition's own exceptions, so they are listed and not judged.
                listed = [problem for problem in problems if "optimistic" in problem or "no arc" in problem or "no path" in problem]
                beyond = [problem for problem in listed if "optimistic" in problem]
                others = [problem for problem in problems if problem not in listed]
                print(f"{'FAIL' if others else 'NOTE'} lib_timing {level} {corner} in pvc_top: {summary}, "
                      f"{len(beyond)} beyond {args.limit:g} ps and {len(listed) - len(beyond)} with a path on one side only "
                      f"(not judged)")
                for problem in (others + listed)[:5]:
                    print(f"  {problem}")
                failed = failed or bool(others)
            elif problems:
                failed = True
                print(f"FAIL lib_timing {level} {corner}: {summary}, {len(problems)} problems")
                for problem in problems[:10]:
                    print(f"  {problem}")
            else:
                print(f"PASS lib_timing {level} {corner}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
