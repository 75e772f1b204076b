"""Read-back of the hand-off GDS: one top cell of the design's name whose box is the die.

    klayout -b -r flow/views_gds_check.py -rd gds=VIEWS/ptx.gds -rd final_def=FINAL.def -rd top=ptx_top -rd line=LINE.txt
"""

import os
import re
import sys

import pya


def file_size(path):
    if not os.path.exists(path):
        return "-"
    size = os.path.getsize(path)
    if size >= 1000000:
        return f"{size / 1e6:.1f} MB"
    return f"{size / 1e3:.1f} kB"


def die_area(def_file):
    units = None
    with open(def_file) as lines:
        for line in lines:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return pya.DBox(*(int(value) / units for value in found.groups()))
    return None


def check(gds, def_file, top_name):
    findings = []
    if not os.path.exists(gds):
        return ["missing"], ""
    if os.path.getsize(gds) == 0:
        return ["empty"], ""
    die = die_area(def_file)
    if die is None:
        return [f"no DIEAREA in {def_file}"], ""

    layout = pya.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        return [f"read: {error}"], ""
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != [top_name]:
        findings.append(f"top cells {names}, not [{top_name}]")
    top = layout.cell(top_name)
    if top is None:
        return findings, ""
    box = top.dbbox()
    if box.empty():
        findings.append("empty bounding box")
    elif not box.to_itype(layout.dbu) == die.to_itype(layout.dbu):
        findings.append(f"box {box} differs from the die {die}")
    layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
    details = (f"top cell {top.name}, box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um "
               f"equal to the die, {layout.cells()} cells, {layers} layers drawn")
    return findings, details


findings, details = check(gds, final_def, top)
name = os.path.basename(gds)
if findings:
    text = f"{name:<26} {file_size(gds):>9}  FAIL  {'; '.join(findings)}"
else:
    text = f"{name:<26} {file_size(gds):>9}  pass  {details}"
with open(line, "w") as out:
    out.write(text + "\n")
print(f"views_gds_check: {text}")
sys.exit(1 if findings else 0)
