"""Markers of the kit's antenna deck on a GDS, as the antenna-deck check reads them.

Usage: antenna_markers.py RUN_DIR FINAL.def

Reads the one report database (*antenna*.lyrdb) that the deck wrote into RUN_DIR, counts its markers
by rule and says for each whether it lies in the core or in the pad ring, where the nets from the core
reach the pads' inputs. The core is the box of the DEF's rows. Exit 0 only when the report was read and
holds no marker; a missing or unreadable report fails.
"""

import glob
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def core_box(def_path):
    units = None
    xs, ys = [], []
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"]:
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y = float(words[3]), float(words[4])
                nx, ny = int(words[7]), int(words[9])
                sx, sy = float(words[11]), float(words[12])
                xs += [x, x + nx * sx]
                ys += [y, y + (ny - 1) * sy]
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or not xs:
        sys.exit(f"antenna_markers: no units or rows in {def_path}")
    # the top row ends one row height above its origin
    levels = sorted(set(ys))
    height = min((b - a for a, b in zip(levels, levels[1:])), default=0)
    return min(xs) / units, min(ys) / units, max(xs) / units, (max(ys) + height) / units


def main(run_dir, def_path):
    reports = glob.glob(f"{run_dir}/*antenna*.lyrdb")
    if len(reports) != 1:
        sys.exit(f"antenna_markers: {len(reports)} antenna reports in {run_dir}, expected one")
    root = ElementTree.parse(reports[0]).getroot()
    if root.tag != "report-database" or root.find("items") is None:
        sys.exit(f"antenna_markers: {reports[0]} is no report database")
    rules = [category.findtext("name", "").strip("'") for category in root.iter("category")
             if category.find("name") is not None]
    x0, y0, x1, y1 = core_box(def_path)
    counts = Counter()
    lines = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        numbers = [float(value) for text in (v.text or "" for v in item.iter("value"))
                   for value in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
        if len(numbers) < 2:
            sys.exit(f"antenna_markers: a marker of {rule} has no coordinates")
        px, py = numbers[0::2], numbers[1::2]
        cx, cy = (min(px) + max(px)) / 2, (min(py) + max(py)) / 2
        where = "core" if x0 <= cx <= x1 and y0 <= cy <= y1 else "pad ring"
        counts[(rule, where)] += 1
        lines.append(f"antenna_markers: {rule} at ({cx:.2f}, {cy:.2f}) um, {where}")
    print(f"antenna_markers: {reports[0]}: {len(rules)} rules, core ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um")
    for line in lines[:50]:
        print(line)
    for (rule, where), count in sorted(counts.items()):
        print(f"antenna_markers: {count} markers of {rule} in the {where}")
    total = sum(counts.values())
    print(f"antenna_markers: {total} markers")
    if total:
        print("antenna_markers: FAILED")
        sys.exit(1)
    print("antenna_markers: PASSED")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
