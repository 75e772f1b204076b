#!/usr/bin/env python3
"""Bad input for equivalence checking: one gate of a netlist is given another function.

Usage: equiv_bad_gate.py NETLIST.v [PAD]   (changed in place; the changed instance is printed)

The gate is the one that drives the core side of an output pad (spi_miso by default), found back
through buffers and inverters, so that the change shows at the pin in the first cycle after reset.
"""
import re
import sys

path = sys.argv[1]
pad = sys.argv[2] if len(sys.argv) > 2 else "spi_miso"

# Cell family, its replacement and the pins to rename
swaps = {
    "nand2": ("nor2", {}),
    "nor2": ("nand2", {}),
    "and2": ("or2", {}),
    "or2": ("and2", {}),
    "a21oi": ("o21ai", {}),
    "o21ai": ("a21oi", {}),
    "xor2": ("xnor2", {"X": "Y"}),
    "xnor2": ("xor2", {"Y": "X"}),
    "nor2b": ("nand2b", {"A": "B", "B_N": "A_N"}),
    "nand2b": ("nor2b", {"B": "A", "A_N": "B_N"}),
}

with open(path) as netlist:
    text = netlist.read()

instance = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
cells = []
driver = {}
for match in instance.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    cells.append((match, pins))
    for name, net in pins.items():
        if name in ("X", "Y"):
            driver[net.strip()] = len(cells) - 1

# Core side of the pad, then back through buffers and inverters
pad_cell = next((pins for match, pins in cells
                 if match.group(2).strip() == f"\\u_pad_{pad}.u_cell"), None)
if pad_cell is None:
    sys.exit(f"{path}: no pad u_pad_{pad}")
net = pad_cell["c2p"].strip()
while True:
    match, pins = cells[driver[net]]
    family = re.sub(r"^sg13g2_|_\d+$", "", match.group(1))
    if family not in ("buf", "inv"):
        break
    net = pins["A"].strip()

if family not in swaps:
    sys.exit(f"{path}: {match.group(2).strip()} is a {match.group(1)}, which has no swap")
new_family, renames = swaps[family]
new_cell = match.group(1).replace(f"sg13g2_{family}_", f"sg13g2_{new_family}_")
new_pins = pin.sub(lambda p: f".{renames.get(p.group(1), p.group(1))}({p.group(2)})", match.group(3))
text = text[:match.start()] + f" {new_cell} {match.group(2).rstrip()} ({new_pins});" + text[match.end():]

with open(path, "w") as netlist:
    netlist.write(text)
print(f"{path}: {match.group(2).strip()} changed from {match.group(1)} to {new_cell}")
