#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Chain lengths and polarity traced through a netlist
# ============================================================================
"""Traces each chain of a placed netlist from scan_in[i] to scan_out[i] and
writes the length and inversion of every chain as simulator plusargs. A chain
that can't be traced, or whose length differs from the flow's chain report,
fails. With --unit, chains through a stream_unit instance take the unit's own
traced chains."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^INVx")
NAME = r"\\\S+|[A-Za-z_][\w$]*"
PORT_WIDTH = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + NAME + r")\s*;")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def net_list(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += net_list(part)
        return bits
    if re.match(r"^\d+'[bh]", text):
        return [f"const:{text}"]
    return [text.replace(" ", "")] if text else []


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = {}
        self.sinks = {}
        self.aliases = {}

    def bit(self, name, index):
        return f"{name}[{index}]" if name in self.widths and self.widths[name] else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for body in re.findall(r"^module\s+.*?^endmodule", text, re.M | re.S):
        name = re.match(r"module\s+(\w+)", body).group(1)
        module = Module(name)
        modules[name] = module
        for line in body.splitlines():
            match = PORT_WIDTH.match(line)
            if match:
                module.widths[match.group(4)] = (int(match.group(2)), int(match.group(3))) \
                    if match.group(2) else None
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = " ".join(statement.split())
            assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assign:
                module.aliases.setdefault(assign.group(2), []).append(assign.group(1))
                continue
            match = re.match(r"^(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)$", statement)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            master, instance, pins_text = match.groups()
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins_text):
                pins[pin] = net_list(connection)
            module.instances[instance] = (master, pins)
    return modules


def index_sinks(module, inputs):
    """Maps each net to the (instance, pin, bit) that read it."""
    for instance, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            if (master, pin) not in inputs:
                continue
            width = len(bits)
            for position, net in enumerate(bits):
                module.sinks.setdefault(net, []).append((instance, pin, width - 1 - position))


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def trace(module, chain, unit_chains):
    """Returns (flops, inversions, fault) for one chain."""
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return flops, inversions, f"loop at net {net}"
        seen.add(net)
        if end in module.aliases.get(net, []) or net == end:
            return flops, inversions, None
        steps = []
        for instance, pin, bit in module.sinks.get(net, []):
            master = module.instances[instance][0]
            pins = module.instances[instance][1]
            if SCAN_FLOP.match(master) and pin == "SI":
                steps.append((pins["QN"][0], 1, 1))
            elif BUFFER.match(master) and pin == "A":
                steps.append((pins["Y"][0], 0, 0))
            elif INVERTER.match(master) and pin == "A":
                steps.append((pins["Y"][0], 0, 1))
            elif master == "stream_unit" and pin == "scan_in" and unit_chains:
                length, inverted = unit_chains[bit]
                outputs = pins["scan_out"]
                steps.append((outputs[len(outputs) - 1 - bit], length, inverted))
        # a functional inverter or buffer on a flop output is not part of the
        # chain unless it leads on to one
        if len(steps) > 1:
            steps = [step for step in steps if step[1] or leads_on(module, step[0], end, 8)]
        if len(steps) != 1:
            kind = "branches" if steps else "stops"
            return flops, inversions, f"chain {chain} {kind} at net {net} after {flops} flops"
        net, length, inverted = steps[0]
        flops += length
        inversions += inverted


def leads_on(module, net, end, depth):
    if net == end or end in module.aliases.get(net, []):
        return True
    for instance, pin, _ in module.sinks.get(net, []):
        master, pins = module.instances[instance]
        if (SCAN_FLOP.match(master) and pin == "SI") or (master == "stream_unit" and pin == "scan_in"):
            return True
        if depth and (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            if leads_on(module, pins["Y"][0], end, depth - 1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", help="netlist of stream_unit, for a top that instantiates it")
    parser.add_argument("--report", required=True,
                        help="the flow's chain line, 'scan: N chains of A, B, ... flops'")
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    unit_chains = None
    unit_inputs = set()
    if options.unit:
        unit = read_netlist(options.unit)["stream_unit"]
        index_sinks(unit, scan_inputs(unit))
        unit_chains = []
        for chain in range(4):
            flops, inversions, fault = trace(unit, chain, None)
            if fault:
                print(f"FAIL  stream_unit {fault}")
                return 1
            unit_chains.append((flops, inversions % 2))
        print(f"stream_unit chains: " + ", ".join(f"{flops} ({'inverted' if inverted else 'true'})"
                                                  for flops, inverted in unit_chains))
        unit_inputs = {("stream_unit", "scan_in")}

    module = read_netlist(options.netlist)[options.top]
    index_sinks(module, scan_inputs(module) | unit_inputs)

    report = re.search(r"(\d+) chains of ([\d, ]+?) (top )?flops", options.report)
    if not report:
        print(f"FAIL  chain report not understood: '{options.report.strip()}'")
        return 1
    expected = [int(value) for value in report.group(2).split(",")]
    unit_total = sum(flops for flops, _ in unit_chains) if unit_chains else 0

    failures = 0
    plusargs = []
    for chain, own in enumerate(expected):
        flops, inversions, fault = trace(module, chain, unit_chains)
        length = own + unit_total
        if fault:
            print(f"FAIL  {fault}")
            failures += 1
            # the simulation still runs on the reported length, and its
            # polarity is then that of the flops alone
            inversions = length
        elif flops != length:
            print(f"FAIL  chain {chain}: traced {flops} flops, the flow reports {length}")
            failures += 1
        else:
            print(f"chain {chain}: {flops} flops, {'inverted' if inversions % 2 else 'true'}")
        plusargs.append(f"+length{chain}={length} +invert{chain}={inversions % 2}")
    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


def scan_inputs(module):
    pairs = set()
    for master, _ in module.instances.values():
        if SCAN_FLOP.match(master):
            pairs.add((master, "SI"))
        elif BUFFER.match(master) or INVERTER.match(master):
            pairs.add((master, "A"))
    return pairs


if __name__ == "__main__":
    sys.exit(main())
