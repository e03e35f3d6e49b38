#!/usr/bin/env python3
"""Length and polarity of each scan chain of a routed netlist, from scan_in to scan_out."""

import argparse
import re
import sys

REPEATERS = ("BUF", "HB", "INV", "CKINV")
STATEMENT_HEAD = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def split_concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def normalize(net):
    return net.strip()


def bracket(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        text = re.sub(r"//[^\n]*", "", open(path).read())
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire", "reg"):
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.add("assign:" + normalize(left), "BUF_ASSIGN", {"A": normalize(right), "Y": normalize(left)})
            else:
                match = STATEMENT_HEAD.match(statement)
                if not match:
                    continue
                cell, name, rest = match.groups()
                pins = {}
                position = 0
                while True:
                    found = PIN.search(rest, position)
                    if not found:
                        break
                    end = bracket(rest, found.end() - 1)
                    pins[found.group(1)] = rest[found.end():end]
                    position = end + 1
                self.add(name.strip(), cell, pins)

    def add(self, name, cell, pins):
        self.instances[name] = (cell, pins)
        for pin, expression in pins.items():
            bits = split_concatenation(expression)
            for offset, net in enumerate(bits):
                net = normalize(net)
                key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                if output_pin(cell, pin):
                    self.drivers[net] = (name, key)
                else:
                    self.loads.setdefault(net, []).append((name, key))


def output_pin(cell, pin):
    if cell == "pvc_part":
        return pin.split("[")[0] in PARTITION_OUTPUTS
    return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


PARTITION_OUTPUTS = {"evt_fill_error", "fill_credit", "rec_valid", "rec_data", "rel_valid", "rel_data",
                     "rd_ready", "scan_out"}


def trace(netlist, chain, partition_chains):
    """Length and inversion of one chain, or an error text."""
    net = f"scan_in[{chain}]"
    length = 0
    inverted = False
    seen = set()
    while True:
        frontier = [(net, inverted)]
        next_step = None
        ends = []
        while frontier:
            current, polarity = frontier.pop()
            if current == f"scan_out[{chain}]":
                ends.append(polarity)
            for name, pin in netlist.loads.get(current, []):
                cell, pins = netlist.instances[name]
                if pin == "A" and cell.startswith(REPEATERS + ("BUF_ASSIGN",)):
                    frontier.append((normalize(pins["Y"]), polarity ^ cell.startswith(("INV", "CKINV"))))
                elif pin == "SI" and cell.startswith("SDF"):
                    next_step = ("flop", name, polarity)
                elif cell == "pvc_part" and pin.startswith("scan_in["):
                    next_step = ("partition", name, polarity, int(pin[8:-1]))
        if next_step is None:
            if len(ends) != 1:
                return None, None, f"chain {chain} ends after {length} flops without reaching scan_out[{chain}]"
            return length, ends[0], None
        if next_step[1] in seen:
            return None, None, f"chain {chain} loops at {next_step[1]}"
        seen.add(next_step[1])
        if next_step[0] == "flop":
            _, name, polarity = next_step
            length += 1
            inverted = not polarity
            net = normalize(netlist.instances[name][1]["QN"])
        else:
            _, name, polarity, index = next_step
            inner_length, inner_inverted = partition_chains[index]
            length += inner_length
            inverted = polarity ^ inner_inverted
            net = normalize(split_concatenation(netlist.instances[name][1]["scan_out"])[3 - index])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="netlist of every pvc_part instance of a top netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--svh", help="parameters for the shift testbench")
    args = parser.parse_args()

    partition_chains = {}
    if args.partition:
        inner = Netlist(args.partition)
        for chain in range(4):
            length, inverted, error = trace(inner, chain, {})
            if error:
                print(f"FAIL partition {error}")
                return 1
            partition_chains[chain] = (length, inverted)

    netlist = Netlist(args.netlist)
    chains = []
    errors = []
    for chain in range(args.chains):
        length, inverted, error = trace(netlist, chain, partition_chains)
        if error:
            errors.append(error)
            chains.append((0, False))
        else:
            chains.append((length, inverted))
        print(f"chain {chain} length {chains[-1][0]} inverted {int(chains[-1][1])}" + (" broken" if error else ""))
    for error in errors:
        print(f"FAIL {error}")

    if args.svh:
        with open(args.svh, "w") as out:
            if args.partition:
                out.write("`define SCAN_TOP\n")
            out.write("package scan_chains_pkg;\n")
            out.write(f"  localparam int CHAINS = {args.chains};\n")
            out.write("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};\n")
            out.write("  localparam bit INVERTED [CHAINS] = '{"
                      + ", ".join(str(int(inverted)) for _, inverted in chains) + "};\n")
            out.write("endpackage\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
