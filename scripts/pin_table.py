#!/usr/bin/env python3
"""Prints a block's pins from its DEF as name, layer and rectangle on the die,
one shape a line, sorted, so that two layouts' pins can be compared by diff."""
import re
import sys


def pin_shapes(path):
    text = open(path).read()
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no PINS section")
    shapes = []
    for pin in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        name = pin.split()[0]
        for port in re.split(r"\+ PORT", pin):
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers:
                continue
            if not place:
                sys.exit(f"{path}: pin {name} has shapes but no placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ("N", "FN", "S", "FS"):
                sys.exit(f"{path}: pin {name} has orientation {orient}")
            for layer, x1, y1, x2, y2 in layers:
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                if orient in ("S", "FS"):
                    y1, y2 = -y2, -y1
                if orient in ("S", "FN"):
                    x1, x2 = -x2, -x1
                shapes.append(f"{name} {layer} {x + x1} {y + y1} {x + x2} {y + y2}")
    if not shapes:
        sys.exit(f"{path}: no pin shapes")
    return sorted(shapes)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py DEF")
    print("\n".join(pin_shapes(sys.argv[1])))
