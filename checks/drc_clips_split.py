# Cuts a GDS into overlapping square clips for a DRC deck that cannot run on the whole die
#
#   klayout -b -r checks/drc_clips_split.py -rd input=GDS -rd topcell=TOP -rd outdir=DIR \
#       -rd clip_um=480 -rd margin_um=60
#
# The die (the top cell's box) is divided into squares of clip_um; each clip is its square widened
# by margin_um on every side and cut from the layout with its hierarchy (cells that lie wholly
# inside stay cells; shapes across the clip's edge are cut). DIR gets clip_C_R.gds for each clip,
# with its top cell named clip_C_R, and clips.txt, a line per clip:
#
#   clip_C_R  x0 y0 x1 y1
#
# where x0..y1 (um) is the square that the clip answers for. A marker is counted in the clip whose
# square holds its centre: a rule that reaches less than the margin sees inside that square all it
# would see on the whole die, and the cut edges, with the false markers they bring, lie outside it.
# The squares at the die's edge reach past the die, so every marker has exactly one square.

import os

import pya

src = globals().get("input")
top_name = globals().get("topcell")
outdir = globals().get("outdir")
clip_um = float(globals().get("clip_um", 480))
margin_um = float(globals().get("margin_um", 60))
if not (src and top_name and outdir):
    raise RuntimeError("drc_clips_split: input, topcell and outdir are needed")

layout = pya.Layout()
layout.read(src)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"drc_clips_split: no cell {top_name} in {src}")
dbu = layout.dbu
die = top.bbox()
step = int(round(clip_um / dbu))
margin = int(round(margin_um / dbu))
columns = max(1, -(-die.width() // step))
rows = max(1, -(-die.height() // step))
os.makedirs(outdir, exist_ok=True)

far = 10 * step  # the squares at the die's edge reach past it
lines = []
for c in range(columns):
    for r in range(rows):
        x0 = die.left + c * step
        y0 = die.bottom + r * step
        x1 = die.left + (c + 1) * step
        y1 = die.bottom + (r + 1) * step
        square = pya.Box(x0 - (far if c == 0 else 0), y0 - (far if r == 0 else 0),
                         x1 + (far if c == columns - 1 else 0), y1 + (far if r == rows - 1 else 0))
        clip_box = pya.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin) & die
        name = f"clip_{c}_{r}"
        clip_index = layout.clip(top.cell_index(), clip_box)
        layout.rename_cell(clip_index, name)
        options = pya.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(clip_index)
        layout.write(os.path.join(outdir, name + ".gds"), options)
        layout.prune_cell(clip_index, -1)  # the clip and the cut cells made for it; shared cells stay
        lines.append(f"{name} {square.left * dbu:.3f} {square.bottom * dbu:.3f} "
                     f"{square.right * dbu:.3f} {square.top * dbu:.3f}\n")

with open(os.path.join(outdir, "clips.txt"), "w") as handle:
    handle.writelines(lines)
print(f"drc_clips_split: {len(lines)} clips of {clip_um} um with a margin of {margin_um} um from {src}")
