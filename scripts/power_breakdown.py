#!/usr/bin/env python3
"""Tables of one run's standard-cell power by group, clock tree section and unit."""

import argparse
import collections
import re
import sys

MILLI = 1e3
FEMTO = 1e15
MIN_COVERAGE = 95.0
# the groups must add up to the analysis' own total within this share
SUM_TOLERANCE = 1e-4

GROUPS = ["clock buffers", "clock gates", "register clock pins", "registers, rest", "combinational", "leakage"]

# units by instance-name prefix, first match wins
PART_UNITS = [
    (r"g_lane\[\d\]\.u_lane\.u_compare\.", "compare"),
    (r"g_lane\[\d\]\.u_lane\.(buffer|head|head_valid|write_ptr|read_ptr|stored)\b", "read-return buffers"),
    (r"g_lane\[\d\]\.u_lane\.(accumulated|rise_total|fall_total|saturated|result_)", "counters"),
    (r"g_lane\[\d\]\.u_lane\.hold\[", "holding registers"),
    (r"g_lane\[\d\]\.", "lanes, other"),
    (r"g_bank\[\d\]\.", "banks"),
    (r"u_fill_sink\.", "fill sink"),
    (r"u_verdict\.", "verdict"),
    (r"u_rec_out\.", "record path"),
    (r"u_slot_table\.", "slot table"),
    (r"(u_root_gate|g_lane_gate|u_rst_sync|root_busy_q|lane_busy_q|north_arriving|south_arriving)", "partition control"),
]
TOP_UNITS = [
    (r"u_fill_dist\.", "fill distribution"),
    (r"u_rec_merge\.", "record merge"),
    (r"u_act_queue\.", "action queue"),
    (r"u_apb\.", "APB bridge"),
    (r"u_regs\.", "register file"),
    (r"(u_rst_sync|u_prst_sync|u_core_gate|u_apb_gate|rec_pending|rel_pending)", "top control"),
]
SECTIONS = ["root to gates", "ungated branch", "clock gates, level 1", "between gates", "clock gates, level 2",
            "clock gates, level 3", "below gates"]
SHARED_CLOCK = "clock tree, shared"
PORTS = "port buffers"

Cell = collections.namedtuple("Cell", "level name master kind internal switching leakage clock_internal wire_cap pin_cap")


def read_cells(path):
    cells = []
    for line in open(path):
        level, name, master, kind, *values = line.rstrip("\n").split("\t")
        cells.append(Cell(level, name, master, kind, *map(float, values)))
    return cells


def groups_of(cell):
    """Power of one cell by group, in W."""
    active = cell.internal + cell.switching
    row = dict.fromkeys(GROUPS, 0.0)
    row["leakage"] = cell.leakage
    if cell.kind == "clock":
        row["clock buffers"] = active
    elif cell.kind == "gate":
        row["clock gates"] = active
    elif cell.kind == "register":
        row["register clock pins"] = cell.clock_internal
        row["registers, rest"] = active - cell.clock_internal
    else:
        row["combinational"] = active
    return row


class Netlist:
    """Leaf connectivity of one level, from the session's pin list."""

    def __init__(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)

    def add(self, inst, pin, direction, net):
        if direction == "output":
            self.driver[net] = inst
            self.outputs[inst].append(net)
        else:
            self.loads[net].append((inst, pin))
            self.inputs[inst].append(net)

    def fanout(self, inst):
        return [load for net in self.outputs[inst] for load, _ in self.loads[net]]

    def fanin(self, inst):
        return [self.driver[net] for net in self.inputs[inst] if net in self.driver]


def read_pins(path):
    netlists = collections.defaultdict(Netlist)
    for line in open(path):
        level, inst, pin, direction, net = line.rstrip("\n").split("\t")
        netlists["top" if level == "top" else "part"].add(inst, pin, direction, net)
    return netlists


def named_unit(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def assign_units(netlist, kinds, rules):
    """Unit of every cell: by name, else from what it drives, else from what drives it."""
    units = {inst: named_unit(inst, rules) for inst in kinds}

    # clock cells belong to the unit of every register below them, or are shared
    clock_units = {}

    def below(inst):
        if inst in clock_units:
            return clock_units[inst]
        found = set()
        clock_units[inst] = found
        for load in netlist.fanout(inst):
            if kinds.get(load) in ("clock", "gate"):
                found |= below(load)
            elif units.get(load):
                found.add(units[load])
        return found

    for inst, kind in kinds.items():
        if kind in ("clock", "gate") and not units[inst]:
            reached = below(inst)
            units[inst] = next(iter(reached)) if len(reached) == 1 else SHARED_CLOCK

    # data cells take the unit that most of their loads have
    resolving = set()

    def forward(inst):
        if units.get(inst):
            return units[inst]
        if inst in resolving or kinds.get(inst) in (None, "register", "memory"):
            return None
        resolving.add(inst)
        votes = collections.Counter(unit for unit in map(forward, netlist.fanout(inst)) if unit)
        resolving.discard(inst)
        if votes:
            units[inst] = votes.most_common(1)[0][0]
        return units[inst]

    sys.setrecursionlimit(100000)
    for inst in kinds:
        forward(inst)

    # cells that drive only ports take the unit of their drivers
    for _ in range(50):
        changed = False
        for inst in kinds:
            if units[inst]:
                continue
            votes = collections.Counter(units[driver] for driver in netlist.fanin(inst) if units.get(driver))
            if votes:
                units[inst] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    for inst in kinds:
        units[inst] = units[inst] or PORTS
    return units


def clock_sections(netlist, kinds, roots):
    """Section of every clock buffer and gate, traced from the clock roots."""
    sections = {}
    gates_below = {}

    def has_gate_below(inst):
        if inst not in gates_below:
            gates_below[inst] = False
            gates_below[inst] = any(kinds.get(load) == "gate" or (kinds.get(load) == "clock" and has_gate_below(load))
                                    for load in netlist.fanout(inst))
        return gates_below[inst]

    pending = [(inst, 0) for net in roots for inst, _ in netlist.loads.get(net, [])]
    seen = set()
    while pending:
        inst, gates_above = pending.pop()
        if inst in seen or kinds.get(inst) not in ("clock", "gate"):
            continue
        seen.add(inst)
        if kinds[inst] == "gate":
            sections[inst] = "clock gates, level %d" % (gates_above + 1)
            below = gates_above + 1
        else:
            if gates_above:
                sections[inst] = "below gates" if not has_gate_below(inst) else "between gates"
            else:
                sections[inst] = "root to gates" if has_gate_below(inst) else "ungated branch"
            below = gates_above
        pending.extend((load, below) for load in netlist.fanout(inst))
    return sections


def section_order(name):
    return SECTIONS.index(name) if name in SECTIONS else len(SECTIONS)


def sinks_of(netlist, kinds, inst):
    return sum(1 for load in netlist.fanout(inst) if kinds.get(load) in ("register", "memory"))


def table(title, header, rows, widths):
    lines = ["", title, ""]
    lines.append("  ".join(f"{name:>{width}}" if index else f"{name:<{width}}"
                           for index, (name, width) in enumerate(zip(header, widths))))
    for row in rows:
        lines.append("  ".join(f"{value:>{width}}" if index else f"{value:<{width}}"
                               for index, (value, width) in enumerate(zip(row, widths))))
    return lines


def mw(value):
    return f"{value * MILLI:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="session output without its extension, such as .../workload")
    parser.add_argument("--copies", type=int, default=8)
    args = parser.parse_args()

    problems = []
    try:
        cells = read_cells(args.prefix + ".cells")
        netlists = read_pins(args.prefix + ".pins")
        summary = {}
        for line in open(args.prefix + ".summary"):
            fields = line.split()
            if fields[0] == "group":
                fields = fields[1:]
            summary[fields[0]] = fields[1]
    except (OSError, ValueError) as error:
        print(f"FAIL power-breakdown: {error}")
        return 1

    coverage = float(summary.get("coverage", 0.0))
    if coverage < MIN_COVERAGE:
        problems.append(f"the activity covers {coverage:.1f}% of output pins, fewer than {MIN_COVERAGE:.0f}%")
    if summary.get("parasitics") != "complete":
        problems.append("parasitics are missing")

    copies = sorted({cell.level for cell in cells if cell.level != "top"})
    if len(copies) != args.copies:
        problems.append(f"{len(copies)} partition copies in the cells, expected {args.copies}")

    standard = [cell for cell in cells if cell.kind != "memory"]
    total = sum(cell.internal + cell.switching + cell.leakage for cell in standard)
    session_total = float(summary["total"]) - float(summary["macro"]) - float(summary["pad"])
    if abs(total - session_total) > SUM_TOLERANCE * session_total:
        problems.append(f"the cells add up to {mw(total)} mW, the analysis' own total is {mw(session_total)} mW")
    over = [cell.name for cell in standard if cell.kind == "register"
            and cell.clock_internal > cell.internal * (1 + 1e-6) + 1e-12]
    if over:
        problems.append(f"{len(over)} registers have more clock-pin power than internal power, such as {over[0]}")

    # kinds, units and sections on the two netlists, shared by every copy
    kinds = {"top": {}, "part": {}}
    for cell in cells:
        if cell.level in ("top", "u_part0"):
            kinds["top" if cell.level == "top" else "part"][cell.name] = cell.kind
    units = {"top": assign_units(netlists["top"], kinds["top"], TOP_UNITS),
             "part": assign_units(netlists["part"], kinds["part"], PART_UNITS)}
    sections = {"top": clock_sections(netlists["top"], kinds["top"], ["clk", "pclk"]),
                "part": clock_sections(netlists["part"], kinds["part"], ["clk"])}
    for netlist in ("top", "part"):
        untraced = [name for name, kind in kinds[netlist].items()
                    if kind in ("clock", "gate") and name not in sections[netlist]]
        if untraced:
            problems.append(f"{len(untraced)} clock cells of {netlist} are not reached from its clock pins, "
                            f"such as {untraced[0]}")

    views = [("pvc_top", ["top"], 1), ("partitions, sum", copies, 1), ("partition, one copy", copies, len(copies))]
    lines = [f"standard-cell power at SS, {mw(total)} mW in all, {coverage:.1f}% of output pins from the dump"]

    # groups per level
    rows = []
    for label, levels, divide in views:
        sums = dict.fromkeys(GROUPS, 0.0)
        for cell in standard:
            if cell.level in levels:
                for group, value in groups_of(cell).items():
                    sums[group] += value / divide
        level_total = sum(sums.values())
        rows.append([label] + [mw(sums[group]) for group in GROUPS] + [mw(level_total)])
        rows.append(["  share"] + [f"{100 * sums[group] / level_total:.1f}%" for group in GROUPS] + ["100%"])
    lines += table("Power by group (mW)", ["level"] + GROUPS + ["total"], rows, [20] + [10] * 6 + [9])

    # clock tree sections
    for label, levels, divide in views:
        netlist = "top" if levels == ["top"] else "part"
        per_section = collections.defaultdict(lambda: {"cells": 0, "masters": collections.Counter(), "wire": 0.0,
                                                       "pin": 0.0, "internal": 0.0, "switching": 0.0,
                                                       "leakage": 0.0, "sinks": 0})
        for cell in standard:
            if cell.level not in levels or cell.kind not in ("clock", "gate"):
                continue
            section = per_section[sections[netlist].get(cell.name, "untraced")]
            section["internal"] += cell.internal / divide
            section["switching"] += cell.switching / divide
            section["leakage"] += cell.leakage / divide
            if cell.level in ("top", "u_part0"):
                section["cells"] += 1
                section["masters"][re.sub(r"_ASAP7_75t_", "_", cell.master)] += 1
                section["wire"] += cell.wire_cap
                section["pin"] += cell.pin_cap
                section["sinks"] += sinks_of(netlists[netlist], kinds[netlist], cell.name)
        rows = []
        for name in sorted(per_section, key=section_order):
            section = per_section[name]
            scale = len(levels) // divide if netlist == "part" else 1
            masters = ", ".join(f"{master} {count * scale}" for master, count in section["masters"].most_common(4))
            rows.append([name, str(section["cells"] * scale), str(section["sinks"] * scale),
                         f"{section['wire'] * FEMTO * scale:.0f}", f"{section['pin'] * FEMTO * scale:.0f}",
                         mw(section["internal"]), mw(section["switching"]), mw(section["leakage"]), masters])
        lines += table(f"Clock tree of {label}: cells, registers and SRAMs driven, driven net capacitance (fF), "
                       "power (mW)", ["section", "cells", "sinks", "wire", "pin", "internal", "switching", "leakage",
                                      "masters"], rows, [20, 6, 6, 7, 7, 8, 9, 7, 0])

    # units
    for label, levels, divide in views:
        netlist = "top" if levels == ["top"] else "part"
        per_unit = collections.defaultdict(lambda: dict.fromkeys(GROUPS + ["cells"], 0.0))
        for cell in standard:
            if cell.level in levels:
                unit = per_unit[units[netlist].get(cell.name, PORTS)]
                for group, value in groups_of(cell).items():
                    unit[group] += value / divide
                unit["cells"] += 1.0 / divide
        level_total = sum(sum(unit[group] for group in GROUPS) for unit in per_unit.values())
        rows = []
        for name, unit in sorted(per_unit.items(), key=lambda item: -sum(item[1][group] for group in GROUPS)):
            unit_total = sum(unit[group] for group in GROUPS)
            rows.append([name, f"{unit['cells']:.0f}"] + [mw(unit[group]) for group in GROUPS]
                        + [mw(unit_total), f"{100 * unit_total / level_total:.1f}%"])
        lines += table(f"Power of {label} by unit (mW)", ["unit", "cells"] + GROUPS + ["total", "share"], rows,
                       [20, 6] + [10] * 6 + [8, 6])

    print("\n".join(lines))
    for problem in problems:
        print(f"FAIL power-breakdown: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
