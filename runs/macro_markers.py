#!/usr/bin/env python3
"""Where the markers of a KLayout DRC report lie against the SRAM macros of a final DEF.

Usage: macro_markers.py FINAL.def REPORT.lyrdb

Prints, for each rule in the report, how many markers lie wholly inside the outline of a placed
SRAM macro and how many do not. Macro sizes are read from the kit's LEF files. Exits 1 when the
report holds a marker that is not inside a macro, and 2 when a file can't be read or a marker
can't be parsed.
"""
import collections
import os
import re
import sys

TOL = 0.0005  # half a database unit, um: a marker on a macro edge counts as inside
LEF_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")


def macro_size(name):
    with open(os.path.join(LEF_DIR, name + ".lef")) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
    if not match:
        sys.exit(f"macro_markers: no SIZE for {name} in its LEF")
    return float(match.group(1)), float(match.group(2))


def macro_boxes(def_file):
    units = None
    boxes = []
    sizes = {}
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = re.search(r"- (\S+) (RM_IHPSG13\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            name = match.group(2)
            if name not in sizes:
                sizes[name] = macro_size(name)
            width, height = sizes[name]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes.append((x, y, x + width, y + height))
    if units is None or not boxes:
        sys.exit(f"macro_markers: no units or no SRAM macro in {def_file}")
    return boxes


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    boxes = macro_boxes(sys.argv[1])
    with open(sys.argv[2]) as handle:
        report = handle.read()
    items = re.findall(r"<item>.*?</item>", report, re.S)
    inside = collections.Counter()
    outside = collections.Counter()
    for item in items:
        rule = re.search(r"<category>'?([^<']*)'?</category>", item)
        shapes = re.findall(r"<value>(?:polygon|box|edge-pair|edge): \(([^)]*)\)", item)
        if not rule or not shapes:
            print(f"macro_markers: can't parse a marker: {item[:200]!r}")
            sys.exit(2)
        points = []
        for shape in shapes:
            for point in re.split(r"[;/|]", shape):
                coords = point.split(",")
                if len(coords) != 2:
                    print(f"macro_markers: can't parse a point {point!r}")
                    sys.exit(2)
                points.append((float(coords[0]), float(coords[1])))
        within = any(all(b[0] - TOL <= x <= b[2] + TOL and b[1] - TOL <= y <= b[3] + TOL for x, y in points)
                     for b in boxes)
        (inside if within else outside)[rule.group(1)] += 1
    print(f"{len(boxes)} SRAM macros, {len(items)} markers")
    for rule in sorted(set(inside) | set(outside)):
        print(f"{rule}: {inside[rule]} inside a macro outline, {outside[rule]} outside")
    sys.exit(1 if sum(outside.values()) else 0)


if __name__ == "__main__":
    main()
