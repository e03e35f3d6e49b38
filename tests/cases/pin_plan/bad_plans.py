#!/usr/bin/env python3
"""Writes faulty copies of a partition pin plan, FAULT.txt in OUT_DIR, each
with a line '# expect: TEXT' giving the message that must stop the stage."""
import sys

TRACK = 0.048
DIE_WIDTH = 174.528

plan, out_dir, faults = sys.argv[1], sys.argv[2], sys.argv[3:]
lines = open(plan).read().splitlines()
header = [line for line in lines if line.startswith("#")]
rows = [line.split() for line in lines if line and not line.startswith("#")]


def first(prefix):
    return next(index for index, row in enumerate(rows) if row[0].startswith(prefix))


def shifted(row, dx=0.0, dy=0.0):
    name, layer, x1, y1, x2, y2 = row
    return [name, layer, f"{float(x1) + dx:.3f}", f"{float(y1) + dy:.3f}",
            f"{float(x2) + dx:.3f}", f"{float(y2) + dy:.3f}"]


for fault in faults:
    bad = [list(row) for row in rows]
    if fault == "missing":
        index = first("rd_valid")
        expect = f"{bad[index][0]} is a port without a row"
        del bad[index]
    elif fault == "extra":
        bad.append(["cfg_spare[0]"] + bad[first("cfg_addr")][1:])
        expect = "cfg_spare[0] has a row but no signal port"
    elif fault == "edge":
        index = first("cfg_addr")
        height = float(bad[index][5]) - float(bad[index][3])
        bad[index] = shifted(bad[index], dy=-float(bad[index][3]))
        bad[index][5] = f"{height:.3f}"
        expect = f"{bad[index][0]} .* lies off its planned edge north"
    elif fault == "die":
        index = first("cfg_addr")
        bad[index] = shifted(bad[index], dx=DIE_WIDTH - float(bad[index][2]) + TRACK)
        expect = f"{bad[index][0]} .* lies off the die boundary"
    elif fault == "grid":
        index = first("cfg_addr")
        bad[index] = shifted(bad[index], dx=TRACK / 2)
        expect = f"{bad[index][0]} .* lies off the routing grid"
    elif fault == "moved":
        index = first("cfg_addr")
        bad[index] = shifted(bad[index], dx=TRACK)
        expect = f"{bad[index][0]}"
    else:
        sys.exit(f"unknown fault {fault}")
    expect = expect.replace("[", "\\[").replace("]", "\\]")
    with open(f"{out_dir}/{fault}.txt", "w") as out:
        out.write("\n".join(header) + f"\n# expect: {expect}\n")
        out.write("\n".join(" ".join(row) for row in bad) + "\n")
