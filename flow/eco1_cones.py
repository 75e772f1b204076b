"""Fan-in cones of the changed points in the new netlist, written as a patch for the import step.

Usage: eco1_cones.py NEW.v CHANGED.txt PATCH.txt

CHANGED.txt holds one compare point a line (cell:data, cell:clock, cell:clear or preset, or cell:PIN for
a pad or SRAM input). Each line of PATCH.txt is a Tcl list:
    register NAME MASTER                 a register that the new netlist adds
    cell NAME MASTER                     a gate of a cone, under its new name
    connect CELL PIN net NAME            a net of the cone, under its new name
    connect CELL PIN pin INST PIN        the net that an existing pin drives
    connect CELL PIN port NAME           the net of a port
    connect CELL PIN like REGISTER...    a clock or reset net that these registers of the release share
    reconnect INST PIN <target>          an existing input moved onto a cone, target as for connect
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_netlist import Library, Netlist, is_register, kit_lefs, point_pin  # noqa: E402

PREFIX = "eco1_"


def is_combinational(master):
    if not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
        return False
    if is_register(master) or re.match(r"sg13g2_(dl[lh]|\w*gcp|sighold|antenna|fill|decap)", master):
        return False
    return True


def tcl(*words):
    return " ".join("{%s}" % word for word in words)


def main(new_path, changed_path, patch_path):
    library = Library(kit_lefs(os.environ["PDK_ROOT"]))
    new = Netlist(new_path)
    new.index(library)
    old_registers = set()
    points = [line.strip() for line in open(changed_path) if line.strip()]

    # New registers are those with a changed clock pin, since every register of the release keeps
    # its clock.
    new_registers = sorted({point.rsplit(":", 1)[0] for point in points if point.endswith(":clock")})
    for name in new_registers:
        if name not in new.cells or not is_register(new.cells[name].master):
            raise SystemExit(f"eco1_cones: {name} is no register of {new_path}")

    lines = []
    imported = {}
    cone_nets = set()

    def target(net):
        """Patch target for a net of the new netlist, with the cone behind it queued."""
        if net in new.ports:
            return ("port", net)
        if net not in new.driver:
            raise SystemExit(f"eco1_cones: net {net} has no driver in {new_path}")
        cell_name, pin = new.driver[net]
        cell = new.cells[cell_name]
        if cell_name in new_registers or is_combinational(cell.master):
            if net not in cone_nets:
                cone_nets.add(net)
                if is_combinational(cell.master) and cell_name not in imported:
                    imported[cell_name] = cell
                    queue.append(cell)
            return ("net", PREFIX + net)
        old_registers.add(cell_name)
        return ("pin", cell_name, pin)

    queue = []
    reconnects = []
    for point in points:
        cell_name, pin = point_pin(point)
        if cell_name in new_registers:
            continue
        if cell_name not in new.cells:
            raise SystemExit(f"eco1_cones: {cell_name} is not in {new_path}")
        if pin not in ("D",) and is_register(new.cells[cell_name].master):
            raise SystemExit(f"eco1_cones: {point}: only the data pin of a kept register can be changed")
        reconnects.append((cell_name, pin, target(new.cells[cell_name].pins[pin])))

    # New registers: data and output into the cone, clock and reset beside the registers that share
    # them in the new netlist
    for name in new_registers:
        cell = new.cells[name]
        lines.append(tcl("register", name, cell.master))
        for pin, net in sorted(cell.pins.items()):
            if pin in ("CLK", "RESET_B"):
                module = name.rsplit(".", 1)[0]
                siblings = sorted((load for load, load_pin in new.loads.get(net, [])
                                   if load_pin == pin and load not in new_registers
                                   and is_register(new.cells[load].master)),
                                  key=lambda load: (not load.startswith(module + "."), load))
                if not siblings:
                    raise SystemExit(f"eco1_cones: no kept register shares {pin} of {name}")
                lines.append(tcl("connect", name, pin, "like", *siblings))
            elif pin == "Q":
                cone_nets.add(net)
                lines.append(tcl("connect", name, pin, "net", PREFIX + net))
            else:
                lines.append(tcl("connect", name, pin, *target(net)))

    # Cones, gate by gate
    while queue:
        cell = queue.pop()
        lines.append(tcl("cell", PREFIX + cell.name, cell.master))
        for pin, net in sorted(cell.pins.items()):
            if library.direction(cell.master, pin) == "OUTPUT":
                lines.append(tcl("connect", PREFIX + cell.name, pin, "net", PREFIX + net))
            else:
                lines.append(tcl("connect", PREFIX + cell.name, pin, *target(net)))

    for cell_name, pin, where in reconnects:
        lines.append(tcl("reconnect", cell_name, pin, *where))

    with open(patch_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    masters = {}
    for cell in imported.values():
        masters[cell.master] = masters.get(cell.master, 0) + 1
    print(f"eco1_cones: {len(points)} changed points, {len(new_registers)} new registers, "
          f"{len(reconnects)} inputs reconnected, {len(imported)} gates in the cones, "
          f"{len(cone_nets)} nets, {len(old_registers)} registers, pads or SRAMs at their edge")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"eco1_cones: {count:5d} {master}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
