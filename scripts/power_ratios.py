#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load, and SRAM enables in idle partitions."""

import argparse
import os
import re
import sys

IDLE_LIMIT = 15.0
PARTIAL_LIMIT = 40.0


def read_result(path):
    fields = open(path).read().split()
    return {"run": fields[0], "cells_mw": float(fields[1]), "macros_mw": float(fields[2]),
            "coverage": float(fields[4]), "complete": fields[5] == "complete"}


def missing_figure(path):
    """The cause of a missing result, from the logs of its run."""
    stem = path[:-len(".result")] if path.endswith(".result") else path
    try:
        lines = open(stem + ".log").read().splitlines()
    except OSError:
        return f"no log {stem}.log"
    errors = [line for line in lines if re.search(r"\berror\b", line, re.I)]
    verdicts = [line for line in lines if line.startswith("BENCH")]
    if errors:
        return errors[0]
    if verdicts and verdicts[-1].startswith("BENCH PASS"):
        return f"the testbench passed, so the power session failed, see {stem}_power.log"
    if verdicts:
        return verdicts[-1]
    return f"no testbench verdict in {stem}.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--partial-log", required=True, help="partial run with the SRAM enable counts")
    parser.add_argument("--busy", type=int, nargs="+", required=True, help="partitions loaded in the partial run")
    parser.add_argument("--min-coverage", type=float, default=95.0)
    args = parser.parse_args()

    paths = {"idle": args.idle, "partial": args.partial, "workload": args.workload}
    absent = {name: missing_figure(path) for name, path in paths.items() if not os.path.exists(path)}
    if absent:
        for name, cause in absent.items():
            print(f"FAIL {name} run: no {paths[name]}: {cause}")
        names = list(absent)
        runs_text = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        first = names[0]
        print(f"FAIL check-power: no figure from the {runs_text} run{'s' if len(names) > 1 else ''} "
              f"({first}: {absent[first]})")
        return 1
    try:
        runs = {name: read_result(path) for name, path in paths.items()}
        log = open(args.partial_log).read()
    except (OSError, IndexError, ValueError) as error:
        print(f"FAIL check-power: {error}")
        return 1

    rises = {int(copy): int(count) for copy, count in re.findall(r"^SRAM_ENABLE_RISES u_part(\d) (\d+)", log, re.M)}
    idle_copies = [copy for copy in range(8) if copy not in args.busy]
    woken = {copy: rises[copy] for copy in idle_copies if rises.get(copy, 1) != 0}

    full = runs["workload"]["cells_mw"]
    idle = 100.0 * runs["idle"]["cells_mw"] / full
    partial = 100.0 * runs["partial"]["cells_mw"] / full
    for name, run in runs.items():
        print(f"{name}: standard cells {run['cells_mw']:.3f} mW, SRAMs {run['macros_mw']:.3f} mW, "
              f"{run['coverage']:.1f}% of output pins annotated")

    problems = []
    if idle > IDLE_LIMIT:
        problems.append(f"idle {idle:.1f}% of full load, limit {IDLE_LIMIT:.0f}%")
    if partial > PARTIAL_LIMIT:
        problems.append(f"partial {partial:.1f}% of full load, limit {PARTIAL_LIMIT:.0f}%")
    if len(rises) != 8:
        problems.append("the partial run gave no SRAM enable counts")
    elif woken:
        problems.append("SRAM enables rose in idle partitions " + ", ".join(f"u_part{c} ({n})" for c, n in woken.items()))
    for name, run in runs.items():
        if run["coverage"] < args.min_coverage:
            problems.append(f"{name} activity covers {run['coverage']:.1f}% of pins")
        if not run["complete"]:
            problems.append(f"{name} power without the parasitics of both levels")

    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} check-power: idle {idle:.1f}% and partial {partial:.1f}% of full-load standard-cell power "
          f"({full:.1f} mW), limits {IDLE_LIMIT:.0f}% and {PARTIAL_LIMIT:.0f}%, "
          f"{sum(rises.get(c, 0) for c in idle_copies)} SRAM enables in idle partitions")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
