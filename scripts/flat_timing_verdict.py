#!/usr/bin/env python3
"""One verdict over the flat timing sessions, each a corner and a mode."""

import sys

EXPECTED = {(corner, mode) for corner in ("SS", "FF") for mode in ("func", "shift")}


def main():
    sessions = {}
    for path in sys.argv[1:]:
        try:
            corner, mode, setup, hold, parasitics = open(path).read().split()
        except (OSError, ValueError):
            continue
        sessions[(corner, mode)] = (float(setup), float(hold), parasitics)

    problems = [f"no result for {corner} {mode}" for corner, mode in sorted(EXPECTED - set(sessions))]
    problems += [f"{corner} {mode} without the parasitics of both levels"
                 for (corner, mode), (_, _, parasitics) in sorted(sessions.items()) if parasitics != "complete"]
    for (corner, mode), (setup, hold, _) in sorted(sessions.items()):
        print(f"{corner} {mode}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
        if setup < 0 or hold < 0:
            problems.append(f"{corner} {mode} has negative slack")
    for problem in problems:
        print(f"FAIL {problem}")

    setup = min((value[0] for value in sessions.values()), default=float("nan"))
    hold = min((value[1] for value in sessions.values()), default=float("nan"))
    print(f"{'FAIL' if problems else 'PASS'} check-flat-timing: worst setup {setup:+.1f} ps, worst hold {hold:+.1f} ps "
          f"over {len(sessions)} of {len(EXPECTED)} corner and mode sessions")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
