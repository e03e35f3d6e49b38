#!/usr/bin/env python3
"""Copies a VCD dump without the signals of the named scopes."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--drop", nargs="+", required=True, help="scope names whose signals are left out")
    args = parser.parse_args()

    scopes = []
    kept = set()
    dropped = set()
    with open(args.dump) as dump, open(args.output, "w") as out:
        for line in dump:
            fields = line.split()
            keyword = fields[0] if fields else ""
            if keyword == "$scope":
                scopes.append(fields[2])
            inside = any(scope in args.drop for scope in scopes)
            if keyword == "$upscope":
                scopes.pop()
            if keyword == "$var":
                (dropped if inside else kept).add(fields[3])
            if not inside:
                out.write(line)
            if keyword == "$enddefinitions":
                break

        # a code shared with a kept signal stays
        dropped -= kept
        for line in dump:
            if line[0] in "01xzXZ":
                code = line[1:].strip()
            elif line[0] in "brBR":
                code = line.split()[-1]
            else:
                code = None
            if code not in dropped:
                out.write(line)
    print(f"{len(kept)} signals kept, {len(dropped)} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
