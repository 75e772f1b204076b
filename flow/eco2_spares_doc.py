#!/usr/bin/env python3
"""Spare map of ECO 2's final DEF, written as doc/spares.rst."""

import argparse
import collections
import csv
import io
import math
import os
import re
import subprocess
import sys
import textwrap

SPARE = re.compile(r"^eco2_spare(\d+)_(\w+)$")
# The import names every cell that it adds eco2_*, the revision tie cells of the new netlist included
REVISION = re.compile(r"^(?:eco2_)?u_core\.u_regs\.u_revision(\d)\.g_(one|zero)\.u_cell$")
REVISION_OTHER = "eco2_revision{}_other"
TIE_FANOUT = 8
ROLE_ORDER = ["inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "mux", "xor", "buf", "split", "flop",
              "gate", "delay0", "delay1", "diode0", "diode1", "tie0", "tie1", "tie2", "tie3", "tie4"]

# Reset roots of clk_rst: the test bypass muxes, and the rst_n pad itself
RESET_ROOTS = {
    "u_core.u_clk_rst.u_rst_core.u_bypass.u_cell": "rst_core_n",
    "u_core.u_clk_rst.u_rst_cnv_dac.u_bypass.u_cell": "rst_cnv_n",
    "u_core.u_clk_rst.u_rst_cnv_adc.u_bypass.u_cell": "rst_cnv_adc_n",
    "u_core.u_clk_rst.u_rst_cnv_core.u_bypass.u_cell": "rst_cnv_core_n",
    "u_core.u_clk_rst.u_rst_spi_mux.u_cell": "rst_spi_n",
}
RESET_PORT = "rst_n"
SYNCHRONIZER_STAGE = re.compile(r"^u_core\.u_clk_rst\.u_rst_\w+\.stage\d")
SCAN_ENABLE_PORT = "scan_en"

CLOCK_ORDER = ["clk_core", "clk_group0", "clk_group1", "clk_group2", "clk_group3", "clk_cnv", "spi_sclk"]
RESET_ORDER = ["rst_core_n", "rst_cnv_n", "rst_cnv_adc_n", "rst_cnv_core_n", "rst_spi_n", "rst_n"]

UNITS = [
    ("correlation lane", "u_core.u_corr_engine.g_lane\\[0\\]."),
    ("register file", "u_core.u_regs."),
    ("SPI logic", "u_core.u_spi_slave."),
    ("ADC strip (ADC side of the converter interface)", "u_core.u_cnv_if.u_adc_side."),
    ("DAC strip (DAC side of the converter interface)", "u_core.u_cnv_if.u_dac_side."),
]
CAPTURE_MACRO = re.compile(r"^u_core\.u_capture_store\.u_cap_ram(\d)\.u_macro$")


class Fail(Exception):
    pass


# Kit views

def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        macro_blocks = re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S)
        for name, body in macro_blocks:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            pin_blocks = re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S)
            for pin, pin_body in pin_blocks:
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", rects)
            if size and kind:
                macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                "class": kind.group(1).split(), "pins": pins}
    return macros


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1]["attrs"][token] = value
            position += 3
            while position < len(tokens) and tokens[position] != ";" and tokens[position] not in "{}":
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            end = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            elif position < len(tokens) and tokens[position] == ";":
                pass
            else:
                continue
            position += 1
            continue
        position += 1
    return root


def read_liberty(path):
    with open(path) as handle:
        root = liberty_groups(handle.read())
    library = next((g for g in root["groups"] if g["type"] == "library"), None)
    if library is None:
        raise Fail(f"no library group in {path}")
    cells = {}
    for cell in library["groups"]:
        if cell["type"] != "cell":
            continue
        pins = {}
        for pin in cell["groups"]:
            if pin["type"] == "pin":
                for name in pin["args"]:
                    pins[name] = pin["attrs"]
        clocks, resets = set(), set()
        for storage in cell["groups"]:
            if storage["type"] in ("ff", "latch"):
                clocks |= expression_pins(storage["attrs"].get("clocked_on", ""))
                clocks |= expression_pins(storage["attrs"].get("enable", ""))
                resets |= expression_pins(storage["attrs"].get("clear", ""))
                resets |= expression_pins(storage["attrs"].get("preset", ""))
        gate = "clock_gating_integrated_cell" in cell["attrs"]
        cells[cell["args"][0]] = {
            "pins": pins,
            "register": bool(clocks) and not gate,
            "clock_pins": clocks,
            "reset_pins": resets,
            "scan_enable_pins": {p for p, a in pins.items() if a.get("nextstate_type") == "scan_enable"},
            "gate_clock": next((p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true"), None)
            if gate else None,
        }
    if not cells:
        raise Fail(f"no cells in {path}")
    return cells


def expression_pins(text):
    return set(re.findall(r"[A-Za-z_]\w*", text))


# Boolean functions of the Liberty, evaluated with some inputs known
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()&*|+^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        if peek() == "!":
            take()
            return not unary()
        token = take()
        if token == "(":
            value = alternative()
            if take() != ")":
                raise Fail(f"unbalanced function {function}")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            right = unary()
            value = value and right
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def alternative():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            right = exclusive()
            value = value or right
        return value

    result = alternative()
    if position != len(tokens):
        raise Fail(f"cannot read function {function}")
    return result


# Constraints, read by tclsh with the timing commands stubbed out
SDC_READER = r"""
proc positional {words} {
    set out {}
    foreach word $words {
        if {![string match -* $word]} { lappend out $word }
    }
    return $out
}
proc objects {kind words} {
    set out {}
    foreach word [positional $words] {
        foreach name $word { lappend out $kind:$name }
    }
    return $out
}
proc get_ports {args} { return [objects port $args] }
proc get_pins {args} { return [objects pin $args] }
proc get_clocks {args} { return [objects clock $args] }
proc clock_definition {words} {
    set name {}
    set target {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -name { set name [lindex $words [incr i]] }
            -period - -waveform - -source - -master_clock - -divide_by - -multiply_by - -edges -
            -edge_shift - -duty_cycle - -comment { incr i }
            -add - -invert - -combinational {}
            default { set target $word }
        }
    }
    foreach object $target { puts "clock\t$name\t$object" }
}
proc create_clock {args} { clock_definition $args }
proc create_generated_clock {args} { clock_definition $args }
proc set_case_analysis {value objects} {
    foreach object $objects { puts "case\t$value\t$object" }
}
proc unknown {args} { return {} }
source [lindex $argv 0]
"""


def read_sdc(path):
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=SDC_READER, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Fail(f"tclsh cannot read {path}: {error}")
    if result.returncode != 0:
        raise Fail(f"tclsh cannot read {path}: {result.stderr.strip()}")
    sources, cases = {}, {}
    for line in result.stdout.splitlines():
        words = line.split("\t")
        if words[0] == "clock":
            kind, _, name = words[2].partition(":")
            if kind == "port":
                sources[("PIN", name)] = words[1]
            elif kind == "pin":
                inst, _, pin = name.rpartition("/")
                sources[(inst, pin)] = words[1]
            else:
                raise Fail(f"{path}: clock {words[1]} is defined on {words[2]}")
        elif words[0] == "case":
            kind, _, name = words[2].partition(":")
            if kind != "port" or words[1] not in ("0", "1"):
                raise Fail(f"{path}: case analysis {words[1]} on {words[2]} is not read")
            cases[name] = words[1] == "1"
    missing = [clock for clock in CLOCK_ORDER if clock not in sources.values()]
    if missing:
        raise Fail(f"{path} defines no clock {', '.join(missing)}")
    return sources, cases


# Design
class Design:
    def __init__(self, path, lef, liberty):
        self.path = path
        self.lef = lef
        self.liberty = liberty
        self.cells = {}
        self.nets = {}
        self.ports = {}
        self.rows = []
        self.blockages = []
        self.read(path)
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net
        self.drivers = {}

    def read(self, path):
        section = None
        current = None
        collecting = False
        units = None
        try:
            handle = open(path)
        except OSError as error:
            raise Fail(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    words = text.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        units = float(words[3])
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                    elif words[0] in ("COMPONENTS", "NETS", "PINS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS" and text.startswith("- "):
                    words = text.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if place is None:
                        raise Fail(f"{path}: component {words[1]} has no placement")
                    self.cells[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
                elif section == "PINS":
                    if text.startswith("- "):
                        current = text.split()[1]
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    if direction and current is not None:
                        self.ports[current] = direction.group(1)
                elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    self.blockages.append(tuple(numbers[-4:]))
                elif section == "NETS":
                    if text.startswith("- "):
                        current = text.split()[1]
                        self.nets[current] = []
                        rest = text[2 + len(current):]
                        collecting = True
                    elif collecting:
                        rest = text
                    else:
                        continue
                    cut = len(rest)
                    for stop in ("+", ";"):
                        index = rest.find(stop)
                        if index >= 0:
                            cut = min(cut, index)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest[:cut]):
                        self.nets[current].append((inst, pin))
                    if cut < len(rest):
                        collecting = False
        if units is None or not self.rows or not self.cells or not self.nets:
            raise Fail(f"{path} has no units, rows, components or nets")
        self.units = units
        for name, (master, *_rest) in self.cells.items():
            if master not in self.lef:
                raise Fail(f"{path}: cell {name} is a {master}, which no LEF of the kit holds")
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if pin not in self.ports:
                        raise Fail(f"{path}: port {pin} has no direction")
                elif inst not in self.cells:
                    raise Fail(f"{path}: net {net} connects {inst}, which is no component")
                elif pin not in self.lef[self.cells[inst][0]]["pins"]:
                    raise Fail(f"{path}: net {net} connects {inst}/{pin}, a pin that {self.cells[inst][0]} lacks")

    def um(self, value):
        return value / self.units

    def core(self):
        x0 = min(r[0] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        x1 = max(r[0] + r[2] * r[3] for r in self.rows)
        rows_y = sorted({r[1] for r in self.rows})
        pitch = min((b - a for a, b in zip(rows_y, rows_y[1:])), default=0)
        y1 = rows_y[-1] + pitch
        return tuple(self.um(v) for v in (x0, y0, x1, y1))

    def size(self, name):
        master, _x, _y, orient = self.cells[name]
        macro = self.lef[master]
        if orient in ("E", "W", "FE", "FW"):
            return macro["height"], macro["width"]
        return macro["width"], macro["height"]

    def box(self, name):
        _master, x, y, _orient = self.cells[name]
        width, height = self.size(name)
        return self.um(x), self.um(y), self.um(x) + width, self.um(y) + height

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def master(self, name):
        return self.cells[name][0]

    def area(self, name):
        macro = self.lef[self.master(name)]
        return macro["width"] * macro["height"]

    def signal_inputs(self, master):
        return [pin for pin, (direction, use, _rects) in self.lef[master]["pins"].items()
                if use == "SIGNAL" and direction != "OUTPUT"]

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        master = self.master(inst)
        cell = self.liberty.get(master)
        if cell is not None and pin in cell["pins"]:
            return cell["pins"][pin].get("direction") == "output"
        lef_pin = self.lef[master]["pins"].get(pin)
        return lef_pin is not None and lef_pin[0] == "OUTPUT"

    def driver(self, net):
        if net not in self.drivers:
            found = [c for c in self.nets.get(net, []) if self.is_output(*c)]
            if len(found) > 1:
                raise Fail(f"net {net} has {len(found)} drivers")
            self.drivers[net] = found[0] if found else None
        return self.drivers[net]

    def loads(self, net):
        return [c for c in self.nets[net] if c[0] != "PIN" and not self.is_output(*c)
                and self.master(c[0]) != "sg13g2_antennanp"]

    def is_fill(self, master):
        macro = self.lef[master]
        return "SPACER" in macro["class"] or re.match(r"^sg13g2_(fill|decap)_", master) is not None

    def is_pad(self, master):
        return self.lef[master]["class"][0] == "PAD"


# Tracing
class Tracer:
    def __init__(self, design, clock_sources, cases):
        self.design = design
        self.clock_sources = clock_sources
        self.cases = cases
        self.constants = {}

    def pad_source(self, inst):
        for pin, (_direction, use, _rects) in self.design.lef[self.design.master(inst)]["pins"].items():
            if use == "SIGNAL" and not self.design.is_output(inst, pin):
                net = self.design.pin_net.get((inst, pin))
                if net is not None and any(c[0] == "PIN" for c in self.design.nets[net]):
                    return net
        return None

    def constant(self, net, with_cases, depth=0):
        key = (net, with_cases)
        if key in self.constants:
            return self.constants[key]
        self.constants[key] = None
        value = None
        driver = self.design.driver(net)
        if driver is not None and depth < 200:
            inst, pin = driver
            if inst == "PIN":
                value = self.cases.get(pin) if with_cases else None
            elif self.design.is_pad(self.design.master(inst)):
                source = self.pad_source(inst)
                value = self.constant(source, with_cases, depth + 1) if source else None
            else:
                cell = self.design.liberty.get(self.design.master(inst))
                function = cell["pins"].get(pin, {}).get("function") if cell else None
                if function:
                    known = {}
                    for name in expression_pins(function):
                        input_net = self.design.pin_net.get((inst, name))
                        known[name] = self.constant(input_net, with_cases, depth + 1) if input_net else None
                    value = settled(function, known)
        self.constants[key] = value
        return value

    def passing_input(self, inst, pin):
        """The one input that still steers pin once the constant inputs are set, or None."""
        cell = self.design.liberty.get(self.design.master(inst))
        if cell is None:
            return None
        if cell["gate_clock"] is not None:
            return cell["gate_clock"]
        function = cell["pins"].get(pin, {}).get("function")
        if not function:
            return None
        known = {}
        for name in sorted(expression_pins(function)):
            net = self.design.pin_net.get((inst, name))
            known[name] = self.constant(net, True) if net else None
        free = [name for name, value in known.items() if value is None]
        if len(free) > 6:
            return None
        relevant = [name for name in free if depends(function, known, name)]
        return relevant[0] if len(relevant) == 1 else None

    def clock_root(self, net):
        path = []
        for _step in range(200):
            driver = self.design.driver(net)
            if driver is None:
                raise Fail(f"clock leaf trace stops at net {net}, which has no driver (path {trail(path)})")
            if (plain(driver[0]), driver[1]) in self.clock_sources:
                return self.clock_sources[(plain(driver[0]), driver[1])], path
            inst, pin = driver
            if inst == "PIN":
                raise Fail(f"clock leaf trace reaches port {pin}, where the constraints define no clock "
                           f"(path {trail(path)})")
            path.append(inst)
            if self.design.is_pad(self.design.master(inst)):
                source = self.pad_source(inst)
                if source is None:
                    raise Fail(f"clock leaf trace stops at pad {inst}, which no port drives")
                net = source
                continue
            passing = self.passing_input(inst, pin)
            if passing is None:
                raise Fail(f"clock leaf trace stops at {inst} ({self.design.master(inst)}), which is no "
                           f"buffer, inverter, clock gate or mux with a constant select, and where the "
                           f"constraints define no clock (path {trail(path)})")
            net = self.design.pin_net.get((inst, passing))
            if net is None:
                raise Fail(f"clock leaf trace stops at the open pin {inst}/{passing}")
        raise Fail(f"clock leaf trace does not end within 200 cells (path {trail(path[:10])} ...)")

    def buffered_source(self, net):
        """First driver behind buffers and inverters: (instance or PIN, pin) and the cells passed."""
        path = []
        for _step in range(200):
            driver = self.design.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, path
            inst, pin = driver
            cell = self.design.liberty.get(self.design.master(inst))
            function = cell["pins"].get(pin, {}).get("function") if cell else None
            inputs = sorted(expression_pins(function)) if function else []
            if plain(inst) in RESET_ROOTS or len(inputs) != 1:
                return driver, path
            path.append(inst)
            net = self.design.pin_net.get((inst, inputs[0]))
            if net is None:
                return driver, path
        raise Fail(f"net trace does not end within 200 cells (path {trail(path[:10])} ...)")


def plain(name):
    return name.replace("\\", "")


def depends(function, known, name):
    others = [other for other, value in known.items() if value is None and other != name]
    for bits in range(1 << len(others)):
        values = dict(known)
        for index, other in enumerate(others):
            values[other] = bool(bits >> index & 1)
        if evaluate(function, {**values, name: False}) != evaluate(function, {**values, name: True}):
            return True
    return False


def settled(function, known):
    free = [name for name, value in known.items() if value is None]
    if len(free) > 6:
        return None
    results = set()
    for bits in range(1 << len(free)):
        values = dict(known)
        for index, name in enumerate(free):
            values[name] = bool(bits >> index & 1)
        results.add(evaluate(function, values))
        if len(results) > 1:
            return None
    return results.pop()


def trail(path):
    return " < ".join(path) if path else "none"


# Measures
def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def nearest(point, places):
    return min((manhattan(point, place), group) for group, place in places.items())


def um(value):
    return f"{value:,.1f}"


def literal(name):
    return f"``{name}``"


# Groups
def spare_groups(design):
    groups = collections.defaultdict(dict)
    for name in design.cells:
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    if not groups:
        raise Fail(f"{design.path} holds no spare cell (eco2_spare*)")
    return dict(sorted(groups.items()))


def group_ties(design, group, cells):
    tie_nets = {}
    for role, name in cells.items():
        if not re.match(r"^tie\d+$", role):
            continue
        if design.master(name) != "sg13g2_tielo":
            raise Fail(f"spare tie cell {name} is a {design.master(name)}, not sg13g2_tielo")
        net = design.pin_net.get((name, "L_LO"))
        if net is None:
            raise Fail(f"spare tie cell {name} drives no net")
        tie_nets[net] = role
    widest = max(len(design.loads(net)) for net in tie_nets) if tie_nets else 0
    if widest > TIE_FANOUT:
        raise Fail(f"a tie net of spare group {group} drives {widest} inputs, more than {TIE_FANOUT}")

    # Inputs of the group
    # A diode loads nothing, so an open diode pin is reported rather than refused.
    diodes = set()
    for role, name in cells.items():
        master = design.master(name)
        if master == "sg13g2_tielo" and role.startswith("tie"):
            continue
        for pin in design.signal_inputs(master):
            net = design.pin_net.get((name, pin))
            if master == "sg13g2_antennanp" and net is None:
                diodes.add("open")
            elif net in tie_nets:
                if master == "sg13g2_antennanp":
                    diodes.add(f"on {tie_nets[net]}")
            else:
                raise Fail(f"spare input {name}/{pin} is not held by a tie cell of its group")
    return len(tie_nets), widest, ", ".join(sorted(diodes)) or "none"


# Leaves
def leaf_sets(design, tracer):
    clock_leaves = collections.defaultdict(list)
    scan_leaves = []
    reset_leaves = collections.defaultdict(list)
    tied = collections.Counter()
    skipped = []
    clock_nets, scan_nets, reset_nets = set(), set(), set()
    for name, (master, *_rest) in design.cells.items():
        cell = design.liberty.get(master)
        if cell is None or not cell["register"]:
            continue
        for pins, nets in ((cell["clock_pins"], clock_nets), (cell["scan_enable_pins"], scan_nets),
                           (cell["reset_pins"], reset_nets)):
            for pin in pins:
                net = design.pin_net.get((name, pin))
                if net is None:
                    raise Fail(f"register pin {name}/{pin} is open")
                nets.add(net)

    for net in sorted(clock_nets):
        if tracer.constant(net, False) is not None:
            tied["clock"] += 1
            continue
        root, _path = tracer.clock_root(net)
        clock_leaves[root].append(net)

    for net in sorted(scan_nets):
        if tracer.constant(net, False) is not None:
            tied["scan"] += 1
            continue
        source, _path = tracer.buffered_source(net)
        port = source[1] if source and source[0] == "PIN" else None
        if source and source[0] != "PIN" and design.is_pad(design.master(source[0])):
            pad_net = tracer.pad_source(source[0])
            port = next((c[1] for c in design.nets.get(pad_net, []) if c[0] == "PIN"), None)
        if port != SCAN_ENABLE_PORT:
            raise Fail(f"scan-enable leaf {net} traces to {source}, not to the {SCAN_ENABLE_PORT} pad")
        scan_leaves.append(net)

    for net in sorted(reset_nets):
        if tracer.constant(net, False) is not None:
            tied["reset"] += 1
            continue
        source, path = tracer.buffered_source(net)
        root = None
        if source is not None and plain(source[0]) in RESET_ROOTS:
            root = RESET_ROOTS[plain(source[0])]
        elif source is not None and design.is_pad(design.master(source[0])):
            pad_net = tracer.pad_source(source[0])
            if any(c == ("PIN", RESET_PORT) for c in design.nets.get(pad_net, [])):
                root = RESET_PORT
        if root is None:
            sinks = [inst for inst, _pin in design.loads(net)]
            if sinks and all(SYNCHRONIZER_STAGE.match(inst) for inst in sinks):
                skipped.append(net)
                continue
            raise Fail(f"reset leaf {net} traces to {source}, which is no reset root of clk_rst "
                       f"(path {trail(path)})")
        reset_leaves[root].append(net)

    missing = [root for root in CLOCK_ORDER if root not in clock_leaves]
    if missing:
        raise Fail(f"no clock leaf traces to {', '.join(missing)}")
    if not scan_leaves:
        raise Fail("no scan-enable leaf")
    missing = [root for root in RESET_ORDER if root not in reset_leaves]
    if missing:
        raise Fail(f"no reset leaf traces to {', '.join(missing)}")
    return clock_leaves, scan_leaves, reset_leaves, tied, skipped


def leaf_points(design, net):
    points = []
    for inst, _pin in design.nets[net]:
        if inst != "PIN":
            points.append(design.centre(inst))
    return points


def nearest_leaf(design, place, leaves, points):
    best = None
    for net in leaves:
        distance = min(manhattan(place, point) for point in points[net])
        if best is None or distance < best[0]:
            best = (distance, net)
    distance, net = best
    driver = design.driver(net)
    return {"net": net, "driver": driver[0] if driver else "none", "sinks": len(design.loads(net)),
            "distance": distance}


def leaf_cell(entry):
    return f"{literal(entry['driver'])}, {count(entry['sinks'], 'sink')}, {um(entry['distance'])}"


def count(number, noun, plural=None):
    return f"{number:,} " + (noun if number == 1 else plural or noun + "s")


# Capture-channel mouths
def channel_mouths(design):
    macros = {}
    for name in design.cells:
        match = CAPTURE_MACRO.match(name)
        if match:
            macros[name] = design.box(name)
    if len(macros) != 8:
        raise Fail(f"{len(macros)} capture macros in {design.path}, 8 expected")
    core = design.core()
    blocks = [design.box(n) for n, (m, *_r) in design.cells.items() if design.lef[m]["class"][0] == "BLOCK"]
    keep_outs = [b for b in (tuple(design.um(v) for v in raw) for raw in design.blockages)
                 if not any(overlap(b, block) for block in blocks)]
    obstacles = list(macros.values()) + keep_outs
    mouths = {}
    for name, box in macros.items():
        master, _x, _y, orient = design.cells[name]
        macro = design.lef[master]
        rects = [r for pin, (direction, use, rs) in macro["pins"].items() if use == "SIGNAL" for r in rs]
        if not rects:
            raise Fail(f"the LEF of {master} has no signal pins")
        low = sum(1 for r in rects if r[1] < macro["height"] / 2)
        bottom = low * 2 > len(rects)
        if orient in ("FS", "S"):
            bottom = not bottom
        elif orient not in ("N", "FN"):
            raise Fail(f"capture macro {name} is turned ({orient})")
        if bottom:
            edge = box[1]
            facing = max([o[3] for o in obstacles if o[3] <= edge + 1e-6 and o[0] < box[2] and o[2] > box[0]
                          and o is not box] + [core[1]])
            gap = (facing, edge)
        else:
            edge = box[3]
            facing = min([o[1] for o in obstacles if o[1] >= edge - 1e-6 and o[0] < box[2] and o[2] > box[0]
                          and o is not box] + [core[3]])
            gap = (edge, facing)
        key = (round(gap[0], 2), round(gap[1], 2))
        mouths.setdefault(key, {"x": box[2], "macros": []})
        mouths[key]["x"] = max(mouths[key]["x"], box[2])
        mouths[key]["macros"].append(name)
    return dict(sorted(mouths.items()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_label(name):
    return "cap_ram" + CAPTURE_MACRO.match(name).group(1)


# Document
def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def csv_table(header, rows, widths=None):
    lines = [".. csv-table::", "   :header: " + csv_line(header)]
    if widths:
        lines.append("   :widths: " + ", ".join(str(w) for w in widths))
    lines.append("")
    lines += ["   " + csv_line(row) for row in rows]
    return lines + [""]


def csv_line(values):
    buffer = io.StringIO()
    csv.writer(buffer, lineterminator="").writerow([str(v) for v in values])
    return buffer.getvalue()


def heading(title, mark):
    return [title, mark * len(title), ""]


def role_key(role):
    return (ROLE_ORDER.index(role) if role in ROLE_ORDER else len(ROLE_ORDER), role)


def write(design, sdc_path, out_path, source_name):
    groups = spare_groups(design)
    places, rows, group_area = {}, [], {}
    roles = None
    farthest_cell = 0.0
    for group, cells in groups.items():
        bounds = [design.box(name) for name in cells.values()]
        box = (min(b[0] for b in bounds), min(b[1] for b in bounds), max(b[2] for b in bounds),
               max(b[3] for b in bounds))
        place = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        places[group] = place
        group_area[group] = sum(design.area(name) for name in cells.values())
        farthest_cell = max([farthest_cell] + [manhattan(place, design.centre(n)) for n in cells.values()])
        ties, widest, diodes = group_ties(design, group, cells)
        rows.append((group, place, box, sorted(cells, key=role_key), ties, widest, diodes))
        if roles is None:
            roles = sorted(cells, key=role_key)
    reference = groups[next(iter(groups))]

    sources, cases = read_sdc(sdc_path)
    tracer = Tracer(design, sources, cases)
    clock_leaves, scan_leaves, reset_leaves, tied, skipped = leaf_sets(design, tracer)
    points = {}
    for net in [n for nets in clock_leaves.values() for n in nets] + scan_leaves + \
            [n for nets in reset_leaves.values() for n in nets]:
        points[net] = leaf_points(design, net)

    registers = [name for name, (master, *_rest) in design.cells.items()
                 if design.liberty.get(master, {}).get("register") and not SPARE.match(name)]
    reach = [nearest(design.centre(name), places)[0] for name in registers]

    cell_area = macro_area = spare_area = 0.0
    for name, (master, *_rest) in design.cells.items():
        kind = design.lef[master]["class"][0]
        if kind == "BLOCK":
            macro_area += design.area(name)
        elif kind == "CORE" and not design.is_fill(master):
            cell_area += design.area(name)
            if SPARE.match(name):
                spare_area += design.area(name)
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    added = 100 * spare_area / core_area
    share = 100 * spare_area / cell_area
    areas = " or ".join(f"{a:,.2f} um2" for a in sorted({round(a, 2) for a in group_area.values()}))

    lines = [f".. Generated by flow/eco2_spares_doc.py (make eco2-spares-doc) from {source_name}. "
             "Do not edit.", "", "=" * 13, "PTX spare map", "=" * 13, ""]
    lines += paragraph(
        f"The layout holds {len(groups)} spare groups of {len(reference)} cells, {areas} a group and "
        f"{spare_area:,.1f} um2 in all. That is {share:.2f}% of the {cell_area:,.0f} um2 of standard cells "
        f"(fill left out), and it adds {added:.2f} points to the routed utilization, which is "
        f"{utilization:.2f}% with the spares (standard cells and SRAMs over the core of "
        f"{core[2] - core[0]:,.2f} um square).")
    lines += paragraph(
        f"Each of the {len(registers):,} registers (spare flops left out) has a group within {um(max(reach))} um "
        f"of wire (x plus y), and 99% have one within {um(percentile(reach, 0.99))} um. Distances here are "
        "Manhattan, in um, from a group's place, which is the centre of the box around its cells. The "
        f"farthest spare cell stands {um(farthest_cell)} um from the place of its group.")

    lines += heading("Mix", "-")
    diode_states = collections.Counter(row[6] for row in rows)
    if set(diode_states) == {f"on tie{max(row[4] for row in rows) - 1}"}:
        diode_text = "the diodes hang on the last tie net"
    else:
        diode_text = "the diode pins are " + ", ".join(
            f"{state} in {count(number, 'group')}" for state, number in sorted(diode_states.items()))
    lines += paragraph(
        "Every group holds the same cells, named ``eco2_spare<group>_<role>``. Its tie cells hold every "
        f"logic input of the group low, at most {TIE_FANOUT} inputs each, and {diode_text}. Outputs are open.")
    table = []
    for role in roles:
        master = design.master(reference[role])
        if master == "sg13g2_antennanp":
            held = "none (a diode)"
        elif master == "sg13g2_tielo":
            held = "drives a tie net"
        else:
            held = str(len(design.signal_inputs(master)))
        table.append([literal(role), literal(master), f"{design.lef[master]['width']:.2f}", held])
    lines += csv_table(["Role", "Cell", "Width (um)", "Inputs held low"], table, [14, 30, 12, 20])
    odd = [str(row[0]) for row in rows if row[3] != roles]
    if odd:
        lines += paragraph(f"Groups {', '.join(odd)} differ from this mix, and the group table lists their roles.")

    lines += heading("Groups", "-")
    table = []
    for group, place, box, cells, ties, widest, diodes in rows:
        cell_count = str(len(cells)) if cells == roles else f"{len(cells)}: {' '.join(cells)}"
        table.append([group, f"{um(place[0])}, {um(place[1])}", cell_count,
                      f"({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])})",
                      f"{ties}, at most {widest} inputs", diodes])
    lines += csv_table(["Group", "Place x, y", "Cells", "Box", "Tie nets", "Diodes"], table,
                       [8, 18, 8, 36, 20, 10])

    lines += heading("Clock leaves", "-")
    lines += paragraph(
        "A leaf is a net that drives register clock pins directly. Each leaf is traced from its driver "
        "through buffers, inverters, clock gates and muxes whose select is constant in func mode, up to the "
        "pin or port where the func constraints define its clock. An entry gives the driver of the group's "
        "nearest leaf, the pins that the leaf drives (diodes left out) and the distance to the nearest cell "
        "on it, driver or sink.")
    counts = ", ".join(f"{root} {len(clock_leaves[root])}" for root in CLOCK_ORDER)
    lines += paragraph(f"Leaves by clock: {counts}. The clock pins on {tied['clock']} more nets are held by "
                       "tie cells and belong to no tree.")
    for title, roots in (("Group clocks", CLOCK_ORDER[1:5]), ("Pad clocks", [CLOCK_ORDER[0]] + CLOCK_ORDER[5:])):
        lines += heading(title, "~")
        table = [[group] + [leaf_cell(nearest_leaf(design, places[group], clock_leaves[root], points))
                            for root in roots] for group in groups]
        lines += csv_table(["Group"] + roots, table, [6] + [23] * len(roots))

    lines += heading("Scan-enable and reset leaves", "-")
    lines += paragraph(
        "Scan-enable leaves drive the scan-enable pins of registers and are traced through buffers and "
        f"inverters to the {SCAN_ENABLE_PORT} pad ({count(len(scan_leaves), 'leaf', 'leaves')}). Reset leaves "
        "drive register reset pins and are traced to the bypass mux of their domain in clk_rst, or to the rst_n "
        "pad for the "
        "registers that take rst_n directly. Left out are the nets held by tie cells "
        f"({tied['scan']} on scan-enable pins, {tied['reset']} on reset pins) and {count(len(skipped), 'net')} "
        "that feed only the reset synchronizers' own stages.")
    counts = ", ".join(f"{root} {len(reset_leaves[root])}" for root in RESET_ORDER)
    lines += paragraph(f"Reset leaves by root: {counts}.")
    for title, roots in (("Scan enable and core resets", [SCAN_ENABLE_PORT, "rst_core_n", "rst_n", "rst_spi_n"]),
                         ("Converter resets", ["rst_cnv_n", "rst_cnv_adc_n", "rst_cnv_core_n"])):
        lines += heading(title, "~")
        table = []
        for group in groups:
            row = [group]
            for root in roots:
                leaves = scan_leaves if root == SCAN_ENABLE_PORT else reset_leaves[root]
                row.append(leaf_cell(nearest_leaf(design, places[group], leaves, points)))
            table.append(row)
        lines += csv_table(["Group"] + roots, table, [6] + [23] * len(roots))

    lines += heading("Units", "-")
    lines += paragraph(
        "A unit's cells are those whose instance names begin with its prefix. The nearest group is the one "
        "closest to any of its cells, and the last column gives the distance from the unit's cell that "
        "stands farthest from every group to its nearest group.")
    table = []
    for label, prefix in UNITS:
        centres = [design.centre(name) for name in design.cells if name.startswith(prefix)]
        if not centres:
            raise Fail(f"no cell of the {label} (prefix {prefix})")
        distance, group = min(nearest(point, places) for point in centres)
        worst = max(nearest(point, places)[0] for point in centres)
        table.append([label, literal(prefix), f"{len(centres):,}", f"{group}, {um(distance)}", um(worst)])
    lines += csv_table(["Unit", "Prefix", "Cells", "Nearest group, distance", "Farthest cell to a group"],
                       table, [26, 34, 8, 16, 16])

    lines += heading("Capture-channel mouths", "~")
    lines += paragraph(
        "A mouth is the east end of the gap that the pin edge of a capture macro faces, taken at the middle of "
        "the gap, which ends at the next capture macro, the keep-out or the core edge.")
    table = []
    for (low, high), mouth in channel_mouths(design).items():
        point = (mouth["x"], (low + high) / 2)
        distance, group = nearest(point, places)
        table.append([f"{um(point[0])}, {um(point[1])}", um(high - low),
                      " ".join(macro_label(m) for m in sorted(mouth["macros"])), f"{group}, {um(distance)}"])
    lines += csv_table(["Mouth x, y", "Gap (um)", "Pins of", "Nearest group, distance"], table, [20, 12, 30, 20])

    lines += heading("Revision tie pairs", "-")
    identifier, table = revision_pairs(design)
    lines += paragraph(f"The eight tie cells of the revision field read ID = 0x{identifier:02X}. Beside each "
                       "stands a tie cell of the other value without a load.")
    lines += csv_table(["Bit", "Value", "Tie cell", "Loads", "Other cell", "Apart (um)"], table,
                       [6, 6, 40, 6, 30, 10])

    summary = (f"{len(groups)} groups, {spare_area:.1f} um2, {share:.2f}% of the standard-cell area, "
               f"+{added:.2f} points of utilization ({utilization:.2f}%), register reach max {max(reach):.1f} um, "
               f"99th percentile {percentile(reach, 0.99):.1f} um, ID 0x{identifier:02X}")
    temporary = out_path + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(temporary, out_path)
    return summary


def revision_pairs(design):
    table = []
    identifier = 0
    for name in sorted(design.cells, key=lambda n: -int(REVISION.match(n).group(1)) if REVISION.match(n) else 0):
        match = REVISION.match(name)
        if not match:
            continue
        bit = int(match.group(1))
        value = match.group(2) == "one"
        identifier |= value << bit
        other = REVISION_OTHER.format(bit)
        if other not in design.cells:
            raise Fail(f"revision bit {bit} has no {other}")
        expected = "sg13g2_tielo" if value else "sg13g2_tiehi"
        if design.master(other) != expected:
            raise Fail(f"{other} is a {design.master(other)}, not {expected}")
        loads = []
        for inst in (name, other):
            net = next((design.pin_net[(inst, pin)] for pin in ("L_HI", "L_LO") if (inst, pin) in design.pin_net),
                       None)
            loads.append(len(design.loads(net)) if net else 0)
        if loads[1]:
            raise Fail(f"{other} drives {loads[1]} inputs, and it must have no load")
        table.append([bit, int(value), f"{literal(name)} ({design.master(name)})", loads[0],
                      f"{literal(other)} ({design.master(other)})",
                      um(manhattan(design.centre(name), design.centre(other)))])
    if len(table) != 8:
        raise Fail(f"{len(table)} revision tie cells, 8 expected")
    return identifier, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("sdc_file")
    parser.add_argument("output")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    try:
        if not os.path.isdir(kit):
            raise Fail(f"no kit at {kit} (PDK_ROOT)")
        lef = read_lef([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")]
                       + [os.path.join(kit, "sg13g2_sram", "lef", f"{ram}.lef")
                          for ram in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")])
        liberty = read_liberty(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
        design = Design(args.def_file, lef, liberty)
        summary = write(design, args.sdc_file, args.output, args.def_file)
    except (Fail, OSError) as error:
        print(f"eco2_spares_doc: FAIL {error}")
        return 2
    print(f"eco2_spares_doc: wrote {args.output}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
