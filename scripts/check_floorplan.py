#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed level against floorplan and scan targets
# ============================================================================
"""Holds a placed DEF and the flow's settings to the floorplan targets."""

import argparse
import os
import re
import sys

PLATFORM_DIR = os.environ.get(
    "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
KIT_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UNIT_UTILIZATION = 54.0
UNIT_UTILIZATION_TOLERANCE = 2.0
UNIT_TOP_LAYER = 5
TOP_TOP_LAYER = 7
CHANNEL_MAX_UM = 12.0
STRIP_UM = (50.0, 75.0)
ASPECT = (1.8, 2.2)
PLL_KEEPOUT_UM = 10.0
PLL_PIN_ACCESS_UM = 0.5
SRAM_MASTER = "fakeram_256x64"
UNIT_MASTER = "stream_unit"
PLL_MASTER = "bba_pll"
EDGE_SLACK_UM = 0.5

# DEF orientation names: N is R0, FN is MY, FS is MX
UNIT_SRAM_ORIENTS = {"N", "FN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
ASYNC_FLOP = re.compile(r"^DFFASR")
CLOCK_GATE = re.compile(r"^ICGx")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*x")
DECIDED_BY_ONE = [(r"^OR\d", 1, 1), (r"^NOR\d", 0, 1), (r"^AND\d", 0, 0), (r"^NAND\d", 1, 0)]
SCAN_ENABLE = "scan_en"
UNIT_CHAINS = 4

# Synchronizer stages by instance name: the first stage of a two-stage
# synchronizer, and both stages of a reset synchronizer
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage1\$")
RESET_SYNC_STAGE = re.compile(r"reset\w*_sync\.stage[12]\$")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        if not ok:
            self.failures += 1


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"] and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def def_statements(path):
    """Yields (section, statement words) for each ';'-ended statement."""
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            for word in line.split():
                if section is None and not words and word in (
                        "COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = word
                    words = [word]
                    continue
                if section and not words and word == "END":
                    words = ["END"]
                    continue
                if words == ["END"]:
                    section = None
                    words = []
                    continue
                words.append(word)
                if word == ";":
                    yield section, words
                    words = []


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = [value / self.units for value in numbers[:4]]
                elif words[:1] == ["ROW"]:
                    self.rows.append(words)
                elif words[:1] == ["COMPONENTS"]:
                    break
        if self.die is None:
            raise ValueError(f"no DIEAREA in {path}")
        for section, words in def_statements(path):
            if section == "COMPONENTS" and words[0] == "-":
                self.read_component(words)
            elif section == "PINS" and words[0] == "-":
                self.read_pin(words)
            elif section == "BLOCKAGES" and words[0] == "-":
                self.read_blockage(words)
            elif section == "NETS" and words[0] == "-":
                self.read_net(words)
            elif section == "SPECIALNETS":
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                        self.special_layers.add(words[index + 1])

    def read_component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units,
                         words[index + 5])
        self.components[name] = {"master": master, "place": place}

    def read_pin(self, words):
        pin = {"name": words[1], "layers": [], "place": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                rect = [float(words[index + position]) / self.units for position in (3, 4, 7, 8)]
                pin["layers"].append((words[index + 1], rect))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        self.pins[pin["name"]] = pin

    def read_blockage(self, words):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        soft = "SOFT" in words or "PARTIAL" in words
        numbers = []
        for index, word in enumerate(words):
            if word == "RECT":
                numbers = [float(words[index + position]) / self.units for position in (2, 3, 6, 7)]
        self.blockages.append({"kind": kind, "layer": layer, "soft": soft, "rect": numbers})

    def read_net(self, words):
        name = words[1]
        terminals = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                terminals.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] == "+":
                break
            else:
                index += 1
        self.nets[name] = terminals

    def pin_box(self, name):
        """Pin rectangle in die coordinates, or None."""
        pin = self.pins[name]
        if pin["place"] is None or not pin["layers"]:
            return None
        x, y = pin["place"]
        layer, rect = pin["layers"][0]
        return layer, [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]


def component_box(design, masters, name):
    component = design.components[name]
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def shrink(rect, margin):
    return [rect[0] + margin, rect[1] + margin, rect[2] - margin, rect[3] - margin]


def routed_segments(path, units):
    """Signal wires and vias of a routed DEF as (net, layer, x0, y0, x1, y1) in microns."""
    for section, words in def_statements(path):
        if section != "NETS" or words[0] != "-":
            continue
        net = words[1]
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer is not None:
                end = words.index(")", index)
                values = words[index + 1:end]
                if last is None or values[0] != "*" or values[1] != "*":
                    x = last[0] if values[0] == "*" else float(values[0]) / units
                    y = last[1] if values[1] == "*" else float(values[1]) / units
                    if last is not None:
                        yield net, layer, last[0], last[1], x, y
                    last = (x, y)
                index = end + 1
                continue
            if word == "RECT" and last is not None:
                end = words.index(")", index + 1)
                dx0, dy0, dx1, dy1 = (float(value) / units for value in words[index + 2:end])
                yield net, layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1
                index = end + 1
                continue
            if re.fullmatch(r"[A-Za-z]\w*", word) and last is not None and word not in ("MASK", "TAPER", "STYLE", "SHAPE", "VIRTUAL"):
                yield net, layer, last[0], last[1], last[0], last[1]
            index += 1


def check_pll_routing(report, routed_path, masters):
    """No signal wire or via below M8 enters the PLL further than its pin access strip."""
    design = Design(routed_path)
    plls = [name for name, component in design.components.items() if component["master"] == PLL_MASTER]
    if len(plls) != 1:
        report.item(False, "pll:routing", f"{len(plls)} {PLL_MASTER} in {routed_path}")
        return
    body = shrink(component_box(design, masters, plls[0]), PLL_PIN_ACCESS_UM)
    intruders = {}
    wires = 0
    for net, layer, x0, y0, x1, y1 in routed_segments(routed_path, design.units):
        wires += 1
        if layer_number(layer) >= 8 or layer_number(layer) == 0:
            continue
        if min(x0, x1) < body[2] and body[0] < max(x0, x1) and min(y0, y1) < body[3] and body[1] < max(y0, y1):
            intruders.setdefault(net, layer)
    report.item(wires > 0 and not intruders, "pll:routing",
                f"{len(intruders)} signal nets on M1-M7 over the PLL beyond its {PLL_PIN_ACCESS_UM} um pin strip, "
                f"of {wires} wires and vias" + (f", first {next(iter(intruders.items()))}" if intruders else ""))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


def setup_layers(setup_file):
    text = open(setup_file).read()
    found = {}
    for variable in ("signal_layers", "clock_layers"):
        match = re.search(rf"^set\s+{variable}\s+(M\d+)-(M\d+)", text, re.M)
        if match:
            found[variable] = (match.group(1), match.group(2))
    return text, found


def core_box(design, masters):
    boxes = []
    for words in design.rows:
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        site_height = 0.27
        boxes.append([x / design.units, y / design.units, (x + count * step) / design.units,
                      y / design.units + site_height])
    for name, component in design.components.items():
        if masters.get(component["master"], {}).get("class", "").startswith("BLOCK") and component["place"]:
            boxes.append(component_box(design, masters, name))
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def on_edge(box, die, edge):
    lx, ly, ux, uy = die
    return {"west": abs(box[0] - lx) <= EDGE_SLACK_UM, "east": abs(box[2] - ux) <= EDGE_SLACK_UM,
            "south": abs(box[1] - ly) <= EDGE_SLACK_UM, "north": abs(box[3] - uy) <= EDGE_SLACK_UM}[edge]


# ----------------------------------------------------------------------------
# Shared checks
# ----------------------------------------------------------------------------

def check_layers(report, design, setup_file, top_layer):
    _, layers = setup_layers(setup_file)
    if "signal_layers" not in layers:
        report.item(False, "layers:setting", f"no signal_layers in {setup_file}")
    else:
        highest = max(layer_number(pair[1]) for pair in layers.values())
        report.item(highest <= top_layer, "layers:setting",
                    f"signal and clock layers up to M{highest}, limit M{top_layer}")
    signal_pins = [pin for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")]
    high = sorted({layer for pin in signal_pins for layer, _ in pin["layers"]
                   if layer_number(layer) > top_layer})
    report.item(not high, "layers:pins",
                f"{len(signal_pins)} signal pins, on layers above M{top_layer}: {high or 'none'}")


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


class Netlist:
    """Drivers and loads of the DEF's nets, by instance pin."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, terminals in design.nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net
                if self.drives(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design.components[instance]["master"]

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.design.pins.get(pin, {}).get("direction") == "INPUT"
        return pin in self.masters.get(self.master(instance), {}).get("outputs", ())

    def forced(self, net, value, depth=0):
        """Whether scan_en at 1 forces the net to the value, through buffers,
        inverters and the gates that one input can decide."""
        source = self.driver.get(net)
        if source is None or depth > 32:
            return False
        instance, pin = source
        if instance == "PIN":
            return pin == SCAN_ENABLE and value == 1
        master = self.master(instance)
        inputs = [self.net_of.get((instance, name)) for name in ("A", "B", "C", "D", "E")]
        inputs = [net for net in inputs if net]
        if PASS_THROUGH.match(master):
            level = 1 - value if master.startswith("INV") else value
            return bool(inputs) and self.forced(inputs[0], level, depth + 1)
        # a gate whose output one input decides: (output, deciding input)
        for pattern, output, deciding in DECIDED_BY_ONE:
            if re.match(pattern, master):
                return value == output and any(self.forced(net, deciding, depth + 1) for net in inputs)
        return False


def next_stages(netlist, net, seen):
    """Scan inputs, unit scan-in pins and scan-out ports reached from a net
    through buffers and inverters."""
    found = []
    for instance, pin in netlist.loads.get(net, []):
        if instance == "PIN":
            if pin.startswith("scan_out"):
                found.append(("PIN", pin))
            continue
        master = netlist.master(instance)
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((instance, "SI"))
        elif master == UNIT_MASTER and pin.startswith("scan_in"):
            found.append((instance, pin))
        elif PASS_THROUGH.match(master) and pin == "A" and instance not in seen:
            seen.add(instance)
            output = netlist.net_of.get((instance, "Y"))
            if output:
                found.extend(next_stages(netlist, output, seen))
    return found


def trace_chain(netlist, port):
    """Follows one chain from its scan-in port. Returns the flops, the unit
    chains passed as (unit, index), the end and any fault."""
    flops, segments, ends_before = [], [], []
    net = netlist.net_of.get(("PIN", port))
    seen = set()
    while net is not None:
        stages = next_stages(netlist, net, seen)
        if len(stages) != 1:
            return flops, segments, ends_before, None, f"{port} after {len(flops)} flops: {len(stages)} next stages"
        instance, pin = stages[0]
        if instance == "PIN":
            ends_before.append(flops[-1] if flops else None)
            return flops, segments, ends_before, pin, None
        if netlist.master(instance) == UNIT_MASTER:
            ends_before.append(flops[-1] if flops else None)
            segments.append((instance, port_index(pin)))
            net = netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")))
            continue
        if instance in flops:
            return flops, segments, ends_before, None, f"{port} loops back at {instance}"
        flops.append(instance)
        net = netlist.net_of.get((instance, "QN"))
    return flops, segments, ends_before, None, f"{port} stops after {len(flops)} flops"


def check_scan(report, design, masters, level):
    components = design.components
    flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    plain = sorted(name for name, component in components.items() if PLAIN_FLOP.match(component["master"]))
    report.item(bool(flops) and not plain, "scan:flops",
                f"{len(flops)} scan flops, {len(plain)} plain flops" + (f" (first {plain[0]})" if plain else ""))
    asynchronous = sorted(name for name, component in components.items()
                          if ASYNC_FLOP.match(component["master"]))
    strays = [name for name in asynchronous if not RESET_SYNC_STAGE.search(name)]
    report.item(not strays, "scan:off_chain",
                f"{len(asynchronous)} asynchronous-reset flops, all reset synchronizer stages" if not strays else
                f"{len(strays)} asynchronous-reset flops outside the reset synchronizers, first {strays[0]}")
    if not flops:
        return
    netlist = Netlist(design, masters)

    # chains, from each scan-in port to the scan-out port of the same index
    scan_in = sorted((name for name in design.pins if re.fullmatch(r"scan_in(\[\d+\])?", name)), key=port_index)
    units = {}
    for name, component in components.items():
        if component["master"] == UNIT_MASTER:
            match = re.search(r"(\d+)", name)
            units[int(match.group(1)) if match else -1] = name
    visits = {}
    faults = []
    counts = []
    early_ends = []
    for port in scan_in:
        chain, segments, ends_before, end, fault = trace_chain(netlist, port)
        for flop in chain:
            visits[flop] = visits.get(flop, 0) + 1
        if fault:
            faults.append(fault)
            continue
        index = port_index(port)
        if end != f"scan_out[{index}]" and not (end == "scan_out" and port == "scan_in"):
            faults.append(f"{port} ends at {end}")
        if level == "bba_tile":
            expected = [(units.get(index), number) for number in range(UNIT_CHAINS)]
            if segments != expected:
                faults.append(f"{port} passes unit chains {segments}, not those of unit {index} in order")
        elif segments:
            faults.append(f"{port} enters a block")
        early_ends += [f"{port} at {flop}" for flop in sorted(set(ends_before))
                       if flop and SYNC_FIRST_STAGE.search(flop)]
        counts.append(len(chain))
    missing = sorted(flops - set(visits))
    twice = sorted(flop for flop, count in visits.items() if count > 1)
    shown = f"{min(counts)} to {max(counts)}" if counts else "no"
    if level == "bba_tile":
        shown = f"{shown} own flops, each followed by its unit's {UNIT_CHAINS} chains"
    else:
        shown = f"{shown} flops"
    report.item(bool(scan_in) and not faults and not missing and not twice, "scan:chains",
                f"{len(scan_in)} chains of {shown}, {len(missing)} flops on none, "
                f"{len(twice)} on two or more" + "".join(f"; {fault}" for fault in faults[:3]) +
                (f"; first on none {missing[0]}" if missing else ""))
    if counts:
        owner = "own " if level == "bba_tile" else ""
        report.item(max(counts) - min(counts) <= max(2, max(counts) // 100), "scan:balance",
                    f"{owner}flops per chain {min(counts)} to {max(counts)}")
    report.item(not early_ends, "scan:synchronizers",
                "no chain ends on a synchronizer's first stage" if not early_ends else
                f"{len(early_ends)} chains end on a synchronizer's first stage: {', '.join(early_ends[:3])}")

    # every scan enable is the scan_en port behind buffers
    bad = sorted(flop for flop in flops if not buffered_only(netlist, netlist.net_of.get((flop, "SE"))))
    report.item(not bad, "scan:enable",
                f"{len(flops) - len(bad)} of {len(flops)} scan enables driven by scan_en through buffers" +
                (f", first not {bad[0]}" if bad else ""))

    # every clock gate opens while scan_en is high
    gates = sorted(name for name, component in components.items() if CLOCK_GATE.match(component["master"]))
    closed = [gate for gate in gates if not netlist.forced(netlist.net_of.get((gate, "SE")), 1)]
    report.item(not closed, "scan:clock_gates",
                f"{len(gates) - len(closed)} of {len(gates)} clock gates held open by scan_en" +
                (f", first not {closed[0]}" if closed else ""))


def buffered_only(netlist, net):
    """Whether the net is scan_en itself behind buffers or pairs of inverters."""
    inverted = False
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return False
        if source == ("PIN", SCAN_ENABLE):
            return not inverted
        if source[0] == "PIN" or not PASS_THROUGH.match(netlist.master(source[0])):
            return False
        inverted ^= netlist.master(source[0]).startswith("INV")
        net = netlist.net_of.get((source[0], "A"))
    return False


# ----------------------------------------------------------------------------
# Streaming unit
# ----------------------------------------------------------------------------

def check_unit(report, design, masters, setup_file):
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            report.item(False, "input:masters", f"no LEF for {component['master']} ({name})")
            return
        if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
            if not any(word in component["master"] for word in ("FILLER", "DECAP")):
                used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core_area
    report.item(abs(utilization - UNIT_UTILIZATION) <= UNIT_UTILIZATION_TOLERANCE, "utilization",
                f"{utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                f"target {UNIT_UTILIZATION:.0f} +- {UNIT_UTILIZATION_TOLERANCE:.0f}")

    text, _ = setup_layers(setup_file)
    match = re.search(r"^set\s+utilization\s+([\d.]+)", text, re.M)
    report.item(bool(match) and abs(float(match.group(1)) * 100 - UNIT_UTILIZATION) < 0.01,
                "utilization:setting", f"flow sizes the core for {match.group(1) if match else 'nothing'}")

    signal = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    off_edge = [name for name in signal if design.pin_box(name) is None or
                not on_edge(design.pin_box(name)[1], design.die, "south")]
    report.item(not off_edge, "pins:edge",
                f"{len(signal) - len(off_edge)} of {len(signal)} signal pins on the south edge" +
                (f", first off it {off_edge[0]}" if off_edge else ""))
    if "clk" in design.pins and design.pin_box("clk"):
        box = design.pin_box("clk")[1]
        middle = (design.die[0] + design.die[2]) / 2
        offset = abs((box[0] + box[2]) / 2 - middle)
        report.item(offset <= 0.05 * (design.die[2] - design.die[0]), "pins:clock",
                    f"clk {offset:.2f} um from the middle of the edge")
    else:
        report.item(False, "pins:clock", "no placed clk pin")

    srams = sorted((name for name, component in design.components.items()
                    if component["master"] == SRAM_MASTER), key=lambda name: design.components[name]["place"][0])
    report.item(len(srams) == 5, "macros:count", f"{len(srams)} {SRAM_MASTER}")
    orients = {name: design.components[name]["place"][2] for name in srams}
    bad = [f"{name} {orient}" for name, orient in orients.items() if orient not in UNIT_SRAM_ORIENTS]
    report.item(not bad, "macros:orientation", f"R0 and MY only; others: {bad or 'none'}")
    boxes = {name: component_box(design, masters, name) for name in srams}
    low_tops = [name for name, box in boxes.items() if core[3] - box[3] > 0.3]
    report.item(not low_tops, "macros:north_edge",
                f"SRAM tops within 0.3 um of the core's north edge; below it: {low_tops or 'none'}")
    # pin edge of each SRAM: west in R0, east in MY
    edges = {name: ("west", boxes[name][0]) if orients[name] == "N" else ("east", boxes[name][2])
             for name in srams if orients[name] in UNIT_SRAM_ORIENTS}
    pairs = 0
    for left, (left_side, left_x) in edges.items():
        for right, (right_side, right_x) in edges.items():
            if left_side == "east" and right_side == "west" and 0 < right_x - left_x <= 3 * CHANNEL_MAX_UM:
                pairs += 1
    report.item(pairs >= 2, "macros:facing_pairs", f"{pairs} SRAM pairs with pin edges facing across a channel")
    check_layers(report, design, setup_file, UNIT_TOP_LAYER)
    check_scan(report, design, masters, "stream_unit")


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def check_top(report, design, masters, setup_file):
    die = design.die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.item(ASPECT[0] <= aspect <= ASPECT[1], "outline:aspect",
                f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f}:1")

    units = {}
    for name, component in design.components.items():
        if component["master"] == UNIT_MASTER:
            match = re.search(r"(\d+)", name)
            units[int(match.group(1)) if match else -1] = name
    report.item(sorted(units) == list(range(8)), "units:count", f"units numbered {sorted(units)}")
    if sorted(units) != list(range(8)):
        return
    boxes = {number: component_box(design, masters, name) for number, name in units.items()}
    orients = {number: design.components[name]["place"][2] for number, name in units.items()}
    wrong = [f"u{number} {orient}" for number, orient in orients.items()
             if orient != ("N" if number < 4 else "FS")]
    report.item(not wrong, "units:orientation", f"0-3 R0 and 4-7 MX; others: {wrong or 'none'}")
    rows_ok = (len({round(boxes[n][1], 3) for n in range(4)}) == 1 and
               len({round(boxes[n][1], 3) for n in range(4, 8)}) == 1 and boxes[0][1] > boxes[4][3])
    report.item(rows_ok, "units:rows", "0-3 in the north row, 4-7 in the south row")
    gaps = []
    for row in (range(4), range(4, 8)):
        ordered = sorted(row, key=lambda n: boxes[n][0])
        report.item(ordered == list(row), f"units:order_{'north' if row[0] == 0 else 'south'}",
                    f"west to east {ordered}")
        gaps += [boxes[b][0] - boxes[a][2] for a, b in zip(ordered, ordered[1:])]
    report.item(max(gaps) <= CHANNEL_MAX_UM + 0.001, "channels",
                f"between units {min(gaps):.3f} to {max(gaps):.3f} um, limit {CHANNEL_MAX_UM}")
    strip = boxes[0][1] - boxes[4][3]
    report.item(STRIP_UM[0] <= strip <= STRIP_UM[1], "strip", f"{strip:.2f} um between the rows")

    plls = [name for name, component in design.components.items() if component["master"] == PLL_MASTER]
    report.item(len(plls) == 1, "pll:count", f"{len(plls)} {PLL_MASTER}")
    if len(plls) == 1:
        pll = component_box(design, masters, plls[0])
        core = core_box(design, masters)
        report.item(abs(pll[0] - core[0]) < 1.0 and abs(pll[1] - core[1]) < 1.0, "pll:corner",
                    f"lower left at {pll[0]:.2f}, {pll[1]:.2f} um, core at {core[0]:.2f}, {core[1]:.2f}")
        keepout = [pll[0] - PLL_KEEPOUT_UM, pll[1] - PLL_KEEPOUT_UM, pll[2] + PLL_KEEPOUT_UM, pll[3] + PLL_KEEPOUT_UM]
        clipped = [max(keepout[0], core[0]), max(keepout[1], core[1]), keepout[2], keepout[3]]
        hard = [b["rect"] for b in design.blockages if b["kind"] == "PLACEMENT" and not b["soft"]]
        report.item(any(covers(rect, clipped) for rect in hard), "pll:keepout_blockage",
                    f"a hard placement blockage over the PLL and {PLL_KEEPOUT_UM:.0f} um round it")
        intruders = [name for name, component in design.components.items()
                     if masters.get(component["master"], {}).get("class", "").startswith("CORE")
                     and component["place"] and overlap(component_box(design, masters, name), keepout)]
        report.item(not intruders, "pll:keepout_cells",
                    f"{len(intruders)} cells within {PLL_KEEPOUT_UM:.0f} um" +
                    (f", first {intruders[0]}" if intruders else ""))
        # The router reaches the PLL's pins from its edges, so the blockage may
        # leave the pin access strip along them free
        body = shrink(pll, PLL_PIN_ACCESS_UM)
        blocked = {b["layer"] for b in design.blockages
                   if b["kind"] == "LAYER" and covers(b["rect"], body)}
        open_layers = [f"M{n}" for n in range(1, 8) if f"M{n}" not in blocked]
        report.item(not open_layers, "pll:routing_blockage",
                    f"routing blockage over the PLL on M1-M7, all but {PLL_PIN_ACCESS_UM} um at its edges; "
                    f"open: {open_layers or 'none'}")
        pll_pins = [layer for pin in design.pins.values() if pin["name"].startswith("VDD_PLL")
                    for layer, _ in pin["layers"]]
        report.item(bool(pll_pins) and all(layer_number(layer) >= 8 for layer in pll_pins), "pll:supply",
                    f"VDD_PLL pins on {sorted(set(pll_pins)) or 'nothing'}")

    column_east = boxes[0][0]
    test_span = (boxes[5][2], boxes[6][0])
    groups = [
        ("pins:west", r"ingress_.*|ref_clk|rst_n|core_clk_out", "west", None),
        ("pins:east", r"egress_.*", "east", None),
        ("pins:north", r"desc_.*|apb_.*", "north", (die[0], column_east)),
        ("pins:south", r"test_.*|scan_.*", "south", test_span),
    ]
    for label, pattern, edge, span in groups:
        names = [name for name in design.pins if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
        faults = []
        for name in names:
            placed = design.pin_box(name)
            if placed is None or not on_edge(placed[1], die, edge):
                faults.append(name)
            elif span and not (span[0] <= placed[1][0] and placed[1][2] <= span[1]):
                faults.append(name)
        where = f" between {span[0]:.1f} and {span[1]:.1f} um" if span else ""
        report.item(bool(names) and not faults, label,
                    f"{len(names) - len(faults)} of {len(names)} on the {edge} edge{where}" +
                    (f", first off it {faults[0]}" if faults else ""))
    check_layers(report, design, setup_file, TOP_TOP_LAYER)
    check_scan(report, design, masters, "bba_tile")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["stream_unit", "bba_tile"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block beyond the kit's")
    parser.add_argument("--setup", help="the level's flow settings; default flow/LEVEL/setup.tcl")
    parser.add_argument("--routed", help="the top's routed DEF, whose wires must keep off the PLL")
    args = parser.parse_args()
    setup_file = args.setup or os.path.join(os.path.dirname(__file__), "..", "flow", args.level, "setup.tcl")

    report = Report()
    try:
        masters = read_lef_masters([os.path.join(PLATFORM_DIR, lef) for lef in KIT_LEFS] + args.lef)
        design = Design(args.def_file)
        open(setup_file).close()
    except (OSError, ValueError, IndexError) as fault:
        report.item(False, "input", str(fault))
        return 1
    if args.level == "stream_unit":
        check_unit(report, design, masters, setup_file)
    else:
        check_top(report, design, masters, setup_file)
        if args.routed:
            try:
                check_pll_routing(report, args.routed, masters)
            except (OSError, ValueError, IndexError) as fault:
                report.item(False, "pll:routing", str(fault))
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
