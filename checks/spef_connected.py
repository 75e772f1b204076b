"""Whether the resistor network of each named net of a SPEF reaches every pin of the net.

Usage: spef_connected.py SPEF NET...

Stands in for the sign-off's parasitics item on the nets that its own extraction of the DEF finds
split (signoff/pending, ptx_eco2:parasitics). Exit 0 when every named net is whole, 1 when one is
split or missing, 2 when the SPEF cannot be read.
"""

import sys


def read_nets(path, wanted):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
                continue
            if words[0] == "*D_NET":
                section = None
                name = names.get(words[1], words[1]).replace("\\", "")
                current = {"pins": [], "edges": []} if name in wanted else None
                if current is not None:
                    nets[name] = current
                continue
            if current is None:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                current = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                current["pins"].append(words[1])
            elif section == "*RES" and len(words) >= 4:
                current["edges"].append((words[1], words[2]))
    return nets


def split_pins(net):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in net["edges"]:
        parent[find(a)] = find(b)
    roots = {}
    for pin in net["pins"]:
        roots.setdefault(find(pin), []).append(pin)
    return list(roots.values())


def main(path, wanted):
    try:
        nets = read_nets(path, set(wanted))
    except OSError as error:
        print(f"spef_connected: CANNOT RUN: {error}")
        return 2
    failed = 0
    for name in wanted:
        if name not in nets:
            print(f"spef_connected: FAIL {name}: no such net in {path}")
            failed += 1
            continue
        parts = split_pins(nets[name])
        if len(nets[name]["pins"]) < 2 or len(parts) != 1:
            print(f"spef_connected: FAIL {name}: {len(nets[name]['pins'])} pins in {len(parts)} parts: "
                  + "; ".join(" ".join(part) for part in parts))
            failed += 1
        else:
            print(f"spef_connected: {name}: {len(nets[name]['pins'])} pins, {len(nets[name]['edges'])} resistors, whole")
    print(f"spef_connected: {'FAILED' if failed else 'PASSED'}, {len(wanted) - failed} of {len(wanted)} nets whole")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2:]))
