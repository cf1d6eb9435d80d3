#!/usr/bin/env python3
# ============================================================================
# liberty_models.py  Simulation models of netlist cells from Liberty
# ============================================================================
"""Writes a Verilog model of every cell that the netlists use, from the
functions, flip-flops, latches and clock-gate types in the Liberty files."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
CELL = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
TOKEN = re.compile(r'\s*(?:(\\\n)|("[^"]*")|([\w.\[\]$]+)|(.))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(2) is not None:
            yield match.group(2)[1:-1]
        elif match.group(3) is not None:
            yield match.group(3)
        elif match.group(4) and not match.group(4).isspace():
            yield match.group(4)


class Stream:
    def __init__(self, words):
        self.words = words
        self.pushed = []

    def __iter__(self):
        return self

    def __next__(self):
        return self.pushed.pop() if self.pushed else next(self.words)

    def push(self, word):
        self.pushed.append(word)


def parse_group(stream, kind, args):
    group = Group(kind, args)
    for word in stream:
        if word == "}":
            return group
        following = next(stream)
        if following == ":":
            # some cells leave out the semicolon after a simple attribute
            group.attrs[word] = next(stream)
            end = next(stream)
            if end != ";":
                stream.push(end)
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item)
            end = next(stream)
            if end == "{":
                group.groups.append(parse_group(stream, word, values))
            elif end != ";":
                raise ValueError(f"unexpected '{end}' after {word}({values})")
        else:
            raise ValueError(f"unexpected '{following}' after {word}")
    raise ValueError(f"group {kind} {args} not closed")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            position = match.end()
            while depth:
                opening = text.find("{", position)
                closing = text.find("}", position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            stream = Stream(tokens(text[match.end():position]))
            cells[name] = parse_group(stream, "cell", [name])
    return cells


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------

def expression(text):
    """Liberty Boolean function to a Verilog expression."""
    parts = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']|\S", text)
    result = []
    previous_ends_operand = False
    for part in parts:
        starts_operand = part in ("(", "!") or re.match(r"[\w]", part)
        if previous_ends_operand and starts_operand:
            result.append("&")
        if part == "'":
            raise ValueError(f"postfix complement in '{text}' is not handled")
        if part == "!":
            result.append("~")
        elif part == "*":
            result.append("&")
        elif part == "+":
            result.append("|")
        elif part in ("0", "1"):
            result.append(f"1'b{part}")
        elif part in ("&", "|", "^", "(", ")") or re.match(r"[A-Za-z_]", part):
            result.append(part)
        else:
            raise ValueError(f"unexpected '{part}' in '{text}'")
        previous_ends_operand = part == ")" or bool(re.match(r"[\w]", part))
    return " ".join(result)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def model(cell):
    name = cell.args[0]
    pins = cell.children("pin")
    inputs = [pin.args[0] for pin in pins if pin.attrs.get("direction") == "input"]
    outputs = [pin.args[0] for pin in pins if pin.attrs.get("direction") == "output"]
    if not outputs:
        raise ValueError(f"{name}: no output pin read from the Liberty")
    lines = [f"module {name} (" + ", ".join(inputs + outputs) + ");"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    for storage in cell.children("ff"):
        state, complement = storage.args
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  wire clocked = {expression(storage.attrs['clocked_on'])};")
        events = ["posedge clocked"]
        body = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in storage.attrs:
                lines.append(f"  wire {kind} = {expression(storage.attrs[kind])};")
                events.append(f"posedge {kind}")
                body.append((kind, value))
        lines.append(f"  always @({' or '.join(events)})")
        condition = "if"
        if len(body) == 2:
            both = {"L": "1'b0", "H": "1'b1"}.get(storage.attrs.get("clear_preset_var1"), "1'bx")
            lines.append(f"    if (clear && preset) {state} <= {both};")
            condition = "else if"
        for kind, value in body:
            lines.append(f"    {condition} ({kind}) {state} <= {value};")
            condition = "else if"
        final = "    else " if body else "    "
        lines.append(f"{final}{state} <= {expression(storage.attrs['next_state'])};")

    for storage in cell.children("latch"):
        state, complement = storage.args
        if "clear" in storage.attrs or "preset" in storage.attrs:
            raise ValueError(f"{name}: latch with clear or preset is not handled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @*")
        lines.append(f"    if ({expression(storage.attrs['enable'])}) "
                     f"{state} = {expression(storage.attrs['data_in'])};")

    # Integrated clock gates are modelled from their Liberty type rather than
    # their state table: the latch is open while the clock is low.
    gate_type = cell.attrs.get("clock_gating_integrated_cell")
    if gate_type:
        if gate_type not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ValueError(f"{name}: clock gate type {gate_type} is not handled")
        clock = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_clock_pin") == "true"]
        enable = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_enable_pin") == "true"]
        test = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_test_pin") == "true"]
        internal = [pin.args[0] for pin in pins if pin.attrs.get("direction") == "internal"]
        if len(clock) != 1 or len(enable) != 1 or len(internal) != 1 or len(test) > 1:
            raise ValueError(f"{name}: clock gate pins not understood")
        lines.append(f"  reg {internal[0]};")
        lines.append(f"  always @*")
        lines.append(f"    if (!{clock[0]}) {internal[0]} = {' | '.join(enable + test)};")
    elif cell.children("statetable"):
        raise ValueError(f"{name}: state table outside a clock gate is not handled")

    for pin in pins:
        if pin.attrs.get("direction") != "output":
            continue
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Netlist cells
# ----------------------------------------------------------------------------

def used_cells(paths):
    used = {}
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append(handle.read())
    defined = {name for text in texts for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)}
    for text in texts:
        for match in INSTANCE.finditer(text):
            master = match.group(1)
            if master in KEYWORDS or master in defined:
                continue
            after = text[match.end():match.end() + 2].strip()
            used.setdefault(master, True)
            if not after.startswith(")"):
                used[master] = False
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[],
                        help="cells that have a model of their own")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    used = used_cells(options.netlist)
    wanted = {name for name in used if name not in options.skip}
    cells = read_cells(options.lib, wanted)
    text = ["// Generated by scripts/liberty_models.py from the kit's Liberty; not committed",
            "`timescale 1ns/1ps"]
    missing = []
    for name in sorted(wanted):
        if name in cells:
            text.append(model(cells[name]))
        elif used[name] and name not in cells:
            # physical-only cells such as taps have no Liberty and no pins
            text.append(f"module {name} ();\nendmodule")
        else:
            missing.append(name)
    if missing:
        print(f"no Liberty for connected cells: {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(options.output, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    print(f"{len(wanted)} cell models, {sum(1 for name in wanted if name not in cells)} without pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
