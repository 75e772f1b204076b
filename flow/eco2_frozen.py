"""Cells and nets of ECO 2's final DEF against release 1.1's, for the sign-off's frozen check.

Usage: eco2_frozen.py START.def FINAL.def OUT_PREFIX

Writes OUT_PREFIX.txt (one line a changed cell: kind, name, master), OUT_PREFIX_summary.txt and
OUT_PREFIX_except.toml, the [frozen] table of ECO 2's sign-off configuration, which make
eco2-frozen-config writes into it.
"""

import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_frozen import BEGIN, END, components, nets, plain  # noqa: E402


def role(name, master):
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if name.startswith("eco2_spare"):
        return "spare"
    if name.startswith("eco2_revision"):
        return "revision pair"
    if name.startswith("eco2_FILLER_"):
        return "fill"
    return "logic"


def names_block(names, width=4):
    lines = []
    for start in range(0, len(names), width):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[start:start + width]) + ",")
    return lines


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

    counts = Counter((kind, role(plain(name), master.split(">")[0])) for kind, name, master in changes)
    with open(prefix + "_summary.txt", "w") as out:
        out.write(f"start {start_def}: {len(start)} cells, final {final_def}: {len(final)} cells\n")
        for kind in ("added", "removed", "moved", "resized"):
            parts = [f"{counts[(kind, what)]} {what}" for what in ("logic", "spare", "revision pair", "fill")]
            out.write(f"cells {kind}: {', '.join(parts)}\n")
        out.write(f"nets rerouted or reconnected: {rerouted}, added: {nets_added}, removed: {nets_removed}\n")
    print(open(prefix + "_summary.txt").read(), end="")

    unexpected = [(kind, plain(name)) for kind, name, master in changes
                  if kind in ("moved", "resized") and role(plain(name), master) not in ("fill",)
                  and not plain(name).startswith("eco2_")]
    if unexpected:
        sys.exit(f"eco2_frozen: {len(unexpected)} cells of release 1.1 moved or resized, first {unexpected[:3]}")

    swept = sorted(plain(name) for kind, name, master in changes
                   if kind == "removed" and role(plain(name), master) == "logic")
    fill = sum(1 for kind, name, master in changes if kind == "removed" and role(plain(name), master) == "fill")
    lines = [BEGIN,
             "# Written by flow/eco2_frozen.py from the start and final DEFs (make eco2-frozen-config); do not edit.",
             "[frozen]",
             'start = "build/ptx_eco1/final/ptx_eco1_final.def"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             f"# {len(swept)} logic cells of release 1.1 that ECO 2 removed: the gates of the read answer's",
             "# low byte and of the sequencer's start rule that the import swept once the cones from the new",
             "# netlist had taken their loads.",
             "# The spare flops and clock gates, which the clock_tree item counts as new sinks of a tree",
             "# although their clock pins are tied low and reach no tree.",
             f"# The {fill} fill cells on the sites that the spare groups and the new cells now hold are not",
             "# listed: the placement item does not judge fill, and the check fails a name that matches no",
             "# change (r29).",
             "except = ["]
    lines += names_block(swept + ["eco2_spare*_flop", "eco2_spare*_gate"])
    lines += ["]",
              'reason = "ECO 2 replaces the next-state logic of the read answer bits 7 to 0 with cones that read the '
              'revision tie cells, and that of the sequencer registers behind its start rule with cones that '
              'read mbist_start, and the old cones go once nothing reads them; the spare flops and clock gates '
              'have their clock pins tied low and join no clock tree; no other cell of release 1.1 moves or is '
              'removed"',
              END]
    with open(prefix + "_except.toml", "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
