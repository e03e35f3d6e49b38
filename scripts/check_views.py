#!/usr/bin/env python3
"""Compare a block's LEF abstract and Liberty views with its final DEF."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_def(path):
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name] = (direction.group(1) if direction else "absent", use.group(1) if use else "SIGNAL")
    return (x1 - x0) / units, (y1 - y0) / units, pins


def read_lef(path, design):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S)
    if not macro or macro.group(1) != design:
        return None
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        pins[name] = (direction.group(1) if direction else "absent", use.group(1) if use else "SIGNAL")
    return float(size.group(1)), float(size.group(2)), pins


def groups(text):
    """Top-level groups of a Liberty body: (kind, name, body)."""
    header = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    braces = re.compile(r"[{}]")
    found = []
    position = 0
    while True:
        match = header.search(text, position)
        if not match:
            return found
        depth = 1
        for brace in braces.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        found.append((match.group(1), match.group(2), text[match.end():brace.start()]))
        position = brace.end()


def attribute(body, name):
    match = re.search(r"^\s*%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, body, re.M)
    return match.group(1).strip() if match else None


def read_liberty(path, design):
    library = groups(read_text(path))[0][2]
    types = {}
    cells = {}
    for kind, name, body in groups(library):
        if kind == "type":
            types[name] = tuple(int(attribute(body, key)) for key in ("bit_width", "bit_from", "bit_to"))
        elif kind == "cell":
            cells[name] = body
    if design not in cells:
        return None
    supplies = {}
    pins = {}
    buses = {}
    for kind, name, body in groups(cells[design]):
        if kind == "pg_pin":
            supplies[name] = attribute(body, "pg_type")
        elif kind == "pin":
            pins[name] = DIRECTIONS.get(attribute(body, "direction"), "?")
        elif kind == "bus":
            bus_type = attribute(body, "bus_type")
            buses[name] = (types.get(bus_type), DIRECTIONS.get(attribute(body, "direction"), "?"))
            for member_kind, member, member_body in groups(body):
                if member_kind == "pin":
                    pins[member] = DIRECTIONS.get(attribute(member_body, "direction"), buses[name][1])
    return supplies, pins, buses


def bus_shapes(names):
    """{base: (width, high, low)} of the names that carry an index."""
    indices = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            indices[match.group(1)].append(int(match.group(2)))
    return {base: (len(bits), max(bits), min(bits)) for base, bits in indices.items()}


class Verdicts:
    def __init__(self):
        self.failed = 0

    def item(self, rule, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {text}")
        self.failed += not ok


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return " ".join(names[:limit]) + more


def compare_pins(verdicts, prefix, source, layout_signals, view_signals):
    missing = set(layout_signals) - set(view_signals)
    extra = set(view_signals) - set(layout_signals)
    verdicts.item(f"{prefix}_pins", not missing and not extra,
                  f"{source}: {len(view_signals)} signal pins against {len(layout_signals)} in the layout"
                  + (f", missing {listed(missing)}" if missing else "")
                  + (f", not in the layout {listed(extra)}" if extra else ""))
    turned = [name for name in set(layout_signals) & set(view_signals) if layout_signals[name] != view_signals[name]]
    verdicts.item(f"{prefix}_direction", not turned,
                  f"{source}: " + (", ".join(f"{name} {view_signals[name]} in the view, {layout_signals[name]} in the layout"
                                              for name in sorted(turned)[:5]) if turned else "every direction as in the layout"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    verdicts = Verdicts()
    width, height, layout_pins = read_def(args.layout)
    layout_signals = {name: pin[0] for name, pin in layout_pins.items() if pin[1] not in ("POWER", "GROUND")}
    layout_buses = bus_shapes(layout_signals)
    print(f"INFO layout: {args.design} {width:g} x {height:g} um, {len(layout_signals)} signal pins, "
          f"{len(layout_buses)} buses")
    for supply, (use, _) in SUPPLIES.items():
        verdicts.item("layout_power", layout_pins.get(supply, (None, None))[1] == use,
                      f"{supply} {layout_pins.get(supply, (None, 'absent'))[1]} in the layout")

    # abstract
    lef_name = Path(args.lef).name
    lef = read_lef(args.lef, args.design)
    if lef is None:
        verdicts.item("lef_macro", False, f"{lef_name} has no macro {args.design}")
    else:
        lef_width, lef_height, lef_pins = lef
        verdicts.item("lef_size", abs(lef_width - width) < 0.001 and abs(lef_height - height) < 0.001,
                      f"{lef_name}: {lef_width:g} x {lef_height:g} um, die {width:g} x {height:g} um")
        for supply, (use, _) in SUPPLIES.items():
            found = lef_pins.get(supply, (None, "absent"))
            verdicts.item("lef_power", found[1] == use, f"{lef_name}: {supply} {found[1]}, wanted {use}")
        lef_signals = {name: pin[0] for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
        compare_pins(verdicts, "lef", lef_name, layout_signals, lef_signals)
        lef_buses = bus_shapes(lef_signals)
        wrong = [base for base in layout_buses if lef_buses.get(base) != layout_buses[base]]
        verdicts.item("lef_bus", not wrong,
                      f"{lef_name}: " + (", ".join(f"{base} {lef_buses.get(base)} against {layout_buses[base]}"
                                                   for base in sorted(wrong)[:5]) if wrong
                                         else f"{len(lef_buses)} buses, widths and ranges as in the layout"))

    # timing views
    for path in args.lib:
        lib_name = Path(path).name
        liberty = read_liberty(path, args.design)
        if liberty is None:
            verdicts.item("lib_cell", False, f"{lib_name} has no cell {args.design}")
            continue
        supplies, lib_signals, lib_buses = liberty
        for supply, (_, pg_type) in SUPPLIES.items():
            verdicts.item("lib_power", supplies.get(supply) == pg_type,
                          f"{lib_name}: {supply} {supplies.get(supply, 'absent')}, wanted {pg_type}")
        compare_pins(verdicts, "lib", lib_name, layout_signals, lib_signals)
        wrong = []
        for base, shape in layout_buses.items():
            declared = lib_buses.get(base, (None, None))[0]
            members = bus_shapes(name for name in lib_signals if name.startswith(base + "[")).get(base)
            if declared != shape or members != shape:
                wrong.append(f"{base} declared {declared}, pins {members}, layout {shape}")
        wrong += [f"{base} not a bus in the layout" for base in lib_buses if base not in layout_buses]
        verdicts.item("lib_bus", not wrong,
                      f"{lib_name}: " + (", ".join(wrong[:5]) if wrong
                                         else f"{len(lib_buses)} buses, widths and ranges as in the layout"))

    print(f"{'PASS' if verdicts.failed == 0 else 'FAIL'} views {args.design}: {verdicts.failed} items failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
