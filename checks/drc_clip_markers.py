#!/usr/bin/env python3
"""Markers of a DRC deck run clip by clip (checks/drc_clips_split.py), counted once each.

Usage: drc_clip_markers.py FINAL.def CLIPS_DIR

Reads CLIPS_DIR/clips.txt and the report CLIPS_DIR/<clip>.lyrdb of every clip in it. A marker is
counted in the clip whose square holds the centre of its box; markers outside their clip's square
lie on the cut edges or are counted by the clip next to it, and are only tallied. Each counted
marker is placed against the final DEF: inside the outline of an SRAM macro, inside an I/O cell of
the pad ring (both the kit's layout, which the sign-off takes as black boxes), or elsewhere, which is
this design's own layout (cells, wiring, fill and seal ring). Sizes come from the kit's LEF files.

Exit 0 when every report was read and no counted marker lies elsewhere, 1 when one does, and 2 when a
clip's report is missing or a file or marker can't be parsed.
"""
import collections
import glob
import os
import re
import sys

TOL = 0.0005  # half a database unit, um: a marker on a cell edge counts as inside
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def fail(message, code=2):
    print(f"drc_clip_markers: {message}")
    sys.exit(code)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if match:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def kit_boxes(def_file):
    sizes = lef_sizes(glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "*.lef"))
                      + glob.glob(os.path.join(KIT, "sg13g2_io", "lef", "*.lef")))
    if not sizes:
        fail(f"no macro sizes in the kit's LEF files under {KIT}")
    units = None
    boxes = {"sram": [], "io": []}
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = re.search(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match or match.group(2) not in sizes:
                continue
            kind = "sram" if match.group(2).startswith("RM_IHPSG13") else "io"
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes[kind].append((x, y, x + width, y + height))
    if units is None or not boxes["sram"] or not boxes["io"]:
        fail(f"no units, SRAM macros or I/O cells in {def_file}")
    return boxes


def marker_box(item):
    values = re.findall(r"<value>(?:polygon|box|edge-pair|edge|text): ?([^<]*)</value>", item)
    numbers = [float(n) for value in values for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
    if not values or not numbers or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def inside(box, outlines):
    return any(o[0] - TOL <= box[0] and box[2] <= o[2] + TOL and o[1] - TOL <= box[1] and box[3] <= o[3] + TOL
               for o in outlines)


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip())
    boxes = kit_boxes(sys.argv[1])
    clips_dir = sys.argv[2]
    try:
        with open(os.path.join(clips_dir, "clips.txt")) as handle:
            clips = [line.split() for line in handle if line.strip()]
    except OSError as error:
        fail(f"no clip list: {error}")
    if not clips or any(len(c) != 5 for c in clips):
        fail("the clip list is empty or has a line that is not 'name x0 y0 x1 y1'")

    counted = collections.Counter()
    places = collections.defaultdict(collections.Counter)
    seam = collections.Counter()
    elsewhere = []
    for name, *square in clips:
        x0, y0, x1, y1 = map(float, square)
        path = os.path.join(clips_dir, name + ".lyrdb")
        try:
            with open(path) as handle:
                report = handle.read()
        except OSError as error:
            fail(f"clip {name} has no report: {error}")
        if "</report-database>" not in report:
            fail(f"the report of clip {name} is cut short")
        for item in re.findall(r"<item>.*?</item>", report, re.S):
            rule = re.search(r"<category>'?([^<']*)'?</category>", item)
            box = marker_box(item)
            if not rule or box is None:
                fail(f"can't parse a marker of clip {name}: {item[:200]!r}")
            rule = rule.group(1)
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if not (x0 <= cx < x1 and y0 <= cy < y1):
                seam[rule] += 1
                continue
            counted[rule] += 1
            if inside(box, boxes["sram"]):
                places[rule]["sram"] += 1
            elif inside(box, boxes["io"]):
                places[rule]["io"] += 1
            else:
                places[rule]["elsewhere"] += 1
                elsewhere.append((rule, box, name))

    print(f"{len(clips)} clips read, {len(boxes['sram'])} SRAM macros and {len(boxes['io'])} I/O cells "
          f"in the DEF; {sum(counted.values())} markers counted, {sum(seam.values())} outside their "
          f"clip's square not counted there")
    for rule in sorted(set(counted) | set(seam)):
        p = places[rule]
        print(f"{rule}: {counted[rule]} counted: {p['sram']} inside an SRAM, {p['io']} inside an I/O cell, "
              f"{p['elsewhere']} elsewhere; {seam[rule]} outside the square")
    for rule, box, name in elsewhere[:50]:
        print(f"elsewhere: {rule} at ({box[0]:.3f}, {box[1]:.3f}; {box[2]:.3f}, {box[3]:.3f}) in {name}")
    sys.exit(1 if elsewhere else 0)


if __name__ == "__main__":
    main()
