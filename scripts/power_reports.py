#!/usr/bin/env python3
"""Power and static drop reports of the testbench's idle, partial and full-load runs."""

import argparse
import os
import re
import sys
import tomllib

SUPPLY_V = 0.63
RATIO_LIMITS = {"idle": 15.0, "partial": 40.0}
DROP_LIMIT_PCT = 3.0
VIEW_TARGET_PCT = 2.5
MIN_COVERAGE = 95.0


def window(args):
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"FAIL power-reports: {error}")
        return 1
    figures = {edge: value for _, edge, value in re.findall(r"^FIGURE (\w+)_(start|end)_ns (\d+)$", text, re.M)}
    if "BENCH PASS" not in re.findall(r"^BENCH \w+", text, re.M):
        print(f"FAIL power-reports: {args.log} has no BENCH PASS, so its activity gives no figure")
        return 1
    if "start" not in figures or "end" not in figures:
        print(f"FAIL power-reports: {args.log} names no measured window (FIGURE *_start_ns and *_end_ns)")
        return 1
    start, end = int(figures["start"]), int(figures["end"])
    if end <= start:
        print(f"FAIL power-reports: {args.log} gives an empty window, {start} to {end} ns")
        return 1
    print(f"+window_start_ns={start} +window_end_ns={end}")
    return 0


def sources(args):
    try:
        with open(args.toml, "rb") as file:
            points = tomllib.load(file)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power-reports: no feed points in {args.toml}: {error}")
        return 1
    with open(args.output, "w") as out:
        for net in ("VDD", "VSS"):
            if not points.get(net):
                print(f"FAIL power-reports: {args.toml} has no feed points for {net}")
                return 1
            for layer, x, y in points[net]:
                out.write(f"{net} {layer} {x:.3f} {y:.3f}\n")
    return 0


def read_power(path):
    power = {"levels": {}, "groups": {}}
    for line in open(path):
        fields = line.split()
        if fields[0] == "coverage":
            power["coverage"] = float(fields[1])
            power["pins"] = int(fields[3])
        elif fields[0] == "parasitics":
            power["parasitics"] = fields[1]
        elif fields[0] == "group":
            power["groups"][fields[1]] = float(fields[2])
        elif fields[0] == "level":
            values = dict(zip(fields[2::2], fields[3::2]))
            power["levels"][fields[1]] = {key: float(value) for key, value in values.items()}
    return power


def read_drops(path, drops, pins):
    for line in open(path):
        fields = line.split()
        if fields[0] == "drop":
            _, level, load, scale, net, worst_mv, load_mw = fields
            drops[(level, load, float(scale), net)] = (float(worst_mv), float(load_mw))
        elif fields[0] == "pin":
            _, copy, scale, net, drop_mv = fields
            pins[(copy, float(scale), net)] = float(drop_mv)


def pct(mv):
    return 100.0 * mv / (1e3 * SUPPLY_V)


def read_run(reports, run):
    paths = [os.path.join(reports, "activity", f"{run}.log"), os.path.join(reports, "power", f"{run}.power"),
             os.path.join(reports, "ir", f"{run}.part.result"), os.path.join(reports, "ir", f"{run}.top.result")]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise OSError(f"{run} has no " + ", ".join(missing))
    text = open(paths[0]).read()
    data = {"window": re.findall(r"^FIGURE \w+_(?:start|end)_ns (\d+)$", text, re.M),
            "power": read_power(paths[1]), "drops": {}, "pins": {}}
    for path in paths[2:]:
        read_drops(path, data["drops"], data["pins"])

    # a missing solve with the view's SRAM power is reported by view_rows
    data["view_drops"], data["view_pins"], data["view_missing"] = {}, {}, []
    for level in ("part", "top"):
        path = os.path.join(reports, "ir", f"{run}.{level}.view.result")
        if os.path.exists(path):
            read_drops(path, data["view_drops"], data["view_pins"])
        else:
            data["view_missing"].append(path)

    levels = data["power"]["levels"]
    data["copies"] = sorted(level for level in levels if level != "top")
    for figure in ("cells", "clock", "active", "srams", "view", "active_view", "model"):
        values = {level: levels[level][figure] for level in levels}
        values["partitions"] = sum(values[copy] for copy in data["copies"])
        values["hierarchy"] = values["top"] + values["partitions"]
        data[figure] = values
    return data


def power_lines(run, data, full, problems):
    power = data["power"]
    lines = [f"Power of the run {run} at SS", ""]
    if len(data["window"]) == 2:
        lines.append(f"Window {data['window'][0]} to {data['window'][1]} ns; the dump gives the activity of "
                     f"{power['coverage']:.1f}% of {power['pins']} cell output pins.")
    lines += ["Active SRAMs are counted at 1.8 mW each, an estimate because the SRAM view is typical only;",
              "the view's own figure is given beside it, and idle SRAMs are counted by the view.", ""]
    lines.append(f"{'level':<12}{'cells mW':>10}{'clock tree mW':>15}{'SRAMs active':>14}"
                 f"{'SRAMs mW':>10}{'view mW':>10}")
    for level in ["top"] + data["copies"] + ["partitions", "hierarchy"]:
        label = "pvc_top" if level == "top" else level
        srams = int(data["srams"][level])
        sram_text = ""
        if srams:
            used = f"{int(data['active'][level])} of {srams}"
            sram_text = f"{used:>14}{data['model'][level]:>10.3f}{data['view'][level]:>10.3f}"
        lines.append(f"{label:<12}{data['cells'][level]:>10.3f}{data['clock'][level]:>15.3f}{sram_text}")

    ratio = 100.0 * data["cells"]["hierarchy"] / full["cells"]["hierarchy"]
    limit = RATIO_LIMITS.get(run)
    lines += ["", f"Standard-cell power is {ratio:.1f}% of full load"
              + (f", limit {limit:.0f}%." if limit is not None else ".")]
    if limit is not None and ratio > limit:
        problems.append(f"{run} standard-cell power is {ratio:.1f}% of full load, limit {limit:.0f}%")

    groups = power["groups"]
    for figure, group in (("cells", groups["total"] - groups["macro"] - groups["pad"]), ("clock", groups["clock"])):
        if abs(group - data[figure]["hierarchy"]) > 1e-3 * max(group, 1e-6):
            problems.append(f"{run}: the levels' {figure} add up to {data[figure]['hierarchy']:.3f} mW, "
                            f"the power report's groups to {group:.3f} mW")
    if power["coverage"] < MIN_COVERAGE:
        problems.append(f"{run}: the activity covers {power['coverage']:.1f}% of output pins, fewer than {MIN_COVERAGE:.0f}%")
    if power["parasitics"] != "complete":
        problems.append(f"{run}: power without the extraction of both levels")
    return lines


def drop_rows(run, data, problems, drops=None, pins=None, label=None):
    rows = []
    drops = data["drops"] if drops is None else drops
    pins = data["pins"] if pins is None else pins
    label = label or run
    for scale in sorted({key[2] for key in drops}):
        for net in ("VDD", "VSS"):
            if ("top", "top", scale, net) not in drops:
                problems.append(f"{label} has no drop of the top for {net} at {scale:g} times its power")
                continue
            sums = {}
            for copy in data["copies"]:
                if ("part", copy, scale, net) not in drops or (copy, scale, net) not in pins:
                    problems.append(f"{label} has no drop of {copy} for {net} at {scale:g} times its power")
                    continue
                sums[copy] = drops[("part", copy, scale, net)][0] + pins[(copy, scale, net)]
            if not sums:
                continue
            worst = max(sums, key=sums.get)
            top_own, load_mw = drops[("top", "top", scale, net)]
            rows.append({"run": run, "scale": scale, "net": net, "load_mw": load_mw, "copy": worst,
                         "partition": drops[("part", worst, scale, net)][0], "top": pins[(worst, scale, net)],
                         "sum": sums[worst], "top_own": top_own, "worst": max(sums[worst], top_own)})
    return rows


def drop_lines(rows):
    lines = [f"{'run':<10}{'power':>7}{'rail':>6}{'load mW':>9}{'partition':>11}{'its drop':>10}{'top to it':>11}"
             f"{'sum':>9}{'top worst':>11}{'worst %':>9}"]
    for row in rows:
        lines.append(f"{row['run']:<10}{row['scale']:>6.2f}x{row['net']:>6}{row['load_mw']:>9.1f}{row['copy']:>11}"
                     f"{row['partition']:>8.3f}mV{row['top']:>9.3f}mV{row['sum']:>7.3f}mV{row['top_own']:>9.3f}mV"
                     f"{pct(row['worst']):>8.2f}%")
    return lines


def view_rows(run, data, rows, problems):
    label = f"{run} with the SRAM view's own power"
    if data["view_missing"]:
        problems.append(f"{label}: no drop, missing " + ", ".join(data["view_missing"]))
        return []
    view = drop_rows(run, data, problems, data["view_drops"], data["view_pins"], label)

    # the solve must have taken the view's SRAM power, not the 1.8 mW
    expected = data["cells"]["hierarchy"] + data["view"]["hierarchy"]
    kept = []
    for row in rows:
        match = [other for other in view if (other["scale"], other["net"]) == (row["scale"], row["net"])]
        if not match:
            problems.append(f"{label}: no drop for {row['net']} at {row['scale']:g} times its power")
            continue
        load = row["scale"] * expected
        if abs(match[0]["load_mw"] - load) > 1e-3 * load:
            problems.append(f"{label}: the top was loaded with {match[0]['load_mw']:.3f} mW for {row['net']} at "
                            f"{row['scale']:g} times, not the {load:.3f} mW of its cells and SRAM views")
            continue
        kept.append(dict(match[0], specified=row))
    return kept


def active_view_mw(data):
    active = data["active"]["hierarchy"]
    return data["active_view"]["hierarchy"] / active if active else None


def view_lines(rows):
    lines = [f"{'run':<10}{'power':>7}{'rail':>6}{'load mW':>9}{'partition':>11}{'its drop':>10}{'top to it':>11}"
             f"{'sum':>9}{'top worst':>11}{'worst %':>9}{'at 1.8 mW':>11}"]
    for row, text in zip(rows, drop_lines(rows)[1:]):
        specified = row["specified"]
        lines.append(f"{text}{pct(specified['worst']):>10.2f}%")
    return lines


VIEW_NOTE = [
    "SRAM view sensitivity, reported and not judged",
    "",
    "The specification counts an active SRAM at 1.8 mW. Here every SRAM takes the power that the analysis",
    "gives its view over the same window, and both levels are solved again with those loads. The last",
    f"column repeats the judged figure at 1.8 mW. With the view's power the drop is held to {VIEW_TARGET_PCT:.1f}% per rail",
    "at the margin, as a note beside the judged figures.",
    "",
]

DROP_NOTE = [
    "Static drop per rail at SS, 0.63 V",
    "",
    "Every case has the same grid, bump feed points and resistances, so the cases differ only in current.",
    "The solution is linear in current, so the margin case reads its factor times the full-load drops;",
    "it is solved all the same. A partition's drop is taken from its M6 supply pins with its own cells",
    "and SRAMs, the top's from the bumps to that partition's pin node with each partition as one load,",
    "and the two add. The worst partition has the largest sum; the top's worst is over the pins of the",
    "top's own cells, and the larger of the two is the case's worst.",
    "",
]


def summary(args):
    problems = []
    runs = {}
    for run in args.runs:
        try:
            runs[run] = read_run(args.reports, run)
        except KeyError as error:
            problems.append(f"{run}: its power results have no figure {error}")
        except (OSError, ValueError, IndexError) as error:
            problems.append(f"{run}: {error}")
    full = runs.get(args.full)
    if full is None:
        problems.append(f"no full-load run {args.full}")

    lines = []
    all_rows = []
    all_view_rows = []
    for run, data in runs.items():
        rows = drop_rows(run, data, problems)
        all_rows += rows
        rows_of_view = view_rows(run, data, rows, problems)
        all_view_rows += rows_of_view
        if full is None:
            continue
        run_lines = power_lines(run, data, full, problems) + [""] + DROP_NOTE + drop_lines(rows)
        if rows_of_view:
            run_lines += [""] + VIEW_NOTE + view_lines(rows_of_view)
        with open(os.path.join(args.reports, f"{run}.txt"), "w") as out:
            out.write("\n".join(run_lines) + "\n")

        ratio = 100.0 * data["cells"]["hierarchy"] / full["cells"]["hierarchy"]
        limit = RATIO_LIMITS.get(run)
        lines.append(f"{run:<10}{data['cells']['top']:>10.3f}{data['cells']['partitions']:>12.3f}"
                     f"{data['cells']['hierarchy']:>11.3f}{data['clock']['hierarchy']:>12.3f}"
                     f"{int(data['active']['hierarchy']):>8}{ratio:>8.1f}%{'' if limit is None else f'{limit:.0f}%':>7}")
    if lines:
        lines = ["Standard-cell power at SS (mW) and its ratio to full load", "",
                 f"{'run':<10}{'pvc_top':>10}{'partitions':>12}{'hierarchy':>11}{'clock tree':>12}"
                 f"{'SRAMs':>8}{'ratio':>9}{'limit':>7}"] + lines + [""]

    for row in all_rows:
        if row["run"] == args.full and row["scale"] == args.margin and pct(row["worst"]) > DROP_LIMIT_PCT:
            problems.append(f"{row['run']} at {row['scale']:g} times its power: {row['net']} drops "
                            f"{pct(row['worst']):.2f}%, limit {DROP_LIMIT_PCT:.0f}%")
    if full is not None and not any(row["run"] == args.full and row["scale"] == args.margin for row in all_rows):
        problems.append(f"{args.full} has no drop at {args.margin:g} times its power")
    lines += DROP_NOTE + drop_lines(all_rows) + [""]
    if all_view_rows:
        lines += VIEW_NOTE + view_lines(all_view_rows) + [""]

    # The requirements fix the SRAM at 1.8 mW, so the view's figures are notes.
    # Only a figure that could not be computed fails.
    full_view_rows = [row for row in all_view_rows if row["run"] == args.full]
    if full is not None:
        per_sram = active_view_mw(full)
        if not per_sram:
            problems.append(f"{args.full} gives no view power for its active SRAMs")
            full_view_rows = []
        elif not full_view_rows:
            problems.append(f"{args.full} has no drop with the SRAM view's own power")
        for row in full_view_rows:
            specified = row["specified"]
            target = ""
            if row["scale"] == args.margin:
                verdict = "within" if pct(row["worst"]) <= VIEW_TARGET_PCT else "over"
                target = (f", {verdict} the {VIEW_TARGET_PCT:.1f}% target ({row['copy']} {pct(row['sum']):.2f}%, "
                          f"the top's own cells {pct(row['top_own']):.2f}%)")
            lines.append(f"NOTE sram-view {row['run']} {row['scale']:.2f}x {row['net']}: {pct(specified['worst']):.2f}% "
                         f"at {specified['load_mw']:.1f} mW with active SRAMs at the specified 1.8 mW, "
                         f"{pct(row['worst']):.2f}% at {row['load_mw']:.1f} mW with the view's {per_sram:.3f} mW "
                         f"each{target} (sensitivity, not judged)")

    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"{'FAIL' if problems else 'PASS'} power-reports: {len(runs)} runs, limits {RATIO_LIMITS['idle']:.0f}% "
                 f"idle and {RATIO_LIMITS['partial']:.0f}% partial of full-load standard-cell power, "
                 f"{DROP_LIMIT_PCT:.0f}% drop per rail at {args.margin:g} times full load")
    with open(os.path.join(args.reports, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="the measured window of a testbench run, as plusargs")
    command.add_argument("log")
    command.set_defaults(handler=window)

    command = commands.add_parser("sources", help="feed points of the sign-off configuration, a line each")
    command.add_argument("toml")
    command.add_argument("output")
    command.set_defaults(handler=sources)

    command = commands.add_parser("summary", help="a report of each run and a summary of all")
    command.add_argument("reports", help="folder of the runs' power and drop results")
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--full", required=True, help="the full-load run")
    command.add_argument("--margin", type=float, required=True, help="factor on full-load power for the drop limit")
    command.set_defaults(handler=summary)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
