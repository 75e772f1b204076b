"""Flat gate-level netlists of the synthesis and layout tools, as the ECO scripts read and edit them."""

import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


def plain(name):
    """Name without the Verilog escape."""
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def split_bits(text):
    """Nets of a connection, most significant first for a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        return [plain(part.strip()) for part in text[1:-1].split(",")]
    return [plain(text)] if text else []


class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins  # pin or pin[bit] -> net


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = re.sub(r"/\*.*?\*/", "", statement, flags=re.S).strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = plain(name.strip())
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                bits = split_bits(net)
                if net.strip().startswith("{"):
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
                elif bits:
                    pins[pin] = bits[0]
            self.cells[plain(name)] = Cell(plain(name), master, pins)

    def index(self, library):
        """Driver and loads of every net, by the pin directions of the library."""
        self.driver = {}
        self.loads = {}
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                direction = library.direction(cell.master, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))


class Library:
    """Pin directions and cell classes from the LEF files."""

    def __init__(self, lef_files):
        self.pins = {}
        self.classes = {}
        for path in lef_files:
            macro = pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None:
                    self.classes[macro] = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    self.pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def direction(self, master, pin):
        base = pin.split("[")[0]
        pins = self.pins.get(master)
        if pins is None:
            raise KeyError(f"no LEF view of {master}")
        if pin in pins:
            return pins[pin]
        for name, direction in pins.items():
            if name.split("[")[0] == base:
                return direction
        raise KeyError(f"{master} has no pin {pin}")

    def cell_class(self, master):
        return self.classes.get(master, "")


def kit_lefs(pdk_root):
    kit = f"{pdk_root}/ihp-sg13g2/libs.ref"
    return [
        f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
        f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    ]


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


# Comparison copies
# Registers that only the new netlist has get a placeholder of the same name in the old one, and
# every point already known to differ is tied low in both, so that the rest can be proved equal.
POINT_PINS = {"data": "D", "clock": "CLK", "clear or preset": "RESET_B"}


def point_pin(point):
    cell, kind = point.rsplit(":", 1)
    return cell, POINT_PINS.get(kind, kind)


def rewrite(path, output, ties, extra=""):
    """Copy of a netlist with the given (cell, pin) connections tied low and extra lines at the end."""
    text = open(path).read()
    head = text.index(";", text.index("module")) + 1
    tail = text.rindex("endmodule")
    statements = text[head:tail].split(";")
    by_cell = {}
    for cell, pin in ties:
        by_cell.setdefault(cell, set()).add(pin)
    for number, statement in enumerate(statements):
        match = STATEMENT.match(re.sub(r"/\*.*?\*/", "", statement, flags=re.S))
        if not match or plain(match.group(2)) not in by_cell:
            continue
        for pin in by_cell[plain(match.group(2))]:
            statement, count = re.subn(r"\.%s\s*\(\s*(\\\S+|[^()\s]*)\s*\)" % re.escape(pin),
                                       f".{pin}(1'b0)", statement)
            if count != 1:
                raise ValueError(f"{path}: {match.group(2)} has no pin {pin}")
        statements[number] = statement
    with open(output, "w") as out:
        out.write(text[:head] + ";".join(statements) + extra + text[tail:])


def comparison_copies(old_path, new_path, points_path, golden_out, candidate_out, added_out):
    old = Netlist(old_path)
    new = Netlist(new_path)
    ties = set()
    for line in open(points_path):
        if line.strip():
            ties.add(point_pin(line.strip()))
    placeholders = []
    for name, cell in sorted(new.cells.items()):
        if is_register(cell.master) and name not in old.cells:
            placeholders.append(cell)
            ties.update((name, pin) for pin in ("D", "CLK", "RESET_B"))
    missing = [name for name, cell in old.cells.items() if is_register(cell.master) and name not in new.cells]
    if missing:
        raise ValueError(f"registers of the old netlist missing from the new one: {missing[:5]}")
    extra = ""
    for number, cell in enumerate(placeholders):
        extra += (f"\n  wire eco1_placeholder_q{number};\n  {cell.master} {escaped(cell.name)} (\n"
                  f"    .Q(eco1_placeholder_q{number}),\n    .CLK(1'b0),\n    .D(1'b0),\n    .RESET_B(1'b0)\n  );\n")
    rewrite(old_path, golden_out, [tie for tie in ties if tie[0] in old.cells], extra)
    rewrite(new_path, candidate_out, ties)
    with open(added_out, "w") as out:
        for cell in placeholders:
            for kind in POINT_PINS:
                out.write(f"{cell.name}:{kind}\n")
    print(f"comparison copies: {len(placeholders)} new registers, {len(ties)} pins tied low")


# ECO netlist
# Release 1.0's synthesized netlist with the import's patch applied as the import step applies it to
# the routed database: the new registers and cone gates added, the changed registers' data pins moved
# onto the cones, and the gates that are left without a load swept, starting from the nets that the
# data pins left. Its lane multiplier has release 1.0's structure, as the layout has.
def patch_netlist(old_path, patch_path, output, lef_root):
    library = Library(kit_lefs(lef_root))
    old = Netlist(old_path)
    old.index(library)
    added = {}          # name -> (master, {pin: net})
    reconnects = {}     # (cell, pin) -> net
    sweep = []

    def words_of(line):
        return re.findall(r"\{([^{}]*)\}", line)

    def target(kind, rest):
        if kind == "net":
            return rest[0]
        if kind == "pin":
            cell, pin = rest
            if cell in old.cells:
                return old.cells[cell].pins[pin]
            raise ValueError(f"patch: no cell {cell} in {old_path}")
        if kind == "port":
            return rest[0]
        if kind == "like":
            for name in rest:
                if name in old.cells:
                    return None, name
            raise ValueError(f"patch: none of the registers {rest[:3]} is in {old_path}")
        raise ValueError(f"patch: unknown target {kind}")

    for line in open(patch_path):
        words = words_of(line)
        if not words:
            continue
        kind = words[0]
        if kind in ("register", "cell"):
            added[words[1]] = (words[2], {})
        elif kind == "connect":
            cell, pin, how = words[1], words[2], words[3]
            net = target(how, words[4:])
            if isinstance(net, tuple):
                net = old.cells[net[1]].pins[pin]
            added[cell][1][pin] = net
        elif kind == "reconnect":
            cell, pin, how = words[1], words[2], words[3]
            net = target(how, words[4:])
            sweep.append(old.cells[cell].pins[pin])
            reconnects[(cell, pin)] = net
        else:
            raise ValueError(f"patch: cannot read line: {line.strip()}")

    # loads after the patch, by net
    loads = {}
    for cell in old.cells.values():
        for pin, net in cell.pins.items():
            if library.direction(cell.master, pin) != "OUTPUT":
                loads.setdefault(net, set()).add((cell.name, pin))
    for (cell, pin), net in reconnects.items():
        loads[old.cells[cell].pins[pin]].discard((cell, pin))
        loads.setdefault(net, set()).add((cell, pin))
    for name, (master, pins) in added.items():
        for pin, net in pins.items():
            if library.direction(master, pin) != "OUTPUT":
                loads.setdefault(net, set()).add((name, pin))

    def sweepable(cell):
        master = cell.master
        if not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad") or is_register(master):
            return False
        if re.match(r"sg13g2_(dl[lh]|\w*gcp|sighold|antenna|fill|decap)", master):
            return False
        for pin, net in cell.pins.items():
            if library.direction(master, pin) == "OUTPUT" and (loads.get(net) or net in old.ports):
                return False
        return True

    removed = set()
    while sweep:
        net = sweep.pop()
        if loads.get(net) or net in old.ports or net not in old.driver:
            continue
        name, _pin = old.driver[net]
        cell = old.cells[name]
        if name in removed or not sweepable(cell):
            continue
        removed.add(name)
        for pin, other in cell.pins.items():
            if library.direction(cell.master, pin) != "OUTPUT":
                loads.get(other, set()).discard((name, pin))
                sweep.append(other)

    # text: removed cells out, data pins moved, new nets and cells at the end
    text = open(old_path).read()
    head = text.index(";", text.index("module")) + 1
    tail = text.rindex("endmodule")
    by_cell = {}
    for (cell, pin), net in reconnects.items():
        by_cell.setdefault(cell, {})[pin] = net
    kept = []
    for statement in text[head:tail].split(";"):
        match = STATEMENT.match(re.sub(r"/\*.*?\*/", "", statement, flags=re.S))
        if match and plain(match.group(2)) in removed:
            continue
        if match and plain(match.group(2)) in by_cell:
            for pin, net in by_cell[plain(match.group(2))].items():
                statement, count = re.subn(r"\.%s\s*\(\s*(\\\S+|[^()\s]*)\s*\)" % re.escape(pin),
                                           f".{pin}({escaped(net)})", statement)
                if count != 1:
                    raise ValueError(f"patch: {match.group(2)} has no pin {pin}")
        kept.append(statement)
    known = set(old.driver) | set(old.loads) | set(old.ports)
    new_nets = sorted({net for _master, pins in added.values() for net in pins.values()} - known)
    extra = "".join(f"\n  wire {escaped(net)};" for net in new_nets)
    for name, (master, pins) in sorted(added.items()):
        connections = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in sorted(pins.items()))
        extra += f"\n  {master} {escaped(name)} (\n    {connections}\n  );"
    body = ";".join(kept)
    with open(output, "w") as out:
        out.write(f"// ECO netlist of release 1.1: written by flow/eco1_netlist.py from {old_path} and {patch_path}\n")
        out.write(text[:head] + body + extra + "\n" + text[tail:])
    print(f"eco netlist: {len(added)} cells added, {len(reconnects)} data pins moved, {len(removed)} gates swept, "
          f"{len(new_nets)} new nets")


if __name__ == "__main__":
    if len(sys.argv) == 8 and sys.argv[1] == "copies":
        comparison_copies(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "patch":
        import os
        patch_netlist(*sys.argv[2:], os.environ["PDK_ROOT"])
    else:
        sys.exit("usage: eco1_netlist.py copies OLD.v NEW.v POINTS.txt GOLDEN_OUT.v CANDIDATE_OUT.v ADDED_OUT.txt\n"
                 "       eco1_netlist.py patch OLD.v PATCH.txt OUT.v")
