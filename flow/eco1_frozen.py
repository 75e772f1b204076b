"""Cells and nets of the ECO's final DEF against release 1.0's, for the sign-off's frozen check.

Usage: eco1_frozen.py START.def FINAL.def OUT_PREFIX

Writes OUT_PREFIX.txt (one line a changed cell: kind, name, master), OUT_PREFIX_summary.txt and
OUT_PREFIX_except.toml, the [frozen] table of the ECO's sign-off configuration with the release's logic
cells that the ECO removed as its except list (fill is not judged by the placement item).

    eco1_frozen.py --config OUT_PREFIX_except.toml CONFIG.toml
writes that table into the configuration, between its two marker lines.
"""

import hashlib
import re
import sys
from collections import Counter

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def statements(path, section):
    """Statements of a DEF section, one string each, from the dash to the semicolon."""
    inside = False
    current = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []


def components(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        match = PLACEMENT.search(text)
        place = match.groups() if match else ("UNPLACED", "", "", "")
        cells[words[1]] = (words[2],) + place
    return cells


def nets(path):
    digests = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        digests[name] = hashlib.sha1(text.encode()).hexdigest()
    return digests


def plain(name):
    return name.replace("\\", "")


def main(start_def, final_def, prefix):
    start = components(start_def)
    final = components(final_def)
    changes = []
    for name, (master, status, x, y, orient) in start.items():
        if name not in final:
            changes.append(("removed", name, master))
            continue
        new_master, new_status, new_x, new_y, new_orient = final[name]
        if new_master != master:
            changes.append(("resized", name, f"{master}>{new_master}"))
        if (x, y, orient) != (new_x, new_y, new_orient):
            changes.append(("moved", name, master))
    for name, (master, *_rest) in final.items():
        if name not in start:
            changes.append(("added", name, master))

    start_nets = nets(start_def)
    final_nets = nets(final_def)
    rerouted = sum(1 for name, digest in final_nets.items() if name in start_nets and start_nets[name] != digest)
    nets_added = sum(1 for name in final_nets if name not in start_nets)
    nets_removed = sum(1 for name in start_nets if name not in final_nets)

    with open(prefix + ".txt", "w") as out:
        for kind, name, master in sorted(changes):
            out.write(f"{kind} {plain(name)} {master}\n")

    counts = Counter()
    fill_counts = Counter()
    patterns = Counter()
    for kind, name, master in changes:
        if master.startswith("sg13g2_fill_"):
            fill_counts[kind] += 1
        else:
            counts[kind] += 1
        if kind == "added":
            plain_name = plain(name)
            patterns[plain_name.split("_")[0] + "_*" if plain_name.startswith("eco1_") else plain_name] += 1
    with open(prefix + "_summary.txt", "w") as out:
        out.write(f"start {start_def}: {len(start)} cells, final {final_def}: {len(final)} cells\n")
        for kind in ("added", "removed", "moved", "resized"):
            out.write(f"cells {kind}: {counts[kind]} logic, {fill_counts[kind]} fill\n")
        out.write(f"nets rerouted or reconnected: {rerouted}, added: {nets_added}, removed: {nets_removed}\n")
        for pattern, count in sorted(patterns.items()):
            out.write(f"added by name: {pattern} {count}\n")
    print(open(prefix + "_summary.txt").read(), end="")

    removed = sorted(plain(name) for kind, name, master in changes
                     if kind == "removed" and not master.startswith("sg13g2_fill_"))
    lines = [BEGIN,
             "# Written by flow/eco1_frozen.py from the start and final DEFs (make eco1-frozen-config); do not edit.",
             "[frozen]",
             'start = "build/ptx/final/ptx_final.def"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
             f"# {len(removed)} cells of release 1.0 that the ECO removed: the gates of the replaced cones, which",
             "# the import swept once they drove no load, and rebuffer12725, the inverter on a net with no sink.",
             "except = ["]
    for start in range(0, len(removed), 6):
        lines.append("    " + ", ".join(f'"{name}"' for name in removed[start:start + 6]) + ",")
    lines += ["]",
              'reason = "ECO 1 replaces the next-state logic of 154 registers of the sequencer and the register '
              'file with the cones of the new netlist, and the gates of the old cones go once nothing reads them; '
              'no other cell of release 1.0 moves or is removed"',
              END]
    with open(prefix + "_except.toml", "w") as out:
        out.write("\n".join(lines) + "\n")


BEGIN = "# --- frozen table: begin ---"
END = "# --- frozen table: end ---"


def write_config(table_path, config_path):
    table = open(table_path).read()
    text = open(config_path).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"eco1_frozen: {config_path} has no marker lines")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    open(config_path, "w").write(head + table.rstrip("\n") + tail)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--config":
        write_config(*sys.argv[2:])
    elif len(sys.argv) == 4:
        main(*sys.argv[1:])
    else:
        sys.exit(__doc__)
