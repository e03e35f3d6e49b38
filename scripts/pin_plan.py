#!/usr/bin/env python3
"""Writes a level's pin plan from a laid-out DEF: one row for each signal
port's pin shape (port, layer and rectangle in microns), sorted by port.
The first line names this script and the layout given with --source."""
import argparse
import re
import sys


def signal_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        sys.exit(f"{path}: no UNITS or PINS section")
    scale = int(units.group(1))
    rows = []
    for pin in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = pin.split()[0]
        use = re.search(r"\+ USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pin)
        if len(layers) != 1 or not place or place.group(3) != "N":
            sys.exit(f"{path}: port {name} is not one unrotated shape")
        layer, x1, y1, x2, y2 = layers[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = [x + int(x1), y + int(y1), x + int(x2), y + int(y2)]
        rows.append((name, layer, [value / scale for value in box]))
    if not rows:
        sys.exit(f"{path}: no signal pins")
    return sorted(rows, key=lambda row: row[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="the layout that the DEF comes from")
    args = parser.parse_args()
    print(f"# written by scripts/pin_plan.py from {args.source}")
    print("# port layer x_low y_low x_high y_high (um)")
    for name, layer, box in signal_pins(args.def_file):
        print(f"{name} {layer} " + " ".join(f"{value:.3f}" for value in box))


if __name__ == "__main__":
    main()
